// Unit bench of the register interface: spi_slave, csr and mdio_master with a PHY model.
`timescale 1ns/1ps
module regif_tb;

  parameter int NC = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #4.2553 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("BENCH ERROR %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // SPI SLAVE AND REGISTER FILE
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso, spi_miso_oe;
  logic        reg_wr, reg_rd;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  logic [7:0]  port_rst, port_rst_req;
  logic [23:0] age_period;
  logic        age_restart;
  logic [8:0]  port_limit;
  logic [2:0]  pcp_map [8];
  logic [2:0]  port_pcp [8];
  logic [7:0]  strict_mask [8];
  logic [3:0]  weight [8][8];

  logic        qm_ready = 1'b0;
  logic        fdb_ready = 1'b0;
  logic        bist_active = 1'b0;
  logic [9:0]  free_cells = 10'd512;
  logic [9:0]  free_entries = 10'(512 - 8 * NC);
  logic        mbist_done = 1'b0;
  logic        mbist_busy = 1'b0;
  logic [12:0] mbist_fail = '0;

  logic [7:0]  ev_rx_ok = '0;
  logic [7:0]  ev_rx_err_bench = '0;
  logic [7:0]  ev_rx_err;
  logic        same_cycle_arm = 1'b0;
  logic [7:0]  ev_rx_drop = '0;
  logic [7:0]  ev_tx_ok = '0;
  logic        ev_qdrop_valid = 1'b0;
  logic [2:0]  ev_qdrop_port = '0;
  logic [2:0]  ev_qdrop_class = '0;

  logic        fdb_cmd_valid;
  logic [1:0]  fdb_cmd_op;
  logic [47:0] fdb_cmd_mac;
  logic [2:0]  fdb_cmd_port;
  logic        fdb_cmd_way;
  logic [8:0]  fdb_cmd_index;
  logic        fdb_cmd_busy = 1'b0;
  logic [1:0]  fdb_cmd_status = '0;
  logic        fdb_rd_valid = 1'b0;
  logic        fdb_rd_static = 1'b0;
  logic [1:0]  fdb_rd_age = '0;
  logic [2:0]  fdb_rd_port = '0;
  logic [47:0] fdb_rd_mac = '0;

  logic        mdio_cmd_valid, mdio_cmd_write;
  logic [4:0]  mdio_cmd_phy, mdio_cmd_reg;
  logic [15:0] mdio_cmd_wdata;
  logic        mdio_busy;
  logic [15:0] mdio_rdata;
  logic        mdc, mdio_out, mdio_oe;
  wire         mdio_line;

  // With same_cycle_arm set, RX_ERR of port 1 counts in the cycle of a read.
  assign ev_rx_err = ev_rx_err_bench | {6'b0, same_cycle_arm & reg_rd, 1'b0};

  spi_slave u_spi (
    .clk, .rst_n, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_oe,
    .reg_wr, .reg_rd, .reg_addr, .reg_wdata, .reg_rdata
  );

  csr #(.NUM_CLASSES(NC)) u_csr (
    .clk, .rst_n, .reg_wr, .reg_rd, .reg_addr, .reg_wdata, .reg_rdata,
    .port_rst, .port_rst_req, .age_period, .age_restart, .port_limit, .pcp_map, .port_pcp, .strict_mask, .weight,
    .qm_ready, .fdb_ready, .bist_active, .free_cells, .free_entries, .mbist_done, .mbist_busy, .mbist_fail,
    .ev_rx_ok, .ev_rx_err, .ev_rx_drop, .ev_tx_ok, .ev_qdrop_valid, .ev_qdrop_port, .ev_qdrop_class,
    .fdb_cmd_valid, .fdb_cmd_op, .fdb_cmd_mac, .fdb_cmd_port, .fdb_cmd_way, .fdb_cmd_index,
    .fdb_cmd_busy, .fdb_cmd_status, .fdb_rd_valid, .fdb_rd_static, .fdb_rd_age, .fdb_rd_port, .fdb_rd_mac,
    .mdio_cmd_valid, .mdio_cmd_write, .mdio_cmd_phy, .mdio_cmd_reg, .mdio_cmd_wdata, .mdio_busy, .mdio_rdata
  );

  mdio_master u_mdio (
    .clk, .rst_n, .cmd_valid(mdio_cmd_valid), .cmd_write(mdio_cmd_write), .cmd_phy(mdio_cmd_phy),
    .cmd_reg(mdio_cmd_reg), .cmd_wdata(mdio_cmd_wdata), .busy(mdio_busy), .rdata(mdio_rdata),
    .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio_line)
  );

  // SPI MASTER (10 MHz, mode 0)
  localparam real SCK_HALF = 50.0;

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] data, input int bits, output logic [31:0] read_data);
    logic [55:0] frame;
    frame = {command, address, data};
    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[55];
    #(SCK_HALF);
    for (int i = 0; i < bits; i++) begin
      spi_sck = 1'b1;
      if (i >= 24) read_data = {read_data[30:0], spi_miso};
      if ((i < 24 || i >= 56 || command != 8'h03) && spi_miso !== 1'b0) begin
        $display("BENCH ERROR MISO %b outside read data, bit %0d", spi_miso, i);
        errors++;
      end
      if (spi_miso_oe !== 1'b1) begin
        $display("BENCH ERROR MISO not driven at bit %0d", i);
        errors++;
      end
      #(SCK_HALF);
      spi_sck = 1'b0;
      if (i + 1 < 56) spi_mosi = frame[54 - i];
      #(SCK_HALF);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_HALF + 20);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_transfer(8'h02, address, data, 56, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    spi_transfer(8'h03, address, 32'h0, 56, data);
  endtask

  task automatic read_check(input string what, input logic [15:0] address, input logic [31:0] want);
    logic [31:0] data;
    spi_read(address, data);
    check(what, data, want);
  endtask

  // MISO RULES
  // MISO moves only within 34 ns of a falling SCK edge while selected. The
  // enable is read 1 ps after the change, so a clear on the deselect edge
  // sees the enable fall with it.
  realtime last_sck_fall = 0;
  always @(negedge spi_sck) last_sck_fall = $realtime;

  always @(spi_miso) begin
    #0.001;
    if (rst_n && spi_miso_oe && $realtime - 0.001 - last_sck_fall > 34.0) begin
      $display("BENCH ERROR MISO changed %0.1f ns after SCK fell", $realtime - 0.001 - last_sck_fall);
      errors++;
    end
  end

  // The enable follows chip select on the third rising clk edge (two
  // synchronizer stages and the register beside MISO), and MISO is low
  // whenever it is not driven. The edges are counted from the first one that
  // samples the new CS_n, as the synchronizer does, because CS_n can change
  // on a clk edge.
  int   cs_edges = 0;
  logic cs_seen = 1'b1;
  logic oe_seen = 1'b0;
  always @(posedge clk) begin
    cs_edges = (spi_cs_n != cs_seen) ? 1 : cs_edges + 1;
    cs_seen = spi_cs_n;
  end

  always @(negedge clk) begin
    if (rst_n && spi_miso_oe != oe_seen && (spi_miso_oe != !cs_seen || cs_edges != 3)) begin
      $display("BENCH ERROR MISO_OE went %b on clk edge %0d after CS_n went %b", spi_miso_oe, cs_edges, cs_seen);
      errors++;
    end
    if (rst_n && !spi_miso_oe && spi_miso !== 1'b0) begin
      $display("BENCH ERROR MISO %b while not driven", spi_miso);
      errors++;
    end
    oe_seen = spi_miso_oe;
  end

  always @(posedge clk) begin
    if (rst_n && spi_cs_n && spi_miso_oe && $realtime - cs_rise_time > 40.0) begin
      $display("BENCH ERROR MISO driven with CS_n high");
      errors++;
    end
  end

  realtime cs_rise_time = 0;
  always @(posedge spi_cs_n) cs_rise_time = $realtime;

  // AGE RESTART MONITOR
  // Each write of AGE_PERIOD gives one pulse, one cycle long, with the new
  // value already at age_period.
  int          age_restarts = 0;
  logic [23:0] age_at_restart = '0;
  logic        age_restart_before = 1'b0;
  always @(posedge clk) begin
    age_restart_before <= age_restart;
    if (rst_n && age_restart) begin
      age_restarts++;
      age_at_restart = age_period;
      if (age_restart_before) begin
        $display("BENCH ERROR age_restart high for more than one cycle");
        errors++;
      end
    end
  end

  // PORT RESET MONITOR
  int rst_length [8];
  int req_length [8];
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (port_rst[p]) rst_length[p]++;
      if (port_rst_req[p]) begin
        req_length[p]++;
        if (!port_rst[p]) begin
          $display("BENCH ERROR port_rst_req without port_rst");
          errors++;
        end
      end
    end
  end

  // FDB COMMAND MODEL
  int fdb_commands = 0;
  always @(posedge clk) begin
    if (fdb_cmd_valid) begin
      fdb_commands++;
      fork
        begin
          logic [1:0] op;
          logic [8:0] index;
          logic way;
          op = fdb_cmd_op;
          index = fdb_cmd_index;
          way = fdb_cmd_way;
          fdb_cmd_busy <= 1'b1;
          repeat (6) @(posedge clk);
          fdb_cmd_busy <= 1'b0;
          if (op == 2'd3) begin
            fdb_cmd_status <= 2'd0;
            fdb_rd_valid <= 1'b1;
            fdb_rd_static <= way;
            fdb_rd_age <= 2'(index);
            fdb_rd_port <= 3'(index >> 2);
            fdb_rd_mac <= {39'h12_3456_789A, index};
          end else begin
            fdb_cmd_status <= (op == 2'd2) ? 2'd1 : 2'd0;
          end
        end
      join_none
    end
  end

  // PHY MODEL
  // The PHY samples MDIO on rising MDC and, for a read, drives the
  // turnaround zero and data 100 ns after rising MDC.
  logic        phy_drive = 1'b0;
  logic        phy_out = 1'b1;
  logic [15:0] phy_regs [32];
  int          phy_frames = 0;
  logic [4:0]  phy_address = 5'd7;

  assign mdio_line = mdio_oe ? mdio_out : (phy_drive ? phy_out : 1'b1);

  always @(posedge clk) begin
    if (mdio_oe && phy_drive) begin
      $display("BENCH ERROR MDIO driven by both ends");
      errors++;
    end
  end

  initial begin
    int ones;
    logic [13:0] header;
    logic [15:0] data;
    logic [1:0] ta;
    for (int r = 0; r < 32; r++) phy_regs[r] = 16'(16'hA000 + r * 16'h0111);
    forever begin
      ones = 0;
      while (ones < 32 || mdio_line !== 1'b0 || mdc !== 1'b0) begin
        @(posedge mdc);
        if (mdio_line === 1'b1) ones++;
        else if (ones >= 32) break;
        else ones = 0;
      end
      // First ST bit (0) just sampled; 13 more header bits follow.
      header[13] = 1'b0;
      for (int i = 12; i >= 0; i--) begin
        @(posedge mdc);
        header[i] = mdio_line;
      end
      phy_frames++;
      if (header[13:12] !== 2'b01) begin
        $display("BENCH ERROR MDIO start %b", header[13:12]);
        errors++;
      end
      if (header[11:10] == 2'b01) begin
        @(posedge mdc);
        ta[1] = mdio_line;
        @(posedge mdc);
        ta[0] = mdio_line;
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          data[i] = mdio_line;
        end
        if (ta !== 2'b10) begin
          $display("BENCH ERROR write turnaround %b", ta);
          errors++;
        end
        if (header[9:5] == phy_address) phy_regs[header[4:0]] = data;
      end else if (header[11:10] == 2'b10) begin
        data = phy_regs[header[4:0]];
        @(posedge mdc);
        if (mdio_oe !== 1'b0) begin
          $display("BENCH ERROR master drives the read turnaround");
          errors++;
        end
        #100;
        phy_drive = 1'b1;
        phy_out = 1'b0;
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdc);
          #100;
          phy_out = data[i];
        end
        @(posedge mdc);
        #100;
        phy_drive = 1'b0;
      end else begin
        $display("BENCH ERROR MDIO opcode %b", header[11:10]);
        errors++;
      end
    end
  end

  // MDC AND MDIO TIMING
  int mdc_rise_cycle = 0;
  int mdc_fall_cycle = 0;
  logic mdc_prev = 1'b0;
  logic mdio_out_prev = 1'b1;
  logic mdio_oe_prev = 1'b1;

  always @(posedge clk) begin
    mdc_prev <= mdc;
    mdio_out_prev <= mdio_out;
    mdio_oe_prev <= mdio_oe;
    if (mdc && !mdc_prev) begin
      if (mdc_rise_cycle != 0 && cycle - mdc_rise_cycle != 48 && mdio_busy) begin
        $display("BENCH ERROR MDC period %0d cycles", cycle - mdc_rise_cycle);
        errors++;
      end
      mdc_rise_cycle = cycle;
    end
    if (!mdc && mdc_prev) begin
      if (cycle - mdc_rise_cycle != 24) begin
        $display("BENCH ERROR MDC high for %0d cycles", cycle - mdc_rise_cycle);
        errors++;
      end
      mdc_fall_cycle = cycle;
    end
    if (!mdio_busy) mdc_rise_cycle = 0;
    if (rst_n && (mdio_out != mdio_out_prev || mdio_oe != mdio_oe_prev)) begin
      if (mdc || (cycle - mdc_fall_cycle != 12)) begin
        $display("BENCH ERROR MDIO changed %0d cycles after MDC fell (mdc %b)", cycle - mdc_fall_cycle, mdc);
        errors++;
      end
    end
    if (!mdio_busy && mdc) begin
      $display("BENCH ERROR MDC high while idle");
      errors++;
    end
  end

  task automatic mdio_wait();
    logic [31:0] data;
    do begin
      spi_read(16'h000B, data);
    end while (data[31]);
  endtask

  // EXPECTED RESET VALUES
  function automatic logic [31:0] pcp_reset();
    logic [31:0] word;
    word = '0;
    for (int k = 0; k < 8; k++) word[3 * k +: 3] = 3'((k * NC) / 8);
    return word;
  endfunction

  function automatic logic [31:0] weight_reset();
    logic [31:0] word;
    word = '0;
    for (int c = 0; c < NC; c++) word[4 * c +: 4] = 4'(c + 1);
    return word;
  endfunction

  logic [31:0] data;
  int          frames_before;
  int          port_events [8][4];
  int          qdrop_events [8][8];

  task automatic pulse_events(input int p, input int k, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      case (k)
        0: ev_rx_ok[p] = 1'b1;
        1: ev_rx_err_bench[p] = 1'b1;
        2: ev_rx_drop[p] = 1'b1;
        default: ev_tx_ok[p] = 1'b1;
      endcase
      @(posedge clk);
      #1;
      ev_rx_ok = '0;
      ev_rx_err_bench = '0;
      ev_rx_drop = '0;
      ev_tx_ok = '0;
    end
    port_events[p][k] += count;
  endtask

  task automatic pulse_qdrop(input int p, input int c, input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      ev_qdrop_valid = 1'b1;
      ev_qdrop_port = 3'(p);
      ev_qdrop_class = 3'(c);
    end
    @(posedge clk);
    #1;
    ev_qdrop_valid = 1'b0;
    qdrop_events[p][c] += count;
  endtask
  logic [47:0] entry_mac = {39'h12_3456_789A, 9'h1A6};

  initial begin
    // READ RIGHT AFTER RESET
    #40;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    read_check("ID just after reset", 16'h0000, 32'h504B_0100);

    // RESET VALUES
    read_check("STATUS", 16'h0001, 32'h0);
    read_check("AGE_PERIOD reset", 16'h0003, 32'd8606400);
    read_check("PORT_LIMIT reset", 16'h0004, 32'd48);
    read_check("PCP_MAP reset", 16'h0005, pcp_reset());
    read_check("FREE_CELLS", 16'h0006, 32'd512);
    read_check("FREE_ENTRIES", 16'h0007, 32'(512 - 8 * NC));
    read_check("PORT_CFG[0] reset", 16'h0010, 32'(1 << (NC - 1)) << 8);
    read_check("PORT_CFG[7] reset", 16'h0017, 32'(1 << (NC - 1)) << 8);
    read_check("WRR_WEIGHT[0] reset", 16'h0018, weight_reset());
    read_check("WRR_WEIGHT[6] reset", 16'h001E, weight_reset());
    for (int p = 0; p < 8; p++) begin
      check("strict_mask output", 32'(strict_mask[p]), 32'(1 << (NC - 1)));
      check("port_pcp output", 32'(port_pcp[p]), 32'h0);
    end
    check("age_period output", 32'(age_period), 32'd8606400);

    // WRITE AND READ BACK
    check("age_restart before any write", 32'(age_restarts), 32'd0);
    spi_write(16'h0003, 32'hFF12_3456);
    read_check("AGE_PERIOD", 16'h0003, 32'h0012_3456);
    check("age_period output", 32'(age_period), 32'h0012_3456);
    check("age_restart pulses after an AGE_PERIOD write", 32'(age_restarts), 32'd1);
    check("age_period during the pulse", 32'(age_at_restart), 32'h0012_3456);
    spi_write(16'h0003, 32'h0012_3456);
    check("age_restart pulses after the same value again", 32'(age_restarts), 32'd2);
    spi_write(16'h0004, 32'hFFFF_FF2A);
    read_check("PORT_LIMIT", 16'h0004, 32'h0000_012A);
    check("port_limit output", 32'(port_limit), 32'h12A);
    spi_write(16'h0005, 32'h00FA_C688);
    read_check("PCP_MAP", 16'h0005, 32'h00FA_C688);
    check("pcp_map[1]", 32'(pcp_map[1]), 32'h1);
    check("pcp_map[7]", 32'(pcp_map[7]), 32'h7);
    spi_write(16'h0013, 32'hFFFF_FFFD);
    read_check("PORT_CFG[3]", 16'h0013, {16'h0, 8'hFF, 8'h05});
    check("port_pcp[3]", 32'(port_pcp[3]), 32'h5);
    spi_write(16'h001D, 32'h8765_4321);
    read_check("WRR_WEIGHT[5]", 16'h001D, 32'h8765_4321 & ((NC == 8) ? 32'hFFFF_FFFF : (32'(1) << (4 * NC)) - 1));
    check("weight[5][1]", 32'(weight[5][1]), 32'h2);
    check("weight[5][7]", 32'(weight[5][7]), NC == 8 ? 32'h8 : 32'h0);
    check("weight[4][0] untouched", 32'(weight[4][0]), 32'h1);

    // UNMAPPED AND READ-ONLY
    spi_write(16'h0000, 32'hFFFF_FFFF);
    read_check("ID after write", 16'h0000, 32'h504B_0100);
    read_check("unmapped 0x000D", 16'h000D, 32'h0);
    read_check("unmapped 0x0080", 16'h0080, 32'h0);
    read_check("unmapped 0x1003", 16'h1003, 32'h0);
    spi_write(16'h1004, 32'h0000_0001);
    read_check("PORT_LIMIT after alias write", 16'h0004, 32'h0000_012A);
    spi_write(16'h1003, 32'h0000_0001);
    read_check("AGE_PERIOD after alias write", 16'h0003, 32'h0012_3456);

    // SHORT AND UNKNOWN TRANSACTIONS
    spi_transfer(8'h02, 16'h0004, 32'h0000_0007, 55, data);
    read_check("PORT_LIMIT after 55-bit write", 16'h0004, 32'h0000_012A);
    spi_transfer(8'h06, 16'h0004, 32'h0000_0007, 56, data);
    read_check("PORT_LIMIT after unknown command", 16'h0004, 32'h0000_012A);
    spi_transfer(8'h0B, 16'h0000, 32'h0, 56, data);
    check("MISO idle on unknown command", data, 32'h0);
    spi_transfer(8'h03, 16'h0000, 32'h0, 40, data);
    check("first half of a cut read", data, 32'h0000_504B);
    read_check("read after a cut read", 16'h0004, 32'h0000_012A);
    spi_transfer(8'h03, 16'h0000, 32'h0, 47, data);
    check("read cut with MISO high", data, 32'h0028_2580);

    // STATUS
    qm_ready = 1'b1;
    read_check("STATUS ready waits for fdb", 16'h0001, 32'h0);
    fdb_ready = 1'b1;
    bist_active = 1'b1;
    read_check("STATUS ready and BIST", 16'h0001, 32'h3);
    bist_active = 1'b0;
    mbist_done = 1'b1;
    mbist_fail = 13'h1234;
    read_check("MBIST_STATUS", 16'h000C, 32'h0000_3234);
    mbist_done = 1'b0;
    mbist_busy = 1'b1;
    mbist_fail = '0;
    read_check("MBIST_STATUS busy", 16'h000C, 32'h0000_4000);
    mbist_busy = 1'b0;
    free_cells = 10'd77;
    read_check("FREE_CELLS moving", 16'h0006, 32'd77);

    // PORT RESET
    spi_write(16'h0002, 32'h0000_0024);
    repeat (40) @(posedge clk);
    check("port 2 reset length", 32'(rst_length[2]), 32'd32);
    check("port 2 request length", 32'(req_length[2]), 32'd24);
    check("port 5 reset length", 32'(rst_length[5]), 32'd32);
    check("port 5 request length", 32'(req_length[5]), 32'd24);
    check("port 0 untouched", 32'(rst_length[0]), 32'd0);
    read_check("PORT_RESET after", 16'h0002, 32'h0);

    // FDB COMMANDS
    spi_write(16'h0008, 32'hCAFE_F00D);
    spi_write(16'h0009, 32'h0005_BEEF);
    read_check("FDB_MAC_LO", 16'h0008, 32'hCAFE_F00D);
    read_check("FDB_MAC_HI", 16'h0009, 32'h0005_BEEF);
    check("fdb_cmd_mac", fdb_cmd_mac[31:0], 32'hCAFE_F00D);
    check("fdb_cmd_mac hi", 32'(fdb_cmd_mac[47:32]), 32'hBEEF);
    check("fdb_cmd_port", 32'(fdb_cmd_port), 32'h5);
    spi_write(16'h000A, 32'h0000_0002);
    read_check("FDB_CMD delete not found", 16'h000A, 32'h0000_0200);
    spi_write(16'h000A, 32'h0000_0000);
    check("op 0 issues nothing", 32'(fdb_commands), 32'd1);
    spi_write(16'h000A, 32'h01A6_0013);
    read_check("FDB_CMD read done", 16'h000A, 32'h0000_0000);
    read_check("FDB_MAC_LO after read", 16'h0008, entry_mac[31:0]);
    read_check("FDB_MAC_HI after read", 16'h0009, {4'h0, 2'(9'h1A6), 1'b1, 1'b1, 5'h0, 3'(9'h1A6 >> 2), entry_mac[47:32]});
    bist_active = 1'b1;
    spi_write(16'h000A, 32'h0000_0001);
    read_check("FDB_CMD refused during BIST", 16'h000A, 32'h0000_0400);
    check("no command during BIST", 32'(fdb_commands), 32'd2);
    bist_active = 1'b0;
    spi_write(16'h000A, 32'h0000_0001);
    read_check("FDB_CMD add after BIST", 16'h000A, 32'h0000_0000);
    check("command after BIST", 32'(fdb_commands), 32'd3);
    spi_write(16'h0009, 32'h0003_0001);
    read_check("FDB_MAC_HI after write", 16'h0009, {4'h0, 2'(9'h1A6), 1'b1, 1'b1, 5'h0, 3'h3, 16'h0001});

    // COUNTERS
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        pulse_events(p, k, (p * 5 + k * 3) % 7);
      end
    end
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        read_check($sformatf("counter port %0d kind %0d", p, k), 16'(16'h0020 + 4 * p + k),
                   32'(port_events[p][k]));
      end
    end
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < NC; c++) begin
        pulse_qdrop(p, c, (p + 2 * c) % 5 + 1);
      end
    end
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 8; c++) begin
        read_check($sformatf("QDROP port %0d class %0d", p, c), 16'(16'h0040 + 8 * p + c),
                   c < NC ? 32'(qdrop_events[p][c]) : 32'h0);
      end
    end

    // A counter wraps at 16 bits.
    fork
      begin
        @(posedge clk);
        #1;
        ev_tx_ok[6] = 1'b1;
        repeat (65537) @(posedge clk);
        #1;
        ev_tx_ok[6] = 1'b0;
      end
    join
    port_events[6][3] += 65537;
    read_check("TX_OK wraps", 16'h003B, 32'(port_events[6][3] % 65536));

    // An event in the cycle of the read counts, and the read shows the value before it.
    same_cycle_arm = 1'b1;
    read_check("read in the cycle of an event", 16'h0025, 32'(port_events[1][1]));
    same_cycle_arm = 1'b0;
    read_check("the event counted", 16'h0025, 32'(port_events[1][1] + 1));

    // MDIO WRITE AND READ
    frames_before = phy_frames;
    spi_write(16'h000B, {5'b0, 1'b1, 5'd7, 5'd9, 16'h5AC3});
    spi_write(16'h000B, {5'b0, 1'b1, 5'd7, 5'd10, 16'h1111});
    mdio_wait();
    check("one frame for a write while busy", 32'(phy_frames - frames_before), 32'd1);
    check("PHY register written", 32'(phy_regs[9]), 32'h5AC3);
    check("PHY register 10 untouched", 32'(phy_regs[10]), 32'hAAAA);
    spi_write(16'h000B, {5'b0, 1'b0, 5'd7, 5'd9, 16'h0000});
    mdio_wait();
    read_check("MDIO read data", 16'h000B, 32'h0000_5AC3);
    spi_write(16'h000B, {5'b0, 1'b0, 5'd7, 5'd30, 16'hFFFF});
    mdio_wait();
    read_check("MDIO read data 30", 16'h000B, 32'h0000_A000 + 32'(30 * 16'h0111));

    check("age_restart pulses at the end", 32'(age_restarts), 32'd2);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("unit bench failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
