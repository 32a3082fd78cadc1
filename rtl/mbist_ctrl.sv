// March C- engine that tests all thirteen memories in parallel through their BIST ports.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_run,        // TCK domain
  output logic        bist_active,
  output logic        mem_lost,         // the memories were tested since reset

  output logic        bist_en_a,
  output logic        bist_en_b,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_cmp,
  output logic        bist_port_b,
  output logic        bist_clear,
  input  logic [12:0] fail,

  output logic        done,
  output logic        busy,
  output logic [12:0] fail_status
);

  // Idle cycles kept around each BIST_EN change. The collar delays the BIST
  // enables by one cycle, so three would do and four leaves a margin.
  localparam int QUIET = 4;

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    SETTLE,
    MARCH,
    QUIESCE,
    EXIT,
    DRAIN,
    LEAD
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       run_sync;
  logic       active_q;
  logic       aborting;

  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;

  logic       element_down;
  logic       next_down;
  logic       element_two_ops;
  logic       op_write;
  logic       op_data;
  logic       last_address;
  logic       last_op;

  sync_cell u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_run),
    .q     (run_sync)
  );

  ctrl_buf u_bist_mode_buf (
    .a (active_q),
    .y (bist_active)
  );

  // LOST CONTENTS
  // A test overwrites the lists and the table, so traffic stays off until the next reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_lost <= 1'b0;
    end else if (active_q) begin
      mem_lost <= 1'b1;
    end
  end

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign element_down    = (element == 3'd3) || (element == 3'd4);
  assign next_down       = (element == 3'd2) || (element == 3'd3);
  assign element_two_ops = (element != 3'd0) && (element != 3'd5);
  assign op_write        = (element == 3'd0) || second_op;

  always_comb begin
    case (element)
      3'd1:    op_data = second_op;
      3'd2:    op_data = ~second_op;
      3'd3:    op_data = second_op;
      3'd4:    op_data = ~second_op;
      default: op_data = 1'b0;
    endcase
  end

  assign last_address = element_down ? (address == 9'd0) : (address == 9'd511);
  assign last_op      = ~element_two_ops | second_op;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= '0;
      active_q    <= 1'b0;
      aborting    <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      bist_en_a   <= 1'b0;
      bist_en_b   <= 1'b0;
      bist_port_b <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_clear <= 1'b0;

      // Done is cleared only once busy has fallen, so the pair never changes both bits at once.
      if (!run_sync && state != LEAD) begin
        done <= 1'b0;
      end

      if (state != IDLE && !run_sync) begin
        aborting <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (run_sync && !done) begin
            state       <= ENTRY;
            wait_count  <= '0;
            active_q    <= 1'b1;
            aborting    <= 1'b0;
            busy        <= 1'b1;
            bist_port_b <= 1'b0;
            bist_clear  <= 1'b1;
          end
        end

        // bist_active leads BIST_EN by exactly two cycles. An abort is only
        // acted on in MARCH, so every exit takes the same path.
        ENTRY: begin
          if (wait_count == 2'd1) begin
            state      <= SETTLE;
            wait_count <= '0;
            bist_en_a  <= 1'b1;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        SETTLE: begin
          if (wait_count == 2'(QUIET - 1)) begin
            state <= MARCH;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        MARCH: begin
          if (!run_sync || (element == 3'd5 && last_address)) begin
            state      <= QUIESCE;
            wait_count <= '0;
          end
        end

        QUIESCE: begin
          if (wait_count == 2'(QUIET - 1)) begin
            wait_count <= '0;
            if (!bist_port_b && !aborting && run_sync) begin
              state       <= SETTLE;
              bist_en_a   <= 1'b0;
              bist_en_b   <= 1'b1;
              bist_port_b <= 1'b1;
            end else begin
              state     <= EXIT;
              bist_en_a <= 1'b0;
              bist_en_b <= 1'b0;
            end
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        // bist_active trails the last BIST_EN by exactly two cycles.
        EXIT: begin
          if (wait_count == 2'd1) begin
            state      <= DRAIN;
            wait_count <= '0;
            active_q   <= 1'b0;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        // The last compare reaches fail_status before done rises.
        DRAIN: begin
          if (wait_count == 2'd2) begin
            state      <= LEAD;
            wait_count <= '0;
            done       <= run_sync && !aborting;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        // Busy falls two cycles after done rises. Every crossing's delay is under one cycle, so a TCK edge that
        // samples busy clear also samples done set.
        LEAD: begin
          if (wait_count == 2'd1) begin
            state      <= IDLE;
            wait_count <= '0;
            busy       <= 1'b0;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ADDRESS AND OPERATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
    end else if (state != MARCH) begin
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
    end else if (!last_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (last_address) begin
        element <= element + 3'd1;
        address <= next_down ? 9'd511 : 9'd0;
      end else if (element_down) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  // BIST BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else if (state == MARCH && run_sync) begin
      bist_men  <= 1'b1;
      bist_wen  <= op_write;
      bist_ren  <= ~op_write;
      bist_addr <= address;
      bist_data <= op_data;
    end else begin
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
    end
  end

  // Every March C- read is checked.
  assign bist_cmp = bist_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_status <= '0;
    end else begin
      fail_status <= fail;
    end
  end

endmodule
