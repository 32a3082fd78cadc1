`timescale 1ns/1ps

// HELD WORDS
// The hold cut from hold to dst_data rests on this: the source keeps its word still from the request toggle until
// the acknowledge is back, so the destination only ever loads a settled word.
module cdc_word_checks #(
  parameter int WIDTH = 72
) (
  input logic             src_clk,
  input logic             src_rst_n,
  input logic [WIDTH-1:0] hold,
  input logic             request,
  input logic             ack_synced
);

  a_word_held: assert property (
    @(posedge src_clk) disable iff (!src_rst_n)
      request != ack_synced |=> $stable(hold)
  ) else $error("cdc_word: held word changed while its request was in flight (%m)");

endmodule

// RESET SYNCHRONIZER RELEASE
// The hold cut at the synchronizers' clears rests on this: the clear may assert at any time, but the output
// leaves reset no earlier than the second clock edge after the clear is released.
module rst_sync_checks (
  input logic clk,
  input logic test_mode,
  input logic reset_n,
  input logic rst_n_out
);

  logic [1:0] edges;  // clock edges since the clear was released, up to 2

  // Counted by a flop cleared as the synchronizer's are, so an edge in the same instant as the release is taken
  // as they take it.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) edges <= 2'd0;
    else if (edges != 2'd2) edges <= edges + 2'd1;
  end

  // Test mode bypasses the synchronizer.
  always @(posedge rst_n_out) begin
    if (!test_mode)
      a_release_second_edge: assert (edges == 2'd2)
        else $error("rst_sync: output released before the second clock edge after its clear (%m)");
  end

endmodule

// EVERY INSTANCE
// A flat netlist has neither module, so a run on one binds nothing.
bind cdc_word cdc_word_checks #(.WIDTH(WIDTH)) u_word_checks (.*);
bind rst_sync rst_sync_checks u_release_checks (.*);
