// Unit bench of mbist_ctrl with the thirteen memory wrappers.
`timescale 1ns/1ps
module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_run = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #4.2553 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CONTROLLER
  logic        bist_active;
  logic        bist_en_a, bist_en_b;
  logic        bist_men, bist_wen, bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data, bist_cmp, bist_port_b, bist_clear;
  logic [12:0] fail;
  logic        done, busy;
  logic [12:0] fail_status;

  mbist_ctrl u_mbist (
    .clk, .rst_n, .mbist_run, .bist_active,
    .bist_en_a, .bist_en_b, .bist_men, .bist_wen, .bist_ren, .bist_addr,
    .bist_data, .bist_cmp, .bist_port_b, .bist_clear,
    .fail, .done, .busy, .fail_status
  );

  // FUNCTIONAL OWNERS
  // Every owner keeps accessing its memory, so func_block is exercised.
  logic        func_men, func_wen;
  logic [8:0]  func_addr;
  logic [63:0] func_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_men  <= 1'b0;
      func_wen  <= 1'b0;
      func_addr <= '0;
      func_din  <= '0;
    end else begin
      func_men  <= 1'b1;
      func_wen  <= 1'($urandom_range(0, 1));
      func_addr <= 9'($urandom);
      func_din  <= {$urandom, $urandom};
    end
  end

  // MEMORIES
  logic [63:0] dout64 [10];
  logic [15:0] link_a_dout, link_b_dout;
  logic [31:0] qent_a_dout, qent_b_dout;
  logic [31:0] desc_dout;

  for (genvar m = 0; m < 10; m++) begin : g_wide
    sram_1p_512x64 u_mem (
      .clk, .rst_n, .men(func_men), .wen(func_wen), .ren(~func_wen), .addr(func_addr),
      .din(func_din), .dout(dout64[m]), .func_block(bist_active),
      .bist_en_a, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_data, .bist_cmp,
      .bist_port_b, .bist_clear, .bist_fail(fail[m])
    );
  end

  // Port B reads a different address, so the two ports never collide.
  sram_2p_512x16 u_link (
    .clk, .rst_n,
    .a_men(func_men), .a_wen(func_wen), .a_ren(~func_wen), .a_addr(func_addr), .a_din(func_din[15:0]),
    .a_dout(link_a_dout),
    .b_men(func_men), .b_wen(1'b0), .b_ren(1'b1), .b_addr(func_addr ^ 9'h100), .b_din(16'h0),
    .b_dout(link_b_dout),
    .func_block(bist_active), .bist_en_a, .bist_en_b, .bist_men, .bist_wen, .bist_ren, .bist_addr,
    .bist_data, .bist_cmp, .bist_port_b, .bist_clear, .bist_fail(fail[10])
  );

  sram_2p_512x32 u_qent (
    .clk, .rst_n,
    .a_men(func_men), .a_wen(func_wen), .a_ren(~func_wen), .a_addr(func_addr), .a_din(func_din[31:0]),
    .a_dout(qent_a_dout),
    .b_men(func_men), .b_wen(1'b0), .b_ren(1'b1), .b_addr(func_addr ^ 9'h100), .b_din(32'h0),
    .b_dout(qent_b_dout),
    .func_block(bist_active), .bist_en_a, .bist_en_b, .bist_men, .bist_wen, .bist_ren, .bist_addr,
    .bist_data, .bist_cmp, .bist_port_b, .bist_clear, .bist_fail(fail[11])
  );

  sram_1p_512x32 u_desc (
    .clk, .rst_n, .men(func_men), .wen(func_wen), .ren(~func_wen), .addr(func_addr),
    .din(func_din[31:0]), .dout(desc_dout), .func_block(bist_active),
    .bist_en_a, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_data, .bist_cmp,
    .bist_port_b, .bist_clear, .bist_fail(fail[12])
  );

  // FAULTS
  // A stuck data output bit in one memory, on port A or on port B.
  task automatic inject(input int mem, input bit port_b);
    case (mem)
      0: force g_wide[0].u_mem.macro_dout[7] = 1'b0;
      3: force g_wide[3].u_mem.macro_dout[40] = 1'b1;
      9: force g_wide[9].u_mem.macro_dout[63] = 1'b0;
      10: begin
        if (port_b) force u_link.macro_b_dout[2] = 1'b1;
        else force u_link.macro_a_dout[15] = 1'b0;
      end
      11: begin
        if (port_b) force u_qent.macro_b_dout[31] = 1'b0;
        else force u_qent.macro_a_dout[0] = 1'b1;
      end
      12: force u_desc.macro_dout[16] = 1'b1;
      default: $fatal(1, "no fault defined for memory %0d", mem);
    endcase
  endtask

  // MODE SIGNAL TIMING
  int active_rise, active_fall, en_rise, en_fall;
  logic active_prev, en_any_prev;

  always @(posedge clk) begin
    active_prev <= bist_active;
    en_any_prev <= bist_en_a | bist_en_b;
    if (rst_n) begin
      if (bist_active && !active_prev) active_rise = cycle;
      if (!bist_active && active_prev) active_fall = cycle;
      if ((bist_en_a | bist_en_b) && !en_any_prev) en_rise = cycle;
      if (!(bist_en_a | bist_en_b) && en_any_prev) en_fall = cycle;
    end
  end

  // The two enables hand over in one cycle and never overlap.
  always @(posedge clk) begin
    if (bist_en_a && bist_en_b) begin
      $display("BENCH ERROR both BIST_EN high");
      errors++;
    end
    if ((bist_en_a || bist_en_b) && !bist_active) begin
      $display("BENCH ERROR BIST_EN high without bist_active");
      errors++;
    end
  end

  // STATUS ORDER
  // The TAP reads busy and done through separate synchronizers, so done must rise two cycles before busy falls,
  // and done may clear only while busy is low.
  logic busy_before = 1'b0;
  logic done_before = 1'b0;
  int   done_rise = 0;

  always @(posedge clk) begin
    #1;
    if (busy !== busy_before && done !== done_before) begin
      $display("BENCH ERROR busy and done changed on one edge at cycle %0d", cycle);
      errors++;
    end
    if (done && !done_before) done_rise = cycle;
    if (!busy && busy_before && done && cycle - done_rise != 2) begin
      $display("BENCH ERROR busy fell %0d cycles after done rose", cycle - done_rise);
      errors++;
    end
    if (!done && done_before && busy) begin
      $display("BENCH ERROR done cleared while busy at cycle %0d", cycle);
      errors++;
    end
    busy_before = busy;
    done_before = done;
  end

  task automatic expect_equal(input string what, input int got, input int want);
    if (got != want) begin
      $display("BENCH ERROR %s: got %0d, want %0d", what, got, want);
      errors++;
    end
  endtask

  task automatic wait_done(output int cycles);
    int start;
    start = cycle;
    while (!busy) @(posedge clk);
    while (busy) @(posedge clk);
    cycles = cycle - start;
  endtask

  task automatic full_march(input string what, input logic [12:0] want_fail);
    int cycles;
    mbist_run = 1'b1;
    wait_done(cycles);
    @(posedge clk);
    #1;
    $display("%s: %0d cycles, fail %b, done %b", what, cycles, fail_status, done);
    expect_equal({what, " done"}, int'(done), 1);
    expect_equal({what, " fail"}, int'(fail_status), int'(want_fail));
    expect_equal({what, " lead"}, en_rise - active_rise, 2);
    expect_equal({what, " trail"}, active_fall - en_fall, 2);
    if (cycles < 10240 || cycles > 10400) begin
      $display("BENCH ERROR %s: march took %0d cycles", what, cycles);
      errors++;
    end
  endtask

  task automatic release_run();
    mbist_run = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    expect_equal("done after run cleared", int'(done), 0);
  endtask

  string test;
  int    mem;
  bit    port_b;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "pass";
    if (!$value$plusargs("mem=%d", mem)) mem = 3;
    port_b = $test$plusargs("port_b");

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #1;

    case (test)
      "pass": begin
        // A stray fault here is not expected by the checks below.
        if ($test$plusargs("inject")) inject(mem, port_b);
        full_march("march", '0);

        // No second march while mbist_run stays set.
        repeat (50) @(posedge clk);
        #1;
        expect_equal("no restart", int'(busy), 0);
        expect_equal("done held", int'(done), 1);
        release_run();
        full_march("second march", '0);
        release_run();

        // A request cleared so that the engine sees it fall right after done rises leaves done set until busy
        // has fallen. The request is cleared one cycle into the drain (state 6).
        mbist_run = 1'b1;
        while (u_mbist.state != 3'd6) @(posedge clk);
        @(posedge clk);
        #1;
        mbist_run = 1'b0;
        @(posedge done);
        repeat (10) @(posedge clk);
        #1;
        expect_equal("busy after a late clear", int'(busy), 0);
        expect_equal("done after a late clear", int'(done), 0);
      end

      "corrupt": begin
        inject(mem, port_b);
        full_march($sformatf("march with memory %0d faulty", mem), 13'(1) << mem);
        release_run();

        // The fail bits clear when the next march starts.
        release g_wide[0].u_mem.macro_dout;
        release g_wide[3].u_mem.macro_dout;
        release g_wide[9].u_mem.macro_dout;
        release u_link.macro_a_dout;
        release u_link.macro_b_dout;
        release u_qent.macro_a_dout;
        release u_qent.macro_b_dout;
        release u_desc.macro_dout;
        full_march("march after repair", '0);
      end

      "abort": begin
        // Clear mbist_run in the port B pass, then run again in full.
        mbist_run = 1'b1;
        repeat (7000) @(posedge clk);
        #1;
        expect_equal("busy in port B pass", int'(busy & bist_port_b), 1);
        mbist_run = 1'b0;
        repeat (30) @(posedge clk);
        #1;
        expect_equal("abort busy", int'(busy), 0);
        expect_equal("abort active", int'(bist_active), 0);
        expect_equal("abort done", int'(done), 0);
        expect_equal("abort trail", active_fall - en_fall, 2);
        full_march("march after abort", '0);
        release_run();

        // Abort in the first cycles, before BIST_EN rises.
        mbist_run = 1'b1;
        while (!bist_active) @(posedge clk);
        mbist_run = 1'b0;
        repeat (30) @(posedge clk);
        #1;
        expect_equal("early abort busy", int'(busy), 0);
        expect_equal("early abort done", int'(done), 0);
      end

      "reset": begin
        // rst_n ends a march at once.
        mbist_run = 1'b1;
        repeat (3000) @(posedge clk);
        #1;
        rst_n = 1'b0;
        #1;
        expect_equal("reset active", int'(bist_active), 0);
        expect_equal("reset enable", int'(bist_en_a | bist_en_b), 0);
        expect_equal("reset busy", int'(busy), 0);
        mbist_run = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        #1;
        expect_equal("idle after reset", int'(busy), 0);
        full_march("march after reset", '0);
      end

      default: begin
        $display("BENCH ERROR unknown test %s", test);
        errors++;
      end
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("unit bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
