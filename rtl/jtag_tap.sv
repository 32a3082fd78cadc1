// IEEE 1149.1 test access port with IDCODE, SCAN and the memory BIST registers.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,

  output logic        test_mode,
  output logic        mbist_run,
  input  logic        mbist_done,       // core domain
  input  logic        mbist_busy,       // core domain
  input  logic [12:0] mbist_fail        // core domain, stable while done
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1B0A_5001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN         = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        test_mode_q;
  logic        done_sync;
  logic        busy_sync;
  logic        busy_shown;
  logic [12:0] fail_qualified;

  // STATUS FROM THE CORE
  sync_cell u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  sync_cell u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  // The engine raises done two clk cycles before busy falls, so done is never synchronized later than busy's
  // fall. Busy is shown only while done is not, so a capture reads busy, done or neither, each from the status a
  // couple of TCK edges before it, whatever pause in TCK came before.
  assign busy_shown = busy_sync & ~done_sync;

  // The fail bits are only read while the synchronized done says they hold.
  assign fail_qualified = done_sync ? mbist_fail : '0;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_IDCODE;
      ir          <= IR_IDCODE;
      test_mode_q <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir          <= IR_IDCODE;
          test_mode_q <= 1'b0;
        end
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: begin
          ir          <= ir_shift;
          test_mode_q <= (ir_shift == IR_SCAN);
        end
        default: ;
      endcase
    end
  end

  ctrl_buf u_test_mode_buf (
    .a (test_mode_q),
    .y (test_mode)
  );

  // DATA REGISTERS
  // One shift register serves every data register; tdi enters at the top
  // bit of the selected length.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_RUN:    dr_shift <= {31'b0, mbist_run};
        IR_MBIST_STATUS: dr_shift <= {16'b0, 1'b0, busy_shown, done_sync, fail_qualified};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[15:0] <= {tdi, dr_shift[15:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_RUN) begin
      mbist_run <= dr_shift[0];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_oe <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_oe <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
