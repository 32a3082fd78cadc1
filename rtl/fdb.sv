// Two-way hashed MAC address table with lookup, learning, CSR commands and aging.
module fdb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lk_valid,
  input  logic [2:0]  lk_port,
  input  logic [47:0] lk_mac,
  output logic        lk_ready,
  output logic        lkr_valid,
  output logic [2:0]  lkr_port,
  output logic        lkr_hit,
  output logic [2:0]  lkr_dest,

  input  logic        ln_valid,
  input  logic [2:0]  ln_port,
  input  logic [47:0] ln_mac,
  output logic        ln_ready,

  input  logic [23:0] age_period,
  input  logic        age_restart,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [47:0] cmd_mac,
  input  logic [2:0]  cmd_port,
  input  logic        cmd_way,
  input  logic [8:0]  cmd_index,
  output logic        cmd_busy,
  output logic [1:0]  cmd_status,
  output logic        cmd_rd_valid,
  output logic        cmd_rd_static,
  output logic [1:0]  cmd_rd_age,
  output logic [2:0]  cmd_rd_port,
  output logic [47:0] cmd_rd_mac,

  output logic        fdb_ready,

  output logic        way0_men,
  output logic        way0_wen,
  output logic        way0_ren,
  output logic [8:0]  way0_addr,
  output logic [63:0] way0_din,
  input  logic [63:0] way0_dout,
  output logic        way1_men,
  output logic        way1_wen,
  output logic        way1_ren,
  output logic [8:0]  way1_addr,
  output logic [63:0] way1_din,
  input  logic [63:0] way1_dout
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_LOOKUP,
    OP_LEARN,
    OP_ADD,
    OP_DELETE,
    OP_READ,
    OP_AGE
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic [47:0] mac;
    logic [2:0]  port;
    logic [8:0]  h0;
    logic [8:0]  h1;
    logic        way;
  } op_t;

  localparam logic [1:0] CMD_ADD    = 2'd1;
  localparam logic [1:0] CMD_DELETE = 2'd2;
  localparam logic [1:0] CMD_READ   = 2'd3;

  localparam logic [1:0] ST_DONE    = 2'd0;
  localparam logic [1:0] ST_MISS    = 2'd1;
  localparam logic [1:0] ST_REFUSED = 2'd2;

  function automatic logic writes(op_kind_t kind);
    return (kind == OP_LEARN) | (kind == OP_ADD) | (kind == OP_DELETE) | (kind == OP_AGE);
  endfunction

  // CLEARING SWEEP
  logic       clearing;
  logic [8:0] clear_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 9'd1;
      if (clear_index == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  assign fdb_ready = ~clearing;

  // REQUEST HOLDING
  // Each source has one holding register with its hashes, so the arbiter starts from flops.
  logic [8:0] lk_hash0;
  logic [8:0] lk_hash1;
  logic [8:0] ln_hash0;
  logic [8:0] ln_hash1;
  logic [8:0] cmd_hash0;
  logic [8:0] cmd_hash1;

  fdb_hash u_lk_hash (
    .mac (lk_mac),
    .h0  (lk_hash0),
    .h1  (lk_hash1)
  );

  fdb_hash u_ln_hash (
    .mac (ln_mac),
    .h0  (ln_hash0),
    .h1  (ln_hash1)
  );

  fdb_hash u_cmd_hash (
    .mac (cmd_mac),
    .h0  (cmd_hash0),
    .h1  (cmd_hash1)
  );

  logic lk_held;
  logic ln_held;
  logic cmd_held;
  op_t  lk_op;
  op_t  ln_op;
  op_t  cmd_op_held;
  logic cmd_flight;
  logic grant_lk;
  logic grant_ln;
  logic grant_cmd;
  logic cmd_accept;
  logic cmd_known;

  assign lk_ready   = ~lk_held | grant_lk;
  assign ln_ready   = ~ln_held | grant_ln;
  assign cmd_busy   = cmd_held | cmd_flight;
  assign cmd_accept = cmd_valid & ~cmd_busy;
  assign cmd_known  = cmd_op != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_held <= 1'b0;
      lk_op   <= '0;
    end else if (lk_valid & lk_ready) begin
      lk_held    <= 1'b1;
      lk_op.kind <= OP_LOOKUP;
      lk_op.mac  <= lk_mac;
      lk_op.port <= lk_port;
      lk_op.h0   <= lk_hash0;
      lk_op.h1   <= lk_hash1;
      lk_op.way  <= 1'b0;
    end else if (grant_lk) begin
      lk_held <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_held <= 1'b0;
      ln_op   <= '0;
    end else if (ln_valid & ln_ready) begin
      ln_held    <= 1'b1;
      ln_op.kind <= OP_LEARN;
      ln_op.mac  <= ln_mac;
      ln_op.port <= ln_port;
      ln_op.h0   <= ln_hash0;
      ln_op.h1   <= ln_hash1;
      ln_op.way  <= 1'b0;
    end else if (grant_ln) begin
      ln_held <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_held    <= 1'b0;
      cmd_op_held <= '0;
    end else if (cmd_accept & cmd_known & fdb_ready) begin
      cmd_held         <= 1'b1;
      cmd_op_held.mac  <= cmd_mac;
      cmd_op_held.port <= cmd_port;
      cmd_op_held.way  <= cmd_way;
      case (cmd_op)
        CMD_ADD: begin
          cmd_op_held.kind <= OP_ADD;
          cmd_op_held.h0   <= cmd_hash0;
          cmd_op_held.h1   <= cmd_hash1;
        end
        CMD_DELETE: begin
          cmd_op_held.kind <= OP_DELETE;
          cmd_op_held.h0   <= cmd_hash0;
          cmd_op_held.h1   <= cmd_hash1;
        end
        default: begin
          cmd_op_held.kind <= OP_READ;
          cmd_op_held.h0   <= cmd_index;
          cmd_op_held.h1   <= cmd_index;
        end
      endcase
    end else if (grant_cmd) begin
      cmd_held <= 1'b0;
    end
  end

  // AGING TICKS
  logic [9:0]  prescale;
  logic [23:0] period_count;
  logic        tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale     <= '0;
      period_count <= '0;
      tick         <= 1'b0;
    end else begin
      tick <= 1'b0;
      if (age_period == 24'd0 || age_restart || clearing) begin
        prescale     <= '0;
        period_count <= '0;
      end else begin
        prescale <= prescale + 10'd1;
        if (prescale == 10'd1023) begin
          if (period_count >= age_period - 24'd1) begin
            period_count <= '0;
            tick         <= 1'b1;
          end else begin
            period_count <= period_count + 24'd1;
          end
        end
      end
    end
  end

  // ARBITER
  op_t        stage [1:3];
  logic       slot_busy;
  logic       age_needs_write;
  op_t        cand;
  logic       cand_valid;
  logic       hazard;
  logic       issue;
  logic       issue_age;
  logic       sweeping;
  logic       tick_pending;
  logic [8:0] sweep_index;

  // The write of the op in stage 3 owns the memories this cycle. An aging op writes only
  // where a way holds a valid dynamic entry, so its slot is freed otherwise.
  assign age_needs_write = (way0_dout[63] & ~way0_dout[62]) | (way1_dout[63] & ~way1_dout[62]);
  assign slot_busy = (stage[3].kind == OP_LEARN) | (stage[3].kind == OP_ADD) |
                     (stage[3].kind == OP_DELETE) | ((stage[3].kind == OP_AGE) & age_needs_write);

  always_comb begin
    cand       = cmd_op_held;
    cand_valid = cmd_held;
    if (lk_held) begin
      cand       = lk_op;
      cand_valid = 1'b1;
    end else if (ln_held) begin
      cand       = ln_op;
      cand_valid = 1'b1;
    end
  end

  // A read issued within two cycles after a write-type op would miss that op's write, so
  // lookups, learns and commands wait for it. The sweep does not wait, see the cancel below.
  always_comb begin
    hazard = 1'b0;
    for (int s = 1; s <= 2; s++) begin
      if (writes(stage[s].kind) && (cand.h0 == stage[s].h0 || cand.h1 == stage[s].h1)) begin
        hazard = 1'b1;
      end
    end
  end

  assign issue     = fdb_ready & cand_valid & ~slot_busy & ~hazard;
  assign issue_age = fdb_ready & ~cand_valid & ~slot_busy & sweeping;
  assign grant_lk  = issue & lk_held;
  assign grant_ln  = issue & ~lk_held & ln_held;
  assign grant_cmd = issue & ~lk_held & ~ln_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping     <= 1'b0;
      tick_pending <= 1'b0;
      sweep_index  <= '0;
    end else begin
      if (issue_age) begin
        sweep_index <= sweep_index + 9'd1;
      end
      if (issue_age && sweep_index == 9'd511) begin
        sweeping     <= tick_pending | tick;
        tick_pending <= 1'b0;
      end else if (tick) begin
        if (sweeping) begin
          tick_pending <= 1'b1;
        end else begin
          sweeping <= 1'b1;
        end
      end
    end
  end

  op_t age_op;

  always_comb begin
    age_op      = '0;
    age_op.kind = OP_AGE;
    age_op.h0   = sweep_index;
    age_op.h1   = sweep_index;
  end

  // PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage[1] <= '0;
      stage[2] <= '0;
      stage[3] <= '0;
    end else begin
      if (issue) begin
        stage[1] <= cand;
      end else if (issue_age) begin
        stage[1] <= age_op;
      end else begin
        stage[1].kind <= OP_NONE;
      end
      stage[2] <= stage[1];
      stage[3] <= stage[2];
    end
  end

  // COMPARE AND MODIFY
  // Stage 3 meets the DOUT registers of both ways.
  op_t         p3;
  logic        valid0;
  logic        valid1;
  logic        static0;
  logic        static1;
  logic [1:0]  age0;
  logic [1:0]  age1;
  logic        match0;
  logic        match1;
  logic        cancel0;
  logic        cancel1;
  logic        write0;
  logic        write1;
  logic [63:0] entry_new;
  logic [63:0] entry0;
  logic [63:0] entry1;
  logic [8:0]  last_addr0;
  logic [8:0]  last_addr1;
  logic        last_write0;
  logic        last_write1;

  assign p3      = stage[3];
  assign valid0  = way0_dout[63];
  assign valid1  = way1_dout[63];
  assign static0 = way0_dout[62];
  assign static1 = way1_dout[62];
  assign age0    = way0_dout[61:60];
  assign age1    = way1_dout[61:60];
  assign match0  = valid0 & (way0_dout[47:0] == p3.mac);
  assign match1  = valid1 & (way1_dout[47:0] == p3.mac);

  // A write to the swept index between the sweep's read and its write-back is newer
  // than what the sweep read, so the sweep leaves that way alone.
  assign cancel0 = (way0_wen & (way0_addr == p3.h0)) | (last_write0 & (last_addr0 == p3.h0));
  assign cancel1 = (way1_wen & (way1_addr == p3.h1)) | (last_write1 & (last_addr1 == p3.h1));

  always_comb begin
    write0    = 1'b0;
    write1    = 1'b0;
    entry_new = {1'b1, 1'b0, 2'b00, p3.port, 9'b0, p3.mac};
    case (p3.kind)
      OP_LEARN: begin
        write0 = match0 ? ~static0 : (~match1 & ~valid0);
        write1 = ~match0 & (match1 ? ~static1 : (valid0 & ~valid1));
      end
      OP_ADD: begin
        entry_new[62] = 1'b1;
        write0 = match0 | (~match1 & ~valid0);
        write1 = ~match0 & (match1 | (valid0 & ~valid1));
      end
      OP_DELETE: begin
        write0 = match0;
        write1 = match1;
      end
      OP_AGE: begin
        write0 = valid0 & ~static0 & ~cancel0;
        write1 = valid1 & ~static1 & ~cancel1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    entry0 = entry_new;
    entry1 = entry_new;
    // A removed entry keeps its fields with valid cleared, so a table read shows what was there.
    if (p3.kind == OP_AGE) begin
      entry0 = (age0 == 2'd3) ? {1'b0, way0_dout[62:0]} : {way0_dout[63:62], age0 + 2'd1, way0_dout[59:0]};
      entry1 = (age1 == 2'd3) ? {1'b0, way1_dout[62:0]} : {way1_dout[63:62], age1 + 2'd1, way1_dout[59:0]};
    end
    if (p3.kind == OP_DELETE) begin
      entry0 = {1'b0, way0_dout[62:0]};
      entry1 = {1'b0, way1_dout[62:0]};
    end
  end

  // MEMORY PORTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way0_men  <= 1'b0;
      way0_wen  <= 1'b0;
      way0_ren  <= 1'b0;
      way0_addr <= '0;
      way0_din  <= '0;
      way1_men  <= 1'b0;
      way1_wen  <= 1'b0;
      way1_ren  <= 1'b0;
      way1_addr <= '0;
      way1_din  <= '0;
    end else begin
      way0_men <= 1'b0;
      way0_wen <= 1'b0;
      way0_ren <= 1'b0;
      way1_men <= 1'b0;
      way1_wen <= 1'b0;
      way1_ren <= 1'b0;
      if (clearing) begin
        way0_men  <= 1'b1;
        way0_wen  <= 1'b1;
        way0_addr <= clear_index;
        way0_din  <= '0;
        way1_men  <= 1'b1;
        way1_wen  <= 1'b1;
        way1_addr <= clear_index;
        way1_din  <= '0;
      end else if (write0 | write1) begin
        way0_men  <= write0;
        way0_wen  <= write0;
        way0_addr <= p3.h0;
        way0_din  <= entry0;
        way1_men  <= write1;
        way1_wen  <= write1;
        way1_addr <= p3.h1;
        way1_din  <= entry1;
      end else if (issue | issue_age) begin
        way0_men  <= 1'b1;
        way0_ren  <= 1'b1;
        way0_addr <= issue ? cand.h0 : sweep_index;
        way1_men  <= 1'b1;
        way1_ren  <= 1'b1;
        way1_addr <= issue ? cand.h1 : sweep_index;
      end
    end
  end

  // Writes of the cycle before, for the cancel check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write0 <= 1'b0;
      last_write1 <= 1'b0;
      last_addr0  <= '0;
      last_addr1  <= '0;
    end else begin
      last_write0 <= way0_wen;
      last_write1 <= way1_wen;
      last_addr0  <= way0_addr;
      last_addr1  <= way1_addr;
    end
  end

  // RESULTS
  logic [63:57] read_head;
  logic [47:0]  read_mac;

  assign read_head = p3.way ? way1_dout[63:57] : way0_dout[63:57];
  assign read_mac  = p3.way ? way1_dout[47:0] : way0_dout[47:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lkr_valid <= 1'b0;
      lkr_port  <= '0;
      lkr_hit   <= 1'b0;
      lkr_dest  <= '0;
    end else begin
      lkr_valid <= p3.kind == OP_LOOKUP;
      lkr_port  <= p3.port;
      lkr_hit   <= match0 | match1;
      lkr_dest  <= match0 ? way0_dout[59:57] : way1_dout[59:57];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_flight    <= 1'b0;
      cmd_status    <= ST_DONE;
      cmd_rd_valid  <= 1'b0;
      cmd_rd_static <= 1'b0;
      cmd_rd_age    <= '0;
      cmd_rd_port   <= '0;
      cmd_rd_mac    <= '0;
    end else begin
      if (grant_cmd) begin
        cmd_flight <= 1'b1;
      end else if (p3.kind == OP_ADD || p3.kind == OP_DELETE || p3.kind == OP_READ) begin
        cmd_flight <= 1'b0;
      end
      if (cmd_accept & cmd_known & ~fdb_ready) begin
        cmd_status <= ST_REFUSED;
      end
      case (p3.kind)
        OP_ADD, OP_DELETE: begin
          cmd_status <= (write0 | write1) ? ST_DONE : ST_MISS;
        end
        OP_READ: begin
          cmd_status    <= ST_DONE;
          cmd_rd_valid  <= read_head[63];
          cmd_rd_static <= read_head[62];
          cmd_rd_age    <= read_head[61:60];
          cmd_rd_port   <= read_head[59:57];
          cmd_rd_mac    <= read_mac;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
