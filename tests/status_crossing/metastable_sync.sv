`timescale 1ns/1ps

// RANDOM RESOLUTION
// A private xorshift generator keeps a seed's results the same in every simulator.
package metastable_pkg;

  real window_ns = 0.5;  // an input change this close before a clock edge may be missed
  int unsigned state = 32'h2545_F491;
  int unsigned late_samples = 0;  // first-stage samples inside the window
  int unsigned old_kept = 0;      // of those, samples that kept the old value

  function automatic void seed(int unsigned value);
    state = value * 32'h9E37_79B9 + 32'h2545_F491;
    if (state == 0) state = 1;
    repeat (4) void'(next());
  endfunction

  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage

// Two-flop synchronizer whose first stage takes the old or the new value at random when its input changed within
// metastable_pkg::window_ns before the clock edge. It stands in for the RTL synchronizer in the status crossing bench.
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);
  import metastable_pkg::*;

  logic first;
  logic current = 1'b0;
  logic previous = 1'b0;  // d before its latest change
  realtime changed = -1.0e9;

  always @(d) begin
    previous = current;
    current = d;
    changed = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      q <= 1'b0;
    end else begin
      if ($realtime - changed < window_ns) begin
        late_samples++;
        if (next() % 2 == 0) begin
          old_kept++;
          first <= previous;
        end else first <= d;
      end else first <= d;
      q <= first;
    end
  end

endmodule
