// INSTRUCTIONS
localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_SCAN         = 4'b0010;
localparam logic [3:0] IR_MBIST_RUN    = 4'b0011;
localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
localparam logic [31:0] IDCODE_VALUE   = 32'h1B0A_5001;

// STEPS
// The including module declares tck, tms, tdi and tdo. TMS and TDI change on the falling edge of tck,
// and TDO is taken on the rising edge.
task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_idle(input logic tms_value);
  logic unused;
  tap_step(tms_value, 1'b0, unused);
endtask

// Five steps with TMS high reach Test-Logic-Reset from any state, then Run-Test/Idle.
task automatic tap_reset();
  repeat (5) tap_idle(1'b1);
  tap_idle(1'b0);
endtask

// Times of the rising edges that acted in Capture and Update in the last shift.
realtime tap_capture_time;
realtime tap_update_time;

// From Run-Test/Idle through Update back to Run-Test/Idle.
task automatic tap_shift(input bit is_ir, input int length, input logic [63:0] value, output logic [63:0] captured);
  logic out;
  captured = '0;
  tap_idle(1'b1);
  if (is_ir) tap_idle(1'b1);
  tap_idle(1'b0);
  tap_idle(1'b0);
  tap_capture_time = $realtime;
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, value[i], out);
    captured[i] = out;
  end
  tap_idle(1'b1);
  tap_idle(1'b0);
  tap_update_time = $realtime;
endtask

task automatic tap_ir(input logic [3:0] value);
  logic [63:0] unused;
  tap_shift(1'b1, 4, 64'(value), unused);
endtask

task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
  tap_shift(1'b0, length, value, captured);
endtask
