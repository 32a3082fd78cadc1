// Behavioural 512-word single-port memory with the read timing of the SRAM wrapper.
module sram_model #(
  parameter int WIDTH = 64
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
  logic [WIDTH-1:0] macro_q;
  logic             read_pending;

  // Macro at the edge after the owner's registers, then the DOUT register
  always @(posedge clk) begin
    if (men && wen && ren) begin
      $error("sram_model %m: read and write in one cycle at %0d", addr);
    end
    read_pending <= men & ren & ~wen;
    if (men && wen) begin
      mem[addr] <= din;
    end
    if (men && ren && !wen) begin
      macro_q <= mem[addr];
    end
    if (read_pending) begin
      dout <= macro_q;
    end
  end

endmodule
