// Slot wheel that shares the eight packet-buffer banks between receive writes and transmit reads.
module tdm_wheel
  import pktbuf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  port_rst,
  input  logic        rx_accept,

  input  logic [7:0]  rx_valid,
  input  rx_word_t    rx_word [8],
  output logic [7:0]  rx_take,

  input  logic [7:0]  tx_ready,
  output logic [7:0]  tx_load,
  output tx_word_t    tx_word,

  input  logic        cell_avail,
  input  logic [8:0]  cell_next,
  output logic        cell_take,
  output logic        cell_link,
  output logic [8:0]  cell_prev,

  output logic        wr_valid,
  output logic [2:0]  wr_port,
  output logic [7:0]  wr_index,
  output logic [63:0] wr_data,

  output logic        fe_valid,
  output logic [2:0]  fe_port,
  output logic [8:0]  fe_first,
  output logic [8:0]  fe_last,
  output logic [10:0] fe_len,
  output logic        fe_good,
  output logic        fe_err,
  output logic        fe_nobuf,

  input  logic [7:0]  tr_valid,
  input  logic [8:0]  tr_cell [8],
  input  logic [2:0]  tr_bank [8],
  input  logic [7:0]  tr_sof,
  input  logic [7:0]  tr_eof,
  input  logic [2:0]  tr_nbytes_m1 [8],
  output logic [7:0]  tr_ack,

  output logic [8:0]  bank_addr,
  output logic [63:0] bank_din,
  output logic [7:0]  bank_men,
  output logic [7:0]  bank_wen,
  output logic [7:0]  bank_ren,
  input  logic [63:0] bank_dout [8]
);

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_STORE,    // words go into the buffer
    RX_SKIP      // words are taken and dropped until the last one
  } rx_mode_t;

  // SLOT COUNTER
  // Even slot 2p is the receive decision of port p, odd slot 2p+1 its transmit read.
  logic [3:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  logic       rx_slot;
  logic       tx_slot;
  logic [2:0] rx_next;
  logic [2:0] tx_port;

  assign rx_slot = ~slot[0];
  assign tx_slot = slot[0];
  assign rx_next = slot[3:1] + 3'd1;
  assign tx_port = slot[3:1];

  // PER-PORT RECEIVE STATE
  rx_mode_t   mode  [8];
  logic [7:0] words [8];    // words stored so far in the current frame
  logic [8:0] first [8];
  logic [8:0] cur   [8];

  // RECEIVE PRESELECT
  // The port and its state are picked one cycle ahead, in the odd slot, so that the
  // decision in the even slot starts from registers.
  logic       sel_valid;
  logic [2:0] sel_port;
  rx_word_t   sel_word;
  rx_mode_t   sel_mode;
  logic [7:0] sel_words;
  logic [8:0] sel_first;
  logic [8:0] sel_cur;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      sel_port  <= '0;
      sel_word  <= '0;
      sel_mode  <= RX_IDLE;
      sel_words <= '0;
      sel_first <= '0;
      sel_cur   <= '0;
    end else if (tx_slot) begin
      sel_valid <= rx_valid[rx_next];
      sel_port  <= rx_next;
      sel_word  <= rx_word[rx_next];
      sel_mode  <= mode[rx_next];
      sel_words <= words[rx_next];
      sel_first <= first[rx_next];
      sel_cur   <= cur[rx_next];
    end else begin
      sel_valid <= 1'b0;
    end
  end

  // RECEIVE DECISION
  logic       rx_reset;
  logic       rx_go;
  logic       start;
  logic       stray;
  logic       cont;
  logic       room;
  logic       store;
  logic [7:0] index;
  logic       take_cell;
  logic [8:0] write_cell;
  logic       status_good;
  logic       busy;

  assign rx_reset    = rx_slot & port_rst[sel_port];
  assign rx_go       = sel_valid & ~port_rst[sel_port];
  assign busy        = sel_mode != RX_IDLE;
  assign start       = rx_go & sel_word.sof;
  assign stray       = start & busy;
  assign cont        = rx_go & ~sel_word.sof & (sel_mode == RX_STORE);
  assign index       = start ? 8'd0 : sel_words;

  // Index 255 is never stored, so that the length of a stored frame fits in 11 bits.
  assign room        = (sel_words != 8'd255) & ((sel_words[2:0] != 3'd0) | cell_avail);
  assign store       = (start & ~stray & rx_accept & cell_avail) | (cont & room);
  assign take_cell   = store & (index[2:0] == 3'd0);
  assign write_cell  = take_cell ? cell_next : sel_cur;
  assign status_good = sel_word.fcs_ok & ~sel_word.rx_err & ~sel_word.len_err;

  assign rx_take   = rx_go ? (8'b1 << sel_port) : 8'b0;
  assign cell_take = take_cell;
  assign cell_link = take_cell & ~start;
  assign cell_prev = sel_cur;

  // Frame ends
  logic        end_reset;    // port reset while a frame is open
  logic        end_stray;    // a new start arrived before the last word
  logic        end_stored;
  logic        end_dropped;
  logic [10:0] len_kept;
  logic [10:0] len_stored;

  assign end_reset   = rx_reset & busy;
  assign end_stray   = stray;
  assign end_stored  = store & sel_word.eof;
  assign end_dropped = rx_go & sel_word.eof & ~store & ~stray & (start | busy);
  assign len_kept    = {sel_words, 3'b000};
  assign len_stored  = {index, sel_word.nbytes_m1} + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
      fe_port  <= '0;
      fe_first <= '0;
      fe_last  <= '0;
      fe_len   <= '0;
      fe_good  <= 1'b0;
      fe_err   <= 1'b0;
      fe_nobuf <= 1'b0;
    end else begin
      fe_valid <= rx_slot & (end_reset | end_stray | end_stored | end_dropped);
      fe_port  <= sel_port;
      if (end_stored) begin
        fe_first <= start ? cell_next : sel_first;
        fe_last  <= write_cell;
        fe_len   <= len_stored;
        fe_good  <= status_good;
        fe_err   <= ~status_good;
        fe_nobuf <= 1'b0;
      end else begin
        fe_first <= sel_first;
        fe_last  <= sel_cur;
        fe_len   <= (start & ~stray) ? 11'd0 : len_kept;
        fe_good  <= end_dropped & status_good;
        fe_err   <= end_stray | (end_dropped & ~status_good);
        fe_nobuf <= 1'b1;
      end
    end
  end

  // State write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        mode[p]  <= RX_IDLE;
        words[p] <= '0;
        first[p] <= '0;
        cur[p]   <= '0;
      end
    end else if (rx_slot) begin
      for (int p = 0; p < 8; p++) begin
        if (sel_port == 3'(p)) begin
          if (rx_reset) begin
            mode[p]  <= RX_IDLE;
            words[p] <= '0;
          end else if (store) begin
            mode[p]  <= sel_word.eof ? RX_IDLE : RX_STORE;
            words[p] <= sel_word.eof ? 8'd0 : index + 8'd1;
            cur[p]   <= write_cell;
            if (start) begin
              first[p] <= cell_next;
            end
          end else if (start) begin
            mode[p]  <= sel_word.eof ? RX_IDLE : RX_SKIP;
            words[p] <= '0;
          end else if (rx_go & busy) begin
            mode[p]  <= sel_word.eof ? RX_IDLE : RX_SKIP;
            words[p] <= sel_word.eof ? 8'd0 : sel_words;
          end
        end
      end
    end
  end

  // WRITE EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_port  <= '0;
      wr_index <= '0;
    end else begin
      wr_valid <= rx_slot & store;
      wr_port  <= sel_port;
      wr_index <= index;
    end
  end

  // The write-data register of the banks doubles as the event data.
  assign wr_data = bank_din;

  // TRANSMIT ISSUE
  logic [7:0] tx_hot;
  logic       tx_go;

  assign tx_hot = tx_slot ? (8'b1 << tx_port) : 8'b0;
  assign tr_ack = tx_hot & tr_valid & tx_ready & ~port_rst;
  assign tx_go  = |tr_ack;

  // BANK PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr <= '0;
      bank_din  <= '0;
      bank_men  <= '0;
      bank_wen  <= '0;
      bank_ren  <= '0;
    end else begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
      if (rx_slot & store) begin
        bank_addr <= write_cell;
        bank_din  <= sel_word.data;
        bank_men  <= 8'b1 << index[2:0];
        bank_wen  <= 8'b1 << index[2:0];
      end else if (tx_go) begin
        bank_addr <= tr_cell[tx_port];
        bank_men  <= 8'b1 << tr_bank[tx_port];
        bank_ren  <= 8'b1 << tr_bank[tx_port];
      end
    end
  end

  // TRANSMIT RETURN
  // Three stages follow the read: the bank address register, the macro and the DOUT register.
  logic [2:0] tx_valid_pipe;
  logic [2:0] tx_port_pipe  [3];
  logic [2:0] tx_bank_pipe  [3];
  logic [2:0] tx_sof_pipe;
  logic [2:0] tx_eof_pipe;
  logic [2:0] tx_nbytes_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_pipe <= '0;
      tx_sof_pipe   <= '0;
      tx_eof_pipe   <= '0;
      for (int s = 0; s < 3; s++) begin
        tx_port_pipe[s]   <= '0;
        tx_bank_pipe[s]   <= '0;
        tx_nbytes_pipe[s] <= '0;
      end
    end else begin
      tx_valid_pipe[0]  <= tx_go;
      tx_port_pipe[0]   <= tx_port;
      tx_bank_pipe[0]   <= tr_bank[tx_port];
      tx_sof_pipe[0]    <= tr_sof[tx_port];
      tx_eof_pipe[0]    <= tr_eof[tx_port];
      tx_nbytes_pipe[0] <= tr_nbytes_m1[tx_port];
      for (int s = 1; s < 3; s++) begin
        tx_valid_pipe[s]  <= tx_valid_pipe[s-1];
        tx_port_pipe[s]   <= tx_port_pipe[s-1];
        tx_bank_pipe[s]   <= tx_bank_pipe[s-1];
        tx_sof_pipe[s]    <= tx_sof_pipe[s-1];
        tx_eof_pipe[s]    <= tx_eof_pipe[s-1];
        tx_nbytes_pipe[s] <= tx_nbytes_pipe[s-1];
      end
    end
  end

  // A port reset between the read and the load takes the crossing's ready away, so the
  // load is gated with it to keep to the crossing's rule.
  assign tx_load = tx_valid_pipe[2] ? ((8'b1 << tx_port_pipe[2]) & tx_ready) : 8'b0;

  assign tx_word.sof       = tx_sof_pipe[2];
  assign tx_word.eof       = tx_eof_pipe[2];
  assign tx_word.nbytes_m1 = tx_nbytes_pipe[2];
  assign tx_word.data      = bank_dout[tx_bank_pipe[2]];

endmodule
