// Self-checking testbench of one RMII port and its crossings.
module tb_rmii_mac;
  timeunit 1ns;
  timeprecision 1ps;

  import pktbuf_pkg::*;

  localparam realtime REF_PERIOD = 20.0;
  localparam realtime CORE_PERIOD = 8.5106;
  localparam realtime RX_BUDGET = 3 * REF_PERIOD + 3 * CORE_PERIOD;
  localparam realtime TX_BUDGET = 4 * REF_PERIOD + 1 * CORE_PERIOD;
  localparam realtime SENT_BUDGET = 3 * CORE_PERIOD;

  typedef byte unsigned bytes_t[$];

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_pad_n = 1'b0;
  logic rst_n;
  logic ref_rst_n;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;

  rst_sync u_rst_core (
    .clk        (clk),
    .arst_n     (rst_pad_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_pad_n),
    .rst_n_out  (rst_n)
  );

  rst_sync u_rst_ref (
    .clk        (ref_clk),
    .arst_n     (rst_pad_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_pad_n),
    .rst_n_out  (ref_rst_n)
  );

  // DEVICE UNDER TEST
  logic       port_rst = 1'b0;
  logic       port_rst_req = 1'b0;
  logic [1:0] rmii_rxd = 2'b00;
  logic       rmii_crs_dv = 1'b0;
  logic       rmii_rx_er = 1'b0;
  logic [1:0] rmii_txd;
  logic       rmii_tx_en;
  logic       rx_valid;
  rx_word_t   rx_word;
  logic       rx_take = 1'b0;
  logic       tx_ready;
  logic       tx_load = 1'b0;
  tx_word_t   tx_word = '0;
  logic       tx_sent;

  rmii_mac u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ref_clk      (ref_clk),
    .ref_rst_n    (ref_rst_n),
    .test_mode    (1'b0),
    .test_rst_n   (rst_pad_n),
    .port_rst     (port_rst),
    .port_rst_req (port_rst_req),
    .rmii_rxd     (rmii_rxd),
    .rmii_crs_dv  (rmii_crs_dv),
    .rmii_rx_er   (rmii_rx_er),
    .rmii_txd     (rmii_txd),
    .rmii_tx_en   (rmii_tx_en),
    .rx_valid     (rx_valid),
    .rx_word      (rx_word),
    .rx_take      (rx_take),
    .tx_ready     (tx_ready),
    .tx_load      (tx_load),
    .tx_word      (tx_word),
    .tx_sent      (tx_sent)
  );

  // CHECK COUNTING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // CRC MODEL
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input byte unsigned value);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ value[i]) begin
        next = (next >> 1) ^ 32'hEDB88320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_of(input bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc = crc_update(crc, data[i]);
    end
    return crc;
  endfunction

  function automatic bytes_t random_bytes(input int length);
    bytes_t data;
    for (int i = 0; i < length; i++) begin
      data.push_back(byte'($urandom_range(0, 255)));
    end
    return data;
  endfunction

  // Payload followed by its FCS, optionally with one FCS bit flipped
  function automatic bytes_t with_fcs(input bytes_t data, input bit corrupt);
    bytes_t frame;
    logic [31:0] fcs;
    frame = data;
    fcs = ~crc_of(data);
    if (corrupt) begin
      fcs[5] = ~fcs[5];
    end
    for (int i = 0; i < 4; i++) begin
      frame.push_back(fcs[8*i +: 8]);
    end
    return frame;
  endfunction

  // PHY MODEL
  realtime rx_end_sample;

  task automatic phy_dibit(input logic [1:0] data, input logic valid, input logic error);
    @(negedge ref_clk);
    rmii_rxd = data;
    rmii_crs_dv = valid;
    rmii_rx_er = error;
  endtask

  task automatic phy_idle(input int dibits);
    for (int i = 0; i < dibits; i++) begin
      phy_dibit(2'b00, 1'b0, 1'b0);
    end
  endtask

  // Sends preamble, SFD and the bytes; CRS_DV toggles over the last toggle_nibbles
  // nibbles, an extra nibble is appended when dribble is set, and RX_ER is raised on
  // the first dibit of byte error_byte.
  task automatic phy_send(input bytes_t frame, input int toggle_nibbles, input bit dribble,
                          input int error_byte);
    logic [3:0] nibbles[$];
    int count;
    for (int i = 0; i < 28; i++) begin
      phy_dibit(2'b01, 1'b1, 1'b0);
    end
    phy_dibit(2'b01, 1'b1, 1'b0);
    phy_dibit(2'b01, 1'b1, 1'b0);
    phy_dibit(2'b01, 1'b1, 1'b0);
    phy_dibit(2'b11, 1'b1, 1'b0);
    foreach (frame[i]) begin
      nibbles.push_back(frame[i][3:0]);
      nibbles.push_back(frame[i][7:4]);
    end
    if (dribble) begin
      nibbles.push_back(4'hA);
    end
    count = nibbles.size();
    foreach (nibbles[n]) begin
      logic toggled;
      toggled = (n >= count - toggle_nibbles);
      phy_dibit(nibbles[n][1:0], !toggled, (n == 2 * error_byte));
      phy_dibit(nibbles[n][3:2], 1'b1, 1'b0);
    end
    phy_dibit(2'b00, 1'b0, 1'b0);
    phy_dibit(2'b00, 1'b0, 1'b0);
    @(posedge ref_clk);
    rx_end_sample = $realtime;
    phy_idle(48);
  endtask

  // CORE RECEIVE MODEL
  // Takes each word after a random wait, as the buffer does in its receive slot.
  rx_word_t rx_words[$];
  int       take_wait_max = 15;
  int       take_wait = 0;
  realtime  rx_eof_valid;

  always @(posedge clk) begin
    rx_take <= 1'b0;
    if (!rst_n || port_rst) begin
      rx_words.delete();
    end else if (rx_valid && !rx_take) begin
      if (take_wait == 0) begin
        rx_take <= 1'b1;
        rx_words.push_back(rx_word);
        take_wait = $urandom_range(0, take_wait_max);
      end else begin
        take_wait--;
      end
    end
  end

  always @(posedge rx_valid) begin
    #0.001;
    if (rx_word.eof) begin
      rx_eof_valid = $realtime - 0.001;
    end
  end

  task automatic expect_rx(input string name, input bytes_t frame, input bit fcs_ok,
                           input bit rx_err, input bit len_err);
    bytes_t got;
    rx_word_t word;
    bit done;
    int index;
    realtime limit;
    done = 1'b0;
    index = 0;
    limit = $realtime + 20000.0;
    while (!done) begin
      if (rx_words.size() == 0) begin
        if ($realtime > limit) begin
          fail($sformatf("%s: no end of frame after %0d words", name, index));
          return;
        end
        @(posedge clk);
        continue;
      end
      word = rx_words.pop_front();
      limit = $realtime + 20000.0;
      if (word.sof != (index == 0)) begin
        fail($sformatf("%s: word %0d has sof %0b", name, index, word.sof));
      end
      for (int b = 0; b <= int'(word.nbytes_m1); b++) begin
        got.push_back(word.data[8*b +: 8]);
      end
      if (!word.eof && (word.nbytes_m1 != 3'd7)) begin
        fail($sformatf("%s: word %0d is short without eof", name, index));
      end
      done = word.eof;
      index++;
    end
    checks++;
    if (got != frame) begin
      fail($sformatf("%s: %0d bytes received, %0d sent, or data differ", name, got.size(),
                     frame.size()));
    end
    if ({word.fcs_ok, word.rx_err, word.len_err} != {fcs_ok, rx_err, len_err}) begin
      fail($sformatf("%s: status fcs_ok/rx_err/len_err %0b%0b%0b, expected %0b%0b%0b", name,
                     word.fcs_ok, word.rx_err, word.len_err, fcs_ok, rx_err, len_err));
    end
  endtask

  task automatic expect_rx_empty(input string name);
    checks++;
    if (rx_words.size() != 0 || rx_valid) begin
      fail($sformatf("%s: %0d unexpected words", name, rx_words.size()));
      rx_words.delete();
    end
  endtask

  // CORE TRANSMIT MODEL
  // Stimulus changes 1 ns after the core edge and the signals it reads are settled by then.
  task automatic core_tick();
    @(posedge clk);
    #1;
  endtask

  bit      tx_abort = 1'b0;
  realtime tx_first_load;

  task automatic core_send_word(input bit sof, input bit eof, input bytes_t chunk);
    tx_word_t word;
    word = '0;
    word.sof = sof;
    word.eof = eof;
    word.nbytes_m1 = 3'(chunk.size() - 1);
    foreach (chunk[b]) begin
      word.data[8*b +: 8] = chunk[b];
    end
    repeat ($urandom_range(0, 15)) core_tick();
    while (!tx_ready && !tx_abort) begin
      core_tick();
    end
    if (tx_abort) begin
      return;
    end
    tx_load = 1'b1;
    tx_word = word;
    if (sof) begin
      tx_first_load = $realtime - 1.0;
    end
    core_tick();
    tx_load = 1'b0;
  endtask

  // Loads the payload as words; stop_after ends the frame early after that many words.
  task automatic core_send(input bytes_t payload, input int stop_after);
    int words;
    int last;
    words = (payload.size() + 7) / 8;
    for (int w = 0; w < words && w != stop_after && !tx_abort; w++) begin
      last = (w == words - 1) ? payload.size() - 1 : 8 * w + 7;
      core_send_word(w == 0, w == words - 1, payload[8*w : last]);
    end
  endtask

  // TRANSMIT MONITOR
  typedef struct {
    bytes_t  data;
    bit      fcs_ok;
    bit      preamble_ok;
    int      gap;
    int      dibits;
  } tx_frame_t;

  typedef struct {
    realtime last_edge;
    bit      fcs_ok;
  } sent_due_t;

  tx_frame_t   tx_frames[$];
  logic [1:0]  tx_dibits[$];
  int          tx_gap = 1000;
  realtime     tx_en_rise;
  realtime     tx_last_edge;
  sent_due_t   sent_due[$];

  always @(posedge rmii_tx_en) begin
    tx_en_rise = $realtime;
  end

  always @(posedge ref_clk) begin
    if (rmii_tx_en) begin
      tx_dibits.push_back(rmii_txd);
      tx_last_edge = $realtime;
    end else if (tx_dibits.size() != 0) begin
      tx_frame_t frame;
      logic [31:0] crc;
      frame.data.delete();
      frame.preamble_ok = (tx_dibits.size() >= 32);
      for (int i = 0; i < 32 && i < tx_dibits.size(); i++) begin
        if (tx_dibits[i] != ((i == 31) ? 2'b11 : 2'b01)) begin
          frame.preamble_ok = 1'b0;
        end
      end
      for (int i = 32; i + 3 < tx_dibits.size(); i += 4) begin
        frame.data.push_back({tx_dibits[i+3], tx_dibits[i+2], tx_dibits[i+1], tx_dibits[i]});
      end
      crc = crc_of(frame.data);
      frame.fcs_ok = (crc == 32'hDEBB20E3) && (tx_dibits.size() % 4 == 0);
      for (int i = 0; i < 4 && frame.data.size() != 0; i++) begin
        void'(frame.data.pop_back());
      end
      frame.gap = tx_gap;
      frame.dibits = tx_dibits.size();
      tx_frames.push_back(frame);
      sent_due.push_back('{tx_last_edge, frame.fcs_ok});
      tx_dibits.delete();
      tx_gap = 1;
    end else begin
      tx_gap++;
    end
  end

  // TX_OK PULSE
  // A frame that leaves the pin with a good FCS gives one tx_sent pulse, and
  // any other frame none. The pulse rises within three core edges of the
  // REF_CLK edge that ends the last dibit (two synchronizer stages and the
  // pulse register).
  realtime sent_rises[$];
  int      sent_pulses = 0;
  int      sent_frames = 0;
  logic    tx_sent_before = 1'b0;

  always @(posedge tx_sent) begin
    sent_rises.push_back($realtime);
    sent_pulses++;
  end

  always @(posedge clk) begin
    tx_sent_before <= tx_sent;
    if (tx_sent && tx_sent_before) begin
      fail("tx_sent high for more than one core cycle");
    end
    while (sent_due.size() != 0 && $realtime > sent_due[0].last_edge + SENT_BUDGET) begin
      sent_due_t due;
      int count;
      due = sent_due.pop_front();
      count = 0;
      while (sent_rises.size() != 0 && sent_rises[0] <= due.last_edge + SENT_BUDGET) begin
        if (sent_rises[0] > due.last_edge) begin
          count++;
        end else begin
          fail($sformatf("tx_sent at %.1f ns with no frame ending before it", sent_rises[0]));
        end
        void'(sent_rises.pop_front());
      end
      checks++;
      sent_frames += int'(due.fcs_ok);
      if (count != int'(due.fcs_ok)) begin
        fail($sformatf("%0d tx_sent pulses for the frame ending at %.1f ns with FCS correct %0b", count,
                       due.last_edge, due.fcs_ok));
      end
    end
  end

  task automatic expect_tx(input string name, input bytes_t payload, input bit fcs_ok,
                           input bit gap_check);
    tx_frame_t frame;
    realtime limit;
    limit = $realtime + 200000.0;
    while (tx_frames.size() == 0) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: no frame transmitted", name));
        return;
      end
      @(posedge ref_clk);
    end
    frame = tx_frames.pop_front();
    checks++;
    if (!frame.preamble_ok) begin
      fail($sformatf("%s: bad preamble or SFD", name));
    end
    if (frame.data != payload) begin
      fail($sformatf("%s: %0d bytes sent, %0d expected, or data differ", name,
                     frame.data.size(), payload.size()));
    end
    if (frame.fcs_ok != fcs_ok) begin
      fail($sformatf("%s: FCS correct %0b, expected %0b", name, frame.fcs_ok, fcs_ok));
    end
    if (gap_check && frame.gap < 48) begin
      fail($sformatf("%s: gap of %0d REF_CLK cycles before the frame", name, frame.gap));
    end
  endtask

  // PORT RESET
  // port_reset_now raises the reset where the caller stands, so it can be
  // placed against REF_CLK.
  task automatic port_reset_now();
    port_rst = 1'b1;
    port_rst_req = 1'b1;
    repeat (24) core_tick();
    port_rst_req = 1'b0;
    repeat (8) core_tick();
    port_rst = 1'b0;
  endtask

  task automatic port_reset();
    core_tick();
    port_reset_now();
  endtask

  // TESTS
  realtime rx_latency_max = 0;
  realtime rx_latency_blocked = 0;
  realtime tx_latency_max = 0;
  bit      inject_fcs_error;

  task automatic rx_case(input string name, input bytes_t frame, input int toggle_nibbles,
                         input bit dribble, input int error_byte, input bytes_t expected,
                         input bit fcs_ok, input bit rx_err, input bit len_err);
    fork
      phy_send(frame, toggle_nibbles, dribble, error_byte);
      expect_rx(name, expected, fcs_ok, rx_err, len_err);
    join
  endtask

  task automatic rx_good(input string name, input int length, input int toggle_nibbles,
                         input bit measure);
    bytes_t frame;
    realtime latency;
    frame = with_fcs(random_bytes(length - 4), inject_fcs_error);
    inject_fcs_error = 1'b0;
    rx_case(name, frame, toggle_nibbles, 1'b0, -1, frame, 1'b1, 1'b0, 1'b0);
    latency = rx_eof_valid - rx_end_sample;
    if (measure) begin
      if (length % 8 == 1) begin
        if (latency > rx_latency_blocked) rx_latency_blocked = latency;
      end else if (latency > rx_latency_max) begin
        rx_latency_max = latency;
      end
    end
  endtask

  task automatic rx_bad(input string name, input bytes_t frame, input bit dribble,
                        input int error_byte, input bit fcs_ok, input bit rx_err,
                        input bit len_err);
    rx_case(name, frame, 0, dribble, error_byte, frame, fcs_ok, rx_err, len_err);
  endtask

  // The frame is cut at byte 1523 and the rest of the carrier is ignored.
  task automatic rx_jabber();
    bytes_t frame;
    bytes_t head;
    frame = random_bytes(1700);
    head = frame[0:1522];
    rx_case("rx jabber", frame, 0, 1'b0, -1, head, 1'b0, 1'b0, 1'b1);
    repeat (20) @(posedge clk);
    expect_rx_empty("rx after jabber");
  endtask

  // The words of the cut frame are dropped with the reset and its remainder is ignored.
  // Every byte of the frame reads as an SFD, so a receiver that hunts in mid-frame is caught.
  task automatic rx_port_reset();
    bytes_t frame;
    for (int i = 0; i < 400; i++) begin
      frame.push_back(8'hD5);
    end
    frame = with_fcs(frame, 1'b0);
    fork
      phy_send(frame, 0, 1'b0, -1);
      begin
        repeat (2000) @(posedge clk);
        port_reset();
      end
    join
    repeat (20) @(posedge clk);
    expect_rx_empty("rx after port reset");
  endtask

  // With measure set the frame starts on an idle line, so the latency excludes the gap.
  task automatic tx_frame(input string name, input int length, input bit measure);
    bytes_t payload;
    payload = random_bytes(length);
    if (measure) begin
      wait (tx_gap > 60);
    end
    fork
      core_send(payload, -1);
      expect_tx(name, payload, 1'b1, 1'b1);
    join
    if (measure && (tx_en_rise - tx_first_load > tx_latency_max)) begin
      tx_latency_max = tx_en_rise - tx_first_load;
    end
  endtask

  // Loads the first frame in part (stop_after words) and then the second one whole.
  task automatic tx_pair(input string name, input int first_length, input int stop_after,
                         input int second_length);
    bytes_t first;
    bytes_t first_sent;
    bytes_t second;
    bit cut;
    first = random_bytes(first_length);
    second = random_bytes(second_length);
    cut = (stop_after > 0);
    first_sent = cut ? first[0:8*stop_after-1] : first;
    fork
      begin
        core_send(first, stop_after);
        if (second_length > 0) begin
          core_send(second, -1);
        end
      end
      begin
        expect_tx({name, " first"}, first_sent, !cut, 1'b1);
        if (second_length > 0) begin
          expect_tx({name, " second"}, second, 1'b1, 1'b1);
        end
      end
    join
  endtask

  // TX_EN drops with the reset and the next frame is sent whole.
  task automatic tx_port_reset();
    bytes_t payload;
    payload = random_bytes(600);
    fork
      core_send(payload, -1);
      begin
        wait (rmii_tx_en);
        repeat (1500) @(posedge clk);
        tx_abort = 1'b1;
        port_reset();
        tx_abort = 1'b0;
      end
    join
    repeat (10) @(posedge ref_clk);
    checks++;
    if (rmii_tx_en) begin
      fail("tx port reset: TX_EN still high");
    end
    if (tx_frames.size() != 1 || tx_frames[0].data.size() >= 600) begin
      fail("tx port reset: frame not cut");
    end
    tx_frames.delete();
  endtask

  // The port reset comes while dibits_left dibits of the frame are still to
  // leave the pin. With none left the frame is whole and must be reported.
  task automatic tx_reset_near_end(input int dibits_left);
    bytes_t payload;
    int pulses;
    int total;
    string name;
    payload = random_bytes(64);
    total = 32 + 4 * (payload.size() + 4);
    name = $sformatf("tx reset %0d dibits before the end", dibits_left);
    pulses = sent_pulses;
    fork
      core_send(payload, -1);
      begin
        wait (rmii_tx_en);
        do begin
          @(negedge ref_clk);
        end while (tx_dibits.size() != total - dibits_left);
        port_reset_now();
      end
    join
    repeat (10) @(posedge ref_clk);
    checks++;
    if (tx_frames.size() != 1) begin
      fail($sformatf("%s: %0d frames at the pin", name, tx_frames.size()));
    end else if (tx_frames[0].dibits != total - dibits_left) begin
      fail($sformatf("%s: %0d dibits at the pin, want %0d", name, tx_frames[0].dibits, total - dibits_left));
    end else if (tx_frames[0].fcs_ok != (dibits_left == 0)
                 || (dibits_left == 0 && tx_frames[0].data != payload)) begin
      fail($sformatf("%s: FCS correct %0b", name, tx_frames[0].fcs_ok));
    end
    tx_frames.delete();
    checks++;
    if (sent_pulses - pulses != int'(dibits_left == 0)) begin
      fail($sformatf("%s: %0d tx_sent pulses", name, sent_pulses - pulses));
    end
  endtask

  // The receive and transmit paths are tested at the same time, then the port resets.
  bit rx_done = 1'b0;
  bit tx_done = 1'b0;

  initial begin
    int seed;
    inject_fcs_error = $test$plusargs("inject_fcs_error");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // The CRC model against the standard check value
    checks++;
    if (~crc_of('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39})
        != 32'hCBF43926) begin
      fail("CRC model gives the wrong check value");
    end
    #200;
    rst_pad_n = 1'b1;
  end

  // RECEIVE TESTS
  initial begin
    wait (rst_pad_n);
    phy_idle(60);

    // Every word position of the last byte, with an eager consumer
    take_wait_max = 0;
    for (int length = 64; length < 80; length++) begin
      rx_good($sformatf("rx %0d bytes", length), length, 0, 1'b1);
    end

    // Random consumer delays and long frames
    take_wait_max = 15;
    rx_good("rx 100 bytes", 100, 0, 1'b0);
    rx_good("rx 1518 bytes", 1518, 0, 1'b0);
    rx_good("rx 1522 bytes", 1522, 0, 1'b0);

    // CRS_DV toggling at the end of carrier
    rx_good("rx toggle 1", 71, 1, 1'b0);
    rx_good("rx toggle 7", 96, 7, 1'b0);

    // Errors
    rx_bad("rx bad FCS", with_fcs(random_bytes(80), 1'b1), 1'b0, -1, 1'b0, 1'b0, 1'b0);
    rx_bad("rx RX_ER", with_fcs(random_bytes(80), 1'b0), 1'b0, 30, 1'b1, 1'b1, 1'b0);
    rx_bad("rx short", with_fcs(random_bytes(40), 1'b0), 1'b0, -1, 1'b1, 1'b0, 1'b1);
    rx_bad("rx 1523 bytes", with_fcs(random_bytes(1519), 1'b0), 1'b0, -1, 1'b0, 1'b0, 1'b1);
    rx_bad("rx dribble", with_fcs(random_bytes(60), 1'b0), 1'b1, -1, 1'b0, 1'b0, 1'b0);
    rx_bad("rx dribble after word", with_fcs(random_bytes(67), 1'b0), 1'b1, -1, 1'b0, 1'b0,
           1'b0);

    rx_jabber();
    rx_good("rx after jabber", 64, 0, 1'b0);
    rx_done = 1'b1;
  end

  // TRANSMIT TESTS
  initial begin
    wait (rst_pad_n);

    // Back to back frames of every last-word length, then frames from an idle line
    for (int length = 60; length < 68; length++) begin
      tx_frame($sformatf("tx %0d bytes", length), length, 1'b0);
    end
    tx_frame("tx 1518 bytes", 1518, 1'b0);
    for (int i = 0; i < 8; i++) begin
      tx_frame("tx from idle", 60 + i, 1'b1);
    end

    // Back to back pair, underrun, and a start of frame in mid-frame
    tx_pair("tx pair", 60, -1, 61);
    tx_pair("tx underrun", 100, 1, 0);
    tx_pair("tx cut by sof", 100, 2, 70);
    tx_done = 1'b1;
  end

  // PORT RESETS AND SUMMARY
  initial begin
    wait (rx_done && tx_done);
    rx_port_reset();
    rx_good("rx after port reset", 64, 0, 1'b0);
    tx_port_reset();
    tx_frame("tx after port reset", 64, 1'b0);
    for (int left = 4; left >= 0; left--) begin
      tx_reset_near_end(left);
    end
    tx_frame("tx after a reset at the frame end", 64, 1'b0);

    repeat (10) @(posedge clk);
    checks++;
    if (sent_due.size() != 0 || sent_rises.size() != 0) begin
      fail($sformatf("%0d frames not yet matched and %0d tx_sent pulses left over", sent_due.size(),
                     sent_rises.size()));
    end

    checks++;
    $display("rx latency %.1f ns (budget %.1f ns), %.1f ns with a 1-byte last word",
             rx_latency_max, RX_BUDGET, rx_latency_blocked);
    $display("tx latency %.1f ns (budget %.1f ns)", tx_latency_max, TX_BUDGET);
    $display("tx_sent: %0d pulses for %0d frames with a good FCS", sent_pulses, sent_frames);
    if (rx_latency_max > RX_BUDGET) begin
      fail("rx latency over budget");
    end
    if (tx_latency_max > TX_BUDGET) begin
      fail("tx latency over budget");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d checks failed", errors, checks);
    end
    $display("PASS: %0d checks", checks);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL: time limit reached");
  end

endmodule
