// Unit bench of jtag_tap: reset, IDCODE, BYPASS, instruction scan, SCAN and BIST registers.
`timescale 1ns/1ps
module jtag_tap_tb;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo, tdo_oe;
  logic        test_mode, mbist_run;
  logic        mbist_done = 1'b0;
  logic        mbist_busy = 1'b0;
  logic [12:0] mbist_fail = '0;
  int          errors = 0;
  bit          tck_held = 1'b0;

  // TCK stays low while held
  always #20 tck = tck ? 1'b0 : !tck_held;

  jtag_tap u_tap (
    .tck, .trst_n, .tms, .tdi, .tdo, .tdo_oe,
    .test_mode, .mbist_run, .mbist_done, .mbist_busy, .mbist_fail
  );

  // TDO may only move just after a falling edge of TCK.
  always @(tdo or tdo_oe) begin
    if (trst_n && tck) begin
      $display("BENCH ERROR TDO changed while TCK high at %0t", $time);
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("BENCH ERROR %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // One TCK cycle: TMS and TDI change after the falling edge, TDO is read
  // at the rising edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value, output logic oe_value);
    @(negedge tck);
    #2;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    oe_value = tdo_oe;
    #1;
  endtask

  task automatic move(input logic tms_value);
    logic unused_tdo, oe;
    clock(tms_value, 1'b0, unused_tdo, oe);
    if (oe !== 1'b0) begin
      $display("BENCH ERROR tdo_oe high outside a shift state at %0t", $time);
      errors++;
    end
  endtask

  task automatic tap_reset();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle through a shift of length bits back to Run-Test/Idle.
  // With resume set, TCK is held low on entry and its first rising edge
  // leaves Run-Test/Idle.
  task automatic shift(input bit ir_scan, input int length, input logic [31:0] data_in,
                       output logic [31:0] data_out, input int pause_at = -1, input bit resume = 1'b0);
    logic bit_out, oe;
    data_out = '0;
    if (resume) begin
      tms = 1'b1;
      tck_held = 1'b0;
      @(posedge tck);
      #1;
    end else begin
      move(1'b1);
    end
    if (ir_scan) move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1 || i == pause_at - 1, data_in[i], bit_out, oe);
      data_out[i] = bit_out;
      if (oe !== 1'b1) begin
        $display("BENCH ERROR tdo_oe low while shifting at %0t", $time);
        errors++;
      end
      // Exit1, Pause, Exit2 and back into Shift.
      if (i == pause_at - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] out;
    shift(1'b1, 4, 32'(code), out);
    captured = out[3:0];
  endtask

  // Busy changes just after a rising edge of TCK in Run-Test/Idle, and the
  // capture comes on the third rising edge after it plus the idle cycles.
  task automatic status_after(input logic busy, input int idle, output logic [31:0] data_out);
    mbist_busy = busy;
    repeat (idle) move(1'b0);
    shift(1'b0, 16, 32'h0, data_out);
  endtask

  // TCK is held low from its next falling edge
  task automatic hold_tck(input real hold_ns);
    @(negedge tck);
    tck_held = 1'b1;
    #(hold_ns);
  endtask

  logic [31:0] out;
  logic [3:0]  captured;

  initial begin
    #100;
    trst_n = 1'b1;
    #100;
    move(1'b0);

    // IDCODE AFTER RESET
    shift(1'b0, 32, 32'h0, out);
    check("IDCODE after trst_n", out, 32'h1B0A_5001);
    shift(1'b0, 32, 32'h0, out, 13);
    check("IDCODE through Pause-DR", out, 32'h1B0A_5001);

    // INSTRUCTION SCAN CAPTURES 0001
    load_ir(4'b1111, captured);
    check("IR capture", 32'(captured), 32'h1);

    // BYPASS: one bit of delay after a captured 0
    shift(1'b0, 9, 32'h0AD, out);
    check("BYPASS", out, {23'b0, 8'hAD, 1'b0});
    load_ir(4'b0111, captured);
    shift(1'b0, 9, 32'h153, out);
    check("unknown code as BYPASS", out, {23'b0, 8'h53, 1'b0});

    // TAP reset by TMS returns IDCODE
    tap_reset();
    shift(1'b0, 32, 32'h0, out);
    check("IDCODE after TMS reset", out, 32'h1B0A_5001);

    // SCAN
    check("test_mode idle", 32'(test_mode), 32'h0);
    load_ir(4'b0010, captured);
    check("test_mode on SCAN", 32'(test_mode), 32'h1);
    shift(1'b0, 5, 32'h1B, out);
    check("SCAN data register is BYPASS", out, 32'h16);
    check("test_mode held through a DR scan", 32'(test_mode), 32'h1);
    load_ir(4'b0001, captured);
    check("test_mode off after another instruction", 32'(test_mode), 32'h0);
    load_ir(4'b0010, captured);
    tap_reset();
    check("test_mode off after TMS reset", 32'(test_mode), 32'h0);

    // MBIST_RUN
    load_ir(4'b0011, captured);
    shift(1'b0, 1, 32'h1, out);
    check("mbist_run captured before", out, 32'h0);
    check("mbist_run set", 32'(mbist_run), 32'h1);
    shift(1'b0, 1, 32'h1, out);
    check("mbist_run read back", out, 32'h1);
    shift(1'b0, 1, 32'h0, out);
    check("mbist_run cleared", 32'(mbist_run), 32'h0);
    shift(1'b0, 1, 32'h1, out);
    tap_reset();
    check("mbist_run after TMS reset", 32'(mbist_run), 32'h0);
    load_ir(4'b0011, captured);
    shift(1'b0, 1, 32'h1, out);
    #7 trst_n = 1'b0;
    #1;
    check("mbist_run after trst_n", 32'(mbist_run), 32'h0);
    #50 trst_n = 1'b1;
    move(1'b0);

    // MBIST_STATUS
    mbist_busy = 1'b1;
    mbist_fail = 13'h0A5A;
    load_ir(4'b0100, captured);
    shift(1'b0, 16, 32'h0, out);
    check("status while busy", out, 32'h4000);
    mbist_done = 1'b1;
    shift(1'b0, 16, 32'h0, out);
    check("status once done is set, busy still high", out, 32'h2A5A);
    mbist_busy = 1'b0;
    shift(1'b0, 16, 32'h0, out);
    check("status when done", out, 32'h2A5A);
    mbist_done = 1'b0;
    mbist_fail = '0;
    shift(1'b0, 16, 32'h0, out);
    check("status cleared", out, 32'h0000);

    // SYNCHRONIZER STAGES
    // A change of busy or done reaches a capture on the third rising edge of
    // TCK after it.
    status_after(1'b1, 0, out);
    check("busy rise, capture on the third edge", out, 32'h4000);
    status_after(1'b0, 0, out);
    check("busy fall, capture on the third edge", out, 32'h0000);

    // PAUSED TCK
    // Status that changes while TCK is held low in Run-Test/Idle is read by the
    // first scan after the pause.
    mbist_busy = 1'b1;
    shift(1'b0, 16, 32'h0, out);
    check("status while busy, before a pause", out, 32'h4000);
    hold_tck(2000.0);
    mbist_done = 1'b1;
    mbist_fail = 13'h0101;
    #40;
    mbist_busy = 1'b0;
    shift(1'b0, 16, 32'h0, out, -1, 1'b1);
    check("end in a pause, first scan", out, 32'h2101);
    hold_tck(2000.0);
    mbist_done = 1'b0;
    mbist_fail = '0;
    #40;
    mbist_busy = 1'b1;
    shift(1'b0, 16, 32'h0, out, -1, 1'b1);
    check("start in a pause, first scan", out, 32'h4000);
    hold_tck(2000.0);
    mbist_busy = 1'b0;
    shift(1'b0, 16, 32'h0, out, -1, 1'b1);
    check("abort in a pause, first scan", out, 32'h0000);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("unit bench failed");
    end
    $finish;
  end

  initial begin
    #500us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
