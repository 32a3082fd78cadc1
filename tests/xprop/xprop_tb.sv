`timescale 1ns/1ps
module xprop_tb;

  localparam realtime UNKNOWN_PHASE = 200.0;
  localparam realtime RST_LENGTH = 160.0;     // 8 ref_clk cycles
  localparam realtime TRST_LENGTH = 80.0;     // 2 tck cycles
  localparam int READY_CYCLES = 600;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;

  // CLOCKS
  // Every clock runs from time 0. The resets are applied only after the unknown state has been
  // clocked for a while, as at power-up.
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic tck = 1'b0;

  always #4.2553 clk = ~clk;
  always #10.0 ref_clk = ~ref_clk;
  always #20.0 tck = ~tck;

  // CHIP
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic [15:0] rmii_rxd = '0;
  logic [7:0]  rmii_crs_dv = '0;
  logic [7:0]  rmii_rx_er = '0;
  wire  [15:0] rmii_txd;
  wire  [7:0]  rmii_tx_en;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         mdc;
  wire         mdio;
  logic        scan_en = 1'b0;

  pktbuf dut (
    .clk, .ref_clk, .tck, .rst_n, .trst_n, .tms, .tdi, .tdo,
    .rmii_rxd, .rmii_crs_dv, .rmii_rx_er, .rmii_txd, .rmii_tx_en,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .mdc, .mdio, .scan_en
  );

  // RESULTS
  int failures = 0;

  task automatic judge(input bit ok, input string item);
    if (ok) begin
      $display("PASS %s", item);
    end else begin
      $display("FAIL %s", item);
      failures++;
    end
  endtask

  // CONTROL OUTPUTS
  // The enables of the three-state pads are taken inside the pad ring, where an unknown enable is
  // seen even while the pad's data is unknown too.
  localparam int WATCHED = 12;
  string   watched_name [WATCHED];
  realtime first_unknown [WATCHED];
  bit      watching = 1'b0;
  logic    watched [WATCHED];

  assign watched[0]  = rmii_tx_en[0];
  assign watched[1]  = rmii_tx_en[1];
  assign watched[2]  = rmii_tx_en[2];
  assign watched[3]  = rmii_tx_en[3];
  assign watched[4]  = rmii_tx_en[4];
  assign watched[5]  = rmii_tx_en[5];
  assign watched[6]  = rmii_tx_en[6];
  assign watched[7]  = rmii_tx_en[7];
  assign watched[8]  = dut.u_core.tdo_oe;
  assign watched[9]  = dut.u_core.spi_miso_oe;
  assign watched[10] = mdc;
  assign watched[11] = dut.u_core.mdio_oe;

  initial begin
    for (int i = 0; i < 8; i++) watched_name[i] = $sformatf("rmii_tx_en[%0d]", i);
    watched_name[8]  = "tdo enable";
    watched_name[9]  = "spi_miso enable";
    watched_name[10] = "mdc";
    watched_name[11] = "mdio enable";
    foreach (first_unknown[i]) first_unknown[i] = -1.0;
  end

  always @(negedge clk) begin
    if (watching) begin
      for (int i = 0; i < WATCHED; i++) begin
        if ($isunknown(watched[i]) && first_unknown[i] < 0) first_unknown[i] = $realtime;
      end
    end
  end

  // SPI READ
  // Mode 0 at 10 MHz: MOSI is set in the low phase and MISO is taken at the rising edge.
  task automatic spi_read(input logic [15:0] address, output logic [31:0] data, output bit miso_known);
    logic [55:0] command = {8'h03, address, 32'h0};
    data = 'x;
    miso_known = 1'b1;
    spi_cs_n = 1'b0;
    #60;
    for (int i = 0; i < 56; i++) begin
      spi_mosi = command[55 - i];
      #50;
      spi_sck = 1'b1;
      if (i >= 24) data = {data[30:0], spi_miso};
      if ($isunknown(spi_miso)) miso_known = 1'b0;
      #50;
      spi_sck = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #150;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    bit          miso_known;
    int          unknown_outputs = 0;

    // The memory wrappers' assertions judge unknown enables before any reset, so they wait for it.
    $assertoff;
    #(UNKNOWN_PHASE);
    for (int i = 0; i < WATCHED; i++) unknown_outputs += $isunknown(watched[i]);
    judge(unknown_outputs != 0, $sformatf("%0d control outputs unknown before reset", unknown_outputs));

    rst_n = 1'b0;
    trst_n = 1'b0;
    #(TRST_LENGTH);
    trst_n = 1'b1;
    #(RST_LENGTH - TRST_LENGTH);
    rst_n = 1'b1;
    $asserton;

    // Outputs are judged from the second clk edge after the release, when the core's reset has ended.
    repeat (2) @(posedge clk);
    watching = 1'b1;

    // A read may start in the first cycle after the release, before READY.
    spi_read(16'h0001, status, miso_known);
    judge(!$isunknown(status), $sformatf("STATUS read at once after reset is known (0x%08h)", status));
    judge(miso_known, "spi_miso known during the first read");

    repeat (READY_CYCLES) @(posedge clk);
    spi_read(16'h0001, status, miso_known);
    judge(status === STATUS_IDLE, $sformatf("STATUS reads 0x%08h after READY time (0x%08h expected)", status, STATUS_IDLE));
    judge(miso_known, "spi_miso known during the second read");
    judge(spi_miso === 1'bz, $sformatf("spi_miso released after the transaction (%b)", spi_miso));
    judge(tdo === 1'bz, $sformatf("tdo released outside a shift (%b)", tdo));

    repeat (100) @(posedge clk);
    for (int i = 0; i < WATCHED; i++) begin
      judge(first_unknown[i] < 0, first_unknown[i] < 0 ? $sformatf("%s known after reset", watched_name[i])
                                                      : $sformatf("%s unknown at %0t", watched_name[i], first_unknown[i]));
    end

    $display("DONE");
    $finish;
  end

  // WATCHDOG
  initial begin
    #100us;
    $display("FAIL watchdog at %0t", $realtime);
    $display("DONE");
    $finish;
  end

endmodule
