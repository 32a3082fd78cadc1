// Ethernet CRC-32 register advanced by one dibit per cycle, least significant bit first.
module fcs_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [1:0]  dibit,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'hEDB88320;  // reflected 0x04C11DB7

  logic [31:0] crc_next;

  always_comb begin
    crc_next = crc;
    for (int i = 0; i < 2; i++) begin
      if (crc_next[0] ^ dibit[i]) begin
        crc_next = (crc_next >> 1) ^ POLY;
      end else begin
        crc_next = crc_next >> 1;
      end
    end
  end

  // A cycle without enable loads the initial value, so no separate start is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (enable) begin
      crc <= crc_next;
    end else begin
      crc <= '1;
    end
  end

endmodule
