// RMII receiver that delineates frames, checks the FCS and packs bytes into words.
module mac_rx
  import pktbuf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] rxd,
  input  logic       crs_dv,
  input  logic       rx_er,
  input  logic       word_ready,
  output logic       word_load,
  output rx_word_t   word
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;  // 0xC704DD7B as the reflected register holds it
  localparam logic [10:0] JABBER_LAST = 11'(MAX_FRAME);  // count before the 1523rd byte is written

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    FRAME,
    SKIP
  } state_t;

  state_t      state;
  logic [1:0]  in_data;
  logic        in_valid;
  logic        in_error;
  logic [1:0]  prev_data;
  logic        prev_valid;
  logic        prev_error;
  logic        second;        // input register holds the second dibit of a nibble
  logic        line_idle;
  logic        sfd_seen;
  logic        frame_start;
  logic        nibble_data;
  logic        frame_end;
  logic        high_nibble;   // low nibble of the current byte is held
  logic [3:0]  low_nibble;
  logic        byte_done;
  logic        feed_second;
  logic [10:0] byte_count;
  logic [63:0] word_data;
  logic        word_full;
  logic        emit;
  logic        jabber;
  logic        last_pending;
  logic        fcs_good;
  logic        frame_error;
  logic        word_lost;
  logic        len_bad;
  logic [31:0] crc;
  logic        crc_enable;

  // INPUT REGISTERS
  // The valid flags reset high so that the idle check needs two real samples of the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 2'b00;
      in_valid <= 1'b1;
      in_error <= 1'b0;
      prev_data <= 2'b00;
      prev_valid <= 1'b1;
      prev_error <= 1'b0;
    end else begin
      in_data <= rxd;
      in_valid <= crs_dv;
      in_error <= rx_er;
      prev_data <= in_data;
      prev_valid <= in_valid;
      prev_error <= in_error;
    end
  end

  // FRAME DELINEATION
  assign line_idle = !in_valid && !prev_valid;
  assign sfd_seen = (state == PREAMBLE) && in_valid && (in_data == 2'b11);
  assign frame_start = sfd_seen && !last_pending;
  assign nibble_data = (state == FRAME) && second && !line_idle;
  assign frame_end = (state == FRAME) && second && line_idle;
  assign jabber = byte_done && (byte_count == JABBER_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      second <= 1'b0;
    end else begin
      second <= !second && !sfd_seen;
      case (state)
        WAIT_IDLE: begin
          if (line_idle) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (in_valid && (in_data == 2'b01)) begin
            state <= PREAMBLE;
          end
        end
        PREAMBLE: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (sfd_seen) begin
            state <= frame_start ? FRAME : SKIP;
          end else if (in_data == 2'b10) begin
            state <= WAIT_IDLE;
          end
        end
        FRAME: begin
          if (frame_end) begin
            state <= IDLE;
          end else if (jabber) begin
            state <= SKIP;
          end
        end
        SKIP: begin
          if (second && line_idle) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  // BYTE ASSEMBLY
  assign byte_done = nibble_data && high_nibble;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_nibble <= 1'b0;
      low_nibble <= 4'h0;
      feed_second <= 1'b0;
    end else begin
      feed_second <= nibble_data;
      if (frame_start) begin
        high_nibble <= 1'b0;
      end else if (nibble_data) begin
        high_nibble <= !high_nibble;
      end
      if (nibble_data && !high_nibble) begin
        low_nibble <= {in_data, prev_data};
      end
    end
  end

  // WORD ASSEMBLY
  // A full word is held until the next byte completes, so that a frame ending on a
  // word boundary (or with dribble bits after it) still carries eof on its last word.
  assign word_full = (byte_count[2:0] == 3'd0) && (byte_count != 11'd0);
  assign emit = byte_done && word_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (byte_done && (byte_count[2:0] == 3'(i))) begin
          word_data[8*i +: 8] <= {in_data, prev_data, low_nibble};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (frame_start) begin
      byte_count <= '0;
    end else if (byte_done) begin
      byte_count <= byte_count + 11'd1;
    end
  end

  // FRAME STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending <= 1'b0;
      fcs_good <= 1'b0;
      frame_error <= 1'b0;
      word_lost <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_error <= 1'b0;
      end else if (nibble_data) begin
        frame_error <= frame_error | in_error | prev_error;
      end

      // A word the crossing cannot take is dropped and the frame is marked errored.
      if (frame_start) begin
        word_lost <= 1'b0;
      end else if (emit && !word_ready) begin
        word_lost <= 1'b1;
      end

      // Dribble bits leave a low nibble behind and fail the check.
      if (frame_end) begin
        fcs_good <= (crc == CRC_RESIDUE) && !high_nibble;
      end else if (jabber) begin
        fcs_good <= 1'b0;
      end

      // A frame without a whole byte produces no word.
      if ((frame_end && (byte_count != 11'd0)) || jabber) begin
        last_pending <= 1'b1;
      end else if (word_ready) begin
        last_pending <= 1'b0;
      end
    end
  end

  // FCS CHECK
  // The second dibit of a data nibble is fed from the delayed register one cycle after the
  // decision. A cycle without data restarts the register, and the end check reads it first.
  assign crc_enable = nibble_data || feed_second;

  fcs_crc u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (crc_enable),
    .dibit  (prev_data),
    .crc    (crc)
  );

  // WORD OUTPUT
  assign len_bad = (byte_count < 11'(MIN_FRAME)) || (byte_count > 11'(MAX_FRAME));
  assign word_load = word_ready && (emit || last_pending);

  always_comb begin
    word.sof = (byte_count <= 11'd8);
    word.eof = last_pending;
    word.nbytes_m1 = byte_count[2:0] - 3'd1;
    word.fcs_ok = last_pending && fcs_good;
    word.rx_err = last_pending && (frame_error || word_lost);
    word.len_err = last_pending && len_bad;
    word.data = word_data;
  end

endmodule
