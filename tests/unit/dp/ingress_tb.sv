// Self-checking bench of the receive path: wheel, parser and address table together.
`timescale 1ns/1ps

module ingress_tb;
  import pktbuf_pkg::*;

  localparam int NUM_CLASSES = 4;
  localparam int CLASS_BITS  = 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.2553 clk = ~clk;

  // SIGNALS
  logic [7:0]  port_rst;
  logic        rx_accept;
  logic [7:0]  rx_valid;
  rx_word_t    rx_word [8];
  logic [7:0]  rx_take;
  logic [7:0]  tx_ready;
  logic [7:0]  tx_load;
  tx_word_t    tx_word;
  logic        cell_avail;
  logic [8:0]  cell_next;
  logic        cell_take;
  logic        cell_link;
  logic [8:0]  cell_prev;
  logic        wr_valid;
  logic [2:0]  wr_port;
  logic [7:0]  wr_index;
  logic [63:0] wr_data;
  logic        fe_valid;
  logic [2:0]  fe_port;
  logic [8:0]  fe_first;
  logic [8:0]  fe_last;
  logic [10:0] fe_len;
  logic        fe_good;
  logic        fe_err;
  logic        fe_nobuf;
  logic [7:0]  tr_valid;
  logic [8:0]  tr_cell [8];
  logic [2:0]  tr_bank [8];
  logic [7:0]  tr_sof;
  logic [7:0]  tr_eof;
  logic [2:0]  tr_nbytes_m1 [8];
  logic [7:0]  tr_ack;
  logic [8:0]  bank_addr;
  logic [63:0] bank_din;
  logic [7:0]  bank_men;
  logic [7:0]  bank_wen;
  logic [7:0]  bank_ren;
  logic [63:0] bank_dout [8];

  logic [2:0]  pcp_map [8];
  logic [2:0]  port_pcp [8];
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
  logic        fr_valid;
  logic        fr_ready;
  logic [2:0]  fr_port;
  logic [8:0]  fr_first;
  logic [8:0]  fr_last;
  logic [10:0] fr_len;
  logic        fr_good;
  logic        fr_err;
  logic        fr_nobuf;
  logic [7:0]  fr_dest;
  logic [CLASS_BITS-1:0] fr_class;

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

  tdm_wheel u_wheel (.*);

  ingress_parser #(.NUM_CLASSES(NUM_CLASSES)) u_parser (.*);

  fdb u_fdb (.*);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_model #(.WIDTH(64)) u_bank (
      .clk  (clk),
      .men  (bank_men[b]),
      .wen  (bank_wen[b]),
      .ren  (bank_ren[b]),
      .addr (bank_addr),
      .din  (bank_din),
      .dout (bank_dout[b])
    );
  end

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

  // FRAMES
  class Frame;
    int          port;
    int          len;
    logic [47:0] da;
    logic [47:0] sa;
    int          pcp;       // -1 untagged
    bit          fcs_ok;
    bit          reset;     // ended by a port reset
    bit          check_dest;
    bit          lk_open;
    logic [63:0] words [$];

    function new(int p, logic [47:0] d, logic [47:0] s, int n, int prio);
      byte unsigned bytes [$];
      port       = p;
      da         = d;
      sa         = s;
      len        = n;
      pcp        = prio;
      fcs_ok     = 1'b1;
      reset      = 1'b0;
      check_dest = 1'b1;
      lk_open    = 1'b0;
      for (int i = 0; i < 6; i++) begin
        bytes.push_back(d[47 - 8 * i -: 8]);
      end
      for (int i = 0; i < 6; i++) begin
        bytes.push_back(s[47 - 8 * i -: 8]);
      end
      if (prio >= 0) begin
        bytes.push_back(8'h81);
        bytes.push_back(8'h00);
        bytes.push_back(8'((prio << 5) | 1));
        bytes.push_back(8'h23);
      end
      bytes.push_back(8'h08);
      bytes.push_back(8'h00);
      while (bytes.size() < n) begin
        bytes.push_back(8'((bytes.size() * 37 + p) & 8'hff));
      end
      for (int w = 0; w < (n + 7) / 8; w++) begin
        logic [63:0] v;
        v = '0;
        for (int b = 0; b < 8; b++) begin
          if (8 * w + b < n) begin
            v[8 * b +: 8] = bytes[8 * w + b];
          end
        end
        words.push_back(v);
      end
    endfunction

    function int nwords();
      return words.size();
    endfunction

    function bit good();
      return fcs_ok && len >= 64 && len <= 1522;
    endfunction
  endclass

  class Request;
    Frame        f;
    logic [2:0]  port;
    logic [8:0]  first;
    logic [8:0]  last;
    logic [10:0] len;
    logic        good;
    logic        err;
    logic        nobuf;
    logic [7:0]  dest;
    int          klass;
    longint      fe_cycle;
    bit          timed;
  endclass

  // BENCH STATE
  int      errors = 0;
  longint  cyc = 0;
  Frame    pending  [8][$];
  Frame    mac_cur  [8];
  int      mac_ptr  [8];
  Frame    inflight [8][$];
  int      chain    [8][$];
  int      free_cells [$];
  bit      cell_hold = 1'b0;
  int      take_count [8];
  Request  expected [$];
  int      requests = 0;
  int      ready_mode = 0;       // 0 always ready, 1 random, 2 never
  int      learned [logic [47:0]];
  Frame    lk_open [8][$];
  bit      fr_held = 1'b0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $error("cycle %0d: %s", cyc, what);
    end
  endtask

  function automatic int class_of_pcp(int p);
    return (pcp_map[p] >= NUM_CLASSES) ? NUM_CLASSES - 1 : int'(pcp_map[p]);
  endfunction

  // MODELS AND CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      cyc <= cyc + 1;

      for (int p = 0; p < 8; p++) begin
        if (rx_take[p] && mac_cur[p] != null) begin
          take_count[p]++;
          if (mac_ptr[p] == 0) begin
            inflight[p].push_back(mac_cur[p]);
          end
          mac_ptr[p]++;
          if (mac_ptr[p] == mac_cur[p].nwords()) begin
            mac_cur[p] = null;
          end
        end
      end

      if (cell_take) begin
        for (int p = 0; p < 8; p++) begin
          if (rx_take[p]) begin
            chain[p].push_back(free_cells.pop_front());
          end
        end
      end

      // Lookups the parser owes
      if (wr_valid && wr_index == 8'd0 && inflight[wr_port].size() > 0) begin
        inflight[wr_port][$].lk_open = 1'b1;
        lk_open[wr_port].push_back(inflight[wr_port][$]);
      end

      // Frame end: the request the parser must send for it
      if (fe_valid) begin
        Request r;
        r = new();
        check(inflight[fe_port].size() > 0, "frame end with no frame");
        if (inflight[fe_port].size() > 0) begin
          r.f = inflight[fe_port].pop_front();
        end
        r.port     = fe_port;
        r.first    = fe_first;
        r.last     = fe_last;
        r.len      = fe_len;
        r.good     = fe_good;
        r.err      = fe_err;
        r.nobuf    = fe_nobuf;
        r.fe_cycle = cyc;
        r.timed    = (expected.size() == 0) && (ready_mode == 0) && !fr_valid && (fe_len >= 64);
        if (r.f != null) begin
          logic [7:0] all;
          all = 8'hff & ~(8'b1 << fe_port);
          if (r.f.da[40] || !learned.exists(r.f.da)) begin
            r.dest = all;
          end else begin
            r.dest = (8'b1 << learned[r.f.da]) & ~(8'b1 << fe_port);
          end
          r.klass = class_of_pcp((r.f.pcp >= 0) ? r.f.pcp : int'(port_pcp[fe_port]));
          if (fe_good && !fe_nobuf && !r.f.sa[40]) begin
            learned[r.f.sa] = fe_port;
          end
        end
        expected.push_back(r);
        for (int i = 0; i < chain[fe_port].size(); i++) begin
          free_cells.push_back(chain[fe_port][i]);
        end
        chain[fe_port].delete();
      end

      // A request waits for the lookup of its own frame
      if (lkr_valid) begin
        check(lk_open[lkr_port].size() > 0, "lookup response with no lookup");
        if (lk_open[lkr_port].size() > 0) begin
          lk_open[lkr_port][0].lk_open = 1'b0;
          void'(lk_open[lkr_port].pop_front());
        end
      end
      if (fr_valid && !fr_held && expected.size() > 0 && expected[0].f != null) begin
        check(!expected[0].f.lk_open, $sformatf("port %0d request before its lookup returned", fr_port));
      end
      fr_held <= fr_valid && !fr_ready;

      // Requests
      if (fr_valid && expected.size() > 0 && expected[0].timed) begin
        check(cyc - expected[0].fe_cycle <= 2, $sformatf("request %0d cycles after the frame end", cyc - expected[0].fe_cycle));
        expected[0].timed = 1'b0;
      end
      if (fr_valid && fr_ready) begin
        requests++;
        if (expected.size() == 0) begin
          check(1'b0, "request with no frame end");
        end else begin
          Request r;
          r = expected.pop_front();
          check(fr_port == r.port && fr_first == r.first && fr_last == r.last && fr_len == r.len &&
                fr_good == r.good && fr_err == r.err,
                $sformatf("request fields of port %0d differ from its frame end", r.port));
          if (r.f != null && r.f.reset) begin
            check(fr_nobuf, $sformatf("port %0d request after its reset not nobuf", r.port));
          end else begin
            check(fr_nobuf == r.nobuf, $sformatf("port %0d nobuf %0d, expected %0d", r.port, fr_nobuf, r.nobuf));
          end
          if (r.f != null && r.f.len >= 6 && !fr_nobuf) begin
            if (r.f.check_dest) begin
              check(fr_dest == r.dest, $sformatf("port %0d DA %h dest %b, expected %b", r.port, r.f.da, fr_dest, r.dest));
            end
            check(int'(fr_class) == r.klass, $sformatf("port %0d class %0d, expected %0d", r.port, fr_class, r.klass));
          end
        end
      end

      // Drive the next cycle
      for (int p = 0; p < 8; p++) begin
        if (port_rst[p]) begin
          mac_cur[p] = null;
        end
        if (mac_cur[p] == null && pending[p].size() > 0 && !port_rst[p]) begin
          mac_cur[p] = pending[p].pop_front();
          mac_ptr[p] = 0;
        end
        if (mac_cur[p] != null) begin
          Frame     f;
          rx_word_t w;
          f = mac_cur[p];
          w.sof       = (mac_ptr[p] == 0);
          w.eof       = (mac_ptr[p] == f.nwords() - 1);
          w.nbytes_m1 = 3'((w.eof ? f.len - 8 * mac_ptr[p] : 8) - 1);
          w.fcs_ok    = w.eof && f.fcs_ok;
          w.rx_err    = 1'b0;
          w.len_err   = w.eof && (f.len < 64 || f.len > 1522);
          w.data      = f.words[mac_ptr[p]];
          rx_valid[p] <= 1'b1;
          rx_word[p]  <= w;
        end else begin
          rx_valid[p] <= 1'b0;
        end
      end
      cell_avail <= !cell_hold && free_cells.size() > 0;
      cell_next  <= (free_cells.size() > 0) ? 9'(free_cells[0]) : 9'd0;
      case (ready_mode)
        0:       fr_ready <= 1'b1;
        1:       fr_ready <= ($urandom_range(0, 3) == 0);
        default: fr_ready <= 1'b0;
      endcase
    end
  end

  // HELPERS
  function automatic Frame send(int p, logic [47:0] d, logic [47:0] s, int n, int prio);
    Frame f;
    f = new(p, d, s, n, prio);
    pending[p].push_back(f);
    return f;
  endfunction

  function automatic bit idle();
    for (int p = 0; p < 8; p++) begin
      if (pending[p].size() > 0 || mac_cur[p] != null || inflight[p].size() > 0) begin
        return 1'b0;
      end
    end
    return expected.size() == 0;
  endfunction

  task automatic wait_idle(int limit);
    int n;
    n = 0;
    while (!idle()) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        $fatal(1, "timeout at cycle %0d, %0d requests outstanding", cyc, expected.size());
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_taken(int p, int words);
    int start;
    start = take_count[p];
    while (take_count[p] < start + words) begin
      @(posedge clk);
    end
  endtask

  task automatic reset_port(int p);
    @(posedge clk);
    port_rst[p] <= 1'b1;
    repeat (32) @(posedge clk);
    port_rst[p] <= 1'b0;
  endtask

  function automatic logic [47:0] station(int n);
    return {8'h02, 8'h00, 8'h5e, 8'(n >> 8), 8'(n), 8'h10 + 8'(n % 7)};
  endfunction

  // STIMULUS
  initial begin
    Frame        f;
    logic [47:0] bcast;
    logic [47:0] group;
    logic [47:0] unknown;

    bcast   = 48'hffff_ffff_ffff;
    group   = 48'h0100_5e00_0001;
    unknown = 48'h0200_0000_dead;

    port_rst   = '0;
    rx_accept  = 1'b1;
    rx_valid   = '0;
    tx_ready   = '0;
    tr_valid   = '0;
    tr_sof     = '0;
    tr_eof     = '0;
    cell_avail = 1'b0;
    cell_next  = '0;
    fr_ready   = 1'b1;
    age_period = '0;
    age_restart = 1'b0;
    cmd_valid  = 1'b0;
    cmd_op     = '0;
    cmd_mac    = '0;
    cmd_port   = '0;
    cmd_way    = 1'b0;
    cmd_index  = '0;
    for (int p = 0; p < 8; p++) begin
      rx_word[p]      = '0;
      tr_cell[p]      = '0;
      tr_bank[p]      = '0;
      tr_nbytes_m1[p] = '0;
      mac_cur[p]      = null;
      mac_ptr[p]      = 0;
      take_count[p]   = 0;
      pcp_map[p]      = 3'(p * NUM_CLASSES / 8);
      port_pcp[p]     = 3'(p);
    end
    for (int c = 0; c < 512; c++) begin
      free_cells.push_back(c);
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    while (!fdb_ready) begin
      @(posedge clk);
    end

    // Broadcasts teach every station; errored and dropped frames teach nothing
    for (int p = 0; p < 8; p++) begin
      f = send(p, bcast, station(p), 64 + 8 * p, -1);
    end
    f = send(2, bcast, station(20), 100, -1);
    f.fcs_ok = 1'b0;
    f = send(3, bcast, 48'h0300_0000_0042, 100, -1);
    wait_idle(20000);

    // One-word runts end before their lookup returns, and hold back later frames
    for (int p = 0; p < 8; p++) begin
      f = send(p, station(p ^ 1), station(p), 8 - (p % 3), -1);
      f = send(p, station(p ^ 2), station(p), 64, -1);
    end
    wait_idle(20000);
    cell_hold = 1'b1;
    f = send(4, bcast, station(21), 100, -1);
    wait_idle(20000);
    cell_hold = 1'b0;

    // Known, unknown, own-port and group destinations
    for (int p = 0; p < 8; p++) begin
      f = send(p, station((p + 3) % 8), station(p), 200, -1);
      f = send(p, unknown, station(p), 90, -1);
    end
    f = send(1, station(1), station(1), 64, -1);
    f = send(5, group, station(5), 64, -1);
    f = send(6, station(20), station(6), 64, -1);
    f = send(6, station(21), station(6), 64, -1);
    wait_idle(20000);

    // Station move
    f = send(5, bcast, station(1), 64, -1);
    wait_idle(20000);
    f = send(0, station(1), station(0), 64, -1);
    wait_idle(20000);

    // Classes of tagged and untagged frames, with map values past the last class
    pcp_map = '{3'd7, 3'd5, 3'd3, 3'd2, 3'd1, 3'd0, 3'd4, 3'd3};
    for (int k = 0; k < 8; k++) begin
      f = send(k, station((k + 1) % 8), station(k), 80, k);
      f = send(k, station((k + 2) % 8), station(k), 80, -1);
    end
    wait_idle(20000);

    // Port reset in mid-frame and just after the first word
    f = send(4, station(1), station(4), 1000, -1);
    f.reset = 1'b1;
    wait_taken(4, 20);
    reset_port(4);
    f = send(4, station(2), station(4), 64, -1);
    f = send(3, station(2), station(3), 300, -1);
    f.reset = 1'b1;
    wait_taken(3, 1);
    reset_port(3);
    f = send(3, station(6), station(3), 64, -1);
    wait_idle(20000);

    // Waiting requests of a port being reset go out as drops
    ready_mode = 2;
    f = send(6, station(0), station(6), 64, -1);
    f.reset = 1'b1;
    while (expected.size() < 1) begin
      @(posedge clk);
    end
    f = send(7, station(0), station(7), 64, -1);
    while (expected.size() < 2) begin
      @(posedge clk);
    end
    f = send(6, station(1), station(6), 64, -1);
    f.reset = 1'b1;
    while (expected.size() < 3) begin
      @(posedge clk);
    end
    reset_port(6);
    ready_mode = 0;
    wait_idle(20000);

    // Every port at once with back-pressure on the requests
    ready_mode = 1;
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < 8; p++) begin
        f = send(p, station((p + round + 1) % 8), station(p), 64 + 97 * ((p + round) % 5), (round % 2 == 0) ? -1 : p);
        f = send(p, (round % 3 == 0) ? bcast : station(30 + p), station(p), 64, -1);
      end
    end
    wait_idle(100000);
    ready_mode = 0;

    $display("ingress_tb: %0d requests, %0d stations learned, %0d errors", requests, learned.size(), errors);
    if (errors != 0) begin
      $fatal(1, "ingress_tb FAILED");
    end
    $display("ingress_tb PASSED");
    $finish;
  end

endmodule
