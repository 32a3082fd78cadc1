// Behavioural two-port memory with the wrapper's read timing.
module tb_sram_2p #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [8:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  output logic [WIDTH-1:0] a_dout,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [8:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  output logic [WIDTH-1:0] b_dout
);

  logic [WIDTH-1:0] mem [512];
  logic [WIDTH-1:0] a_macro;
  logic [WIDTH-1:0] b_macro;
  logic             a_cap;
  logic             b_cap;
  int               collisions = 0;

  // The macro samples at the edge after the owner's registers change, and
  // the wrapper's DOUT register takes its output one edge later.
  always @(posedge clk) begin
    a_cap <= a_men & a_ren;
    b_cap <= b_men & b_ren;
    if (a_men & a_ren) begin
      a_macro <= mem[a_addr];
    end
    if (b_men & b_ren) begin
      b_macro <= mem[b_addr];
    end
    if (a_men & a_wen) begin
      mem[a_addr] <= a_din;
    end
    if (b_men & b_wen) begin
      mem[b_addr] <= b_din;
    end
    if (a_cap) begin
      a_dout <= a_macro;
    end
    if (b_cap) begin
      b_dout <= b_macro;
    end
    if (a_men & b_men & (a_addr == b_addr) & ((a_wen & b_ren) | (a_ren & b_wen) | (a_wen & b_wen))) begin
      collisions <= collisions + 1;
      $error("%m: ports A and B meet at address %0d", a_addr);
    end
  end

endmodule
