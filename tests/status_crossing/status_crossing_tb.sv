`timescale 1ns/1ps
module status_crossing_tb;
  import metastable_pkg::*;

  localparam real CLK_NS = 8.5106;
  localparam int SCANS = 4;
  localparam int LEAD_CYCLES = 2;  // clk cycles from the rise of done to the fall of busy

  typedef enum int {
    PLAIN,
    ACROSS_START,
    ACROSS_END,
    ACROSS_RESET
  } kind_t;

  // +trials=N sets the plain trials at each TCK rate, +pauses=N the pause trials, +seed=N the random sequence.
  // +one_edge drops busy and raises done on one clk edge, as the engine of release 1.0.1 did.
  int trials = 2000;
  int pauses = 3000;
  int unsigned seed_value = 1;
  bit one_edge = 0;
  real tck_rates[2] = '{40.0, 100.0};
  string kind_names[4] = '{"without a pause", "across the start", "across the end", "across rst_n"};

  // CLOCKS
  logic clk = 1'b0;
  logic tck = 1'b0;
  real tck_ns = 40.0;
  real tck_pause = 0.0;

  initial begin
    #(3.1);
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // TCK is held low for tck_pause after a falling edge, and then runs on with a whole low phase.
  initial forever begin
    #(tck_ns / 2.0) tck = 1'b1;
    #(tck_ns / 2.0) tck = 1'b0;
    if (tck_pause > 0.0) begin
      #(tck_pause);
      tck_pause = 0.0;
    end
  end

  // The synchronizers take the samples for a capture two rising edges before it.
  realtime rises[$];

  always @(posedge tck) begin
    rises.push_back($realtime);
    if (rises.size() > 64) void'(rises.pop_front());
  end

  function automatic realtime sample_edge(realtime capture);
    foreach (rises[i]) if (i >= 2 && rises[i] == capture) return rises[i - 2];
    return -1.0;
  endfunction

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
  // The request is taken through two clk flops. Busy rises at the start with done low and the fail bits cleared,
  // and the fail bits take their final value a few cycles later. At the end done rises and busy falls two clk edges
  // later. The last clk edge before finish_at is the edge of the fall of busy, or that of the rise of done when
  // aim_done is set. Each output follows its edge after its own clock-to-output delay. Done stays until the request
  // is cleared, and clearing the request during a march aborts it with done low. rst_n clears busy, done and the
  // fail bits together, and a request still set then starts a new march.
  typedef struct {
    realtime at;
    logic [14:0] status;  // busy, done, fail bits
  } change_t;

  logic rst_n = 1'b1;
  logic [1:0] request = 2'b00;
  logic [12:0] fail_value = '0;
  realtime start_at = -1.0;  // a start waits for this time
  realtime finish_at = -1.0;
  bit aim_done = 0;
  realtime finish_edge;
  change_t changes[$] = '{'{0.0, 15'h0}};
  realtime clears[$];  // busy dropped by rst_n or an abort

  // Every change of the outputs goes through here, so that each capture can be judged against the history.
  function automatic void drive(logic busy, logic done, logic [12:0] fail);
    mbist_busy = busy;
    mbist_done = done;
    mbist_fail = fail;
    if ({busy, done, fail} !== changes[$].status) changes.push_back('{$realtime, {busy, done, fail}});
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) request <= 2'b00;
    else request <= {request[0], mbist_run};
  end

  task automatic march();
    int lead = one_edge ? 0 : LEAD_CYCLES;
    forever begin
      real ahead;
      do @(posedge clk); while (request[1] !== 1'b1 || $realtime < start_at);
      #(uniform(0.1, 0.9));
      drive(1'b1, 1'b0, '0);
      repeat (4) @(posedge clk);
      #(uniform(0.1, 0.9));
      drive(1'b1, 1'b0, fail_value);

      ahead = real'((aim_done ? 0 : lead) + 1) * CLK_NS;
      do @(posedge clk); while (request[1] === 1'b1 && (finish_at < 0.0 || $realtime <= finish_at - ahead));

      if (request[1] !== 1'b1) begin
        repeat (4) @(posedge clk);
        #(uniform(0.1, 0.9));
        clears.push_back($realtime);
        drive(1'b0, 1'b0, mbist_fail);
      end else begin
        real busy_delay = uniform(0.1, 0.9);
        real done_delay = uniform(0.1, 0.9);
        finish_edge = $realtime;
        if (one_edge) begin
          fork
            begin #(busy_delay); drive(1'b0, mbist_done, mbist_fail); end
            begin #(done_delay); drive(mbist_busy, 1'b1, mbist_fail); end
          join
        end else begin
          #(done_delay);
          drive(1'b1, 1'b1, mbist_fail);
          repeat (lead) @(posedge clk);
          if (!aim_done) finish_edge = $realtime;
          #(busy_delay);
          drive(1'b0, 1'b1, mbist_fail);
        end
        finish_at = -1.0;

        do @(posedge clk); while (request[1] !== 1'b0);
        #(uniform(0.1, 0.9));
        drive(1'b0, 1'b0, mbist_fail);
      end
    end
  endtask

  // Reset
  initial forever begin
    fork
      march();
      @(negedge rst_n);
    join_any
    disable fork;

    #(uniform(0.1, 0.9));
    if (mbist_busy) clears.push_back($realtime);
    drive(1'b0, 1'b0, '0);
    finish_at = -1.0;
    wait (rst_n === 1'b1);
  end

  // CAPTURE JUDGEMENTS
  int captures[4] = '{default: 0};
  int stale[4] = '{default: 0};          // differ from the status at the sample edge
  int not_in_table[4] = '{default: 0};
  int zero_captures[4] = '{default: 0};  // busy 0 and done 0 after busy was seen
  int wrong_fails[4] = '{default: 0};    // busy 0 with fail bits other than those driven
  int reports[4] = '{default: 0};

  function automatic logic [15:0] shown(logic [14:0] status);
    return {1'b0, status[14] & ~status[13], status[13], status[13] ? status[12:0] : 13'h0};
  endfunction

  // The status at the sample edge, or one that it had before a change within the metastability window.
  function automatic bit matches_engine(logic [15:0] value, realtime sampled);
    for (int i = changes.size() - 1; i >= 0; i--) begin
      if (changes[i].at > sampled) continue;
      if (value === shown(changes[i].status)) return 1;
      if (sampled - changes[i].at >= window_ns || i == 0) return 0;
      if (value === shown(changes[i - 1].status)) return 1;
    end
    return 0;
  endfunction

  function automatic logic [15:0] engine_at(realtime sampled);
    for (int i = changes.size() - 1; i >= 0; i--) if (changes[i].at <= sampled) return shown(changes[i].status);
    return 16'h0;
  endfunction

  // busy_at holds the sample edge of the last capture in the trial that read busy. A zero capture after it is
  // allowed only when rst_n or an abort cleared busy after that capture could have sampled it.
  function automatic string judge_capture(int kind, logic [15:0] value, realtime capture, inout realtime busy_at);
    realtime sampled = sample_edge(capture);
    bit cleared = 0;
    string problem = "";

    captures[kind]++;
    if (value[15] || (value[14] && value[13]) || (!value[13] && value[12:0] != 13'h0)) begin
      not_in_table[kind]++;
      problem = {problem, ", not a table value"};
    end
    if (!matches_engine(value, sampled)) begin
      stale[kind]++;
      problem = {problem, $sformatf(", the engine showed 0x%04h two TCK edges before", engine_at(sampled))};
    end

    foreach (clears[i]) if (clears[i] > busy_at - window_ns && clears[i] <= sampled) cleared = 1;
    if (busy_at >= 0.0 && !cleared && !value[14]) begin
      if (!value[13]) begin
        zero_captures[kind]++;
        problem = {problem, ", busy 0 and done 0 after busy"};
      end
      if (value[12:0] !== fail_value) begin
        wrong_fails[kind]++;
        problem = {problem, $sformatf(", busy 0 after busy with fail bits 0x%04h driven", fail_value)};
      end
    end
    if (value[14]) busy_at = sampled;
    return problem;
  endfunction

  function automatic bit report_capture(int index, int kind, int read, logic [15:0] value, string problem);
    if (problem == "" || reports[kind] >= 5) return 0;
    reports[kind]++;
    $display("%s %0d at TCK %0.0f ns %s: read %0d gave 0x%04h%s", kind == PLAIN ? "trial" : "pause trial", index,
             tck_ns, kind_names[kind], read, value, problem);
    return 1;
  endfunction

  function automatic void forget_before(realtime start);
    while (changes.size() > 1 && changes[1].at <= start) void'(changes.pop_front());
    clears.delete();
  endfunction

  // PLAIN TRIALS
  // Each trial sets MBIST_RUN, loads MBIST_STATUS and reads it four times. The first read fixes when the others
  // capture, and the engine ends so that the first stages sample the rise of done or the fall of busy one to four
  // TCK edges before the capture of the third read. trst_n then clears the request.
  int unfinished[4] = '{default: 0};  // trials whose last read was not the expected status

  task automatic trial(input int index);
    logic [63:0] captured;
    logic [15:0] status[SCANS];
    realtime start, capture_offset, scan_length, planned;
    realtime busy_at = -1.0;
    string problem;
    int lead = 1 + int'(next() % 4);
    fail_value = next() % 4 == 0 ? 13'h0 : 13'(next());
    aim_done = next() % 2;
    tck_pause = uniform(0.0, tck_ns);
    @(posedge tck);
    forget_before($realtime);

    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 64'h1, captured);
    tap_ir(IR_MBIST_STATUS);
    start = $realtime;
    tap_dr(16, 64'h0, captured);
    status[0] = captured[15:0];
    problem = judge_capture(PLAIN, status[0], tap_capture_time, busy_at);
    capture_offset = tap_capture_time - start;
    scan_length = $realtime - start;
    planned = $realtime + scan_length + capture_offset - real'(lead) * tck_ns;
    finish_at = planned;
    void'(report_capture(index, PLAIN, 0, status[0], problem));

    for (int k = 1; k < SCANS; k++) begin
      tap_dr(16, 64'h0, captured);
      status[k] = captured[15:0];
      problem = judge_capture(PLAIN, status[k], tap_capture_time, busy_at);
      if (report_capture(index, PLAIN, k, status[k], problem))
        $display("  the clk edge of the %s came %0.3f ns before the TCK edge %0d ahead of the capture",
                 one_edge ? "end" : aim_done ? "rise of done" : "fall of busy", planned - finish_edge, lead);
    end

    if (status[SCANS - 1] !== {3'b001, fail_value} || busy_at < 0.0) begin
      unfinished[PLAIN]++;
      if (reports[PLAIN] < 5) begin
        reports[PLAIN]++;
        $display("trial %0d at TCK %0.0f ns: reads 0x%04h 0x%04h 0x%04h 0x%04h never showed busy and then the end",
                 index, tck_ns, status[0], status[1], status[2], status[3]);
      end
    end

    trst_n = 1'b0;
    #(tck_ns);
    trst_n = 1'b1;
    tap_idle(1'b0);
  endtask

  // PAUSE TRIALS
  // Each trial sets MBIST_RUN, loads MBIST_STATUS and reads it once, then holds TCK low in Run-Test/Idle for 1 to
  // 25 TCK periods and reads it four times back to back. A start held back by start_at, a planned end or an rst_n
  // pulse falls within the pause. rst_n may stay low into the reads.
  int pause_count[4] = '{default: 0};
  int pause_changes[4] = '{default: 0};  // busy or done changes while TCK was held low

  task automatic pause_trial(input int index, input kind_t kind);
    logic [63:0] captured;
    logic [15:0] status[SCANS + 1];
    logic [15:0] expected;
    realtime busy_at = -1.0;
    realtime hold, pause_begin, pause_end, reset_fall, reset_low;
    string problem;
    fail_value = next() % 4 == 0 ? 13'h0 : 13'(next());
    aim_done = 0;
    tck_pause = uniform(0.0, tck_ns);
    @(posedge tck);
    forget_before($realtime);

    if (kind == ACROSS_START) start_at = 1.0e15;
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 64'h1, captured);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(16, 64'h0, captured);
    status[0] = captured[15:0];
    problem = judge_capture(kind, status[0], tap_capture_time, busy_at);
    void'(report_capture(index, kind, 0, status[0], problem));

    // Hold TCK low from the next falling edge
    hold = uniform(1.0, 25.0) * tck_ns;
    pause_begin = $realtime + tck_ns / 2.0;
    pause_end = pause_begin + hold + tck_ns / 2.0;
    tck_pause = hold;
    case (kind)
      ACROSS_START: start_at = uniform(pause_begin, pause_end);
      ACROSS_END: finish_at = uniform(pause_begin + real'(LEAD_CYCLES + 1) * CLK_NS, pause_end);
      default: begin
        reset_fall = uniform(pause_begin, pause_end) - $realtime;
        reset_low = uniform(CLK_NS, pause_end - pause_begin + 20.0 * tck_ns);
        fork
          begin
            #(reset_fall) rst_n = 1'b0;
            #(reset_low) rst_n = 1'b1;
          end
        join_none
      end
    endcase

    for (int k = 1; k <= SCANS; k++) begin
      tap_dr(16, 64'h0, captured);
      status[k] = captured[15:0];
      problem = judge_capture(kind, status[k], tap_capture_time, busy_at);
      if (report_capture(index, kind, k, status[k], problem)) begin
        string moves = "";
        for (int i = 1; i < changes.size(); i++)
          if (changes[i].at >= pause_begin && changes[i].at < pause_end &&
              changes[i].status[14:13] !== changes[i - 1].status[14:13])
            moves = {moves, $sformatf(" busy %b done %b %0.3f ns,", changes[i].status[14], changes[i].status[13],
                                      pause_end - changes[i].at)};
        $display("  TCK held low for %0.1f ns, the engine changed to%s before the next rising edge",
                 pause_end - pause_begin, moves == "" ? " nothing" : moves.substr(0, moves.len() - 2));
      end
    end

    // Changes during the pause
    pause_count[kind]++;
    for (int i = 1; i < changes.size(); i++)
      if (changes[i].at >= pause_begin && changes[i].at < pause_end &&
          changes[i].status[14:13] !== changes[i - 1].status[14:13]) pause_changes[kind]++;

    expected = kind == ACROSS_END ? {3'b001, fail_value} : 16'h4000;
    if (status[SCANS] !== expected) begin
      unfinished[kind]++;
      if (reports[kind] < 5) begin
        reports[kind]++;
        $display("pause trial %0d at TCK %0.0f ns %s: reads 0x%04h 0x%04h 0x%04h 0x%04h 0x%04h, not ending on 0x%04h",
                 index, tck_ns, kind_names[kind], status[0], status[1], status[2], status[3], status[4], expected);
      end
    end

    start_at = -1.0;
    wait (rst_n === 1'b1);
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
    int late_before, kept_before;
    string rate, group;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("pauses=%d", pauses));
    void'($value$plusargs("seed=%d", seed_value));
    one_edge = $test$plusargs("one_edge");
    seed(seed_value);
    #100;
    trst_n = 1'b1;
    tap_reset();

    foreach (tck_rates[r]) begin
      tck_ns = tck_rates[r];
      rate = $sformatf("TCK %0.0f ns", tck_ns);
      foreach (captures[kind]) begin
        captures[kind] = 0;
        stale[kind] = 0;
        not_in_table[kind] = 0;
        zero_captures[kind] = 0;
        wrong_fails[kind] = 0;
        unfinished[kind] = 0;
        pause_count[kind] = 0;
        pause_changes[kind] = 0;
        reports[kind] = 0;
      end

      late_before = late_samples;
      kept_before = old_kept;
      for (int i = 0; i < trials; i++) trial(i);
      $display("%s: %0d trials, %0d first-stage samples within %0.1f ns of a change (%0d kept the old value)",
               rate, trials, late_samples - late_before, window_ns, old_kept - kept_before);
      // Only the planned change of a trial is placed near a TCK edge, and about one in seventeen of them falls
      // within the window.
      judge(late_samples - late_before >= trials / 40,
            $sformatf("%s: %0d late samples in %0d trials reach the crossing", rate, late_samples - late_before,
                      trials));
      judge(unfinished[PLAIN] == 0,
            $sformatf("%s: %0d trials did not read busy and then done", rate, unfinished[PLAIN]));

      for (int i = 0; i < pauses; i++) pause_trial(i, kind_t'(ACROSS_START + i % 3));
      for (int kind = ACROSS_START; kind <= ACROSS_RESET; kind++) begin
        judge(pause_changes[kind] >= pause_count[kind] / 2,
              $sformatf("%s %s: %0d changes of busy or done in %0d pauses reach the crossing", rate, kind_names[kind],
                        pause_changes[kind], pause_count[kind]));
        judge(unfinished[kind] == 0,
              $sformatf("%s %s: %0d of %0d trials did not end on the status expected", rate, kind_names[kind],
                        unfinished[kind], pause_count[kind]));
      end

      foreach (captures[kind]) begin
        group = $sformatf("%s %s", rate, kind_names[kind]);
        judge(not_in_table[kind] == 0,
              $sformatf("%s: %0d of %0d captures read a value outside the status table", group, not_in_table[kind],
                        captures[kind]));
        judge(stale[kind] == 0,
              $sformatf("%s: %0d of %0d captures differ from the status two TCK edges before", group, stale[kind],
                        captures[kind]));
        judge(zero_captures[kind] == 0,
              $sformatf("%s: %0d captures after busy read busy 0 and done 0", group, zero_captures[kind]));
        judge(wrong_fails[kind] == 0,
              $sformatf("%s: %0d captures after busy read busy 0 with other fail bits than driven", group,
                        wrong_fails[kind]));
      end
    end
    $display("DONE");
    $finish;
  end

  // WATCHDOG
  // The trial counts are read first, at time 0.
  initial begin
    #1;
    #(real'(trials + pauses) * 40000.0);
    $display("FAIL watchdog at %0t", $realtime);
    $display("DONE");
    $finish;
  end

endmodule
