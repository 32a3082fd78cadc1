// Queue manager: free lists, descriptors, per-port class queues and copy release.
module queue_mgr #(
  parameter  int NUM_CLASSES = 4,
  localparam int CLASS_BITS = (NUM_CLASSES > 1) ? $clog2(NUM_CLASSES) : 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             port_rst,

  // cell supply to the wheel
  output logic                   cell_avail,
  output logic [8:0]             cell_next,
  input  logic                   cell_take,
  input  logic                   cell_link,
  input  logic [8:0]             cell_prev,

  // frame requests from the parser
  input  logic                   fr_valid,
  output logic                   fr_ready,
  input  logic [2:0]             fr_port,
  input  logic [8:0]             fr_first,
  input  logic [8:0]             fr_last,
  input  logic [10:0]            fr_len,
  input  logic                   fr_good,
  input  logic                   fr_err,
  input  logic                   fr_nobuf,
  input  logic [7:0]             fr_dest,
  input  logic [CLASS_BITS-1:0]  fr_class,

  // configuration and status
  input  logic [8:0]             port_limit,
  output logic [9:0]             free_cells,
  output logic [9:0]             free_entries,
  output logic                   qm_ready,

  // events
  output logic [7:0]             ev_rx_ok,
  output logic [7:0]             ev_rx_err,
  output logic [7:0]             ev_rx_drop,
  output logic                   ev_qdrop_valid,
  output logic [2:0]             ev_qdrop_port,
  output logic [2:0]             ev_qdrop_class,

  // schedulers
  output logic [NUM_CLASSES-1:0] q_nonempty [8],
  input  logic [7:0]             pick_valid,
  input  logic [CLASS_BITS-1:0]  pick_class [8],
  output logic [7:0]             pick_grant,

  // tx_fetch
  output logic                   dq_valid,
  output logic [2:0]             dq_port,
  output logic [8:0]             dq_desc,
  output logic [10:0]            dq_len,
  input  logic                   rl_valid,
  input  logic [8:0]             rl_desc,
  output logic                   rl_ready,

  // u_link port A
  output logic                   link_a_men,
  output logic                   link_a_wen,
  output logic                   link_a_ren,
  output logic [8:0]             link_a_addr,
  output logic [15:0]            link_a_din,
  input  logic [15:0]            link_a_dout,

  // u_qent port A writes, port B reads
  output logic                   qent_a_men,
  output logic                   qent_a_wen,
  output logic [8:0]             qent_a_addr,
  output logic [31:0]            qent_a_din,
  output logic                   qent_b_men,
  output logic                   qent_b_ren,
  output logic [8:0]             qent_b_addr,
  input  logic [31:0]            qent_b_dout,

  // u_desc
  output logic                   desc_men,
  output logic                   desc_wen,
  output logic                   desc_ren,
  output logic [8:0]             desc_addr,
  output logic [31:0]            desc_din,
  input  logic [31:0]            desc_dout
);

  localparam int NUM_QUEUES = 8 * NUM_CLASSES;
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES);
  localparam logic [9:0] ENTRIES_FREE = 10'(512 - NUM_QUEUES);

  typedef enum logic [1:0] {
    CM_IDLE,
    CM_DESC,
    CM_ENTRIES
  } commit_state_t;

  function automatic logic [QUEUE_BITS-1:0] queue_of(logic [2:0] port, logic [CLASS_BITS-1:0] klass);
    return QUEUE_BITS'(port) * QUEUE_BITS'(NUM_CLASSES) + QUEUE_BITS'(klass);
  endfunction

  // An egress port's queues hold at most three frames of maximum size in cells.
  localparam logic [6:0] PORT_CELLS = 7'd72;

  function automatic logic [5:0] cells_of(logic [10:0] len);
    return {1'b0, len[10:6]} + 6'(|len[5:0]);
  endfunction

  // STATE
  // build after reset
  logic                  ready_q;
  logic [8:0]            build_index;

  // free-cell list and prefetch
  logic [8:0]            cell_head;
  logic                  cell_head_valid;
  logic [8:0]            cell_tail;
  logic [9:0]            cell_count;
  logic                  pop1_q;          // read on the link pins
  logic                  pop2_q;          // read in the macro
  logic                  pop_load_q;
  logic                  head_wait_q;     // next head in DOUT
  logic [8:0]            cell_fifo [8];
  logic [3:0]            cell_fill;

  // pending chain writes
  logic                  link_write_v;
  logic [8:0]            link_write_prev;
  logic [8:0]            link_write_next;
  logic                  release_push_v;
  logic [8:0]            release_push_first;
  logic [8:0]            release_push_last;
  logic [5:0]            release_push_n;
  logic                  drop_push_v;
  logic [8:0]            drop_push_first;
  logic [8:0]            drop_push_last;
  logic [5:0]            drop_push_n;

  // free-entry list and prefetch
  logic [8:0]            entry_head;
  logic                  entry_head_valid;
  logic [8:0]            entry_tail;
  logic [9:0]            entry_count;
  logic                  epop1_q;
  logic                  epop2_q;
  logic                  epop3_q;
  logic                  epop_load_q;
  logic [8:0]            entry_fifo [8];
  logic [3:0]            entry_fill;

  // queues
  logic [8:0]            queue_head [NUM_QUEUES];
  logic [8:0]            queue_tail [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] queue_busy;      // holds at least one entry
  logic [8:0]            port_total [8];
  logic [6:0]            port_room [8];   // cells that port's queues may still take

  // dequeue stages
  logic                  deq1_v;
  logic                  deq2_v;
  logic                  deq3_v;
  logic [QUEUE_BITS-1:0] deq1_q;
  logic [QUEUE_BITS-1:0] deq2_q;
  logic [QUEUE_BITS-1:0] deq3_q;
  logic [2:0]            deq1_port;
  logic [2:0]            deq2_port;
  logic [2:0]            deq3_port;
  logic [8:0]            deq1_entry;
  logic [8:0]            deq2_entry;
  logic [8:0]            deq3_entry;

  // release stages
  logic                  rel1_v;
  logic                  rel2_v;
  logic                  rel3_v;
  logic [8:0]            rel1_frame;
  logic [8:0]            rel2_frame;
  logic [8:0]            rel3_frame;
  logic                  rel1_fwd;
  logic                  rel2_fwd;
  logic                  rel3_fwd;
  logic [2:0]            written_copies;

  // commit
  commit_state_t         commit_state;
  logic [8:0]            commit_frame;
  logic [8:0]            commit_last;
  logic [10:0]           commit_len;
  logic [5:0]            commit_cells;
  logic [CLASS_BITS-1:0] commit_class;
  logic [2:0]            commit_copies;
  logic [7:0]            commit_set;

  // free counts and admission flags, kept ready for the accept decision
  logic [9:0]            free_cells_q;
  logic [9:0]            free_entries_q;
  logic [7:0]            port_full;

  // refused copies still to report
  logic [7:0]            qdrop_set;
  logic [CLASS_BITS-1:0] qdrop_class;

  // Link words use [8:0] and entry words leave [2:0] at zero.
  logic [9:0] dout_unused;

  assign dout_unused = {link_a_dout[15:9], qent_b_dout[2:0]};

  // BUILD
  logic build_last;

  assign build_last = build_index == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      build_index <= 9'd0;
    end else if (!ready_q) begin
      build_index <= build_index + 9'd1;
      ready_q <= build_last;
    end
  end

  assign qm_ready = ready_q;

  // LINK PORT A
  // Priority: build, release push, wheel link write, drop push, pop. A push
  // into the empty list needs no port.
  logic       cells_empty;
  logic       release_push_go;
  logic       release_push_mem;
  logic       link_write_go;
  logic       drop_push_go;
  logic       drop_push_mem;
  logic       push_go;
  logic [8:0] push_first;
  logic [8:0] push_last;
  logic [5:0] push_n;
  logic       head_in_dout;
  logic       head_known;
  logic [8:0] head_now;
  logic       pop_go;

  always_comb begin
    cells_empty = cell_count == 10'd0;
    release_push_go = ready_q & release_push_v;
    release_push_mem = release_push_go & ~cells_empty;
    link_write_go = ready_q & link_write_v & ~release_push_mem;
    drop_push_go = ready_q & drop_push_v & ~release_push_go
                 & (cells_empty | ~(release_push_mem | link_write_go));
    drop_push_mem = drop_push_go & ~cells_empty;
    push_go = release_push_go | drop_push_go;
    push_first = release_push_go ? release_push_first : drop_push_first;
    push_last = release_push_go ? release_push_last : drop_push_last;
    push_n = release_push_go ? release_push_n : drop_push_n;

    // A pop whose read is in the macro leaves the next head in DOUT at the
    // coming edge, and the pop issued there takes its address from DOUT.
    head_in_dout = pop2_q & pop_load_q;
    head_known = cell_head_valid | head_wait_q | head_in_dout;
    head_now = head_wait_q ? link_a_dout[8:0] : cell_head;
    pop_go = ready_q & ~release_push_mem & ~link_write_go & ~drop_push_mem & ~push_go
           & ~pop1_q & head_known & ~cells_empty & (cell_fill != 4'd8);
  end

  logic        link_a_men_q;
  logic        link_a_wen_q;
  logic        link_a_ren_q;
  logic [8:0]  link_a_addr_q;
  logic [15:0] link_a_din_q;
  logic        link_a_from_dout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_a_men_q <= 1'b0;
      link_a_wen_q <= 1'b0;
      link_a_ren_q <= 1'b0;
      link_a_addr_q <= 9'd0;
      link_a_din_q <= 16'd0;
      link_a_from_dout_q <= 1'b0;
    end else begin
      link_a_men_q <= ~ready_q | release_push_mem | link_write_go | drop_push_mem | pop_go;
      link_a_wen_q <= ~ready_q | release_push_mem | link_write_go | drop_push_mem;
      link_a_ren_q <= pop_go;
      link_a_from_dout_q <= pop_go & head_in_dout;
      if (!ready_q) begin
        link_a_addr_q <= build_index;
        link_a_din_q <= {7'd0, build_index + 9'd1};
      end else if (release_push_mem | drop_push_mem) begin
        link_a_addr_q <= cell_tail;
        link_a_din_q <= {7'd0, push_first};
      end else if (link_write_go) begin
        link_a_addr_q <= link_write_prev;
        link_a_din_q <= {7'd0, link_write_next};
      end else if (pop_go) begin
        link_a_addr_q <= head_now;
      end
    end
  end

  // The pop loop closes in two cycles only if DOUT reaches the address pins
  // through this one mux, so nothing else may be placed between them.
  assign link_a_men = link_a_men_q;
  assign link_a_wen = link_a_wen_q;
  assign link_a_ren = link_a_ren_q;
  assign link_a_addr = link_a_from_dout_q ? link_a_dout[8:0] : link_a_addr_q;
  assign link_a_din = link_a_din_q;

  // FREE-CELL LIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_head <= 9'd0;
      cell_head_valid <= 1'b1;
      cell_tail <= 9'd511;
      cell_count <= 10'd512;
      pop1_q <= 1'b0;
      pop2_q <= 1'b0;
      pop_load_q <= 1'b0;
      head_wait_q <= 1'b0;
    end else begin
      // A pop that took the last listed cell drops its DOUT, so a chain pushed
      // into the empty list meanwhile keeps its first cell as the head (DR7).
      if (push_go & cells_empty) begin
        cell_head <= push_first;
        cell_head_valid <= 1'b1;
      end else if (pop_go) begin
        cell_head_valid <= 1'b0;
      end else if (head_wait_q) begin
        cell_head <= head_now;
        cell_head_valid <= 1'b1;
      end
      if (push_go) begin
        cell_tail <= push_last;
      end
      cell_count <= cell_count + (push_go ? 10'(push_n) : 10'd0) - 10'(pop_go);
      pop1_q <= pop_go;
      pop2_q <= pop1_q;
      head_wait_q <= head_in_dout & ~pop_go;
      if (pop_go) begin
        pop_load_q <= cell_count > 10'd1;
      end
    end
  end

  // CELL PREFETCH
  // The popped cell is the address on the pins, and it enters one edge after
  // the pop.
  logic [3:0] cell_fill_taken;

  assign cell_fill_taken = cell_fill - 4'(cell_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        cell_fifo[i] <= 9'd0;
      end
      cell_fill <= 4'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (pop1_q && cell_fill_taken == 4'(i)) begin
          cell_fifo[i] <= link_a_addr;
        end else if (cell_take && i < 7) begin
          cell_fifo[i] <= cell_fifo[i + 1];
        end
      end
      cell_fill <= cell_fill_taken + 4'(pop1_q);
    end
  end

  assign cell_avail = cell_fill != 4'd0;
  assign cell_next = cell_fifo[0];

  // WHEEL LINK WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_write_v <= 1'b0;
      link_write_prev <= 9'd0;
      link_write_next <= 9'd0;
    end else if (cell_take & cell_link) begin
      link_write_v <= 1'b1;
      link_write_prev <= cell_prev;
      link_write_next <= cell_next;
    end else if (link_write_go) begin
      link_write_v <= 1'b0;
    end
  end

  // DESCRIPTOR PORT
  // Priority: release write, commit write, release read.
  logic       release_write;
  logic       commit_write;
  logic       release_read;
  logic [2:0] copies_in;
  logic [2:0] copies_left;

  always_comb begin
    release_write = rel3_v;
    commit_write = ~release_write & (commit_state == CM_DESC);
    rl_ready = ready_q & ~release_write & ~commit_write & ~rel1_v;
    release_read = rl_valid & rl_ready;

    // Forward only from the release issued two cycles earlier (DR6). An older
    // write may belong to a frame already freed and its first cell reused.
    copies_in = rel3_fwd ? written_copies : desc_dout[2:0];
    copies_left = copies_in - 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_men <= 1'b0;
      desc_wen <= 1'b0;
      desc_ren <= 1'b0;
      desc_addr <= 9'd0;
      desc_din <= 32'd0;
      written_copies <= 3'd0;
    end else begin
      desc_men <= release_write | commit_write | release_read;
      desc_wen <= release_write | commit_write;
      desc_ren <= release_read;
      if (release_write) begin
        desc_addr <= rel3_frame;
        desc_din <= {desc_dout[31:3], copies_left};
        written_copies <= copies_left;
      end else if (commit_write) begin
        desc_addr <= commit_frame;
        desc_din <= {commit_frame, commit_last, commit_len, commit_copies};
      end else if (release_read) begin
        desc_addr <= rl_desc;
      end
    end
  end

  // RELEASE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel1_v <= 1'b0;
      rel2_v <= 1'b0;
      rel3_v <= 1'b0;
      rel1_frame <= 9'd0;
      rel2_frame <= 9'd0;
      rel3_frame <= 9'd0;
      rel1_fwd <= 1'b0;
      rel2_fwd <= 1'b0;
      rel3_fwd <= 1'b0;
      release_push_v <= 1'b0;
      release_push_first <= 9'd0;
      release_push_last <= 9'd0;
      release_push_n <= 6'd0;
    end else begin
      rel1_v <= release_read;
      if (release_read) begin
        rel1_frame <= rl_desc;
        rel1_fwd <= rel2_v & (rel2_frame == rl_desc);
      end
      rel2_v <= rel1_v;
      rel2_frame <= rel1_frame;
      rel2_fwd <= rel1_fwd;
      rel3_v <= rel2_v;
      rel3_frame <= rel2_frame;
      rel3_fwd <= rel2_fwd;

      // the last copy frees the whole chain
      release_push_v <= release_write & (copies_left == 3'd0);
      if (release_write) begin
        release_push_first <= rel3_frame;
        release_push_last <= desc_dout[22:14];
        release_push_n <= cells_of(desc_dout[13:3]);
      end
    end
  end

  // DEQUEUE REQUEST
  logic [7:0]            grant;
  logic                  deq_go;
  logic [2:0]            deq_port;
  logic [QUEUE_BITS-1:0] deq_queue;

  always_comb begin
    grant = 8'd0;
    deq_go = 1'b0;
    deq_port = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (ready_q && pick_valid[p] && !port_rst[p]) begin
        deq_go = 1'b1;
        deq_port = 3'(p);
      end
    end
    if (deq_go) begin
      grant[deq_port] = 1'b1;
    end
    deq_queue = queue_of(deq_port, pick_class[deq_port]);
  end

  assign pick_grant = grant;

  // ENTRY POP AND PUSH
  logic       ehead_load;
  logic       ehead_known;
  logic [8:0] ehead_now;
  logic       epop_go;
  logic [9:0] entry_count_popped;
  logic       entry_free;
  logic [8:0] freed_entry;
  logic       entry_push_mem;
  logic       recycle;

  always_comb begin
    ehead_load = epop3_q & epop_load_q;
    ehead_known = entry_head_valid | ehead_load;
    ehead_now = ehead_load ? qent_b_dout[11:3] : entry_head;
    epop_go = ready_q & ~deq_go & ~epop1_q & ~epop2_q & ehead_known
            & (entry_count != 10'd0) & (entry_fill != 4'd8);

    // A freed entry goes straight into the prefetch when it has room, so it
    // takes no write from the enqueues of a broadcast.
    recycle = deq3_v & ((entry_fill + 4'(epop_go)) != 4'd8);

    // The push sees the count after a pop of the same edge, so it never
    // writes the entry that pop is reading (DR7 for entries).
    entry_count_popped = entry_count - 10'(epop_go);
    entry_free = deq3_v & ~recycle;
    freed_entry = deq3_entry;
    entry_push_mem = entry_free & (entry_count_popped != 10'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_head <= 9'(NUM_QUEUES);
      entry_head_valid <= 1'b1;
      entry_tail <= 9'd511;
      entry_count <= ENTRIES_FREE;
      epop1_q <= 1'b0;
      epop2_q <= 1'b0;
      epop3_q <= 1'b0;
      epop_load_q <= 1'b0;
    end else if (ready_q) begin
      if (entry_free & (entry_count_popped == 10'd0)) begin
        entry_head <= freed_entry;
        entry_head_valid <= 1'b1;
      end else if (epop_go) begin
        entry_head_valid <= 1'b0;
      end else if (ehead_load) begin
        entry_head <= ehead_now;
        entry_head_valid <= 1'b1;
      end
      if (entry_free) begin
        entry_tail <= freed_entry;
      end
      entry_count <= entry_count_popped + 10'(entry_free);
      epop1_q <= epop_go;
      epop2_q <= epop1_q;
      epop3_q <= epop2_q;
      if (epop_go) begin
        epop_load_q <= entry_count > 10'd1;
      end
    end
  end

  // ENQUEUE
  logic                  enq_go;
  logic [2:0]            enq_port;
  logic [QUEUE_BITS-1:0] enq_queue;
  logic [7:0]            enq_hot;
  logic [3:0]            entry_fill_taken;

  always_comb begin
    enq_port = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (commit_set[p]) begin
        enq_port = 3'(p);
      end
    end
    enq_hot = 8'd1 << enq_port;
    enq_queue = queue_of(enq_port, commit_class);
    enq_go = (commit_state == CM_ENTRIES) & ~entry_push_mem & (entry_fill != 4'd0);
    entry_fill_taken = entry_fill - 4'(enq_go);
  end

  // ENTRY PREFETCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        entry_fifo[i] <= 9'd0;
      end
      entry_fill <= 4'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (epop_go && entry_fill_taken == 4'(i)) begin
          entry_fifo[i] <= ehead_now;
        end else if (recycle && entry_fill_taken + 4'(epop_go) == 4'(i)) begin
          entry_fifo[i] <= deq3_entry;
        end else if (enq_go && i < 7) begin
          entry_fifo[i] <= entry_fifo[i + 1];
        end
      end
      entry_fill <= entry_fill_taken + 4'(epop_go) + 4'(recycle);
    end
  end

  // QENT PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qent_a_men <= 1'b0;
      qent_a_wen <= 1'b0;
      qent_a_addr <= 9'd0;
      qent_a_din <= 32'd0;
      qent_b_men <= 1'b0;
      qent_b_ren <= 1'b0;
      qent_b_addr <= 9'd0;
    end else begin
      // Build writes link the free entries after the spare tails.
      qent_a_men <= (~ready_q & (build_index >= 9'(NUM_QUEUES))) | entry_push_mem | enq_go;
      qent_a_wen <= (~ready_q & (build_index >= 9'(NUM_QUEUES))) | entry_push_mem | enq_go;
      if (!ready_q) begin
        qent_a_addr <= build_index;
        qent_a_din <= {20'd0, build_index + 9'd1, 3'd0};
      end else if (entry_push_mem) begin
        qent_a_addr <= entry_tail;
        qent_a_din <= {20'd0, freed_entry, 3'd0};
      end else if (enq_go) begin
        qent_a_addr <= queue_tail[enq_queue];
        qent_a_din <= {commit_frame, commit_len, entry_fifo[0], 3'd0};
      end

      qent_b_men <= deq_go | epop_go;
      qent_b_ren <= deq_go | epop_go;
      if (deq_go) begin
        qent_b_addr <= queue_head[deq_queue];
      end else if (epop_go) begin
        qent_b_addr <= ehead_now;
      end
    end
  end

  // DEQUEUE STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq1_v <= 1'b0;
      deq2_v <= 1'b0;
      deq3_v <= 1'b0;
      deq1_q <= '0;
      deq2_q <= '0;
      deq3_q <= '0;
      deq1_port <= 3'd0;
      deq2_port <= 3'd0;
      deq3_port <= 3'd0;
      deq1_entry <= 9'd0;
      deq2_entry <= 9'd0;
      deq3_entry <= 9'd0;
    end else begin
      deq1_v <= deq_go;
      if (deq_go) begin
        deq1_q <= deq_queue;
        deq1_port <= deq_port;
        deq1_entry <= queue_head[deq_queue];
      end
      deq2_v <= deq1_v;
      deq2_q <= deq1_q;
      deq2_port <= deq1_port;
      deq2_entry <= deq1_entry;
      deq3_v <= deq2_v;
      deq3_q <= deq2_q;
      deq3_port <= deq2_port;
      deq3_entry <= deq2_entry;
    end
  end

  // The entry read is in DOUT now, and tx_fetch loads it at this edge.
  assign dq_valid = deq3_v;
  assign dq_port = deq3_port;
  assign dq_desc = qent_b_dout[31:23];
  assign dq_len = qent_b_dout[22:12];

  // QUEUE STATE
  // A queue is busy while it holds an entry. The flag is cleared when the
  // dequeue completes and the new head is the spare tail. The same port cannot
  // dequeue again before then, so no count per queue is needed.
  logic deq_left;

  assign deq_left = qent_b_dout[11:3] != queue_tail[deq3_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queue_head[q] <= 9'(q);
        queue_tail[q] <= 9'(q);
      end
      queue_busy <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (enq_go && enq_queue == QUEUE_BITS'(q)) begin
          queue_tail[q] <= entry_fifo[0];
          queue_busy[q] <= 1'b1;
        end else if (deq3_v && deq3_q == QUEUE_BITS'(q)) begin
          queue_busy[q] <= deq_left;
        end
        if (deq3_v && deq3_q == QUEUE_BITS'(q)) begin
          queue_head[q] <= qent_b_dout[11:3];
        end
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_nonempty
    assign q_nonempty[p] = queue_busy[p * NUM_CLASSES +: NUM_CLASSES];
  end

  logic [8:0] port_total_next [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_total_next[p] = port_total[p] + 9'(enq_go & enq_hot[p]) - 9'(deq_go && deq_port == 3'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        port_total[p] <= 9'd0;
      end
      port_full <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_total[p] <= port_total_next[p];
        port_full[p] <= port_total_next[p] >= port_limit;
      end
    end
  end

  // CELLS PER EGRESS PORT
  // A copy's cells count against its port from its enqueue until its entry is
  // read for sending, where the frame length is known again.
  logic [5:0] deq_cells;

  assign deq_cells = cells_of(dq_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        port_room[p] <= PORT_CELLS;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_room[p] <= port_room[p]
                      - ((enq_go & enq_hot[p]) ? 7'(commit_cells) : 7'd0)
                      + ((deq3_v && deq3_port == 3'(p)) ? 7'(deq_cells) : 7'd0);
      end
    end
  end

  // FREE COUNTS
  // Pops only move cells and entries into the prefetches, so the free counts
  // change with takes, pushes, enqueues and freed entries alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_cells_q <= 10'd512;
      free_entries_q <= ENTRIES_FREE;
    end else begin
      free_cells_q <= free_cells_q + (push_go ? 10'(push_n) : 10'd0) - 10'(cell_take);
      free_entries_q <= free_entries_q + 10'(deq3_v) - 10'(enq_go);
    end
  end

  assign free_cells = free_cells_q;
  assign free_entries = free_entries_q;

  // ADMISSION
  logic       fr_accept;
  logic       frame_good;
  logic [7:0] admitted;
  logic [7:0] refused;
  logic [3:0] admitted_count;
  logic       frame_commit;
  logic [5:0] frame_cells;

  always_comb begin
    fr_ready = (commit_state == CM_IDLE) & ~drop_push_v & (qdrop_set == 8'd0)
             & (ready_q | (fr_len == 11'd0));
    fr_accept = fr_valid & fr_ready;
    frame_good = fr_good & ~fr_err & ~fr_nobuf;
    frame_cells = cells_of(fr_len);
    admitted = 8'd0;
    admitted_count = 4'd0;
    for (int p = 0; p < 8; p++) begin
      if (frame_good && fr_dest[p] && !port_full[p] && 7'(frame_cells) <= port_room[p]
          && 10'(admitted_count) < free_entries_q) begin
        admitted[p] = 1'b1;
        admitted_count = admitted_count + 4'd1;
      end
    end
    refused = (frame_good ? fr_dest : 8'd0) & ~admitted;
    frame_commit = admitted_count != 4'd0;
  end

  // COMMIT AND DROP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state <= CM_IDLE;
      commit_frame <= 9'd0;
      commit_last <= 9'd0;
      commit_len <= 11'd0;
      commit_cells <= 6'd0;
      commit_class <= '0;
      commit_copies <= 3'd0;
      commit_set <= 8'd0;
      drop_push_v <= 1'b0;
      drop_push_first <= 9'd0;
      drop_push_last <= 9'd0;
      drop_push_n <= 6'd0;
    end else begin
      if (commit_write) begin
        commit_state <= CM_ENTRIES;
      end
      if (enq_go) begin
        commit_set <= commit_set & ~enq_hot;
        if ((commit_set & ~enq_hot) == 8'd0) begin
          commit_state <= CM_IDLE;
        end
      end
      if (drop_push_go) begin
        drop_push_v <= 1'b0;
      end

      if (fr_accept) begin
        if (frame_commit) begin
          commit_state <= CM_DESC;
          commit_frame <= fr_first;
          commit_last <= fr_last;
          commit_len <= fr_len;
          commit_cells <= frame_cells;
          commit_class <= fr_class;
          commit_copies <= admitted_count[2:0];
          commit_set <= admitted;
        end else if (fr_len != 11'd0) begin
          drop_push_v <= 1'b1;
          drop_push_first <= fr_first;
          drop_push_last <= fr_last;
          drop_push_n <= cells_of(fr_len);
        end
      end
    end
  end

  // EVENTS
  logic [7:0] fr_hot;
  logic [2:0] qdrop_port;

  assign fr_hot = 8'd1 << fr_port;

  always_comb begin
    qdrop_port = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (qdrop_set[p]) begin
        qdrop_port = 3'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_rx_ok <= 8'd0;
      ev_rx_err <= 8'd0;
      ev_rx_drop <= 8'd0;
      ev_qdrop_valid <= 1'b0;
      ev_qdrop_port <= 3'd0;
      ev_qdrop_class <= 3'd0;
      qdrop_set <= 8'd0;
      qdrop_class <= '0;
    end else begin
      ev_rx_ok <= (fr_accept & frame_commit) ? fr_hot : 8'd0;
      ev_rx_err <= (fr_accept & fr_err) ? fr_hot : 8'd0;
      ev_rx_drop <= (fr_accept & fr_good & ~fr_err & ~frame_commit) ? fr_hot : 8'd0;

      // refused copies, one a cycle
      ev_qdrop_valid <= qdrop_set != 8'd0;
      ev_qdrop_port <= qdrop_port;
      ev_qdrop_class <= 3'(qdrop_class);
      if (fr_accept) begin
        qdrop_set <= refused;
        qdrop_class <= fr_class;
      end else if (qdrop_set != 8'd0) begin
        qdrop_set[qdrop_port] <= 1'b0;
      end
    end
  end

endmodule
