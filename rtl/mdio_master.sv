// Clause 22 MDIO master with MDC at the core clock divided by 48.
module mdio_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [4:0]  cmd_phy,
  input  logic [4:0]  cmd_reg,
  input  logic [15:0] cmd_wdata,
  output logic        busy,
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // Bit slot timing in core cycles: MDC low for the first 24, high for the
  // last 24, MDIO changed 12 cycles into the low half. Each register moves on
  // the edge after the phase that is decoded.
  localparam logic [5:0] SLOT_LAST  = 6'd47;
  localparam logic [5:0] DRIVE_AT   = 6'd11;
  localparam logic [5:0] RISE_AT    = 6'd23;

  // Slots 0-31 preamble, 32-45 header, 46-47 turnaround, 48-63 data. Slot
  // 64 keeps MDC low and only hands MDIO back to the master.
  localparam logic [6:0] FIRST_TA   = 7'd46;
  localparam logic [6:0] FIRST_DATA = 7'd48;
  localparam logic [6:0] END_SLOT   = 7'd64;

  logic        mdio_sync;
  logic [5:0]  phase;
  logic [6:0]  slot;
  logic [31:0] frame;
  logic        reading;

  sync_cell u_mdio_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mdio_in),
    .q     (mdio_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      phase    <= '0;
      slot     <= '0;
      frame    <= '0;
      reading  <= 1'b0;
      rdata    <= '0;
      mdc      <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe  <= 1'b1;
    end else if (!busy) begin
      mdc      <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe  <= 1'b1;
      if (cmd_valid) begin
        busy    <= 1'b1;
        phase   <= '0;
        slot    <= '0;
        reading <= ~cmd_write;
        frame   <= {2'b01, cmd_write ? 2'b01 : 2'b10, cmd_phy, cmd_reg,
                    cmd_write ? 2'b10 : 2'b00, cmd_write ? cmd_wdata : 16'h0000};
      end
    end else begin
      phase <= (phase == SLOT_LAST) ? 6'd0 : phase + 6'd1;
      if (phase == SLOT_LAST) begin
        slot <= slot + 7'd1;
      end

      // MDIO
      if (phase == DRIVE_AT) begin
        if (slot == END_SLOT) begin
          busy     <= 1'b0;
          mdio_out <= 1'b1;
          mdio_oe  <= 1'b1;
        end else if (slot < 7'd32) begin
          mdio_out <= 1'b1;
          mdio_oe  <= 1'b1;
        end else begin
          mdio_out <= frame[31];
          mdio_oe  <= ~(reading && slot >= FIRST_TA);
          frame    <= {frame[30:0], 1'b0};
        end
      end

      // MDC AND READ DATA
      if (phase == RISE_AT && slot != END_SLOT) begin
        mdc <= 1'b1;
        if (reading && slot >= FIRST_DATA) begin
          rdata <= {rdata[14:0], mdio_sync};
        end
      end else if (phase == SLOT_LAST) begin
        mdc <= 1'b0;
      end
    end
  end

  // OUTPUT HOLD
  // The constraints give MDC and MDIO four clk cycles to reach their pads (a multicycle path), which holds only if neither changes twice within four cycles.
  a_mdc_holds: assert property (
    @(posedge clk) disable iff (!rst_n)
      !(mdc != $past(mdc)
        && ($past(mdc) != $past(mdc, 2) || $past(mdc, 2) != $past(mdc, 3) || $past(mdc, 3) != $past(mdc, 4)))
  ) else $error("mdio_master: MDC changed twice within four cycles");

  a_mdio_holds: assert property (
    @(posedge clk) disable iff (!rst_n)
      !({mdio_out, mdio_oe} != $past({mdio_out, mdio_oe})
        && ($past({mdio_out, mdio_oe}) != $past({mdio_out, mdio_oe}, 2)
            || $past({mdio_out, mdio_oe}, 2) != $past({mdio_out, mdio_oe}, 3)
            || $past({mdio_out, mdio_oe}, 3) != $past({mdio_out, mdio_oe}, 4)))
  ) else $error("mdio_master: MDIO changed twice within four cycles");

endmodule
