// RMII transmitter that sends preamble, word data, a fresh FCS and the interframe gap.
module mac_tx
  import pktbuf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       word_valid,
  input  tx_word_t   word,
  output logic       word_take,
  output logic [1:0] txd,
  output logic       tx_en,
  output logic       frame_sent
);

  localparam logic [5:0] PREAMBLE_DIBITS = 6'd30;  // 31 dibits after the one sent from IDLE
  localparam logic [5:0] FCS_DIBITS = 6'd15;       // 16 dibits
  localparam logic [5:0] GAP_DIBITS = 6'd47;       // 48 cycles with TX_EN low

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } state_t;

  state_t      state;
  logic [5:0]  count;
  logic [63:0] shift_data;
  logic        shift_eof;
  logic        fcs_invert;
  logic        count_done;
  logic        start;
  logic        discard;
  logic        first_load;
  logic        next_load;
  logic        next_missing;
  logic        shift_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] crc;                 // only the low dibit is read
  /* verilator lint_on UNUSEDSIGNAL */
  logic        crc_enable;
  logic [1:0]  crc_dibit;

  // WORD HANDLING
  // The first word stays in the crossing through the preamble and moves to the shift
  // register with the SFD. Each take lets the crossing fetch the next word while this one shifts.
  assign count_done = (count == 6'd0);
  assign start = (state == IDLE) && word_valid && word.sof;
  assign discard = (state == IDLE) && word_valid && !word.sof;
  assign first_load = (state == PREAMBLE) && count_done;
  assign next_load = (state == DATA) && count_done && !shift_eof && word_valid && !word.sof;
  assign next_missing = (state == DATA) && count_done && !shift_eof && !next_load;
  assign shift_load = first_load || next_load;
  assign word_take = discard || shift_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_data <= '0;
      shift_eof <= 1'b0;
    end else if (shift_load) begin
      shift_data <= word.data;
      shift_eof <= word.eof;
    end else begin
      shift_data <= {2'b00, shift_data[63:2]};
    end
  end

  // SEQUENCE
  // Reset enters the gap, so a frame cut by a port reset is followed by a full gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= GAP;
      count <= GAP_DIBITS;
      fcs_invert <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREAMBLE;
            count <= PREAMBLE_DIBITS;
            fcs_invert <= 1'b0;
          end
        end
        PREAMBLE: begin
          if (count_done) begin
            state <= DATA;
            count <= {1'b0, word.nbytes_m1, 2'b11};
          end else begin
            count <= count - 6'd1;
          end
        end
        DATA: begin
          if (!count_done) begin
            count <= count - 6'd1;
          end else if (next_load) begin
            count <= {1'b0, word.nbytes_m1, 2'b11};
          end else begin
            // A missing next word or a new start of frame ends the frame with a bad FCS.
            state <= FCS;
            count <= FCS_DIBITS;
            fcs_invert <= next_missing;
          end
        end
        FCS: begin
          if (count_done) begin
            state <= GAP;
            count <= GAP_DIBITS;
          end else begin
            count <= count - 6'd1;
          end
        end
        GAP: begin
          if (count_done) begin
            state <= IDLE;
          end else begin
            count <= count - 6'd1;
          end
        end
        default: begin
          state <= GAP;
          count <= GAP_DIBITS;
        end
      endcase
    end
  end

  // FCS GENERATION
  // Feeding the register its own low dibit clears the feedback, so it shifts the FCS out.
  // Outside data and FCS the register holds its initial value.
  assign crc_enable = (state == DATA) || (state == FCS);
  assign crc_dibit = (state == FCS) ? crc[1:0] : shift_data[1:0];

  fcs_crc u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (crc_enable),
    .dibit  (crc_dibit),
    .crc    (crc)
  );

  // FRAME SENT
  // Raised while the last FCS dibit of a frame with a good FCS is at the pin. A
  // port reset in that cycle clears it, so only a whole frame is reported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= (state == FCS) && count_done && !fcs_invert;
    end
  end

  // RMII OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txd <= 2'b00;
      tx_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          txd <= start ? 2'b01 : 2'b00;
          tx_en <= start;
        end
        PREAMBLE: begin
          txd <= count_done ? 2'b11 : 2'b01;
          tx_en <= 1'b1;
        end
        DATA: begin
          txd <= shift_data[1:0];
          tx_en <= 1'b1;
        end
        FCS: begin
          txd <= fcs_invert ? crc[1:0] : ~crc[1:0];
          tx_en <= 1'b1;
        end
        default: begin
          txd <= 2'b00;
          tx_en <= 1'b0;
        end
      endcase
    end
  end

endmodule
