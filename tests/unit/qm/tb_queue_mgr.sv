// Unit testbench of queue_mgr: build, admission, queues, releases and the DR6 and DR7 hazards.
module tb_queue_mgr #(
  parameter int NUM_CLASSES = 4
);

  localparam int CLASS_BITS = (NUM_CLASSES > 1) ? $clog2(NUM_CLASSES) : 1;
  localparam int NUM_QUEUES = 8 * NUM_CLASSES;
  localparam int ENTRY_TOTAL = 512 - NUM_QUEUES;
  localparam int MAX_FRAMES = 8192;
  localparam int PORT_CELLS = 72;

  typedef enum int {
    FR_GOOD,
    FR_ERR,
    FR_TRUNC,
    FR_RESET
  } kind_t;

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
  logic                   fr_good = 1'b0;
  logic                   fr_err = 1'b0;
  logic                   fr_nobuf = 1'b0;
  logic [7:0]             fr_dest = 8'd0;
  logic [CLASS_BITS-1:0]  fr_class = '0;
  logic [8:0]             port_limit = 9'd48;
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
  logic [7:0]             pick_valid = 8'd0;
  logic [CLASS_BITS-1:0]  pick_class [8];
  logic [7:0]             pick_grant;
  logic                   dq_valid;
  logic [2:0]             dq_port;
  logic [8:0]             dq_desc;
  logic [10:0]            dq_len;
  logic                   rl_valid = 1'b0;
  logic [8:0]             rl_desc = 9'd0;
  logic                   rl_ready;
  logic                   link_a_men;
  logic                   link_a_wen;
  logic                   link_a_ren;
  logic [8:0]             link_a_addr;
  logic [15:0]            link_a_din;
  logic [15:0]            link_a_dout;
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

  queue_mgr #(.NUM_CLASSES(NUM_CLASSES)) u_dut (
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
    .fr_good(fr_good),
    .fr_err(fr_err),
    .fr_nobuf(fr_nobuf),
    .fr_dest(fr_dest),
    .fr_class(fr_class),
    .port_limit(port_limit),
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

  tb_sram_2p #(.WIDTH(16)) u_link (
    .clk(clk),
    .a_men(link_a_men),
    .a_wen(link_a_wen),
    .a_ren(link_a_ren),
    .a_addr(link_a_addr),
    .a_din(link_a_din),
    .a_dout(link_a_dout),
    .b_men(1'b0),
    .b_wen(1'b0),
    .b_ren(1'b0),
    .b_addr(9'd0),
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
  int f_cells [MAX_FRAMES][32];
  int f_ncells [MAX_FRAMES];
  int f_len [MAX_FRAMES];
  int f_copies [MAX_FRAMES];       // copies not yet released
  int owner [512];                 // frame holding each cell, or -1
  int desc_frame [512];            // live frame of each first cell
  int held_cells = 0;
  int accept_fid = -1;

  int queue_fifo [NUM_QUEUES][1024];
  int queue_rd [NUM_QUEUES];
  int queue_wr [NUM_QUEUES];
  int total [8];                   // admitted copies not yet dequeued, per port
  int queued_cells [8];            // cells of admitted copies whose entry is not read yet, per port
  int free_ref = ENTRY_TOTAL;

  int qdrop_want [1024];
  int qdrop_wr = 0;
  int qdrop_rd = 0;
  int ok_want [8];
  int err_want [8];
  int drop_want [8];
  int ok_seen [8];
  int err_seen [8];
  int drop_seen [8];

  int sending [8];                 // frame dequeued on each port, or -1
  int deq_class [8];
  int deq_busy [8];

  int cover_dr6 = 0;
  int cover_dr7_cells = 0;
  int dr7_drop_offsets [5];        // drop pushes into the emptied cell list, by cycles after the pop
  int dr7_release_offsets [5];
  int cover_dr7_entries = 0;
  int cover_desc_wait = 0;
  int cover_cell_refusals = 0;

  function automatic int qindex(int p, int c);
    return p * NUM_CLASSES + c;
  endfunction

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  function automatic void free_frame(int fid);
    for (int k = 0; k < f_ncells[fid]; k++) begin
      owner[f_cells[fid][k]] = -1;
    end
    held_cells -= f_ncells[fid];
  endfunction

  // RECEIVE SIDE
  // Takes are at least two cycles apart, as in the wheel.
  task automatic take(int fid);
    int c;
    int wait_cycles;
    wait_cycles = 0;
    @(negedge clk);
    while (!cell_avail && wait_cycles < 2000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!cell_avail) begin
      $fatal(1, "frame %0d: no cell offered for 2000 cycles, FREE_CELLS %0d, %0d held", fid, free_cells, held_cells);
    end
    c = int'(cell_next);
    if (owner[c] != -1) begin
      fail($sformatf("cell %0d given to frame %0d while frame %0d holds it", c, fid, owner[c]));
    end
    owner[c] = fid;
    held_cells++;
    cell_take = 1'b1;
    cell_link = f_ncells[fid] != 0;
    cell_prev = (f_ncells[fid] != 0) ? 9'(f_cells[fid][f_ncells[fid] - 1]) : 9'd0;
    f_cells[fid][f_ncells[fid]] = c;
    f_ncells[fid]++;
    @(negedge clk);
    cell_take = 1'b0;
    cell_link = 1'b0;
  endtask

  // The wheel stores at most 255 words, so 32 cells hold 2040 bytes.
  function automatic int stored_len(int cells);
    return (cells * 64 > 2040) ? 2040 : cells * 64;
  endfunction

  function automatic int new_frame();
    int fid;
    fid = frame_count;
    frame_count++;
    f_ncells[fid] = 0;
    f_len[fid] = 0;
    f_copies[fid] = 0;
    return fid;
  endfunction

  task automatic receive(int fid, int len);
    f_len[fid] = len;
    for (int k = 0; k < (len + 63) / 64; k++) begin
      take(fid);
    end
  endtask

  // Present the frame end and wait for the accept edge.
  task automatic finish(int fid, kind_t kind, int port, logic [7:0] dest, int klass);
    @(negedge clk);
    fr_valid = 1'b1;
    fr_port = 3'(port);
    fr_first = (f_ncells[fid] != 0) ? 9'(f_cells[fid][0]) : 9'd0;
    fr_last = (f_ncells[fid] != 0) ? 9'(f_cells[fid][f_ncells[fid] - 1]) : 9'd0;
    fr_len = 11'(f_len[fid]);
    fr_good = (kind == FR_GOOD) || (kind == FR_TRUNC);
    fr_err = kind == FR_ERR;
    fr_nobuf = (kind == FR_TRUNC) || (kind == FR_RESET);
    fr_dest = dest;
    fr_class = CLASS_BITS'(klass);
    accept_fid = fid;
    while (!fr_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    fr_valid = 1'b0;
  endtask

  // ACCEPT REFERENCE
  // Admission as the pipeline defines it: ports in ascending order, each
  // needs room under PORT_LIMIT, room for the frame's cells and one of the
  // free entries.
  always @(posedge clk) begin
    if (rst_n && fr_valid && fr_ready) begin
      int fid;
      int k;
      int cells;
      bit good;
      fid = accept_fid;
      good = fr_good && !fr_err && !fr_nobuf;
      cells = (int'(fr_len) + 63) / 64;
      k = 0;
      for (int p = 0; p < 8; p++) begin
        if (good && fr_dest[p]) begin
          if (total[p] < int'(port_limit) && queued_cells[p] + cells <= PORT_CELLS && k < free_ref) begin
            k++;
            total[p]++;
            queued_cells[p] += cells;
            queue_fifo[qindex(p, int'(fr_class))][queue_wr[qindex(p, int'(fr_class))] % 1024] = fid;
            queue_wr[qindex(p, int'(fr_class))]++;
          end else begin
            if (total[p] < int'(port_limit) && k < free_ref) begin
              cover_cell_refusals++;
            end
            qdrop_want[qdrop_wr % 1024] = p * 8 + int'(fr_class);
            qdrop_wr++;
          end
        end
      end
      free_ref -= k;
      if (k > 0) begin
        f_copies[fid] = k;
        desc_frame[f_cells[fid][0]] = fid;
        ok_want[fr_port]++;
      end else begin
        free_frame(fid);
        if (fr_err) begin
          err_want[fr_port]++;
        end else if (fr_good) begin
          drop_want[fr_port]++;
        end
      end
      if (k > 0 && fr_err) begin
        fail("errored frame admitted");
      end
    end
  end

  // EVENT CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        ok_seen[p] += int'(ev_rx_ok[p]);
        err_seen[p] += int'(ev_rx_err[p]);
        drop_seen[p] += int'(ev_rx_drop[p]);
      end
      if (ev_qdrop_valid) begin
        if (qdrop_rd >= qdrop_wr) begin
          fail($sformatf("QDROP event port %0d class %0d not expected", ev_qdrop_port, ev_qdrop_class));
        end else if (qdrop_want[qdrop_rd % 1024] != int'(ev_qdrop_port) * 8 + int'(ev_qdrop_class)) begin
          fail($sformatf("QDROP event port %0d class %0d, want port %0d class %0d", ev_qdrop_port,
                         ev_qdrop_class, qdrop_want[qdrop_rd % 1024] / 8, qdrop_want[qdrop_rd % 1024] % 8));
        end
        qdrop_rd++;
      end
    end
  end

  // TRANSMIT SIDE
  // Like the scheduler, pick only a queue shown as non-empty.
  task automatic dequeue(int p, int c);
    deq_busy[p] = 1;
    @(negedge clk);
    while (!q_nonempty[p][c]) begin
      @(negedge clk);
    end
    pick_valid[p] = 1'b1;
    pick_class[p] = CLASS_BITS'(c);
    deq_busy[p] = 1;
    @(posedge clk);
    while (!pick_grant[p]) begin
      @(posedge clk);
    end
    @(negedge clk);
    pick_valid[p] = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        if (pick_grant[p]) begin
          if (!pick_valid[p]) begin
            fail($sformatf("grant to port %0d without a pick", p));
          end
          deq_class[p] = int'(pick_class[p]);
          total[p]--;
        end
      end
      if (dq_valid) begin
        int q;
        int fid;
        int p;
        int cursor;
        p = int'(dq_port);
        q = qindex(p, deq_class[p]);
        if (queue_rd[q] >= queue_wr[q]) begin
          fail($sformatf("port %0d class %0d: dequeue of an empty queue", p, deq_class[p]));
        end else begin
          fid = queue_fifo[q][queue_rd[q] % 1024];
          queue_rd[q]++;
          if (int'(dq_desc) != f_cells[fid][0] || int'(dq_len) != f_len[fid]) begin
            fail($sformatf("port %0d class %0d: frame %0d/%0d, want %0d/%0d (frame %0d)", p, deq_class[p],
                           dq_desc, dq_len, f_cells[fid][0], f_len[fid], fid));
          end
          // the chain must be whole in the link memory
          cursor = f_cells[fid][0];
          for (int k = 1; k < f_ncells[fid]; k++) begin
            cursor = int'(u_link.mem[cursor][8:0]);
            if (cursor != f_cells[fid][k]) begin
              fail($sformatf("frame %0d: cell %0d of the chain is %0d, want %0d", fid, k, cursor, f_cells[fid][k]));
              break;
            end
          end
          queued_cells[p] -= (f_len[fid] + 63) / 64;
          sending[p] = fid;
        end
        free_ref++;
        deq_busy[p] = 0;
      end
    end
  end

  // RELEASES
  int rel_queue [1024];
  int rel_wr = 0;
  int rel_rd = 0;

  function automatic void release_copy(int fid);
    rel_queue[rel_wr % 1024] = fid;
    rel_wr++;
  endfunction

  always @(negedge clk) begin
    rl_valid <= rel_rd < rel_wr;
    rl_desc <= (rel_rd < rel_wr) ? 9'(f_cells[rel_queue[rel_rd % 1024]][0]) : 9'd0;
  end

  always @(posedge clk) begin
    if (rst_n && rl_valid && rl_ready) begin
      int fid;
      fid = rel_queue[rel_rd % 1024];
      rel_rd++;
      if (f_copies[fid] <= 0) begin
        fail($sformatf("release of frame %0d with no copy out", fid));
      end
      f_copies[fid]--;
      if (f_copies[fid] == 0) begin
        free_frame(fid);
      end
    end
  end

  // POP LOOP
  // While loop_watch is set, every read of the link macro must follow the
  // one before by exactly two cycles.
  int cycle = 0;
  bit loop_watch = 1'b0;
  int loop_limit = 0;
  int loop_reads = 0;
  int loop_last = 0;
  int loop_slow = 0;

  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    if (rst_n && loop_watch && loop_reads < loop_limit && link_a_men && link_a_ren) begin
      if (loop_reads > 0 && cycle - loop_last != 2) begin
        loop_slow++;
        fail($sformatf("pop loop: link reads %0d cycles apart, want 2", cycle - loop_last));
      end
      loop_reads++;
      loop_last = cycle;
    end
  end

  task automatic watch_pops(int reads);
    loop_reads = 0;
    loop_limit = reads;
    loop_watch = 1'b1;
  endtask

  task automatic check_pops(string where);
    loop_watch = 1'b0;
    if (loop_reads != loop_limit) begin
      fail($sformatf("%s: %0d link reads, want %0d", where, loop_reads, loop_limit));
    end
    $display("%s: %0d link reads, %0d not two cycles after the one before", where, loop_reads, loop_slow);
    loop_slow = 0;
  endtask

  // HAZARD COVERAGE
  // A push into the cell list that a pop emptied is binned by the cycles
  // since the pop of the last listed cell.
  int last_cell_pop = -100;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.release_read && u_dut.rel2_v && u_dut.rel2_frame == rl_desc) begin
        cover_dr6++;
      end
      if (u_dut.push_go && u_dut.cells_empty && cycle - last_cell_pop <= 4) begin
        cover_dr7_cells++;
        if (u_dut.release_push_go) begin
          dr7_release_offsets[cycle - last_cell_pop]++;
        end else begin
          dr7_drop_offsets[cycle - last_cell_pop]++;
        end
      end
      if (u_dut.pop_go && u_dut.cell_count == 10'd1) begin
        last_cell_pop = cycle;
      end
      if (u_dut.entry_free && u_dut.entry_count_popped == 10'd0
          && (u_dut.epop_go || ((u_dut.epop1_q || u_dut.epop2_q || u_dut.epop3_q) && !u_dut.epop_load_q))) begin
        cover_dr7_entries++;
      end
      if (u_dut.commit_state == 2'd1 && u_dut.release_write) begin
        cover_desc_wait++;
      end
    end
  end

  // CHECKPOINTS
  task automatic settle();
    int cycles;
    cycles = 0;
    while (cycles < 2000 && (rel_rd < rel_wr || fr_valid || u_dut.commit_state != 2'd0 || u_dut.drop_push_v
           || u_dut.release_push_v || u_dut.rel1_v || u_dut.rel2_v || u_dut.rel3_v || u_dut.link_write_v
           || (|pick_valid) || u_dut.deq1_v || u_dut.deq2_v || u_dut.deq3_v || qdrop_rd < qdrop_wr)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic check_counts(string where);
    settle();
    if (qdrop_rd != qdrop_wr) begin
      fail($sformatf("%s: %0d QDROP events missing", where, qdrop_wr - qdrop_rd));
      qdrop_rd = qdrop_wr;
    end
    if ($test$plusargs("verbose")) begin
      $display("%0t %s: FREE_CELLS %0d FREE_ENTRIES %0d, DR6 %0d, DR7 cells %0d, DR7 entries %0d", $time, where,
               free_cells, free_entries, cover_dr6, cover_dr7_cells, cover_dr7_entries);
    end
    if (int'(free_cells) != 512 - held_cells) begin
      fail($sformatf("%s: FREE_CELLS %0d, want %0d", where, free_cells, 512 - held_cells));
    end
    if (int'(free_entries) != free_ref) begin
      fail($sformatf("%s: FREE_ENTRIES %0d, want %0d", where, free_entries, free_ref));
    end
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (q_nonempty[p][c] != (queue_rd[qindex(p, c)] < queue_wr[qindex(p, c)])) begin
          fail($sformatf("%s: queue %0d/%0d non-empty is %0b", where, p, c, q_nonempty[p][c]));
        end
      end
      if (ok_seen[p] != ok_want[p] || err_seen[p] != err_want[p] || drop_seen[p] != drop_want[p]) begin
        fail($sformatf("%s: port %0d events ok/err/drop %0d/%0d/%0d, want %0d/%0d/%0d", where, p,
                       ok_seen[p], err_seen[p], drop_seen[p], ok_want[p], err_want[p], drop_want[p]));
      end
    end
  endtask

  // Send every queued copy and release it.
  task automatic drain();
    bit any;
    any = 1'b1;
    while (any) begin
      any = 1'b0;
      for (int p = 0; p < 8; p++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (queue_rd[qindex(p, c)] < queue_wr[qindex(p, c)] && deq_busy[p] == 0) begin
            any = 1'b1;
            dequeue(p, c);
            wait (deq_busy[p] == 0);
            release_copy(sending[p]);
            sending[p] = -1;
          end
        end
      end
    end
    settle();
  endtask

  // Take every free cell, check that all 512 are distinct, and give them back.
  task automatic take_all(string where);
    int fids [32];
    int n;
    int want;
    want = 512 - held_cells;
    n = 0;
    while (held_cells < 512) begin
      fids[n] = new_frame();
      f_len[fids[n]] = 2040;
      for (int k = 0; k < 32 && held_cells < 512; k++) begin
        take(fids[n]);
      end
      f_len[fids[n]] = stored_len(f_ncells[fids[n]]);
      n++;
    end
    if (free_cells != 10'd0 || cell_avail) begin
      fail($sformatf("%s: cells left after taking %0d", where, want));
    end
    for (int i = 0; i < n; i++) begin
      finish(fids[i], FR_ERR, 0, 8'd0, 0);
    end
    check_counts(where);
  endtask

  // SEQUENCE
  int ready_cycles;
  int big [16];
  int fid;
  int victim;
  int newcomer;
  int spread;
  int cell_sweep_admitted;
  int cell_sweep_refused;

  initial begin
    for (int c = 0; c < 512; c++) begin
      owner[c] = -1;
      desc_frame[c] = -1;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_rd[q] = 0;
      queue_wr[q] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      total[p] = 0;
      queued_cells[p] = 0;
      ok_want[p] = 0;
      err_want[p] = 0;
      drop_want[p] = 0;
      ok_seen[p] = 0;
      err_seen[p] = 0;
      drop_seen[p] = 0;
      sending[p] = -1;
      deq_busy[p] = 0;
      pick_class[p] = '0;
    end
    watch_pops(8);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // build after reset
    ready_cycles = 0;
    while (!qm_ready && ready_cycles < 1000) begin
      @(posedge clk);
      ready_cycles++;
    end
    if (ready_cycles > 600) begin
      fail($sformatf("qm_ready after %0d cycles", ready_cycles));
    end
    check_counts("after build");
    $display("build: qm_ready after %0d cycles, FREE_CELLS %0d, FREE_ENTRIES %0d", ready_cycles, free_cells, free_entries);
    check_pops("prefetch fill after build");

    // takes at the wheel's rate, one cell a frame so that no link write
    // takes the port
    for (int i = 0; i < 16; i++) begin
      big[i] = new_frame();
    end
    watch_pops(16);
    for (int i = 0; i < 16; i++) begin
      take(big[i]);
    end
    repeat (8) @(posedge clk);
    check_pops("16 takes at the wheel's rate");
    for (int i = 0; i < 16; i++) begin
      f_len[big[i]] = 64;
      finish(big[i], FR_ERR, i % 8, 8'd0, 0);
    end
    check_counts("pop loop");

    // one multicast frame, sent and released
    fid = new_frame();
    receive(fid, 200);
    finish(fid, FR_GOOD, 0, 8'b0010_0110, NUM_CLASSES - 1);
    check_counts("multicast queued");
    if ($test$plusargs("bad_release")) begin
      release_copy(fid);
    end
    drain();
    check_counts("multicast sent");

    // copies released two cycles apart (DR6) and four apart
    for (int gap = 0; gap < 6; gap++) begin
      fid = new_frame();
      receive(fid, 64 + 64 * gap);
      finish(fid, FR_GOOD, 0, 8'hfe, gap % NUM_CLASSES);
      for (int p = 1; p < 8; p++) begin
        dequeue(p, gap % NUM_CLASSES);
      end
      repeat (4) @(posedge clk);
      release_copy(fid);
      release_copy(fid);
      repeat (gap) @(negedge clk);
      release_copy(fid);
      release_copy(fid);
      release_copy(fid);
      repeat (gap) @(negedge clk);
      release_copy(fid);
      release_copy(fid);
      for (int p = 1; p < 8; p++) begin
        sending[p] = -1;
      end
      check_counts($sformatf("broadcast gap %0d", gap));
    end

    // errored, truncated and reset frames take the drop path
    for (int i = 0; i < 12; i++) begin
      fid = new_frame();
      receive(fid, (i % 4 == 3) ? 0 : 64 * (i + 1));
      finish(fid, kind_t'(1 + i % 3), i % 8, 8'hff, 0);
    end
    check_counts("drops");

    // a good frame with no destination (DR1)
    fid = new_frame();
    receive(fid, 100);
    finish(fid, FR_GOOD, 3, 8'h00, 0);
    check_counts("no destination");

    // PORT_LIMIT: unicast to port 4 beyond the limit, then a multicast over it
    port_limit = 9'd3;
    for (int i = 0; i < 5; i++) begin
      fid = new_frame();
      receive(fid, 64);
      finish(fid, FR_GOOD, 1, 8'b0001_0000, i % NUM_CLASSES);
    end
    fid = new_frame();
    receive(fid, 130);
    finish(fid, FR_GOOD, 1, 8'b0011_0000, 0);
    check_counts("port limit");
    drain();
    port_limit = 9'd48;
    check_counts("port limit drained");

    // Cells per egress port: three 1518-byte frames fill port 6, and a
    // multicast then goes to port 5 alone
    for (int i = 0; i < 3; i++) begin
      fid = new_frame();
      receive(fid, 1518);
      finish(fid, FR_GOOD, 2, 8'b0100_0000, 0);
    end
    fid = new_frame();
    receive(fid, 64);
    finish(fid, FR_GOOD, 2, 8'b0110_0000, 0);
    check_counts("port cells full");
    if (queued_cells[6] != PORT_CELLS || queue_wr[qindex(6, 0)] - queue_rd[qindex(6, 0)] != 3) begin
      fail($sformatf("port cells full: port 6 holds %0d cells in %0d copies, want %0d in 3", queued_cells[6],
                     queue_wr[qindex(6, 0)] - queue_rd[qindex(6, 0)], PORT_CELLS));
    end

    // A frame to the full port at each offset from a dequeue there: its
    // cells fit only once the dequeued entry has been read
    cell_sweep_admitted = 0;
    cell_sweep_refused = 0;
    for (int offset = 0; offset < 8; offset++) begin
      int queued;
      queued = queue_wr[qindex(6, 0)];
      fid = new_frame();
      receive(fid, 1518);
      fork
        dequeue(6, 0);
        begin
          repeat (offset) @(negedge clk);
          finish(fid, FR_GOOD, 2, 8'b0100_0000, 0);
        end
      join
      settle();
      release_copy(sending[6]);
      sending[6] = -1;
      if (queue_wr[qindex(6, 0)] != queued) begin
        cell_sweep_admitted++;
      end else begin
        cell_sweep_refused++;
        fid = new_frame();
        receive(fid, 1518);
        finish(fid, FR_GOOD, 2, 8'b0100_0000, 0);
      end
      check_counts($sformatf("port cells offset %0d", offset));
    end
    if (cell_sweep_admitted == 0 || cell_sweep_refused == 0) begin
      fail($sformatf("port cells sweep: %0d frames admitted, %0d refused, want both", cell_sweep_admitted,
                     cell_sweep_refused));
    end
    drain();
    check_counts("port cells drained");

    // entries run out inside a broadcast
    // The filling frames go to every port in turn, so no port reaches its cells limit.
    port_limit = 9'd511;
    spread = 0;
    while (free_ref > 3) begin
      fid = new_frame();
      receive(fid, 64);
      finish(fid, FR_GOOD, 0, 8'd1 << (spread % 8), 0);
      spread++;
    end
    fid = new_frame();
    receive(fid, 64);
    finish(fid, FR_GOOD, 0, 8'hfe, 1 % NUM_CLASSES);
    check_counts("broadcast with 3 entries");
    if (u_desc.mem[f_cells[fid][0]][2:0] != 3'd3) begin
      fail($sformatf("broadcast with 3 entries: descriptor copies %0d", u_desc.mem[f_cells[fid][0]][2:0]));
    end
    drain();
    check_counts("entries back");

    // last listed entry popped while a dequeue frees one (DR7, entries)
    // Port 2 takes only the frame under test, and the others share the filling frames.
    spread = 0;
    for (int offset = 0; offset < 8; offset++) begin
      while (free_ref > 9) begin
        fid = new_frame();
        receive(fid, 64);
        finish(fid, FR_GOOD, 0, 8'd1 << ((spread % 7 < 2) ? spread % 7 : spread % 7 + 1), 0);
        spread++;
      end
      settle();
      fid = new_frame();
      receive(fid, 64);
      fork
        finish(fid, FR_GOOD, 0, 8'b0000_0100, 0);
        begin
          repeat (offset) @(negedge clk);
          dequeue(1, 0);
        end
      join
      settle();
      release_copy(sending[1]);
      sending[1] = -1;
      check_counts($sformatf("entry offset %0d", offset));
    end
    drain();
    port_limit = 9'd48;
    check_counts("entries drained");

    // last listed cell popped while a drop pushes a chain (DR7, cells)
    for (int offset = -2; offset < 5; offset++) begin
      for (int i = 0; i < 16; i++) begin
        big[i] = new_frame();
      end
      victim = new_frame();
      receive(victim, 128);
      for (int i = 0; i < 16 && 512 - held_cells > 9; i++) begin
        f_len[big[i]] = 0;
        while (f_ncells[big[i]] < 32 && 512 - held_cells > 9) begin
          take(big[i]);
        end
        f_len[big[i]] = stored_len(f_ncells[big[i]]);
      end
      settle();
      newcomer = new_frame();
      fork
        begin
          repeat ((offset < 0) ? -offset : 0) @(negedge clk);
          take(newcomer);
        end
        begin
          repeat ((offset > 0) ? offset : 0) @(negedge clk);
          finish(victim, FR_ERR, 2, 8'd0, 0);
        end
      join
      f_len[newcomer] = 64;
      finish(newcomer, FR_ERR, 3, 8'd0, 0);
      for (int i = 0; i < 16; i++) begin
        if (f_ncells[big[i]] != 0) begin
          finish(big[i], FR_TRUNC, 4, 8'd0, 0);
        end
      end
      take_all($sformatf("cell drop offset %0d", offset));
    end

    // the same with the release of a frame's last copy in place of the drop
    for (int offset = -4; offset < 3; offset++) begin
      victim = new_frame();
      receive(victim, 192);
      finish(victim, FR_GOOD, 0, 8'b0000_0010, 0);
      dequeue(1, 0);
      for (int i = 0; i < 16; i++) begin
        big[i] = new_frame();
      end
      for (int i = 0; i < 16 && 512 - held_cells > 9; i++) begin
        while (f_ncells[big[i]] < 32 && 512 - held_cells > 9) begin
          take(big[i]);
        end
        f_len[big[i]] = stored_len(f_ncells[big[i]]);
      end
      settle();
      newcomer = new_frame();
      fork
        begin
          repeat ((offset < 0) ? -offset : 0) @(negedge clk);
          take(newcomer);
        end
        begin
          repeat ((offset > 0) ? offset : 0) @(negedge clk);
          release_copy(victim);
          sending[1] = -1;
        end
      join

      // Hold the newcomer's drop back, or its push meets the emptied list
      // before a late release push can.
      repeat (8) @(negedge clk);
      f_len[newcomer] = 64;
      finish(newcomer, FR_ERR, 3, 8'd0, 0);
      for (int i = 0; i < 16; i++) begin
        if (f_ncells[big[i]] != 0) begin
          finish(big[i], FR_TRUNC, 4, 8'd0, 0);
        end
      end
      take_all($sformatf("cell release offset %0d", offset));
    end

    // an errored two-cell frame ending right after its last take
    fid = new_frame();
    receive(fid, 65);
    finish(fid, FR_ERR, 5, 8'd0, 0);
    take_all("short chain");

    // random traffic with releases racing commits
    for (int i = 0; i < 300; i++) begin
      int kind_pick;
      int len;
      logic [7:0] dest;
      fid = new_frame();
      len = (i % 5 == 0) ? $urandom_range(1522, 64) : $urandom_range(200, 64);
      receive(fid, len);
      kind_pick = $urandom_range(9, 0);
      dest = 8'($urandom_range(255, 0));
      if (i % 3 == 0) begin
        dest = 8'hff;
      end
      dest[i % 8] = 1'b0;
      finish(fid, (kind_pick < 7) ? FR_GOOD : kind_t'(kind_pick - 6), i % 8, dest, $urandom_range(NUM_CLASSES - 1, 0));
      for (int p = 0; p < 8; p++) begin
        if (deq_busy[p] == 0 && sending[p] != -1) begin
          release_copy(sending[p]);
          sending[p] = -1;
        end
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (deq_busy[p] == 0 && sending[p] == -1 && queue_rd[qindex(p, c)] < queue_wr[qindex(p, c)]
              && $urandom_range(3, 0) == 0) begin
            fork
              dequeue(p, c);
            join_none
            @(negedge clk);
          end
        end
      end
    end
    settle();
    for (int p = 0; p < 8; p++) begin
      if (sending[p] != -1) begin
        release_copy(sending[p]);
        sending[p] = -1;
      end
    end
    drain();
    check_counts("random traffic");
    take_all("after random traffic");

    // FINAL CHECKS
    if (cover_dr6 == 0) begin
      fail("no release was forwarded (DR6 not reached)");
    end
    for (int offset = 1; offset <= 3; offset++) begin
      if (dr7_drop_offsets[offset] == 0) begin
        fail($sformatf("no drop push into the emptied cell list %0d cycles after the pop (DR7)", offset));
      end
      if (dr7_release_offsets[offset] == 0) begin
        fail($sformatf("no release push into the emptied cell list %0d cycles after the pop (DR7)", offset));
      end
    end
    if (cover_dr7_entries == 0) begin
      fail("no entry push met an emptied entry list (DR7 not reached)");
    end
    if (cover_desc_wait == 0) begin
      fail("no descriptor write waited for a release write");
    end
    if (cover_cell_refusals == 0) begin
      fail("no copy was refused for its port's cells alone");
    end
    if (u_link.collisions != 0 || u_qent.collisions != 0) begin
      fail("same-address accesses on a two-port memory");
    end
    $display("coverage: DR6 forwards %0d, DR7 cell pushes %0d, DR7 entry pushes %0d, descriptor waits %0d",
             cover_dr6, cover_dr7_cells, cover_dr7_entries, cover_desc_wait);
    $display("port cells: %0d copies refused by cells alone, sweep %0d admitted after the entry read, %0d before",
             cover_cell_refusals, cell_sweep_admitted, cell_sweep_refused);
    $display("DR7 cell pushes 0 to 4 cycles after the pop: drops %0d %0d %0d %0d %0d, releases %0d %0d %0d %0d %0d",
             dr7_drop_offsets[0], dr7_drop_offsets[1], dr7_drop_offsets[2], dr7_drop_offsets[3], dr7_drop_offsets[4],
             dr7_release_offsets[0], dr7_release_offsets[1], dr7_release_offsets[2], dr7_release_offsets[3],
             dr7_release_offsets[4]);
    if (errors != 0) begin
      $fatal(1, "tb_queue_mgr: %0d errors", errors);
    end
    $display("tb_queue_mgr: PASS with %0d classes, %0d frames", NUM_CLASSES, frame_count);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "tb_queue_mgr: timeout");
  end

endmodule
