// Self-checking unit bench of the slot wheel with behavioural banks.
`timescale 1ns/1ps

module tdm_wheel_tb;
  import pktbuf_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.2553 clk = ~clk;

  // DUT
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

  tdm_wheel u_wheel (.*);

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

  // FRAMES
  localparam int STORED    = 0;
  localparam int TRUNCATED = 1;
  localparam int DISCARDED = 2;
  localparam int RESET     = 3;

  class Frame;
    int          port;
    int          len;
    int          kind;
    bit          fcs_ok;
    bit          rx_err;
    bit          len_err;
    logic [63:0] words [$];
    int          cells [$];
    int          writes;
    bit          last_taken;

    function new(int p, int n, int k, int seed);
      port       = p;
      len        = n;
      kind       = k;
      fcs_ok     = 1'b1;
      rx_err     = 1'b0;
      len_err    = (n < 64) || (n > 1522);
      writes     = 0;
      last_taken = 1'b0;
      for (int w = 0; w < (n + 7) / 8; w++) begin
        logic [63:0] v;
        for (int b = 0; b < 8; b++) begin
          v[8*b +: 8] = 8'((seed * 131 + w * 29 + b * 7 + (w * b) % 5) & 8'hff);
        end
        words.push_back(v);
      end
    endfunction

    function int nwords();
      return words.size();
    endfunction

    function bit good();
      return fcs_ok && !rx_err && !len_err;
    endfunction

    function int nbytes(int w);
      return (w == nwords() - 1) ? len - 8 * w : 8;
    endfunction
  endclass

  class TxRead;
    int          cell_index;
    int          bank;
    bit          sof;
    bit          eof;
    int          nbytes_m1;
    logic [63:0] data;
    longint      due;
  endclass

  // BENCH STATE
  int      errors = 0;
  longint  cyc = 0;
  int      tslot = 0;
  int      frames_seen = 0;
  int      seed_count = 1;

  Frame    pending  [8][$];
  Frame    mac_cur  [8];
  int      mac_ptr  [8];
  int      mac_gap  [8];
  int      mac_gap_set = 0;
  Frame    inflight [8][$];
  Frame    stored   [$];

  int      free_cells [$];
  int      cell_budget = -1;
  bit      cell_hold = 1'b0;

  TxRead   txq   [8][$];
  TxRead   loads [8][$];
  int      ready_wait [8];
  int      loads_seen = 0;

  int      take_count [8];
  int      ack_count  [8];

  task automatic check(bit ok, string what);
    if (!ok) begin
      errors++;
      $error("cycle %0d: %s", cyc, what);
    end
  endtask

  // MONITORS AND MODELS
  always @(posedge clk) begin
    if (rst_n) begin
      cyc <= cyc + 1;
      tslot <= (tslot + 1) % 16;

      // Bank port
      check($onehot0(bank_men), "more than one bank enabled");
      check((bank_wen & ~bank_men) == 0 && (bank_ren & ~bank_men) == 0, "bank enable without MEN");
      check((bank_wen & bank_ren) == 0, "bank read and write together");
      check((bank_wen != 0) == wr_valid, "write event does not match the bank write");

      // Receive takes
      for (int p = 0; p < 8; p++) begin
        if (rx_take[p]) begin
          check(rx_valid[p], $sformatf("port %0d taken without a word", p));
          check(tslot == 2 * p, $sformatf("port %0d taken in slot %0d", p, tslot));
          check(!port_rst[p], $sformatf("port %0d taken during its reset", p));
          take_count[p]++;
          if (mac_cur[p] != null) begin
            if (mac_ptr[p] == 0) begin
              inflight[p].push_back(mac_cur[p]);
            end
            mac_ptr[p]++;
            if (mac_ptr[p] == mac_cur[p].nwords()) begin
              mac_cur[p].last_taken = 1'b1;
              mac_cur[p] = null;
            end
            mac_gap[p] = mac_gap_set;
          end
        end
      end

      // Cell supply
      if (cell_take) begin
        int q;
        q = -1;
        for (int p = 0; p < 8; p++) begin
          if (rx_take[p]) begin
            q = p;
          end
        end
        check(cell_avail, "cell taken while none offered");
        check(q >= 0, "cell taken outside a receive take");
        if (q >= 0 && inflight[q].size() > 0) begin
          Frame f;
          f = inflight[q][$];
          check(cell_link == (f.cells.size() > 0), "cell_link wrong");
          if (f.cells.size() > 0) begin
            check(cell_prev == 9'(f.cells[$]), "cell_prev is not the frame's last cell");
          end
          check(cell_next == 9'(free_cells[0]), "cell_next does not follow the free list");
          f.cells.push_back(free_cells.pop_front());
          if (cell_budget > 0) begin
            cell_budget--;
          end
        end
      end

      // Bank writes
      if (bank_wen != 0) begin
        check((tslot + 15) % 16 == 2 * wr_port, "bank write outside the port's receive slot");
        check(bank_wen == (8'b1 << wr_index[2:0]), "write bank is not the word index mod 8");
        if (inflight[wr_port].size() > 0) begin
          Frame f;
          f = inflight[wr_port][0];
          check(int'(wr_index) == f.writes, $sformatf("port %0d write index %0d, expected %0d", wr_port, wr_index, f.writes));
          check(bank_din == f.words[f.writes], $sformatf("port %0d word %0d data wrong", wr_port, f.writes));
          check(wr_data == bank_din, "event data differs from the bank data");
          check(f.writes / 8 < f.cells.size() && bank_addr == 9'(f.cells[f.writes / 8]), "write address is not the frame's cell");
          f.writes++;
        end else begin
          check(1'b0, "bank write of a port with no frame open");
        end
      end
      if (bank_ren != 0) begin
        check((tslot + 15) % 16 % 2 == 1, "bank read outside a transmit slot");
      end

      // Frame ends
      if (fe_valid) begin
        frames_seen++;
        if (inflight[fe_port].size() == 0) begin
          check(1'b0, $sformatf("frame end on port %0d with no frame", fe_port));
        end else begin
          Frame f;
          f = inflight[fe_port].pop_front();
          case (f.kind)
            STORED: begin
              check(!fe_nobuf, "stored frame ends nobuf");
              check(int'(fe_len) == f.len, $sformatf("port %0d length %0d, expected %0d", fe_port, fe_len, f.len));
              check(fe_good == f.good() && fe_err == !f.good(), "stored frame status wrong");
              check(f.writes == f.nwords(), "stored frame missed writes");
              check(f.cells.size() == (f.nwords() + 7) / 8, "stored frame took a wrong number of cells");
              check(fe_first == 9'(f.cells[0]) && fe_last == 9'(f.cells[$]), "first or last cell wrong");
              check(wr_valid && wr_port == fe_port && int'(wr_index) == f.nwords() - 1,
                    "frame end not with the last word's bank write");
              stored.push_back(f);
            end
            TRUNCATED: begin
              check(fe_nobuf, "truncated frame not nobuf");
              check(int'(fe_len) == 8 * f.writes, $sformatf("truncated length %0d, %0d words stored", fe_len, f.writes));
              check(f.writes == 8 * f.cells.size(), "truncated frame did not fill its cells");
              check(fe_good == f.good() && fe_err == !f.good(), "truncated frame status wrong");
            end
            DISCARDED: begin
              check(fe_nobuf && fe_len == 0, "discarded frame not nobuf with length 0");
              check(f.writes == 0 && f.cells.size() == 0, "discarded frame stored words");
              check(fe_good == f.good() && fe_err == !f.good(), "discarded frame status wrong");
            end
            default: begin
              check(fe_nobuf && !fe_good && !fe_err, "reset frame flags wrong");
              check(int'(fe_len) == 8 * f.writes, $sformatf("reset frame length %0d, %0d words stored", fe_len, f.writes));
            end
          endcase
          if (f.kind != RESET) begin
            check(f.last_taken, "frame end before its last word was taken");
          end
          if (f.kind != STORED) begin
            foreach (f.cells[i]) begin
              free_cells.push_back(f.cells[i]);
            end
          end
        end
      end

      // Transmit acknowledges and loads
      for (int q = 0; q < 8; q++) begin
        if (tr_ack[q]) begin
          ack_count[q]++;
          check(tslot == 2 * q + 1, $sformatf("port %0d read in slot %0d", q, tslot));
          check(tr_valid[q] && tx_ready[q], "read without a request or a ready crossing");
          if (txq[q].size() > 0) begin
            TxRead r;
            r = txq[q].pop_front();
            r.due = cyc + 3;
            loads[q].push_back(r);
          end
        end
        if (tx_load[q]) begin
          loads_seen++;
          check(tx_ready[q], "load while the crossing is busy");
          if (loads[q].size() == 0) begin
            check(1'b0, $sformatf("port %0d loaded with no read", q));
          end else begin
            TxRead r;
            r = loads[q].pop_front();
            check(r.due == cyc, $sformatf("port %0d load %0d cycles after the slot", q, cyc - r.due + 3));
            check(tx_word.data == r.data && tx_word.sof == r.sof && tx_word.eof == r.eof &&
                  int'(tx_word.nbytes_m1) == r.nbytes_m1, $sformatf("port %0d transmit word wrong", q));
          end
          ready_wait[q] = $urandom_range(0, 40);
        end
      end

      // Drive the next cycle
      for (int p = 0; p < 8; p++) begin
        if (port_rst[p]) begin
          mac_cur[p] = null;
        end
        if (mac_gap[p] > 0) begin
          mac_gap[p]--;
        end
        if (mac_cur[p] == null && pending[p].size() > 0 && !port_rst[p]) begin
          mac_cur[p] = pending[p].pop_front();
          mac_ptr[p] = 0;
        end
        if (mac_cur[p] != null && mac_gap[p] == 0) begin
          Frame f;
          rx_word_t w;
          f = mac_cur[p];
          w.sof       = (mac_ptr[p] == 0);
          w.eof       = (mac_ptr[p] == f.nwords() - 1);
          w.nbytes_m1 = 3'(f.nbytes(mac_ptr[p]) - 1);
          w.fcs_ok    = w.eof && f.fcs_ok;
          w.rx_err    = w.eof && f.rx_err;
          w.len_err   = w.eof && f.len_err;
          w.data      = f.words[mac_ptr[p]];
          rx_valid[p] <= 1'b1;
          rx_word[p]  <= w;
        end else begin
          rx_valid[p] <= 1'b0;
        end
      end

      for (int q = 0; q < 8; q++) begin
        if (ready_wait[q] > 0) begin
          ready_wait[q]--;
        end
        tx_ready[q] <= (ready_wait[q] == 0) && !port_rst[q] && !tx_load[q];
        if (txq[q].size() > 0) begin
          tr_valid[q]     <= 1'b1;
          tr_cell[q]      <= 9'(txq[q][0].cell_index);
          tr_bank[q]      <= 3'(txq[q][0].bank);
          tr_sof[q]       <= txq[q][0].sof;
          tr_eof[q]       <= txq[q][0].eof;
          tr_nbytes_m1[q] <= 3'(txq[q][0].nbytes_m1);
        end else begin
          tr_valid[q] <= 1'b0;
        end
      end

      cell_avail <= !cell_hold && cell_budget != 0 && free_cells.size() > 0;
      cell_next  <= (free_cells.size() > 0) ? 9'(free_cells[0]) : 9'd0;
    end
  end

  // SCENARIO HELPERS
  function automatic Frame send(int p, int n, int kind);
    Frame f;
    f = new(p, n, kind, seed_count);
    seed_count++;
    pending[p].push_back(f);
    return f;
  endfunction

  function automatic bit receive_idle();
    for (int p = 0; p < 8; p++) begin
      if (pending[p].size() > 0 || mac_cur[p] != null || inflight[p].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit transmit_idle();
    for (int q = 0; q < 8; q++) begin
      if (txq[q].size() > 0 || loads[q].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit);
    int n;
    n = 0;
    while (!(receive_idle() && transmit_idle())) begin
      @(posedge clk);
      n++;
      if (n > limit) begin
        $fatal(1, "timeout waiting for the wheel to drain at cycle %0d", cyc);
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_taken(int p, int words);
    int start;
    start = take_count[p];
    while (take_count[p] < start + words) begin
      @(posedge clk);
    end
  endtask

  // Read a stored frame back through port q.
  function automatic void read_back(Frame f, int q);
    for (int w = 0; w < f.nwords(); w++) begin
      TxRead r;
      r = new();
      r.cell_index = f.cells[w / 8];
      r.bank      = w % 8;
      r.sof       = (w == 0);
      r.eof       = (w == f.nwords() - 1);
      r.nbytes_m1 = f.nbytes(w) - 1;
      r.data      = f.words[w];
      txq[q].push_back(r);
    end
  endfunction

  // STIMULUS
  initial begin
    Frame f;
    int   lengths [8];
    int   base;
    int   stored_cells;

    lengths   = '{64, 65, 71, 72, 100, 127, 1518, 1522};
    port_rst  = '0;
    rx_accept = 1'b1;
    rx_valid  = '0;
    tx_ready  = '0;
    tr_valid  = '0;
    tr_sof    = '0;
    tr_eof    = '0;
    cell_avail = 1'b0;
    cell_next  = '0;
    for (int p = 0; p < 8; p++) begin
      rx_word[p]      = '0;
      tr_cell[p]      = '0;
      tr_bank[p]      = '0;
      tr_nbytes_m1[p] = '0;
      mac_cur[p]      = null;
      mac_ptr[p]      = 0;
      mac_gap[p]      = 0;
      ready_wait[p]   = 0;
      take_count[p]   = 0;
      ack_count[p]    = 0;
    end
    for (int c = 0; c < 512; c++) begin
      free_cells.push_back(c);
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // All ports at once, legal lengths
    for (int p = 0; p < 8; p++) begin
      f = send(p, lengths[p], STORED);
    end
    wait_idle(20000);
    check(stored.size() == 8, "not every frame of the first round was stored");

    // Status on the last word
    f = send(1, 200, STORED);
    f.fcs_ok = 1'b0;
    f = send(2, 90, STORED);
    f.rx_err = 1'b1;
    f = send(3, 40, STORED);
    f = send(4, 6, STORED);
    f = send(5, 1530, STORED);
    wait_idle(20000);

    // Truncation when the supply runs dry, and with no cell at the start
    cell_budget = 2;
    f = send(5, 300, TRUNCATED);
    wait_idle(20000);
    cell_budget = -1;
    cell_hold = 1'b1;
    f = send(6, 100, DISCARDED);
    f = send(0, 9, DISCARDED);
    f.fcs_ok = 1'b0;
    wait_idle(20000);
    cell_hold = 1'b0;

    // Frames that start while not accepting are discarded whole
    rx_accept = 1'b0;
    f = send(7, 200, DISCARDED);
    wait_taken(7, 2);
    rx_accept = 1'b1;
    wait_idle(20000);
    f = send(7, 200, STORED);
    wait_taken(7, 2);
    rx_accept = 1'b0;
    wait_idle(20000);
    rx_accept = 1'b1;

    // Port reset in mid-frame, then a clean frame
    f = send(2, 500, RESET);
    wait_taken(2, 10);
    @(posedge clk);
    port_rst[2] <= 1'b1;
    repeat (32) @(posedge clk);
    port_rst[2] <= 1'b0;
    f = send(2, 66, STORED);
    wait_idle(20000);

    // Read every stored frame back while a second round is received
    base = stored.size();
    foreach (stored[i]) begin
      read_back(stored[i], (stored[i].port + 1 + i) % 8);
    end
    mac_gap_set = 3;
    for (int p = 0; p < 8; p++) begin
      f = send(p, 64 + 37 * p, STORED);
      f = send(p, 1522 - 11 * p, STORED);
    end
    wait_idle(60000);
    for (int i = base; i < stored.size(); i++) begin
      read_back(stored[i], (stored[i].port + 5) % 8);
    end
    wait_idle(60000);

    stored_cells = 0;
    foreach (stored[i]) begin
      stored_cells += stored[i].cells.size();
    end
    check(free_cells.size() + stored_cells == 512, "cells lost");
    for (int p = 0; p < 8; p++) begin
      check(ack_count[p] > 0, $sformatf("port %0d never read", p));
    end

    $display("tdm_wheel_tb: %0d frame ends, %0d frames stored, %0d transmit loads, %0d errors",
             frames_seen, stored.size(), loads_seen, errors);
    if (errors != 0) begin
      $fatal(1, "tdm_wheel_tb FAILED");
    end
    $display("tdm_wheel_tb PASSED");
    $finish;
  end

endmodule
