`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_SHIFTS = 128;      // pattern bits seen at each chain's output

  // CLOCKS
  // The tester's scan clock on clk runs at 25 MHz.
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic tck = 1'b0;

  always #20.0 clk = ~clk;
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
  wire         spi_miso;
  wire         mdc;
  wire         mdio;
  logic        scan_en = 1'b0;

  pktbuf dut (
    .clk, .ref_clk, .tck, .rst_n, .trst_n, .tms, .tdi, .tdo,
    .rmii_rxd, .rmii_crs_dv, .rmii_rx_er, .rmii_txd, .rmii_tx_en,
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso, .mdc, .mdio, .scan_en
  );

  `include "tap_tasks.svh"
  `include "scan_chains.svh"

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

  // PATTERNS
  // Each chain gets its own pseudo-random stream, so a chain one flop short or long, or two chains
  // swapped, shows at the outputs.
  int total_shifts;
  bit pattern [CHAINS][$];

  function automatic void make_patterns();
    int longest = 0;
    foreach (CHAIN_LENGTH[k]) if (CHAIN_LENGTH[k] > longest) longest = CHAIN_LENGTH[k];
    total_shifts = longest + EXTRA_SHIFTS;
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] state = 32'hACE1_0000 + 32'(k) * 32'h1357;
      pattern[k].delete();
      for (int j = 0; j < total_shifts; j++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[k].push_back(state[0]);
      end
    end
  endfunction

  // RESET FLOPS DURING SHIFT
  bit shifting = 1'b0;
  bit seen_low [RESET_FLOPS];
  bit seen_high [RESET_FLOPS];

  always @(negedge clk) begin
    if (shifting) begin
      for (int i = 0; i < RESET_FLOPS; i++) begin
        if (reset_flop_q[i] === 1'b0) seen_low[i] = 1'b1;
        if (reset_flop_q[i] === 1'b1) seen_high[i] = 1'b1;
      end
    end
  end

  // SEQUENCE
  initial begin
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int resets_ok = 0;
    logic expected;

    make_patterns();
    foreach (mismatches[k]) begin
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    #200;
    trst_n = 1'b1;
    rst_n = 1'b1;
    tap_reset();
    tap_ir(IR_SCAN);

    // Shift: rst_n stays high, scan_en is raised, inputs change and outputs are read at the falling edge.
    @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    for (int k = 0; k < CHAINS; k++) rmii_rxd[2*k] = pattern[k][0];
    shifting = 1'b1;
    for (int j = 1; j <= total_shifts; j++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (j >= CHAIN_LENGTH[k] && j - CHAIN_LENGTH[k] < total_shifts) begin
          expected = pattern[k][j - CHAIN_LENGTH[k]] ^ CHAIN_INVERTED[k];
          if (rmii_txd[2*k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) first_mismatch[k] = j;
          end
        end
        if (j < total_shifts) rmii_rxd[2*k] = pattern[k][j];
      end
    end
    shifting = 1'b0;

    for (int k = 0; k < CHAINS; k++) begin
      judge(mismatches[k] == 0,
            mismatches[k] == 0 ? $sformatf("chain %0d: %0d pattern bits out after %0d shifts", k,
                                           total_shifts - CHAIN_LENGTH[k] + 1, CHAIN_LENGTH[k])
                               : $sformatf("chain %0d: %0d of %0d bits wrong, first at shift %0d (length %0d)", k,
                                           mismatches[k], total_shifts - CHAIN_LENGTH[k] + 1, first_mismatch[k],
                                           CHAIN_LENGTH[k]));
    end
    for (int i = 0; i < RESET_FLOPS; i++) begin
      if (seen_low[i] && seen_high[i]) resets_ok++;
      else judge(1'b0, $sformatf("reset flop %s held%s%s during shift", reset_flop_name[i],
                                 seen_low[i] ? " 0 only" : "", seen_high[i] ? " 1 only" : (seen_low[i] ? "" : " neither 0 nor 1")));
    end
    judge(resets_ok == RESET_FLOPS, $sformatf("%0d of %0d reset flops held 0 and 1 during shift", resets_ok, RESET_FLOPS));

    $display("DONE");
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("FAIL watchdog at %0t", $realtime);
    $display("DONE");
    $finish;
  end

endmodule
