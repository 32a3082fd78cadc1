// Unit testbench of egress_sched: fixed strict and WRR sequences, then random traffic.
module tb_egress_sched #(
  parameter int NUM_CLASSES = 4
);

  localparam int CLASS_BITS = (NUM_CLASSES > 1) ? $clog2(NUM_CLASSES) : 1;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4 clk = ~clk;

  // A falling edge at the start clears every flop, whatever its start value.
  initial begin
    #1;
    rst_n = 1'b0;
  end

  // DUT
  logic                   port_rst = 1'b0;
  logic [7:0]             strict_mask;
  logic [3:0]             weight [8];
  logic [3:0]             dut_weight [8];
  logic [NUM_CLASSES-1:0] q_nonempty;
  logic                   tx_idle;
  logic                   pick_valid;
  logic [CLASS_BITS-1:0]  pick_class;
  logic                   pick_grant;

  egress_sched #(.NUM_CLASSES(NUM_CLASSES)) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst(port_rst),
    .strict_mask(strict_mask),
    .weight(dut_weight),
    .q_nonempty(q_nonempty),
    .tx_idle(tx_idle),
    .pick_valid(pick_valid),
    .pick_class(pick_class),
    .pick_grant(pick_grant)
  );

  // A bad weight on class 1 must make the checks fail.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      dut_weight[c] = weight[c];
    end
    if ($test$plusargs("bad_weight")) begin
      dut_weight[1] = weight[1] + 4'd1;
    end
  end

  // REFERENCE RULE
  int ref_credit [8];
  int ref_pointer = 0;

  function automatic int ref_weight(int c);
    return (weight[c] == 4'd0) ? 1 : int'(weight[c]);
  endfunction

  function automatic int ref_pick(logic [NUM_CLASSES-1:0] nonempty);
    int pick;
    bit any_credit;
    pick = -1;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (nonempty[c] && strict_mask[c]) begin
        pick = c;
      end
    end
    if (pick != -1) begin
      return pick;
    end
    any_credit = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (nonempty[c] && ref_credit[c] > 0) begin
        any_credit = 1'b1;
      end
    end
    if (!any_credit) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        ref_credit[c] = ref_weight(c);
      end
    end
    for (int step = 0; step < NUM_CLASSES; step++) begin
      int c;
      c = (ref_pointer + step) % NUM_CLASSES;
      if (nonempty[c] && ref_credit[c] > 0) begin
        pick = c;
        break;
      end
    end
    ref_credit[pick]--;
    ref_pointer = (ref_credit[pick] > 0) ? pick : (pick + 1) % NUM_CLASSES;
    return pick;
  endfunction

  function automatic void ref_clear();
    for (int c = 0; c < 8; c++) begin
      ref_credit[c] = 0;
    end
    ref_pointer = 0;
  endfunction

  // QUEUES AND PORT
  int depth [NUM_CLASSES];
  int arrival_pct = 0;
  int grant_pct = 100;
  int busy_max = 0;
  int busy_left = 0;
  int errors = 0;
  int picks = 0;
  int pick_log [64];
  logic [NUM_CLASSES-1:0] seen_nonempty;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      q_nonempty[c] = depth[c] > 0;
    end
  end

  assign tx_idle = busy_left == 0;

  always @(posedge clk) begin
    pick_grant <= 1'b0;
    if (rst_n && !port_rst) begin
      pick_grant <= pick_valid && !pick_grant && ($urandom_range(99, 0) < grant_pct);
    end
  end

  // The grant follows pick_valid by at least a cycle, and the DUT made the
  // granted pick from the queue state of the cycle before the grant. Queue and
  // port state change only by nonblocking assignment, to keep the DUT's view
  // of them free of races.
  logic [NUM_CLASSES-1:0] prev_nonempty;

  always @(posedge clk) begin
    int next_depth [NUM_CLASSES];
    int next_busy;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      next_depth[c] = depth[c];
    end
    next_busy = busy_left;
    if (rst_n) begin
      if (port_rst) begin
        ref_clear();
        if (pick_valid) begin
          $error("pick_valid during a port reset");
          errors++;
        end
      end
      if (pick_valid && busy_left != 0) begin
        $error("pick_valid while the port is busy");
        errors++;
      end
      if (pick_valid && pick_grant) begin
        int want;
        want = ref_pick(prev_nonempty);
        if (int'(pick_class) != want) begin
          $error("pick %0d: class %0d, want %0d (nonempty %b)", picks, pick_class, want, prev_nonempty);
          errors++;
        end
        if (depth[pick_class] == 0) begin
          $error("pick %0d: class %0d is empty", picks, pick_class);
          errors++;
        end else begin
          next_depth[pick_class]--;
        end
        if (picks < 64) begin
          pick_log[picks] = int'(pick_class);
        end
        picks++;
        next_busy = 1 + $urandom_range(busy_max, 0);
      end else if (busy_left != 0) begin
        next_busy--;
      end
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if ($urandom_range(99, 0) < arrival_pct) begin
          next_depth[c]++;
        end
      end
    end
    prev_nonempty <= q_nonempty;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      depth[c] <= next_depth[c];
    end
    busy_left <= next_busy;
  end

  // SEQUENCE
  task automatic run_picks(int count);
    int start;
    int cycles;
    start = picks;
    cycles = 0;
    while (picks < start + count && cycles < 100 * count) begin
      @(posedge clk);
      cycles++;
    end
    if (picks < start + count) begin
      $error("only %0d of %0d picks", picks - start, count);
      errors++;
    end
  endtask

  task automatic start_sequence(logic [7:0] mask, int w0, int w1, int w2, int w3);
    @(negedge clk);
    port_rst = 1'b1;
    strict_mask = mask;
    weight[0] = 4'(w0);
    weight[1] = 4'(w1);
    weight[2] = 4'(w2);
    weight[3] = 4'(w3);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      depth[c] = 0;
    end
    repeat (32) @(negedge clk);
    port_rst = 1'b0;
    picks = 0;
  endtask

  task automatic expect_sequence(string name, int want [], int count);
    run_picks(count);
    for (int i = 0; i < count; i++) begin
      if (pick_log[i] != want[i]) begin
        $error("%s: pick %0d is class %0d, want %0d", name, i, pick_log[i], want[i]);
        errors++;
      end
    end
  endtask

  initial begin
    strict_mask = 8'd0;
    for (int c = 0; c < 8; c++) begin
      weight[c] = 4'(c + 1);
      depth[c % NUM_CLASSES] = 0;
    end
    ref_clear();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    if (NUM_CLASSES == 4) begin
      // round robin, weights 1 to 4
      start_sequence(8'h00, 1, 2, 3, 4);
      for (int c = 0; c < 4; c++) begin
        depth[c] = 100;
      end
      expect_sequence("wrr 1234", '{0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 0, 1, 1, 2}, 14);

      // strict class 3 drains first, then round robin over 0 to 2
      start_sequence(8'h08, 1, 2, 3, 4);
      depth[0] = 100;
      depth[1] = 100;
      depth[2] = 100;
      depth[3] = 3;
      expect_sequence("strict 3", '{3, 3, 3, 0, 1, 1, 2, 2, 2, 0, 1}, 11);

      // two strict classes, the higher one first
      start_sequence(8'h06, 1, 1, 1, 1);
      depth[0] = 100;
      depth[1] = 2;
      depth[2] = 2;
      depth[3] = 100;
      expect_sequence("strict 2 and 1", '{2, 2, 1, 1, 0, 3, 0, 3}, 8);

      // weight 0 counts as 1
      start_sequence(8'h00, 0, 0, 0, 0);
      for (int c = 0; c < 4; c++) begin
        depth[c] = 100;
      end
      expect_sequence("weights 0", '{0, 1, 2, 3, 0, 1, 2, 3}, 8);

      // the pointer stays on a class with credit and reloads skip empty ones
      start_sequence(8'h00, 2, 2, 2, 2);
      depth[1] = 1;
      depth[2] = 100;
      expect_sequence("pointer", '{1, 2, 2, 2, 2, 2}, 6);

      // a port reset clears credits and the pointer
      start_sequence(8'h00, 3, 3, 3, 3);
      for (int c = 0; c < 4; c++) begin
        depth[c] = 100;
      end
      run_picks(4);
      start_sequence(8'h00, 3, 3, 3, 3);
      for (int c = 0; c < 4; c++) begin
        depth[c] = 100;
      end
      expect_sequence("after port reset", '{0, 0, 0, 1, 1, 1, 2}, 7);
    end

    // random traffic against the reference rule
    for (int round = 0; round < 6; round++) begin
      start_sequence(8'($urandom_range(255, 0)) & ((round % 2 == 0) ? 8'h00 : 8'hff),
                     $urandom_range(15, 0), $urandom_range(15, 0),
                     $urandom_range(15, 0), $urandom_range(15, 0));
      for (int c = 4; c < 8; c++) begin
        weight[c] = 4'($urandom_range(15, 0));
      end
      arrival_pct = 3 + 4 * round;
      grant_pct = 40 + 10 * round;
      busy_max = 12 - 2 * round;
      run_picks(200);
      arrival_pct = 0;
    end

    if (errors != 0) begin
      $fatal(1, "tb_egress_sched: %0d errors", errors);
    end
    $display("tb_egress_sched: PASS with %0d classes", NUM_CLASSES);
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "tb_egress_sched: timeout");
  end

endmodule
