// Self-checking unit bench of the address table with behavioural way memories.
`timescale 1ns/1ps

module fdb_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.2553 clk = ~clk;

  // DUT
  logic        lk_valid;
  logic [2:0]  lk_port;
  logic [47:0] lk_mac;
  logic        lk_ready;
  logic        lkr_valid;
  logic [2:0]  lkr_port;
  logic        lkr_hit;
  logic [2:0]  lkr_dest;
  logic        ln_valid;
  logic [2:0]  ln_port;
  logic [47:0] ln_mac;
  logic        ln_ready;
  logic [23:0] age_period;
  logic        age_restart;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [47:0] cmd_mac;
  logic [2:0]  cmd_port;
  logic        cmd_way;
  logic [8:0]  cmd_index;
  logic        cmd_busy;
  logic [1:0]  cmd_status;
  logic        cmd_rd_valid;
  logic        cmd_rd_static;
  logic [1:0]  cmd_rd_age;
  logic [2:0]  cmd_rd_port;
  logic [47:0] cmd_rd_mac;
  logic        fdb_ready;
  logic        way0_men;
  logic        way0_wen;
  logic        way0_ren;
  logic [8:0]  way0_addr;
  logic [63:0] way0_din;
  logic [63:0] way0_dout;
  logic        way1_men;
  logic        way1_wen;
  logic        way1_ren;
  logic [8:0]  way1_addr;
  logic [63:0] way1_din;
  logic [63:0] way1_dout;

  fdb u_fdb (.*);

  sram_model #(.WIDTH(64)) u_way0 (
    .clk  (clk),
    .men  (way0_men),
    .wen  (way0_wen),
    .ren  (way0_ren),
    .addr (way0_addr),
    .din  (way0_din),
    .dout (way0_dout)
  );

  sram_model #(.WIDTH(64)) u_way1 (
    .clk  (clk),
    .men  (way1_men),
    .wen  (way1_wen),
    .ren  (way1_ren),
    .addr (way1_addr),
    .din  (way1_din),
    .dout (way1_dout)
  );

  // BENCH STATE
  int     errors = 0;
  longint cyc = 0;
  int     ticks = 0;
  int     cancels = 0;
  longint last_tick = -1;
  longint last_restart = -1;
  int     restart_ticks = 0;

  typedef struct {
    logic [2:0] port;
    logic       hit;
    logic [2:0] dest;
  } result_t;

  result_t results [$];

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $error("cycle %0d: %s", cyc, what);
    end
  endtask

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (lkr_valid) begin
      results.push_back('{lkr_port, lkr_hit, lkr_dest});
    end
    if (rst_n && !fdb_ready) begin
      check(cyc < 600, "table not ready 600 cycles after reset");
    end
    // Observation only: the tick and the sweep's cancel are internal.
    // The count starts again in the cycle after a restart, so the first tick
    // after it comes one cycle later than a whole period.
    if (u_fdb.tick) begin
      ticks <= ticks + 1;
      if (last_restart >= 0 && last_restart >= last_tick) begin
        check(cyc - last_restart == 1024 * longint'(age_period) + 1,
              $sformatf("tick %0d cycles after the AGE_PERIOD write", cyc - last_restart));
        restart_ticks <= restart_ticks + 1;
      end else if (last_tick >= 0) begin
        check(cyc - last_tick == 1024 * longint'(age_period), $sformatf("tick after %0d cycles", cyc - last_tick));
      end
      last_tick <= cyc;
    end
    if (age_restart) begin
      last_restart <= cyc;
    end
    if (u_fdb.stage[3].kind == 3'd6 &&
        ((u_fdb.cancel0 && way0_dout[63] && !way0_dout[62]) ||
         (u_fdb.cancel1 && way1_dout[63] && !way1_dout[62]))) begin
      cancels <= cancels + 1;
    end
  end

  // HASHES
  function automatic logic [8:0] hash0(logic [47:0] m);
    return m[8:0] ^ m[17:9] ^ m[26:18] ^ m[35:27] ^ m[44:36] ^ {6'b0, m[47:45]};
  endfunction

  function automatic logic [8:0] hash1(logic [47:0] m);
    return m[8:0] ^ {m[16:9], m[17]} ^ {m[24:18], m[26:25]} ^ {m[32:27], m[35:33]} ^ {m[40:36], m[44:41]} ^ {1'b0, m[47:45], 5'b0};
  endfunction

  // A unicast address with way-0 index want0 and, when want1 >= 0, way-1 index want1.
  function automatic logic [47:0] mac_at(int want0, int want1);
    logic [47:0] m;
    for (int tries = 0; tries < 100000; tries++) begin
      m = {16'($urandom), 32'($urandom)};
      m[40] = 1'b0;
      m[8:0] = 9'(want0) ^ hash0({m[47:9], 9'b0});
      if (want1 < 0 || hash1(m) == 9'(want1)) begin
        return m;
      end
    end
    $fatal(1, "no address found for indices %0d, %0d", want0, want1);
    return '0;
  endfunction

  // REQUESTS
  task automatic learn(logic [47:0] m, int p);
    @(negedge clk);
    ln_valid = 1'b1;
    ln_mac   = m;
    ln_port  = 3'(p);
    while (!ln_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    ln_valid = 1'b0;
  endtask

  task automatic lookup(logic [47:0] m, int p, output logic hit, output logic [2:0] dest);
    int n;
    @(negedge clk);
    lk_valid = 1'b1;
    lk_mac   = m;
    lk_port  = 3'(p);
    while (!lk_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    lk_valid = 1'b0;
    n = 0;
    while (results.size() == 0) begin
      @(negedge clk);
      n++;
      if (n > 100) begin
        $fatal(1, "no lookup response");
      end
    end
    check(results[0].port == 3'(p), "response for another port");
    hit  = results[0].hit;
    dest = results[0].dest;
    void'(results.pop_front());
  endtask

  task automatic expect_lookup(logic [47:0] m, bit want_hit, int want_dest, string what);
    logic       hit;
    logic [2:0] dest;
    lookup(m, 0, hit, dest);
    check(hit == want_hit && (!want_hit || dest == 3'(want_dest)),
          $sformatf("%s: hit %0d dest %0d, expected hit %0d dest %0d", what, hit, dest, want_hit, want_dest));
  endtask

  task automatic command(int op, logic [47:0] m, int p, int way, int index);
    int n;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op    = 2'(op);
    cmd_mac   = m;
    cmd_port  = 3'(p);
    cmd_way   = 1'(way);
    cmd_index = 9'(index);
    @(negedge clk);
    cmd_valid = 1'b0;
    n = 0;
    while (cmd_busy) begin
      @(negedge clk);
      n++;
      if (n > 200) begin
        $fatal(1, "command stuck");
      end
    end
  endtask

  task automatic expect_entry(int way, int index, bit valid, bit is_static, int port, logic [47:0] m, string what);
    command(3, '0, 0, way, index);
    check(cmd_status == 2'd0, $sformatf("%s: read status %0d", what, cmd_status));
    check(cmd_rd_valid == valid, $sformatf("%s: valid %0d", what, cmd_rd_valid));
    if (valid) begin
      check(cmd_rd_static == is_static && cmd_rd_port == 3'(port) && cmd_rd_mac == m,
            $sformatf("%s: static %0d port %0d mac %h", what, cmd_rd_static, cmd_rd_port, cmd_rd_mac));
    end
  endtask

  task automatic settle();
    repeat (12) @(negedge clk);
  endtask

  // An AGE_PERIOD write gives the new value and the pulse on one edge, as the register file does.
  task automatic write_age_period(int period);
    @(negedge clk);
    age_period  = 24'(period);
    age_restart = 1'b1;
    @(negedge clk);
    age_restart = 1'b0;
  endtask

  task automatic wait_tick();
    int seen;
    seen = ticks;
    while (ticks == seen) begin
      @(negedge clk);
    end
  endtask

  // STIMULUS
  initial begin
    logic [47:0] mac_a;
    logic [47:0] mac_b;
    logic [47:0] mac_c;
    logic [47:0] mac_s;
    logic [47:0] mac_d;
    logic [47:0] mac_e;
    logic [47:0] burst [8];
    logic        hit;
    logic [2:0]  dest;
    int          learn_ticks;
    bit          gone;
    int          idx;

    lk_valid   = 1'b0;
    lk_port    = '0;
    lk_mac     = '0;
    ln_valid   = 1'b0;
    ln_port    = '0;
    ln_mac     = '0;
    age_period = '0;
    age_restart = 1'b0;
    cmd_valid  = 1'b0;
    cmd_op     = '0;
    cmd_mac    = '0;
    cmd_port   = '0;
    cmd_way    = 1'b0;
    cmd_index  = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Refused before the clearing sweep ends
    repeat (10) @(negedge clk);
    command(3, '0, 0, 0, 5);
    check(cmd_status == 2'd2, "command before ready not refused");
    while (!fdb_ready) begin
      @(negedge clk);
    end
    check(cyc > 512, "ready before every entry was cleared");

    // Lookup and learn
    mac_a = mac_at(17, -1);
    expect_lookup(mac_a, 1'b0, 0, "empty table");
    learn(mac_a, 3);
    settle();
    expect_lookup(mac_a, 1'b1, 3, "learned address");
    expect_entry(0, 17, 1'b1, 1'b0, 3, mac_a, "first learn in way 0");

    // Same way-0 index goes to way 1, then the index is full
    mac_b = mac_at(17, -1);
    learn(mac_b, 5);
    settle();
    expect_entry(1, int'(hash1(mac_b)), 1'b1, 1'b0, 5, mac_b, "second learn in way 1");
    expect_lookup(mac_b, 1'b1, 5, "way-1 address");
    mac_c = mac_at(17, int'(hash1(mac_b)));
    learn(mac_c, 6);
    settle();
    expect_lookup(mac_c, 1'b0, 0, "full index not learned");
    expect_lookup(mac_a, 1'b1, 3, "way 0 kept");
    learn(mac_b, 1);
    settle();
    expect_lookup(mac_b, 1'b1, 1, "station move in way 1");
    expect_entry(1, int'(hash1(mac_b)), 1'b1, 1'b0, 1, mac_b, "moved entry");
    command(1, mac_c, 2, 0, 0);
    check(cmd_status == 2'd1, "add static into a full index not reported full");

    // Static entries
    mac_s = mac_at(200, -1);
    command(1, mac_s, 4, 0, 0);
    check(cmd_status == 2'd0, "add static failed");
    expect_entry(0, 200, 1'b1, 1'b1, 4, mac_s, "static entry");
    learn(mac_s, 2);
    settle();
    expect_lookup(mac_s, 1'b1, 4, "static entry changed by learning");
    command(1, mac_a, 7, 0, 0);
    check(cmd_status == 2'd0, "add static over a learned entry failed");
    expect_entry(0, 17, 1'b1, 1'b1, 7, mac_a, "learned entry made static");

    // Delete
    command(2, mac_b, 0, 0, 0);
    check(cmd_status == 2'd0, "delete failed");
    expect_lookup(mac_b, 1'b0, 0, "deleted address");
    command(2, mac_b, 0, 0, 0);
    check(cmd_status == 2'd1, "delete of an absent address not reported");
    command(2, mac_a, 0, 0, 0);
    check(cmd_status == 2'd0, "delete of a static entry failed");
    expect_lookup(mac_a, 1'b0, 0, "deleted static address");
    learn(mac_c, 6);
    settle();
    expect_lookup(mac_c, 1'b1, 6, "learn into a freed way");

    // A learn and a lookup one cycle apart keep their order
    mac_d = mac_at(300, -1);
    @(negedge clk);
    ln_valid = 1'b1;
    ln_mac   = mac_d;
    ln_port  = 3'd6;
    @(negedge clk);
    ln_valid = 1'b0;
    lk_valid = 1'b1;
    lk_mac   = mac_d;
    lk_port  = 3'd2;
    while (!lk_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    lk_valid = 1'b0;
    while (results.size() == 0) begin
      @(negedge clk);
    end
    check(results[0].hit && results[0].dest == 3'd6, "lookup right after a learn missed it");
    void'(results.pop_front());
    mac_d = mac_at(301, -1);
    @(negedge clk);
    lk_valid = 1'b1;
    lk_mac   = mac_d;
    lk_port  = 3'd4;
    ln_valid = 1'b1;
    ln_mac   = mac_d;
    ln_port  = 3'd1;
    @(negedge clk);
    lk_valid = 1'b0;
    ln_valid = 1'b0;
    while (results.size() == 0) begin
      @(negedge clk);
    end
    check(!results[0].hit, "lookup before a learn saw it");
    void'(results.pop_front());
    settle();
    expect_lookup(mac_d, 1'b1, 1, "learn after a lookup");

    // Back-to-back lookups of every port answer in order
    for (int p = 0; p < 8; p++) begin
      burst[p] = mac_at(400 + p, -1);
      learn(burst[p], 7 - p);
    end
    settle();
    @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      lk_valid = 1'b1;
      lk_mac   = burst[p];
      lk_port  = 3'(p);
      while (!lk_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    lk_valid = 1'b0;
    settle();
    check(results.size() == 8, "lookup burst lost responses");
    for (int p = 0; p < 8 && results.size() > 0; p++) begin
      check(results[0].port == 3'(p) && results[0].hit && results[0].dest == 3'(7 - p), "burst response wrong");
      void'(results.pop_front());
    end

    // Aging: removal after 3 to 4 ticks, refresh keeps an entry, static never ages
    // A learn just after a tick, before the sweep reaches the index, is removed at the
    // third tick after it; one after the sweep has passed lasts to the fourth.
    age_period = 24'd1;
    mac_e = mac_at(50, -1);
    for (int late = 0; late < 2; late++) begin
      learn_ticks = ticks;
      while (ticks == learn_ticks) begin
        @(negedge clk);
      end
      if (late == 1) begin
        repeat (700) @(negedge clk);
      end
      learn(mac_e, 2);
      learn_ticks = ticks;
      gone = 1'b0;
      while (!gone && ticks < learn_ticks + 6) begin
        repeat (16) @(negedge clk);
        command(3, '0, 0, 0, 50);
        gone = !cmd_rd_valid;
        if (!gone) begin
          check(cmd_rd_mac == mac_e, "aging changed the address");
        end
      end
      check(gone, "entry never aged out");
      check(ticks - learn_ticks == 3 + late,
            $sformatf("entry learned %0s the sweep removed after %0d ticks", (late != 0) ? "after" : "before",
                      ticks - learn_ticks));
    end
    expect_entry(0, 200, 1'b1, 1'b1, 4, mac_s, "static entry after aging");
    check(cmd_rd_age == 2'd0, "static entry aged");
    learn_ticks = ticks;
    while (ticks < learn_ticks + 7) begin
      learn(mac_c, 6);
      repeat (1500) @(negedge clk);
      expect_lookup(mac_c, 1'b1, 6, "refreshed entry aged out");
    end

    // A station move while the sweep passes the address
    mac_e = mac_at(120, -1);
    for (int offset = -4; offset <= 3; offset++) begin
      learn(mac_e, 1);
      learn_ticks = ticks;
      while (ticks == learn_ticks) begin
        @(negedge clk);
      end
      idx = 120 + offset;
      while (!(u_fdb.sweeping && int'(u_fdb.sweep_index) == idx)) begin
        @(negedge clk);
      end
      ln_valid = 1'b1;
      ln_mac   = mac_e;
      ln_port  = 3'(2 + (offset & 3));
      @(negedge clk);
      ln_valid = 1'b0;
      settle();
      expect_lookup(mac_e, 1'b1, 2 + (offset & 3), $sformatf("station move at sweep offset %0d", offset));
      while (u_fdb.sweeping) begin
        @(negedge clk);
      end
      expect_lookup(mac_e, 1'b1, 2 + (offset & 3), $sformatf("station move after the sweep, offset %0d", offset));
    end
    check(cancels > 0, "no sweep write-back was cancelled, the move did not hit the window");

    // An AGE_PERIOD write restarts the count, whatever the value
    wait_tick();
    repeat (700) @(negedge clk);
    write_age_period(2);
    wait_tick();
    repeat (1500) @(negedge clk);
    write_age_period(2);
    repeat (300) @(negedge clk);
    write_age_period(1);
    wait_tick();
    wait_tick();
    repeat (1000) @(negedge clk);
    write_age_period(1);
    wait_tick();
    check(restart_ticks == 3, $sformatf("%0d ticks timed from an AGE_PERIOD write, want 3", restart_ticks));

    $display("fdb_tb: %0d ticks, %0d after an AGE_PERIOD write, %0d cancelled write-backs, %0d errors", ticks,
             restart_ticks, cancels, errors);
    if (errors != 0) begin
      $fatal(1, "fdb_tb FAILED");
    end
    $display("fdb_tb PASSED");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "fdb_tb timeout");
  end

endmodule
