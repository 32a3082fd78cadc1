// Single-port 512x64 SRAM with its output register, BIST collar and comparator.
module sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        func_block,

  input  logic        bist_en_a,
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

  localparam int W = 64;

  logic         macro_men;
  logic [W-1:0] macro_dout;

  logic         collar_men;
  logic         collar_wen;
  logic         collar_ren;
  logic [8:0]   collar_addr;
  logic         collar_data;
  logic         collar_cmp;

  logic         macro_cmp;
  logic         macro_data;
  logic         dout_cmp;
  logic         dout_data;
  logic         mismatch;

  logic [W-1:0] dout_q;

  assign macro_men = men & ~func_block;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({W{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_a),
    .A_BIST_MEN  (collar_men),
    .A_BIST_WEN  (collar_wen),
    .A_BIST_REN  (collar_ren),
    .A_BIST_ADDR (collar_addr),
    .A_BIST_DIN  ({W{collar_data}}),
    .A_BIST_BM   ({W{1'b1}})
  );

  // OUTPUT REGISTER
  // The macro holds its output between reads, so the register loads every
  // cycle and keeps the path from the macro free of logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= macro_dout;
    end
  end

  assign dout = dout_q;

  // BIST COLLAR
  // A single-port memory has no port B, so it stays idle in that pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collar_men  <= 1'b0;
      collar_wen  <= 1'b0;
      collar_ren  <= 1'b0;
      collar_addr <= '0;
      collar_data <= 1'b0;
      collar_cmp  <= 1'b0;
    end else begin
      collar_men  <= bist_men & ~bist_port_b;
      collar_wen  <= bist_wen;
      collar_ren  <= bist_ren;
      collar_addr <= bist_addr;
      collar_data <= bist_data;
      collar_cmp  <= bist_cmp & ~bist_port_b;
    end
  end

  // COMPARATOR PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_cmp  <= 1'b0;
      macro_data <= 1'b0;
      dout_cmp   <= 1'b0;
      dout_data  <= 1'b0;
    end else begin
      macro_cmp  <= collar_cmp;
      macro_data <= collar_data;
      dout_cmp   <= macro_cmp;
      dout_data  <= macro_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if (bist_clear) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= dout_cmp & (dout_data ? ~&dout_q : |dout_q);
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

  // MACRO RULE CHECK
  // No access may reach the macro on the edge before, at or after a change
  // of BIST_EN.
  logic pin_men_any;
  logic check_off;

  assign pin_men_any = macro_men | collar_men;

  // A separate net keeps the check from counting as a synchronous use of
  // the reset.
  assign check_off = ~rst_n;

  a_bist_en_quiet: assert property (
    @(posedge clk) disable iff (check_off)
      !(pin_men_any && (bist_en_a != $past(bist_en_a)
                        || $past(bist_en_a) != $past(bist_en_a, 2)))
        && !($past(pin_men_any) && bist_en_a != $past(bist_en_a))
  ) else $error("sram_1p_512x64: memory enabled next to a BIST_EN change");

endmodule
