// Unit testbench of tx_fetch: chain walks on all ports, releases and port resets.
module tb_tx_fetch;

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
  logic [7:0]  port_rst;
  logic [7:0]  pick_grant;
  logic        dq_valid;
  logic [2:0]  dq_port;
  logic [8:0]  dq_desc;
  logic [10:0] dq_len;
  logic [7:0]  tx_idle;
  logic        rl_valid;
  logic [8:0]  rl_desc;
  logic        rl_ready;
  logic [7:0]  tr_valid;
  logic [8:0]  tr_cell [8];
  logic [2:0]  tr_bank [8];
  logic [7:0]  tr_sof;
  logic [7:0]  tr_eof;
  logic [2:0]  tr_nbytes_m1 [8];
  logic [7:0]  tr_ack;
  logic        link_b_men;
  logic        link_b_ren;
  logic [8:0]  link_b_addr;
  logic [15:0] link_b_dout;
  logic [15:0] link_a_dout;

  tx_fetch u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst(port_rst),
    .pick_grant(pick_grant),
    .dq_valid(dq_valid),
    .dq_port(dq_port),
    .dq_desc(dq_desc),
    .dq_len(dq_len),
    .tx_idle(tx_idle),
    .rl_valid(rl_valid),
    .rl_desc(rl_desc),
    .rl_ready(rl_ready),
    .tr_valid(tr_valid),
    .tr_cell(tr_cell),
    .tr_bank(tr_bank),
    .tr_sof(tr_sof),
    .tr_eof(tr_eof),
    .tr_nbytes_m1(tr_nbytes_m1),
    .tr_ack(tr_ack),
    .link_b_men(link_b_men),
    .link_b_ren(link_b_ren),
    .link_b_addr(link_b_addr),
    .link_b_dout(link_b_dout)
  );

  tb_sram_2p #(.WIDTH(16)) u_link (
    .clk(clk),
    .a_men(1'b0),
    .a_wen(1'b0),
    .a_ren(1'b0),
    .a_addr(9'd0),
    .a_din(16'd0),
    .a_dout(link_a_dout),
    .b_men(link_b_men),
    .b_wen(1'b0),
    .b_ren(link_b_ren),
    .b_addr(link_b_addr),
    .b_din(16'd0),
    .b_dout(link_b_dout)
  );

  // FRAME PLAN
  int errors = 0;
  int chain [512][24];        // cells of the frame whose first cell is the index
  int frame_len [512];
  int plan_desc [8][16];
  int plan_count [8];
  int plan_next [8];
  int pool [512];
  int pool_next = 0;
  bit release_due [512];
  int releases = 0;
  int frames_sent [8];
  int frames_cut = 0;

  function automatic int cells_of(int len);
    return (len + 63) / 64;
  endfunction

  function automatic int words_of(int len);
    return (len - 4 + 7) / 8;
  endfunction

  // Give a frame its cells from the pool and write its chain into the links.
  function automatic int new_frame(int len);
    int first;
    int n;
    n = cells_of(len);
    first = pool[pool_next];
    for (int k = 0; k < n; k++) begin
      chain[first][k] = pool[pool_next + k];
    end
    for (int k = 0; k < n - 1; k++) begin
      u_link.mem[chain[first][k]] = 16'(chain[first][k + 1]);
    end
    u_link.mem[chain[first][n - 1]] = 16'h01ff;
    pool_next += n;
    frame_len[first] = len;
    return first;
  endfunction

  function automatic void plan(int port, int len);
    plan_desc[port][plan_count[port]] = new_frame(len);
    plan_count[port]++;
  endfunction

  function automatic void refill_pool();
    int swap;
    int tmp;
    for (int i = 0; i < 512; i++) begin
      pool[i] = i;
    end
    for (int i = 511; i > 0; i--) begin
      swap = $urandom_range(i, 0);
      tmp = pool[i];
      pool[i] = pool[swap];
      pool[swap] = tmp;
    end
    pool_next = 0;
  endfunction

  // QUEUE MANAGER SIDE
  // Grants go to the lowest idle port with a planned frame, and each response
  // follows its grant by three cycles, as in the queue manager.
  bit          grant_v [3];
  int          grant_p [3];
  int          grant_d [3];
  int          rl_ready_pct = 100;

  always_comb begin
    pick_grant = 8'd0;
    for (int p = 7; p >= 0; p--) begin
      if (tx_idle[p] && !port_rst[p] && plan_next[p] < plan_count[p] && !grant_v[0] && !grant_v[1]) begin
        pick_grant = 8'd0;
        pick_grant[p] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    grant_v[0] <= 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (pick_grant[p]) begin
        grant_v[0] <= 1'b1;
        grant_p[0] <= p;
        grant_d[0] <= plan_desc[p][plan_next[p]];
        plan_next[p] <= plan_next[p] + 1;
      end
    end
    grant_v[1] <= grant_v[0];
    grant_p[1] <= grant_p[0];
    grant_d[1] <= grant_d[0];
    grant_v[2] <= grant_v[1];
    grant_p[2] <= grant_p[1];
    grant_d[2] <= grant_d[1];
    rl_ready <= $urandom_range(99, 0) < rl_ready_pct;
  end

  assign dq_valid = grant_v[2];
  assign dq_port = 3'(grant_p[2]);
  assign dq_desc = 9'(grant_d[2]);
  assign dq_len = 11'(frame_len[grant_d[2]]);

  // WHEEL SIDE
  logic [3:0] slot = 4'd0;
  logic [7:0] tx_ready;
  int         ready_pct = 100;

  always @(posedge clk) begin
    slot <= slot + 4'd1;
    for (int p = 0; p < 8; p++) begin
      tx_ready[p] <= $urandom_range(99, 0) < ready_pct;
    end
  end

  always_comb begin
    tr_ack = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (slot == 4'(2 * p + 1) && tr_valid[p] && tx_ready[p]) begin
        tr_ack[p] = 1'b1;
      end
    end
  end

  // CHECKS
  int cur_desc [8];
  int cur_word [8];

  initial begin
    for (int p = 0; p < 8; p++) begin
      cur_desc[p] = -1;
      cur_word[p] = 0;
      frames_sent[p] = 0;
      plan_count[p] = 0;
      plan_next[p] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // responses
      if (dq_valid) begin
        if (port_rst[dq_port]) begin
          $display("%0t port %0d: response for frame %0d during port reset", $time, dq_port, dq_desc);
          release_due[dq_desc] = 1'b1;
          frames_cut++;
        end else begin
          if (cur_desc[dq_port] != -1) begin
            $error("port %0d: response while frame %0d is open", dq_port, cur_desc[dq_port]);
            errors++;
          end
          cur_desc[dq_port] = int'(dq_desc);
          cur_word[dq_port] = 0;
        end
      end

      // port resets end the open frame
      for (int p = 0; p < 8; p++) begin
        if (port_rst[p] && cur_desc[p] != -1) begin
          $display("%0t port %0d: frame %0d cut at word %0d", $time, p, cur_desc[p], cur_word[p]);
          release_due[cur_desc[p]] = 1'b1;
          frames_cut++;
          cur_desc[p] = -1;
        end
      end

      // words read by the wheel
      for (int p = 0; p < 8; p++) begin
        if (tr_ack[p]) begin
          int d;
          int w;
          int n;
          int want_cell;
          bit want_eof;
          int want_nbytes;
          d = cur_desc[p];
          w = cur_word[p];
          if (d == -1) begin
            $error("port %0d: word read with no frame open", p);
            errors++;
          end else begin
            n = words_of(frame_len[d]);
            want_cell = chain[d][w / 8];
            want_eof = (w == n - 1);
            want_nbytes = want_eof ? (frame_len[d] - 4 - 1) % 8 : 7;
            if (int'(tr_cell[p]) != want_cell || int'(tr_bank[p]) != w % 8 || tr_sof[p] != (w == 0)
                || tr_eof[p] != want_eof || int'(tr_nbytes_m1[p]) != want_nbytes) begin
              $error("port %0d frame %0d word %0d: cell %0d bank %0d sof %0b eof %0b nbytes_m1 %0d, want cell %0d bank %0d sof %0b eof %0b nbytes_m1 %0d",
                     p, d, w, tr_cell[p], tr_bank[p], tr_sof[p], tr_eof[p], tr_nbytes_m1[p],
                     want_cell, w % 8, w == 0, want_eof, want_nbytes);
              errors++;
            end
            cur_word[p] = w + 1;
            if (want_eof) begin
              release_due[d] = 1'b1;
              frames_sent[p]++;
              cur_desc[p] = -1;
            end
          end
        end
      end

      // releases
      if (rl_valid && rl_ready) begin
        if (!release_due[rl_desc]) begin
          $error("release of frame %0d that is not done", rl_desc);
          errors++;
        end
        release_due[rl_desc] = 1'b0;
        releases++;
      end
    end
  end

  // SEQUENCE
  task automatic wait_drained(int limit);
    int cycles;
    bit busy;
    cycles = 0;
    busy = 1'b1;
    while (busy && cycles < limit) begin
      @(posedge clk);
      cycles++;
      busy = 1'b0;
      for (int p = 0; p < 8; p++) begin
        if (plan_next[p] < plan_count[p] || !tx_idle[p]) begin
          busy = 1'b1;
        end
      end
    end
    if (busy) begin
      $error("traffic did not drain in %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic reset_port(int p);
    @(negedge clk);
    port_rst[p] = 1'b1;
    repeat (32) @(negedge clk);
    port_rst[p] = 1'b0;
  endtask

  int want_words;
  int first24;

  initial begin
    int total_frames;
    port_rst = 8'd0;
    refill_pool();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // one 24-cell frame on port 2
    first24 = new_frame(1518);
    if ($test$plusargs("bad_link")) begin
      u_link.mem[chain[first24][11]] = 16'(chain[first24][13]);
    end
    plan_desc[2][0] = first24;
    plan_count[2] = 1;
    wait_drained(4000);
    if (frames_sent[2] != 1) begin
      $error("24-cell frame: %0d frames sent", frames_sent[2]);
      errors++;
    end

    // all ports at once, random lengths and stalls
    refill_pool();
    ready_pct = 80;
    rl_ready_pct = 60;
    for (int p = 0; p < 8; p++) begin
      plan(p, 64);
      plan(p, $urandom_range(1522, 64));
      plan(p, 69);
    end
    wait_drained(40000);

    // a port reset mid-frame on port 3 and one with a response in flight on port 5
    refill_pool();
    for (int p = 0; p < 8; p++) begin
      plan(p, 1518);
    end
    wait (cur_desc[3] != -1 && cur_word[3] == 50);
    reset_port(3);
    plan(3, 200);
    plan(5, 300);
    wait (pick_grant[5]);
    @(posedge clk);
    reset_port(5);
    plan(5, 130);
    wait_drained(40000);
    repeat (20) @(posedge clk);

    // everything released once
    total_frames = 0;
    for (int d = 0; d < 512; d++) begin
      if (release_due[d]) begin
        $error("frame %0d never released", d);
        errors++;
      end
    end
    for (int p = 0; p < 8; p++) begin
      total_frames += plan_count[p];
    end
    if (frames_cut != 2) begin
      $error("%0d frames cut by port resets, want 2", frames_cut);
      errors++;
    end
    if (releases != 1 + 3 * 8 + 8 + 3) begin
      $error("%0d releases, want %0d", releases, 1 + 3 * 8 + 8 + 3);
      errors++;
    end
    if (u_link.collisions != 0) begin
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "tb_tx_fetch: %0d errors", errors);
    end
    $display("tb_tx_fetch: PASS, %0d releases", releases);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_tx_fetch: timeout");
  end

endmodule
