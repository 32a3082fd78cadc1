`timescale 1ns/1ps
module status_crossing_tb;
  import metastable_pkg::*;

  localparam real CLK_NS = 8.5106;
  localparam int SCANS = 4;

  // +trials=N sets the trials at each TCK rate, +seed=N the random sequence.
  int trials = 1000;
  int unsigned seed_value = 1;
  real tck_rates[2] = '{40.0, 100.0};

  // CLOCKS
  logic clk = 1'b0;
  logic tck = 1'b0;
  real tck_ns = 40.0;
  real tck_pause = 0.0;

  initial begin
    #(3.1);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // A pause after a falling edge shifts TCK against clk by a random amount.
  initial forever begin
    #(tck_ns / 2.0) tck = 1'b1;
    #(tck_ns / 2.0) tck = 1'b0;
    if (tck_pause > 0.0) begin
      #(tck_pause);
      tck_pause = 0.0;
    end
  end

  // TAP
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo, tdo_oe;
  logic        test_mode, mbist_run;
  logic        mbist_busy = 1'b0;
  logic        mbist_done = 1'b0;
  logic [12:0] mbist_fail = '0;

  jtag_tap u_tap (
    .tck, .trst_n, .tms, .tdi, .tdo, .tdo_oe,
    .test_mode, .mbist_run, .mbist_done, .mbist_busy, .mbist_fail
  );

  `include "tap_tasks.svh"

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(next() % 100000) / 100000.0;
  endfunction

  // MEMORY TEST ENGINE
  // The request is taken through two clk flops. Busy rises at the start and the fail bits are cleared. They take
  // their final value a few cycles later. At the end busy falls and done rises on one clk edge, the first after
  // finish_at less a clk period, each after its own clock-to-output delay. Done stays until the request is cleared.
  logic [1:0] request = 2'b00;
  logic [12:0] fail_value = '0;
  realtime finish_at = -1.0;
  realtime finish_edge;

  always @(posedge clk) request <= {request[0], mbist_run};

  initial forever begin
    real busy_delay, done_delay;
    do @(posedge clk); while (request[1] !== 1'b1);
    #(uniform(0.1, 0.9));
    mbist_busy = 1'b1;
    mbist_fail = '0;
    repeat (4) @(posedge clk);
    #(uniform(0.1, 0.9));
    mbist_fail = fail_value;

    wait (finish_at >= 0.0);
    if (finish_at - CLK_NS > $realtime) #(finish_at - CLK_NS - $realtime);
    @(posedge clk);
    finish_edge = $realtime;
    busy_delay = uniform(0.1, 0.9);
    done_delay = uniform(0.1, 0.9);
    fork
      begin #(busy_delay); mbist_busy = 1'b0; end
      begin #(done_delay); mbist_done = 1'b1; end
    join
    finish_at = -1.0;

    do @(posedge clk); while (request[1] !== 1'b0);
    #(uniform(0.1, 0.9));
    mbist_done = 1'b0;
  end

  // TRIALS
  // Each trial sets MBIST_RUN, loads MBIST_STATUS and reads it four times. The first read fixes when the others
  // capture, and the engine ends so that the first stages sample the change one to four TCK edges before the
  // capture of the third read. trst_n then clears the request.
  int zero_captures = 0;  // busy 0 and done 0 after busy was seen
  int wrong_fails = 0;    // busy 0 with fail bits other than those driven
  int unfinished = 0;     // trials whose last read did not show the end
  int reports = 0;

  task automatic trial(input int index);
    logic [63:0] captured;
    logic [15:0] status[SCANS];
    realtime start, capture_offset, scan_length, planned;
    bit busy_seen = 0;
    int lead = 1 + int'(next() % 4);
    fail_value = next() % 4 == 0 ? 13'h0 : 13'(next());
    tck_pause = uniform(0.0, tck_ns);
    @(posedge tck);

    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 64'h1, captured);
    tap_ir(IR_MBIST_STATUS);
    start = $realtime;
    tap_dr(16, 64'h0, captured);
    status[0] = captured[15:0];
    capture_offset = tap_capture_time - start;
    scan_length = $realtime - start;
    planned = $realtime + scan_length + capture_offset - real'(lead) * tck_ns;
    finish_at = planned;
    for (int k = 1; k < SCANS; k++) begin
      tap_dr(16, 64'h0, captured);
      status[k] = captured[15:0];
    end

    foreach (status[k]) begin
      if (busy_seen && !status[k][14] && !status[k][13]) zero_captures++;
      if (busy_seen && !status[k][14] && status[k][12:0] !== fail_value) wrong_fails++;
      if (busy_seen && !status[k][14] && (!status[k][13] || status[k][12:0] !== fail_value) && reports < 10) begin
        reports++;
        $display("trial %0d at TCK %0.0f ns: read %0d gave 0x%04h after busy with fail bits 0x%04h driven",
                 index, tck_ns, k, status[k], fail_value);
        $display("  the end came %0.3f ns before the TCK edge %0d ahead of the capture", planned - finish_edge, lead);
      end
      if (status[k][14]) busy_seen = 1;
    end
    if (status[SCANS - 1] !== {3'b001, fail_value} || !busy_seen) begin
      unfinished++;
      if (reports < 10) begin
        reports++;
        $display("trial %0d at TCK %0.0f ns: reads 0x%04h 0x%04h 0x%04h 0x%04h never showed busy and then the end",
                 index, tck_ns, status[0], status[1], status[2], status[3]);
      end
    end

    trst_n = 1'b0;
    #(tck_ns);
    trst_n = 1'b1;
    tap_idle(1'b0);
  endtask

  // RESULTS
  task automatic judge(input bit ok, input string item);
    $display("%s %s", ok ? "PASS" : "FAIL", item);
  endtask

  initial begin
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("seed=%d", seed_value));
    seed(seed_value);
    #100;
    trst_n = 1'b1;
    tap_reset();
    foreach (tck_rates[r]) begin
      int zero_before, wrong_before, unfinished_before, late_before, kept_before;
      zero_before = zero_captures;
      wrong_before = wrong_fails;
      unfinished_before = unfinished;
      late_before = late_samples;
      kept_before = old_kept;
      tck_ns = tck_rates[r];
      for (int i = 0; i < trials; i++) trial(i);
      $display("TCK %0.0f ns: %0d trials, %0d first-stage samples within %0.1f ns of a change (%0d kept the old value)",
               tck_ns, trials, late_samples - late_before, window_ns, old_kept - kept_before);
      judge(zero_captures == zero_before,
            $sformatf("TCK %0.0f ns: %0d captures after busy read busy 0 and done 0", tck_ns, zero_captures - zero_before));
      judge(wrong_fails == wrong_before,
            $sformatf("TCK %0.0f ns: %0d captures after busy read busy 0 with other fail bits than driven", tck_ns,
                      wrong_fails - wrong_before));
      judge(unfinished == unfinished_before,
            $sformatf("TCK %0.0f ns: %0d trials did not read busy and then done", tck_ns, unfinished - unfinished_before));
      judge(late_samples - late_before >= trials / 20,
            $sformatf("TCK %0.0f ns: %0d late samples in %0d trials reach the crossing", tck_ns, late_samples - late_before,
                      trials));
    end
    $display("DONE");
    $finish;
  end

  // WATCHDOG
  // The trial count is read first, at time 0.
  initial begin
    #1;
    #(real'(trials) * 40000.0);
    $display("FAIL watchdog at %0t", $realtime);
    $display("DONE");
    $finish;
  end

endmodule
