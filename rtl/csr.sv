// Register file: configuration, status, counters and the FDB and MDIO command registers.
module csr #(
  parameter int NUM_CLASSES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER BUS
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // PORT RESETS
  output logic [7:0]  port_rst,
  output logic [7:0]  port_rst_req,

  // CONFIGURATION
  output logic [23:0] age_period,
  output logic        age_restart,
  output logic [8:0]  port_limit,
  output logic [2:0]  pcp_map [8],
  output logic [2:0]  port_pcp [8],
  output logic [7:0]  strict_mask [8],
  output logic [3:0]  weight [8][8],

  // STATUS
  input  logic        qm_ready,
  input  logic        fdb_ready,
  input  logic        bist_active,
  input  logic [9:0]  free_cells,
  input  logic [9:0]  free_entries,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic [12:0] mbist_fail,

  // EVENTS
  input  logic [7:0]  ev_rx_ok,
  input  logic [7:0]  ev_rx_err,
  input  logic [7:0]  ev_rx_drop,
  input  logic [7:0]  ev_tx_ok,
  input  logic        ev_qdrop_valid,
  input  logic [2:0]  ev_qdrop_port,
  input  logic [2:0]  ev_qdrop_class,

  // FDB COMMAND
  output logic        fdb_cmd_valid,
  output logic [1:0]  fdb_cmd_op,
  output logic [47:0] fdb_cmd_mac,
  output logic [2:0]  fdb_cmd_port,
  output logic        fdb_cmd_way,
  output logic [8:0]  fdb_cmd_index,
  input  logic        fdb_cmd_busy,
  input  logic [1:0]  fdb_cmd_status,
  input  logic        fdb_rd_valid,
  input  logic        fdb_rd_static,
  input  logic [1:0]  fdb_rd_age,
  input  logic [2:0]  fdb_rd_port,
  input  logic [47:0] fdb_rd_mac,

  // MDIO COMMAND
  output logic        mdio_cmd_valid,
  output logic        mdio_cmd_write,
  output logic [4:0]  mdio_cmd_phy,
  output logic [4:0]  mdio_cmd_reg,
  output logic [15:0] mdio_cmd_wdata,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h504B_0100;

  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_STATUS       = 16'h0001;
  localparam logic [15:0] A_PORT_RESET   = 16'h0002;
  localparam logic [15:0] A_AGE_PERIOD   = 16'h0003;
  localparam logic [15:0] A_PORT_LIMIT   = 16'h0004;
  localparam logic [15:0] A_PCP_MAP      = 16'h0005;
  localparam logic [15:0] A_FREE_CELLS   = 16'h0006;
  localparam logic [15:0] A_FREE_ENTRIES = 16'h0007;
  localparam logic [15:0] A_FDB_MAC_LO   = 16'h0008;
  localparam logic [15:0] A_FDB_MAC_HI   = 16'h0009;
  localparam logic [15:0] A_FDB_CMD      = 16'h000A;
  localparam logic [15:0] A_MDIO_CMD     = 16'h000B;
  localparam logic [15:0] A_MBIST_STATUS = 16'h000C;

  localparam logic [23:0] AGE_PERIOD_RESET = 24'd8606400;
  localparam logic [8:0]  PORT_LIMIT_RESET = 9'd48;

  // Port reset lengths in core cycles.
  localparam logic [4:0] RESET_LAST     = 5'd31;
  localparam logic [4:0] RESET_REQ_LAST = 5'd23;

  logic        upper_zero;
  logic        page_low;
  logic        page_config;
  logic        page_counters;
  logic        page_qdrop;
  logic [2:0]  sel_port;
  logic [2:0]  sel_class;
  logic [1:0]  sel_counter;

  logic [31:0] read_value;
  logic        write_low;
  logic        write_config;

  // ADDRESS DECODE
  assign upper_zero    = (reg_addr[15:8] == 8'h00);
  assign page_low      = upper_zero && (reg_addr[7:4] == 4'h0);
  assign page_config   = upper_zero && (reg_addr[7:4] == 4'h1);
  assign page_counters = upper_zero && (reg_addr[7:5] == 3'b001);
  assign page_qdrop    = upper_zero && (reg_addr[7:6] == 2'b01);
  assign sel_port      = page_qdrop ? reg_addr[5:3] : (page_counters ? reg_addr[4:2] : reg_addr[2:0]);
  assign sel_class     = reg_addr[2:0];
  assign sel_counter   = reg_addr[1:0];

  assign write_low    = reg_wr && page_low;
  assign write_config = reg_wr && page_config;

  // PORT RESET
  logic [4:0] reset_count [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_rst     <= '0;
      port_rst_req <= '0;
      for (int p = 0; p < 8; p++) begin
        reset_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (write_low && reg_addr[3:0] == A_PORT_RESET[3:0] && reg_wdata[p] && !port_rst[p]) begin
          port_rst[p]     <= 1'b1;
          port_rst_req[p] <= 1'b1;
          reset_count[p]  <= '0;
        end else if (port_rst[p]) begin
          reset_count[p] <= reset_count[p] + 5'd1;
          if (reset_count[p] == RESET_REQ_LAST) begin
            port_rst_req[p] <= 1'b0;
          end
          if (reset_count[p] == RESET_LAST) begin
            port_rst[p] <= 1'b0;
          end
        end
      end
    end
  end

  // GLOBAL CONFIGURATION
  logic [31:0] fdb_mac_lo;
  logic [15:0] fdb_mac_hi;
  logic [2:0]  fdb_port;
  logic        entry_valid;
  logic        entry_static;
  logic [1:0]  entry_age;

  // A write of AGE_PERIOD restarts the aging count in fdb.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_restart <= 1'b0;
    end else begin
      age_restart <= write_low && reg_addr[3:0] == A_AGE_PERIOD[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_period <= AGE_PERIOD_RESET;
      port_limit <= PORT_LIMIT_RESET;
      for (int k = 0; k < 8; k++) begin
        pcp_map[k] <= 3'((k * NUM_CLASSES) / 8);
      end
    end else if (write_low) begin
      case (reg_addr[3:0])
        A_AGE_PERIOD[3:0]: age_period <= reg_wdata[23:0];
        A_PORT_LIMIT[3:0]: port_limit <= reg_wdata[8:0];
        A_PCP_MAP[3:0]: begin
          for (int k = 0; k < 8; k++) begin
            pcp_map[k] <= reg_wdata[3 * k +: 3];
          end
        end
        default: ;
      endcase
    end
  end

  // PER-PORT CONFIGURATION
  // Weights are stored only for the classes that exist, and the rest read as 0. Every STRICT bit reads back as written.
  logic [7:0]             strict_q [8];
  logic [3:0]             weight_q [8][NUM_CLASSES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        port_pcp[p] <= '0;
        strict_q[p] <= 8'(1) << (NUM_CLASSES - 1);
        for (int c = 0; c < NUM_CLASSES; c++) begin
          weight_q[p][c] <= 4'(c + 1);
        end
      end
    end else if (write_config) begin
      for (int p = 0; p < 8; p++) begin
        if (!reg_addr[3] && reg_addr[2:0] == 3'(p)) begin
          port_pcp[p] <= reg_wdata[2:0];
          strict_q[p] <= reg_wdata[15:8];
        end
        if (reg_addr[3] && reg_addr[2:0] == 3'(p)) begin
          for (int c = 0; c < NUM_CLASSES; c++) begin
            weight_q[p][c] <= reg_wdata[4 * c +: 4];
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_port_config
    assign strict_mask[p] = strict_q[p];
    for (genvar c = 0; c < 8; c++) begin : g_class
      if (c < NUM_CLASSES) begin : g_used
        assign weight[p][c] = weight_q[p][c];
      end else begin : g_unused
        assign weight[p][c] = 4'd0;
      end
    end
  end

  // FDB COMMANDS
  // A read's result is taken when busy falls, which is when the table has
  // loaded the entry fields. While a memory test runs the table memories are
  // blocked, so commands are refused here with status 2 and never reach it.
  logic       fdb_busy_prev;
  logic       fdb_read_pending;
  logic       fdb_busy;
  logic       fdb_refused;
  logic       fdb_cmd_write;
  logic [1:0] fdb_status;

  assign fdb_cmd_mac   = {fdb_mac_hi, fdb_mac_lo};
  assign fdb_cmd_port  = fdb_port;
  assign fdb_busy      = fdb_cmd_busy | fdb_cmd_valid;
  assign fdb_cmd_write = write_low && reg_addr[3:0] == A_FDB_CMD[3:0]
                         && reg_wdata[1:0] != 2'd0 && !fdb_busy;
  assign fdb_status    = fdb_refused ? 2'd2 : fdb_cmd_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fdb_cmd_valid    <= 1'b0;
      fdb_cmd_op       <= '0;
      fdb_cmd_way      <= 1'b0;
      fdb_cmd_index    <= '0;
      fdb_busy_prev    <= 1'b0;
      fdb_read_pending <= 1'b0;
      fdb_refused      <= 1'b0;
    end else begin
      fdb_cmd_valid <= 1'b0;
      fdb_busy_prev <= fdb_cmd_busy;
      if (fdb_cmd_write && bist_active) begin
        fdb_refused      <= 1'b1;
        fdb_read_pending <= 1'b0;
      end else if (fdb_cmd_write) begin
        fdb_cmd_valid    <= 1'b1;
        fdb_cmd_op       <= reg_wdata[1:0];
        fdb_cmd_way      <= reg_wdata[4];
        fdb_cmd_index    <= reg_wdata[24:16];
        fdb_read_pending <= (reg_wdata[1:0] == 2'd3);
        fdb_refused      <= 1'b0;
      end else if (fdb_busy_prev && !fdb_cmd_busy) begin
        fdb_read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fdb_mac_lo   <= '0;
      fdb_mac_hi   <= '0;
      fdb_port     <= '0;
      entry_valid  <= 1'b0;
      entry_static <= 1'b0;
      entry_age    <= '0;
    end else if (fdb_read_pending && fdb_busy_prev && !fdb_cmd_busy) begin
      fdb_mac_lo   <= fdb_rd_mac[31:0];
      fdb_mac_hi   <= fdb_rd_mac[47:32];
      fdb_port     <= fdb_rd_port;
      entry_valid  <= fdb_rd_valid;
      entry_static <= fdb_rd_static;
      entry_age    <= fdb_rd_age;
    end else if (write_low && reg_addr[3:0] == A_FDB_MAC_LO[3:0]) begin
      fdb_mac_lo <= reg_wdata;
    end else if (write_low && reg_addr[3:0] == A_FDB_MAC_HI[3:0]) begin
      fdb_mac_hi <= reg_wdata[15:0];
      fdb_port   <= reg_wdata[18:16];
    end
  end

  // MDIO COMMANDS
  logic mdio_busy_any;

  assign mdio_busy_any = mdio_busy | mdio_cmd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mdio_cmd_valid <= 1'b0;
      mdio_cmd_write <= 1'b0;
      mdio_cmd_phy   <= '0;
      mdio_cmd_reg   <= '0;
      mdio_cmd_wdata <= '0;
    end else begin
      mdio_cmd_valid <= 1'b0;
      if (write_low && reg_addr[3:0] == A_MDIO_CMD[3:0] && !mdio_busy_any) begin
        mdio_cmd_valid <= 1'b1;
        mdio_cmd_write <= reg_wdata[26];
        mdio_cmd_phy   <= reg_wdata[25:21];
        mdio_cmd_reg   <= reg_wdata[20:16];
        mdio_cmd_wdata <= reg_wdata[15:0];
      end
    end
  end

  // COUNTERS
  logic [15:0] port_count [8][4];
  logic [15:0] qdrop_count [8][NUM_CLASSES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < 4; k++) begin
          port_count[p][k] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_count[p][0] <= port_count[p][0] + 16'(ev_rx_ok[p]);
        port_count[p][1] <= port_count[p][1] + 16'(ev_rx_err[p]);
        port_count[p][2] <= port_count[p][2] + 16'(ev_rx_drop[p]);
        port_count[p][3] <= port_count[p][3] + 16'(ev_tx_ok[p]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          qdrop_count[p][c] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          qdrop_count[p][c] <= qdrop_count[p][c]
                               + 16'(ev_qdrop_valid && ev_qdrop_port == 3'(p) && ev_qdrop_class == 3'(c));
        end
      end
    end
  end

  // READ
  logic [31:0] pcp_map_word;
  logic [31:0] weight_word;
  logic [15:0] qdrop_value;

  always_comb begin
    pcp_map_word = '0;
    for (int k = 0; k < 8; k++) begin
      pcp_map_word[3 * k +: 3] = pcp_map[k];
    end
  end

  always_comb begin
    weight_word = '0;
    for (int c = 0; c < 8; c++) begin
      weight_word[4 * c +: 4] = weight[sel_port][c];
    end
  end

  always_comb begin
    qdrop_value = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (sel_class == 3'(c)) begin
        qdrop_value = qdrop_count[sel_port][c];
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (page_low) begin
      case (reg_addr[3:0])
        A_ID[3:0]:           read_value = ID_VALUE;
        A_STATUS[3:0]:       read_value = {28'b0, mdio_busy_any, fdb_busy, bist_active, qm_ready & fdb_ready};
        A_PORT_RESET[3:0]:   read_value = {24'b0, port_rst};
        A_AGE_PERIOD[3:0]:   read_value = {8'b0, age_period};
        A_PORT_LIMIT[3:0]:   read_value = {23'b0, port_limit};
        A_PCP_MAP[3:0]:      read_value = pcp_map_word;
        A_FREE_CELLS[3:0]:   read_value = {22'b0, free_cells};
        A_FREE_ENTRIES[3:0]: read_value = {22'b0, free_entries};
        A_FDB_MAC_LO[3:0]:   read_value = fdb_mac_lo;
        A_FDB_MAC_HI[3:0]:   read_value = {4'b0, entry_age, entry_static, entry_valid, 5'b0, fdb_port, fdb_mac_hi};
        A_FDB_CMD[3:0]:      read_value = {21'b0, fdb_status, fdb_busy, 8'b0};
        A_MDIO_CMD[3:0]:     read_value = {mdio_busy_any, 15'b0, mdio_rdata};
        A_MBIST_STATUS[3:0]: read_value = {17'b0, mbist_busy & ~mbist_done, mbist_done, mbist_fail};
        default:             read_value = '0;
      endcase
    end else if (page_config) begin
      if (reg_addr[3]) begin
        read_value = weight_word;
      end else begin
        read_value = {16'b0, strict_mask[sel_port], 5'b0, port_pcp[sel_port]};
      end
    end else if (page_counters) begin
      read_value = {16'b0, port_count[sel_port][sel_counter]};
    end else if (page_qdrop) begin
      read_value = {16'b0, qdrop_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_rd) begin
      reg_rdata <= read_value;
    end
  end

endmodule
