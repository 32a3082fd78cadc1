// Behavioural single-port memory with the wrapper's read timing.
module tb_sram_1p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [8:0]       addr,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] mem [512];
  logic [WIDTH-1:0] macro;
  logic             cap;

  always @(posedge clk) begin
    cap <= men & ren;
    if (men & ren) begin
      macro <= mem[addr];
    end
    if (men & wen) begin
      mem[addr] <= din;
    end
    if (cap) begin
      dout <= macro;
    end
    if (men & wen & ren) begin
      $error("%m: read and write together at address %0d", addr);
    end
  end

endmodule
