// Two-port 512x32 SRAM with its output registers, BIST collar and comparator.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  input  logic        func_block,

  input  logic        bist_en_a,
  input  logic        bist_en_b,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_port_b,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int W = 32;

  logic         macro_a_men;
  logic         macro_b_men;
  logic [W-1:0] macro_a_dout;
  logic [W-1:0] macro_b_dout;

  logic         collar_a_men;
  logic         collar_b_men;
  logic         collar_wen;
  logic         collar_ren;
  logic [8:0]   collar_addr;
  logic         collar_data;
  logic         collar_cmp;
  logic         collar_port_b;

  logic         macro_cmp;
  logic         macro_data;
  logic         macro_port_b;
  logic         dout_cmp;
  logic         dout_data;
  logic         dout_port_b;
  logic [W-1:0] dout_checked;
  logic         mismatch;

  logic [W-1:0] a_dout_q;
  logic [W-1:0] b_dout_q;

  assign macro_a_men = a_men & ~func_block;
  assign macro_b_men = b_men & ~func_block;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({W{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_a),
    .A_BIST_MEN  (collar_a_men),
    .A_BIST_WEN  (collar_wen),
    .A_BIST_REN  (collar_ren),
    .A_BIST_ADDR (collar_addr),
    .A_BIST_DIN  ({W{collar_data}}),
    .A_BIST_BM   ({W{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_dout),
    .B_BM        ({W{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_b),
    .B_BIST_MEN  (collar_b_men),
    .B_BIST_WEN  (collar_wen),
    .B_BIST_REN  (collar_ren),
    .B_BIST_ADDR (collar_addr),
    .B_BIST_DIN  ({W{collar_data}}),
    .B_BIST_BM   ({W{1'b1}})
  );

  // OUTPUT REGISTERS
  // The macro holds its outputs between reads, so the registers load every
  // cycle and keep the paths from the macro free of logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= '0;
      b_dout_q <= '0;
    end else begin
      a_dout_q <= macro_a_dout;
      b_dout_q <= macro_b_dout;
    end
  end

  assign a_dout = a_dout_q;
  assign b_dout = b_dout_q;

  // BIST COLLAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_a_men  <= 1'b0;
      collar_b_men  <= 1'b0;
      collar_wen    <= 1'b0;
      collar_ren    <= 1'b0;
      collar_addr   <= '0;
      collar_data   <= 1'b0;
      collar_cmp    <= 1'b0;
      collar_port_b <= 1'b0;
    end else begin
      collar_a_men  <= bist_men & ~bist_port_b;
      collar_b_men  <= bist_men & bist_port_b;
      collar_wen    <= bist_wen;
      collar_ren    <= bist_ren;
      collar_addr   <= bist_addr;
      collar_data   <= bist_data;
      collar_cmp    <= bist_cmp;
      collar_port_b <= bist_port_b;
    end
  end

  // COMPARATOR PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_cmp    <= 1'b0;
      macro_data   <= 1'b0;
      macro_port_b <= 1'b0;
      dout_cmp     <= 1'b0;
      dout_data    <= 1'b0;
      dout_port_b  <= 1'b0;
    end else begin
      macro_cmp    <= collar_cmp;
      macro_data   <= collar_data;
      macro_port_b <= collar_port_b;
      dout_cmp     <= macro_cmp;
      dout_data    <= macro_data;
      dout_port_b  <= macro_port_b;
    end
  end

  assign dout_checked = dout_port_b ? b_dout_q : a_dout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if (bist_clear) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= dout_cmp & (dout_data ? ~&dout_checked : |dout_checked);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // MACRO RULE CHECKS
  // No access may reach a port on the edge before, at or after a change of
  // that port's BIST_EN.
  logic pin_a_men_any;
  logic pin_b_men_any;
  logic check_off;

  assign pin_a_men_any = macro_a_men | collar_a_men;
  assign pin_b_men_any = macro_b_men | collar_b_men;

  // A separate net keeps the checks from counting as a synchronous use of
  // the reset.
  assign check_off = ~rst_n;

  a_bist_en_a_quiet: assert property (
    @(posedge clk) disable iff (check_off)
      !(pin_a_men_any && (bist_en_a != $past(bist_en_a)
                          || $past(bist_en_a) != $past(bist_en_a, 2)))
        && !($past(pin_a_men_any) && bist_en_a != $past(bist_en_a))
  ) else $error("sram_2p_512x32: port A enabled next to a BIST_EN change");

  a_bist_en_b_quiet: assert property (
    @(posedge clk) disable iff (check_off)
      !(pin_b_men_any && (bist_en_b != $past(bist_en_b)
                          || $past(bist_en_b) != $past(bist_en_b, 2)))
        && !($past(pin_b_men_any) && bist_en_b != $past(bist_en_b))
  ) else $error("sram_2p_512x32: port B enabled next to a BIST_EN change");

  // A read and a write of one address on the two ports in one cycle leave
  // the read data undefined, so the owner must forward instead.
  a_no_read_write_collision: assert property (
    @(posedge clk) disable iff (check_off)
      !(macro_a_men && macro_b_men && !bist_en_a && !bist_en_b && a_addr == b_addr
        && ((a_wen && b_ren) || (a_ren && b_wen)))
  ) else $error("sram_2p_512x32: read and write of one address in one cycle");

endmodule
