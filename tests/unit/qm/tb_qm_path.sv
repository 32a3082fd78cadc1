// Testbench of queue_mgr, the eight egress_sched and tx_fetch together: latency, chain walks, port reset.
module tb_qm_path #(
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

  // SIGNALS
  logic [7:0]             port_rst = 8'd0;
  logic                   cell_avail;
  logic [8:0]             cell_next;
  logic                   cell_take = 1'b0;
  logic                   cell_link = 1'b0;
  logic [8:0]             cell_prev = 9'd0;
  logic                   fr_valid = 1'b0;
  logic                   fr_ready;
  logic [2:0]             fr_port = 3'd0;
  logic [8:0]             fr_first = 9'd0;
  logic [8:0]             fr_last = 9'd0;
  logic [10:0]            fr_len = 11'd0;
  logic [7:0]             fr_dest = 8'd0;
  logic [CLASS_BITS-1:0]  fr_class = '0;
  logic [9:0]             free_cells;
  logic [9:0]             free_entries;
  logic                   qm_ready;
  logic [7:0]             ev_rx_ok;
  logic [7:0]             ev_rx_err;
  logic [7:0]             ev_rx_drop;
  logic                   ev_qdrop_valid;
  logic [2:0]             ev_qdrop_port;
  logic [2:0]             ev_qdrop_class;
  logic [NUM_CLASSES-1:0] q_nonempty [8];
  logic [7:0]             pick_valid;
  logic [CLASS_BITS-1:0]  pick_class [8];
  logic [7:0]             pick_grant;
  logic [7:0]             tx_idle;
  logic                   dq_valid;
  logic [2:0]             dq_port;
  logic [8:0]             dq_desc;
  logic [10:0]            dq_len;
  logic                   rl_valid;
  logic [8:0]             rl_desc;
  logic                   rl_ready;
  logic [7:0]             tr_valid;
  logic [8:0]             tr_cell [8];
  logic [2:0]             tr_bank [8];
  logic [7:0]             tr_sof;
  logic [7:0]             tr_eof;
  logic [2:0]             tr_nbytes_m1 [8];
  logic [7:0]             tr_ack;
  logic [7:0]             strict_mask [8];
  logic [3:0]             weight [8];

  logic                   link_a_men;
  logic                   link_a_wen;
  logic                   link_a_ren;
  logic [8:0]             link_a_addr;
  logic [15:0]            link_a_din;
  logic [15:0]            link_a_dout;
  logic                   link_b_men;
  logic                   link_b_ren;
  logic [8:0]             link_b_addr;
  logic [15:0]            link_b_dout;
  logic                   qent_a_men;
  logic                   qent_a_wen;
  logic [8:0]             qent_a_addr;
  logic [31:0]            qent_a_din;
  logic [31:0]            qent_a_dout;
  logic                   qent_b_men;
  logic                   qent_b_ren;
  logic [8:0]             qent_b_addr;
  logic [31:0]            qent_b_dout;
  logic                   desc_men;
  logic                   desc_wen;
  logic                   desc_ren;
  logic [8:0]             desc_addr;
  logic [31:0]            desc_din;
  logic [31:0]            desc_dout;

  // UNITS
  queue_mgr #(.NUM_CLASSES(NUM_CLASSES)) u_qm (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst(port_rst),
    .cell_avail(cell_avail),
    .cell_next(cell_next),
    .cell_take(cell_take),
    .cell_link(cell_link),
    .cell_prev(cell_prev),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_port(fr_port),
    .fr_first(fr_first),
    .fr_last(fr_last),
    .fr_len(fr_len),
    .fr_good(1'b1),
    .fr_err(1'b0),
    .fr_nobuf(1'b0),
    .fr_dest(fr_dest),
    .fr_class(fr_class),
    .port_limit(9'd48),
    .free_cells(free_cells),
    .free_entries(free_entries),
    .qm_ready(qm_ready),
    .ev_rx_ok(ev_rx_ok),
    .ev_rx_err(ev_rx_err),
    .ev_rx_drop(ev_rx_drop),
    .ev_qdrop_valid(ev_qdrop_valid),
    .ev_qdrop_port(ev_qdrop_port),
    .ev_qdrop_class(ev_qdrop_class),
    .q_nonempty(q_nonempty),
    .pick_valid(pick_valid),
    .pick_class(pick_class),
    .pick_grant(pick_grant),
    .dq_valid(dq_valid),
    .dq_port(dq_port),
    .dq_desc(dq_desc),
    .dq_len(dq_len),
    .rl_valid(rl_valid),
    .rl_desc(rl_desc),
    .rl_ready(rl_ready),
    .link_a_men(link_a_men),
    .link_a_wen(link_a_wen),
    .link_a_ren(link_a_ren),
    .link_a_addr(link_a_addr),
    .link_a_din(link_a_din),
    .link_a_dout(link_a_dout),
    .qent_a_men(qent_a_men),
    .qent_a_wen(qent_a_wen),
    .qent_a_addr(qent_a_addr),
    .qent_a_din(qent_a_din),
    .qent_b_men(qent_b_men),
    .qent_b_ren(qent_b_ren),
    .qent_b_addr(qent_b_addr),
    .qent_b_dout(qent_b_dout),
    .desc_men(desc_men),
    .desc_wen(desc_wen),
    .desc_ren(desc_ren),
    .desc_addr(desc_addr),
    .desc_din(desc_din),
    .desc_dout(desc_dout)
  );

  for (genvar p = 0; p < 8; p++) begin : g_sched
    egress_sched #(.NUM_CLASSES(NUM_CLASSES)) u_sched (
      .clk(clk),
      .rst_n(rst_n),
      .port_rst(port_rst[p]),
      .strict_mask(strict_mask[p]),
      .weight(weight),
      .q_nonempty(q_nonempty[p]),
      .tx_idle(tx_idle[p]),
      .pick_valid(pick_valid[p]),
      .pick_class(pick_class[p]),
      .pick_grant(pick_grant[p])
    );
  end

  tx_fetch u_txf (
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
    .a_men(link_a_men),
    .a_wen(link_a_wen),
    .a_ren(link_a_ren),
    .a_addr(link_a_addr),
    .a_din(link_a_din),
    .a_dout(link_a_dout),
    .b_men(link_b_men),
    .b_wen(1'b0),
    .b_ren(link_b_ren),
    .b_addr(link_b_addr),
    .b_din(16'd0),
    .b_dout(link_b_dout)
  );

  tb_sram_2p #(.WIDTH(32)) u_qent (
    .clk(clk),
    .a_men(qent_a_men),
    .a_wen(qent_a_wen),
    .a_ren(1'b0),
    .a_addr(qent_a_addr),
    .a_din(qent_a_din),
    .a_dout(qent_a_dout),
    .b_men(qent_b_men),
    .b_wen(1'b0),
    .b_ren(qent_b_ren),
    .b_addr(qent_b_addr),
    .b_din(32'd0),
    .b_dout(qent_b_dout)
  );

  tb_sram_1p #(.WIDTH(32)) u_desc (
    .clk(clk),
    .men(desc_men),
    .wen(desc_wen),
    .ren(desc_ren),
    .addr(desc_addr),
    .din(desc_din),
    .dout(desc_dout)
  );

  // BOOKKEEPING
  int errors = 0;
  int frame_count = 0;
  int f_cells [1024][32];
  int f_ncells [1024];
  int f_len [1024];
  int f_class [1024];
  int first_frame [512];          // frame whose first cell this is
  int cycle = 0;
  int accept_cycle [1024];
  int latency_max = 0;
  int port_frames [8];
  int port_order [8][64];         // frames each port sent, in order

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  task automatic take(int fid);
    @(negedge clk);
    while (!cell_avail) begin
      @(negedge clk);
    end
    cell_take = 1'b1;
    cell_link = f_ncells[fid] != 0;
    cell_prev = (f_ncells[fid] != 0) ? 9'(f_cells[fid][f_ncells[fid] - 1]) : 9'd0;
    f_cells[fid][f_ncells[fid]] = int'(cell_next);
    f_ncells[fid]++;
    @(negedge clk);
    cell_take = 1'b0;
    cell_link = 1'b0;
  endtask

  // Store a frame and present its end; returns once it is accepted.
  task automatic send_frame(int port, int len, logic [7:0] dest, int klass, output int fid);
    fid = frame_count;
    frame_count++;
    f_ncells[fid] = 0;
    f_len[fid] = len;
    f_class[fid] = klass;
    for (int k = 0; k < (len + 63) / 64; k++) begin
      take(fid);
    end
    first_frame[f_cells[fid][0]] = fid;
    @(negedge clk);
    fr_valid = 1'b1;
    fr_port = 3'(port);
    fr_first = 9'(f_cells[fid][0]);
    fr_last = 9'(f_cells[fid][f_ncells[fid] - 1]);
    fr_len = 11'(len);
    fr_dest = dest;
    fr_class = CLASS_BITS'(klass);
    while (!fr_ready) begin
      @(negedge clk);
    end
    accept_cycle[fid] = cycle + 1;
    @(negedge clk);
    fr_valid = 1'b0;
  endtask

  // WHEEL TRANSMIT SLOTS
  logic [3:0] slot = 4'd0;
  logic [7:0] tx_ready = 8'hff;

  always @(posedge clk) begin
    slot <= slot + 4'd1;
  end

  always_comb begin
    tr_ack = 8'd0;
    for (int p = 0; p < 8; p++) begin
      if (slot == 4'(2 * p + 1) && tr_valid[p] && tx_ready[p]) begin
        tr_ack[p] = 1'b1;
      end
    end
  end

  // WORD CHECKS
  // The first word of a frame must name its first cell, and every later word
  // the cell that the frame's chain gives for it.
  int cur_frame [8];
  int cur_word [8];
  logic [7:0] valid_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        // latency from the accept to the first word offered to the wheel
        if (tr_valid[p] && !valid_seen[p] && tr_sof[p]) begin
          int fid;
          int wait_cycles;
          fid = first_frame[tr_cell[p]];
          wait_cycles = cycle - accept_cycle[fid];
          if (wait_cycles > latency_max) begin
            latency_max = wait_cycles;
          end
        end
        if (port_rst[p]) begin
          cur_frame[p] = -1;
        end
        if (tr_ack[p]) begin
          int fid;
          int w;
          int n;
          if (tr_sof[p]) begin
            if (cur_frame[p] != -1) begin
              fail($sformatf("port %0d: new frame inside frame %0d", p, cur_frame[p]));
            end
            cur_frame[p] = first_frame[tr_cell[p]];
            cur_word[p] = 0;
            port_order[p][port_frames[p] % 64] = cur_frame[p];
            port_frames[p]++;
          end
          fid = cur_frame[p];
          w = cur_word[p];
          if (fid == -1) begin
            fail($sformatf("port %0d: word without a frame start", p));
          end else begin
            n = (f_len[fid] - 4 + 7) / 8;
            if (int'(tr_cell[p]) != f_cells[fid][w / 8] || int'(tr_bank[p]) != w % 8 || tr_eof[p] != (w == n - 1)) begin
              fail($sformatf("port %0d frame %0d word %0d: cell %0d bank %0d eof %0b, want cell %0d bank %0d eof %0b",
                             p, fid, w, tr_cell[p], tr_bank[p], tr_eof[p], f_cells[fid][w / 8], w % 8, w == n - 1));
            end
            cur_word[p] = w + 1;
            if (tr_eof[p]) begin
              cur_frame[p] = -1;
            end
          end
        end
      end
      valid_seen <= tr_valid;
    end
  end

  // releases of one frame two cycles apart, from ports ending in adjacent slots
  int cover_dr6 = 0;

  always @(posedge clk) begin
    if (rst_n && u_qm.release_read && u_qm.rel2_v && u_qm.rel2_frame == rl_desc) begin
      cover_dr6++;
    end
  end

  task automatic idle_wait(int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit && (tx_idle != 8'hff || free_cells != 10'd512 || rl_valid)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (free_cells != 10'd512 || int'(free_entries) != 512 - 8 * NUM_CLASSES || tx_idle != 8'hff) begin
      fail($sformatf("not idle after %0d cycles: FREE_CELLS %0d FREE_ENTRIES %0d tx_idle %b", cycles, free_cells, free_entries, tx_idle));
    end
  endtask

  // SEQUENCE
  int fid;
  int first_of_port3;

  initial begin
    for (int p = 0; p < 8; p++) begin
      strict_mask[p] = 8'h00;
      cur_frame[p] = -1;
      port_frames[p] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      weight[c] = 4'(c + 1);
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait (qm_ready);
    repeat (40) @(posedge clk);

    // broadcast into idle ports: latency at every destination
    for (int i = 0; i < 4; i++) begin
      latency_max = 0;
      send_frame(i, 64 + 200 * i, 8'hff & ~(8'd1 << i), i % NUM_CLASSES, fid);
      idle_wait(20000);
      $display("broadcast %0d: first word offered %0d cycles after the accept at the last port", i, latency_max);
      if (latency_max > 13) begin
        fail($sformatf("broadcast %0d: first word offered %0d cycles after the accept, budget 13", i, latency_max));
      end
    end

    // a port reset in mid-frame of a flooded 1518-byte frame
    send_frame(0, 1518, 8'hfe, 0, fid);
    send_frame(0, 300, 8'b0000_1000, 0, first_of_port3);
    wait (cur_frame[3] == fid && cur_word[3] == 100);
    @(negedge clk);
    port_rst[3] = 1'b1;
    repeat (32) @(negedge clk);
    port_rst[3] = 1'b0;
    idle_wait(60000);
    if (port_order[3][(port_frames[3] - 1) % 64] != first_of_port3) begin
      fail("port 3 did not send its queued frame after the reset");
    end

    // mixed classes on one port, with strict class 3 on port 5
    strict_mask[5] = 8'h08;
    for (int i = 0; i < 12; i++) begin
      send_frame(1 + i % 3, 64 + 17 * i, 8'b0010_0000, i % NUM_CLASSES, fid);
    end
    idle_wait(60000);

    if (cover_dr6 == 0) begin
      fail("no two releases of one frame came two cycles apart");
    end
    if (u_link.collisions != 0 || u_qent.collisions != 0) begin
      fail("same-address accesses on a two-port memory");
    end
    if (errors != 0) begin
      $fatal(1, "tb_qm_path: %0d errors", errors);
    end
    $display("tb_qm_path: PASS, %0d frames, %0d forwarded releases", frame_count, cover_dr6);
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "tb_qm_path: timeout");
  end

endmodule
