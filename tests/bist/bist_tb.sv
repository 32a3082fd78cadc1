`timescale 1ns/1ps
module bist_tb;

  localparam int MBIST_LIMIT = 12000;
  localparam int READY_WAIT = 700;

  // CLOCKS
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic tck = 1'b0;

  // +clk_ns=PERIOD runs the core clock at another period.
  real clk_period = 8.5106;

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always #10.0 ref_clk = ~ref_clk;
  always #20.0 tck = ~tck;

  // CHIP
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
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

  `include "tap_tasks.svh"
  `include "mbist_fault_sets.svh"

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

  // MARCH
  // Sets MBIST_RUN, polls MBIST_STATUS until done and clears MBIST_RUN, so the next request starts a new march.
  task automatic march(input string name, input logic [12:0] expected);
    logic [63:0] captured;
    realtime     start;
    int          cycles;
    logic [15:0] status;
    bit          seen_done;

    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 64'h1, captured);
    start = tap_update_time;

    tap_ir(IR_MBIST_STATUS);
    seen_done = 1'b0;
    status = 'x;
    cycles = 0;
    while (!seen_done && cycles < MBIST_LIMIT + 2000) begin
      tap_dr(16, 64'h0, captured);
      status = captured[15:0];
      cycles = int'((tap_capture_time - start) / clk_period);
      seen_done = status[13] === 1'b1;
    end

    // The figure is taken at the capture that first shows done, so it can exceed the march by one poll.
    judge(seen_done && cycles <= MBIST_LIMIT,
          $sformatf("%s: MBIST_STATUS.done within %0d core cycles (seen after %0d)", name, MBIST_LIMIT, cycles));
    judge(status[12:0] === expected,
          $sformatf("%s: MBIST_STATUS fail bits 0x%04h (0x%04h expected)", name, status[12:0], expected));
    judge(status[14] === 1'b0, $sformatf("%s: MBIST_STATUS.busy %b after done", name, status[14]));
    if (seen_done && name == "good") $display("FIGURE mbist_cycles %0d", cycles);

    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 64'h0, captured);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] captured;
    logic [12:0] expected;

    #200;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tap_reset();

    tap_dr(32, 64'h0, captured);
    judge(captured[31:0] === IDCODE_VALUE, $sformatf("IDCODE reads 0x%08h (0x%08h expected)", captured[31:0], IDCODE_VALUE));

    // The march starts after the core has built its lists, as in bring-up.
    repeat (READY_WAIT) @(posedge clk);

    march("good", 13'h0000);

    foreach (mbist_fault_sets[i]) begin
      expected = plant_fault_set(mbist_fault_sets[i]);
      march(mbist_fault_sets[i], expected);
      sram_fault_pkg::clear_faults();
    end

    $display("DONE");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1000us;
    $display("FAIL watchdog at %0t", $realtime);
    $display("DONE");
    $finish;
  end

endmodule
