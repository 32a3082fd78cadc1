// Switch core: MACs, buffer, queues, control and test, between the pads.
module pktbuf_core
  import pktbuf_pkg::*;
#(
  parameter int NUM_CLASSES = 2
) (
  input  logic        clk,
  input  logic        ref_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,
  input  logic [15:0] rmii_rxd,
  input  logic [7:0]  rmii_crs_dv,
  input  logic [7:0]  rmii_rx_er,
  output logic [15:0] rmii_txd,
  output logic [7:0]  rmii_tx_en,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  input  logic        scan_en
);

  localparam int CLASS_BITS = (NUM_CLASSES > 1) ? $clog2(NUM_CLASSES) : 1;

  // TEST CONTROL, CLOCKS AND RESETS
  logic test_mode;
  logic scan_en_int;
  logic ref_clk_int;
  logic core_rst_n;
  logic ref_rst_n;

  scan_en_gate u_scan_en_gate (
    .scan_en(scan_en),
    .test_mode(test_mode),
    .y(scan_en_int)
  );

  clk_mux u_ref_clk_mux (
    .a0(ref_clk),
    .a1(clk),
    .sel(test_mode),
    .y(ref_clk_int)
  );

  rst_sync u_rst_core (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(core_rst_n)
  );

  rst_sync u_rst_ref (
    .clk(ref_clk_int),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(ref_rst_n)
  );

  // PORTS
  logic [7:0]  port_rst;
  logic [7:0]  port_rst_req;
  logic [7:0]  rx_valid;
  rx_word_t    rx_word [8];
  logic [7:0]  rx_take;
  logic [7:0]  tx_ready;
  logic [7:0]  tx_load;
  tx_word_t    tx_word;
  logic [15:0] mac_txd;
  logic [7:0]  tx_sent;

  for (genvar p = 0; p < 8; p++) begin : g_port
    rmii_mac u_mac (
      .clk(clk),
      .rst_n(core_rst_n),
      .ref_clk(ref_clk_int),
      .ref_rst_n(ref_rst_n),
      .test_mode(test_mode),
      .test_rst_n(rst_n),
      .port_rst(port_rst[p]),
      .port_rst_req(port_rst_req[p]),
      .rmii_rxd(rmii_rxd[2*p+1:2*p]),
      .rmii_crs_dv(rmii_crs_dv[p]),
      .rmii_rx_er(rmii_rx_er[p]),
      .rmii_txd(mac_txd[2*p+1:2*p]),
      .rmii_tx_en(rmii_tx_en[p]),
      .rx_valid(rx_valid[p]),
      .rx_word(rx_word[p]),
      .rx_take(rx_take[p]),
      .tx_ready(tx_ready[p]),
      .tx_load(tx_load[p]),
      .tx_word(tx_word),
      .tx_sent(tx_sent[p])
    );

    // Chain p leaves on the even dibit bit of port p in test mode.
    scan_mux u_scan_mux (
      .func_in(mac_txd[2*p]),
      .scan_in(1'b0),
      .test_mode(test_mode),
      .y(rmii_txd[2*p])
    );

    assign rmii_txd[2*p+1] = mac_txd[2*p+1];
  end

  // BUFFER BANKS
  logic [8:0]  bank_addr;
  logic [63:0] bank_din;
  logic [7:0]  bank_men;
  logic [7:0]  bank_wen;
  logic [7:0]  bank_ren;
  logic [63:0] bank_dout [8];

  // BIST BUS
  logic        bist_active;
  logic        bist_en_a;
  logic        bist_en_b;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_cmp;
  logic        bist_port_b;
  logic        bist_clear;
  logic [12:0] bist_fail;

  sram_1p_512x64 u_bank0 (.clk(clk), .rst_n(core_rst_n), .men(bank_men[0]), .wen(bank_wen[0]), .ren(bank_ren[0]), .addr(bank_addr), .din(bank_din), .dout(bank_dout[0]), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[0]));
  sram_1p_512x64 u_bank1 (.clk(clk), .rst_n(core_rst_n), .men(bank_men[1]), .wen(bank_wen[1]), .ren(bank_ren[1]), .addr(bank_addr), .din(bank_din), .dout(bank_dout[1]), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[1]));
  sram_1p_512x64 u_bank2 (.clk(clk), .rst_n(core_rst_n), .men(bank_men[2]), .wen(bank_wen[2]), .ren(bank_ren[2]), .addr(bank_addr), .din(bank_din), .dout(bank_dout[2]), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[2]));
  sram_1p_512x64 u_bank3 (.clk(clk), .rst_n(core_rst_n), .men(bank_men[3]), .wen(bank_wen[3]), .ren(bank_ren[3]), .addr(bank_addr), .din(bank_din), .dout(bank_dout[3]), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[3]));
  sram_1p_512x64 u_bank4 (.clk(clk), .rst_n(core_rst_n), .men(bank_men[4]), .wen(bank_wen[4]), .ren(bank_ren[4]), .addr(bank_addr), .din(bank_din), .dout(bank_dout[4]), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[4]));
  sram_1p_512x64 u_bank5 (.clk(clk), .rst_n(core_rst_n), .men(bank_men[5]), .wen(bank_wen[5]), .ren(bank_ren[5]), .addr(bank_addr), .din(bank_din), .dout(bank_dout[5]), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[5]));
  sram_1p_512x64 u_bank6 (.clk(clk), .rst_n(core_rst_n), .men(bank_men[6]), .wen(bank_wen[6]), .ren(bank_ren[6]), .addr(bank_addr), .din(bank_din), .dout(bank_dout[6]), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[6]));
  sram_1p_512x64 u_bank7 (.clk(clk), .rst_n(core_rst_n), .men(bank_men[7]), .wen(bank_wen[7]), .ren(bank_ren[7]), .addr(bank_addr), .din(bank_din), .dout(bank_dout[7]), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[7]));

  // WHEEL
  logic        rx_accept;
  logic [7:0]  tx_allowed;
  logic        mem_lost;
  logic        ready;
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

  // The memory test takes the SRAMs, so frames stop in both directions from its start until the next reset.
  assign rx_accept = ready & ~bist_active & ~mem_lost;
  assign tx_allowed = tx_ready & {8{~(bist_active | mem_lost)}};

  tdm_wheel u_wheel (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst(port_rst),
    .rx_accept(rx_accept),
    .rx_valid(rx_valid),
    .rx_word(rx_word),
    .rx_take(rx_take),
    .tx_ready(tx_allowed),
    .tx_load(tx_load),
    .tx_word(tx_word),
    .cell_avail(cell_avail),
    .cell_next(cell_next),
    .cell_take(cell_take),
    .cell_link(cell_link),
    .cell_prev(cell_prev),
    .wr_valid(wr_valid),
    .wr_port(wr_port),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .fe_valid(fe_valid),
    .fe_port(fe_port),
    .fe_first(fe_first),
    .fe_last(fe_last),
    .fe_len(fe_len),
    .fe_good(fe_good),
    .fe_err(fe_err),
    .fe_nobuf(fe_nobuf),
    .tr_valid(tr_valid),
    .tr_cell(tr_cell),
    .tr_bank(tr_bank),
    .tr_sof(tr_sof),
    .tr_eof(tr_eof),
    .tr_nbytes_m1(tr_nbytes_m1),
    .tr_ack(tr_ack),
    .bank_addr(bank_addr),
    .bank_din(bank_din),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_dout(bank_dout)
  );

  // PARSER
  logic [2:0]            pcp_map [8];
  logic [2:0]            port_pcp [8];
  logic                  lk_valid;
  logic [2:0]            lk_port;
  logic [47:0]           lk_mac;
  logic                  lk_ready;
  logic                  lkr_valid;
  logic [2:0]            lkr_port;
  logic                  lkr_hit;
  logic [2:0]            lkr_dest;
  logic                  ln_valid;
  logic [2:0]            ln_port;
  logic [47:0]           ln_mac;
  logic                  ln_ready;
  logic                  fr_valid;
  logic                  fr_ready;
  logic [2:0]            fr_port;
  logic [8:0]            fr_first;
  logic [8:0]            fr_last;
  logic [10:0]           fr_len;
  logic                  fr_good;
  logic                  fr_err;
  logic                  fr_nobuf;
  logic [7:0]            fr_dest;
  logic [CLASS_BITS-1:0] fr_class;

  ingress_parser #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_parser (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst(port_rst),
    .wr_valid(wr_valid),
    .wr_port(wr_port),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .fe_valid(fe_valid),
    .fe_port(fe_port),
    .fe_first(fe_first),
    .fe_last(fe_last),
    .fe_len(fe_len),
    .fe_good(fe_good),
    .fe_err(fe_err),
    .fe_nobuf(fe_nobuf),
    .pcp_map(pcp_map),
    .port_pcp(port_pcp),
    .lk_valid(lk_valid),
    .lk_port(lk_port),
    .lk_mac(lk_mac),
    .lk_ready(lk_ready),
    .lkr_valid(lkr_valid),
    .lkr_port(lkr_port),
    .lkr_hit(lkr_hit),
    .lkr_dest(lkr_dest),
    .ln_valid(ln_valid),
    .ln_port(ln_port),
    .ln_mac(ln_mac),
    .ln_ready(ln_ready),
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
    .fr_class(fr_class)
  );

  // ADDRESS TABLE
  logic [23:0] age_period;
  logic        age_restart;
  logic        fdb_cmd_valid;
  logic [1:0]  fdb_cmd_op;
  logic [47:0] fdb_cmd_mac;
  logic [2:0]  fdb_cmd_port;
  logic        fdb_cmd_way;
  logic [8:0]  fdb_cmd_index;
  logic        fdb_cmd_busy;
  logic [1:0]  fdb_cmd_status;
  logic        fdb_rd_valid;
  logic        fdb_rd_static;
  logic [1:0]  fdb_rd_age;
  logic [2:0]  fdb_rd_port;
  logic [47:0] fdb_rd_mac;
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

  fdb u_fdb (
    .clk(clk),
    .rst_n(core_rst_n),
    .lk_valid(lk_valid),
    .lk_port(lk_port),
    .lk_mac(lk_mac),
    .lk_ready(lk_ready),
    .lkr_valid(lkr_valid),
    .lkr_port(lkr_port),
    .lkr_hit(lkr_hit),
    .lkr_dest(lkr_dest),
    .ln_valid(ln_valid),
    .ln_port(ln_port),
    .ln_mac(ln_mac),
    .ln_ready(ln_ready),
    .age_period(age_period),
    .age_restart(age_restart),
    .cmd_valid(fdb_cmd_valid),
    .cmd_op(fdb_cmd_op),
    .cmd_mac(fdb_cmd_mac),
    .cmd_port(fdb_cmd_port),
    .cmd_way(fdb_cmd_way),
    .cmd_index(fdb_cmd_index),
    .cmd_busy(fdb_cmd_busy),
    .cmd_status(fdb_cmd_status),
    .cmd_rd_valid(fdb_rd_valid),
    .cmd_rd_static(fdb_rd_static),
    .cmd_rd_age(fdb_rd_age),
    .cmd_rd_port(fdb_rd_port),
    .cmd_rd_mac(fdb_rd_mac),
    .fdb_ready(fdb_ready),
    .way0_men(way0_men),
    .way0_wen(way0_wen),
    .way0_ren(way0_ren),
    .way0_addr(way0_addr),
    .way0_din(way0_din),
    .way0_dout(way0_dout),
    .way1_men(way1_men),
    .way1_wen(way1_wen),
    .way1_ren(way1_ren),
    .way1_addr(way1_addr),
    .way1_din(way1_din),
    .way1_dout(way1_dout)
  );

  sram_1p_512x64 u_fdb_way0 (.clk(clk), .rst_n(core_rst_n), .men(way0_men), .wen(way0_wen), .ren(way0_ren), .addr(way0_addr), .din(way0_din), .dout(way0_dout), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[8]));
  sram_1p_512x64 u_fdb_way1 (.clk(clk), .rst_n(core_rst_n), .men(way1_men), .wen(way1_wen), .ren(way1_ren), .addr(way1_addr), .din(way1_din), .dout(way1_dout), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[9]));

  // QUEUE MANAGER, SCHEDULERS AND FETCH
  logic [8:0]             port_limit;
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

  assign ready = qm_ready & fdb_ready;

  queue_mgr #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_qm (
    .clk(clk),
    .rst_n(core_rst_n),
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

  for (genvar p = 0; p < 8; p++) begin : g_sched
    egress_sched #(
      .NUM_CLASSES(NUM_CLASSES)
    ) u_sched (
      .clk(clk),
      .rst_n(core_rst_n),
      .port_rst(port_rst[p]),
      .strict_mask(strict_mask[p]),
      .weight(weight[p]),
      .q_nonempty(q_nonempty[p]),
      .tx_idle(tx_idle[p]),
      .pick_valid(pick_valid[p]),
      .pick_class(pick_class[p]),
      .pick_grant(pick_grant[p])
    );
  end

  tx_fetch u_txf (
    .clk(clk),
    .rst_n(core_rst_n),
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

  // The link memory's port B only reads, and the queue entry memory reads on B and writes on A.
  sram_2p_512x16 u_link (.clk(clk), .rst_n(core_rst_n), .a_men(link_a_men), .a_wen(link_a_wen), .a_ren(link_a_ren), .a_addr(link_a_addr), .a_din(link_a_din), .a_dout(link_a_dout), .b_men(link_b_men), .b_wen(1'b0), .b_ren(link_b_ren), .b_addr(link_b_addr), .b_din(16'h0000), .b_dout(link_b_dout), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_en_b(bist_en_b), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[10]));
  sram_2p_512x32 u_qent (.clk(clk), .rst_n(core_rst_n), .a_men(qent_a_men), .a_wen(qent_a_wen), .a_ren(1'b0), .a_addr(qent_a_addr), .a_din(qent_a_din), .a_dout(qent_a_dout), .b_men(qent_b_men), .b_wen(1'b0), .b_ren(qent_b_ren), .b_addr(qent_b_addr), .b_din(32'h0000_0000), .b_dout(qent_b_dout), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_en_b(bist_en_b), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[11]));
  sram_1p_512x32 u_desc (.clk(clk), .rst_n(core_rst_n), .men(desc_men), .wen(desc_wen), .ren(desc_ren), .addr(desc_addr), .din(desc_din), .dout(desc_dout), .func_block(bist_active), .bist_en_a(bist_en_a), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_port_b(bist_port_b), .bist_clear(bist_clear), .bist_fail(bist_fail[12]));

  // REGISTERS, SPI AND MDIO
  logic        reg_wr;
  logic        reg_rd;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [7:0]  strict_mask [8];
  logic [3:0]  weight [8][8];
  logic        mdio_cmd_valid;
  logic        mdio_cmd_write;
  logic [4:0]  mdio_cmd_phy;
  logic [4:0]  mdio_cmd_reg;
  logic [15:0] mdio_cmd_wdata;
  logic        mdio_busy;
  logic [15:0] mdio_rdata;
  logic        mbist_done;
  logic        mbist_busy;
  logic [12:0] mbist_fail;

  spi_slave u_spi (
    .clk(clk),
    .rst_n(core_rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_oe(spi_miso_oe),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  csr #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_csr (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_wr(reg_wr),
    .reg_rd(reg_rd),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .port_rst(port_rst),
    .port_rst_req(port_rst_req),
    .age_period(age_period),
    .age_restart(age_restart),
    .port_limit(port_limit),
    .pcp_map(pcp_map),
    .port_pcp(port_pcp),
    .strict_mask(strict_mask),
    .weight(weight),
    .qm_ready(qm_ready),
    .fdb_ready(fdb_ready),
    .bist_active(bist_active),
    .free_cells(free_cells),
    .free_entries(free_entries),
    .mbist_done(mbist_done),
    .mbist_busy(mbist_busy),
    .mbist_fail(mbist_fail),
    .ev_rx_ok(ev_rx_ok),
    .ev_rx_err(ev_rx_err),
    .ev_rx_drop(ev_rx_drop),
    .ev_tx_ok(tx_sent),
    .ev_qdrop_valid(ev_qdrop_valid),
    .ev_qdrop_port(ev_qdrop_port),
    .ev_qdrop_class(ev_qdrop_class),
    .fdb_cmd_valid(fdb_cmd_valid),
    .fdb_cmd_op(fdb_cmd_op),
    .fdb_cmd_mac(fdb_cmd_mac),
    .fdb_cmd_port(fdb_cmd_port),
    .fdb_cmd_way(fdb_cmd_way),
    .fdb_cmd_index(fdb_cmd_index),
    .fdb_cmd_busy(fdb_cmd_busy),
    .fdb_cmd_status(fdb_cmd_status),
    .fdb_rd_valid(fdb_rd_valid),
    .fdb_rd_static(fdb_rd_static),
    .fdb_rd_age(fdb_rd_age),
    .fdb_rd_port(fdb_rd_port),
    .fdb_rd_mac(fdb_rd_mac),
    .mdio_cmd_valid(mdio_cmd_valid),
    .mdio_cmd_write(mdio_cmd_write),
    .mdio_cmd_phy(mdio_cmd_phy),
    .mdio_cmd_reg(mdio_cmd_reg),
    .mdio_cmd_wdata(mdio_cmd_wdata),
    .mdio_busy(mdio_busy),
    .mdio_rdata(mdio_rdata)
  );

  mdio_master u_mdio (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(mdio_cmd_valid),
    .cmd_write(mdio_cmd_write),
    .cmd_phy(mdio_cmd_phy),
    .cmd_reg(mdio_cmd_reg),
    .cmd_wdata(mdio_cmd_wdata),
    .busy(mdio_busy),
    .rdata(mdio_rdata),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in)
  );

  // TAP AND MEMORY TEST
  logic mbist_run;

  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_oe(tdo_oe),
    .test_mode(test_mode),
    .mbist_run(mbist_run),
    .mbist_done(mbist_done),
    .mbist_busy(mbist_busy),
    .mbist_fail(mbist_fail)
  );

  mbist_ctrl u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .mbist_run(mbist_run),
    .bist_active(bist_active),
    .mem_lost(mem_lost),
    .bist_en_a(bist_en_a),
    .bist_en_b(bist_en_b),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_port_b(bist_port_b),
    .bist_clear(bist_clear),
    .fail(bist_fail),
    .done(mbist_done),
    .busy(mbist_busy),
    .fail_status(mbist_fail)
  );

endmodule
