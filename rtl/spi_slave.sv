// SPI mode 0 slave that turns command, address and data bytes into register bus cycles.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_oe,

  output logic        reg_wr,
  output logic        reg_rd,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  logic        sck_sync;
  logic        selected;
  logic        mosi_sync;
  logic        sck_prev;
  logic        sck_rise;
  logic        sck_fall;

  logic [5:0]  bit_count;
  logic [30:0] rx_shift;
  logic [31:0] rx_next;
  logic        is_write;
  logic        is_read;
  logic        read_capture;
  logic [31:0] tx_shift;

  // PAD SYNCHRONIZERS
  // Chip select is synchronized inverted, so that the reset value of the
  // synchronizer means deselected.
  sync_cell u_sck_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sck),
    .q     (sck_sync)
  );

  sync_cell u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~spi_cs_n),
    .q     (selected)
  );

  sync_cell u_mosi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_prev <= 1'b0;
    end else begin
      sck_prev <= sck_sync;
    end
  end

  assign sck_rise = selected & sck_sync & ~sck_prev;
  assign sck_fall = selected & ~sck_sync & sck_prev;
  assign rx_next  = {rx_shift, mosi_sync};

  // RECEIVE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      rx_shift  <= '0;
      is_write  <= 1'b0;
      is_read   <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
      reg_wr    <= 1'b0;
      reg_rd    <= 1'b0;
    end else begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;

      if (!selected) begin
        bit_count <= '0;
        is_write  <= 1'b0;
        is_read   <= 1'b0;
      end else if (sck_rise) begin
        rx_shift <= rx_next[30:0];
        if (bit_count != 6'd63) begin
          bit_count <= bit_count + 6'd1;
        end

        case (bit_count)
          6'd7: begin
            is_write <= (rx_next[7:0] == CMD_WRITE);
            is_read  <= (rx_next[7:0] == CMD_READ);
          end
          6'd23: begin
            reg_addr <= rx_next[15:0];
            reg_rd   <= is_read;
          end
          6'd55: begin
            reg_wdata <= rx_next;
            reg_wr    <= is_write;
          end
          default: ;
        endcase
      end
    end
  end

  // TRANSMIT
  // Read data arrives the cycle after reg_rd and is loaded well before the
  // 24th falling edge of SCK. The enable is registered beside the data, so a
  // deselect changes both on one edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
      tx_shift     <= '0;
      spi_miso     <= 1'b0;
      spi_miso_oe  <= 1'b0;
    end else begin
      read_capture <= reg_rd;
      spi_miso_oe  <= selected;

      if (!selected) begin
        spi_miso <= 1'b0;
      end else if (read_capture) begin
        tx_shift <= reg_rdata;
      end else if (sck_fall) begin
        if (is_read && bit_count >= 6'd24 && bit_count <= 6'd55) begin
          spi_miso <= tx_shift[31];
          tx_shift <= {tx_shift[30:0], 1'b0};
        end else begin
          spi_miso <= 1'b0;
        end
      end
    end
  end

  // OUTPUT HOLD
  // The constraints give MISO two clk cycles to reach the pad (a multicycle path), which holds only if it does not change again sooner. The check asks for four cycles.
  a_miso_holds: assert property (
    @(posedge clk) disable iff (!rst_n)
      !({spi_miso, spi_miso_oe} != $past({spi_miso, spi_miso_oe})
        && ($past({spi_miso, spi_miso_oe}) != $past({spi_miso, spi_miso_oe}, 2)
            || $past({spi_miso, spi_miso_oe}, 2) != $past({spi_miso, spi_miso_oe}, 3)
            || $past({spi_miso, spi_miso_oe}, 3) != $past({spi_miso, spi_miso_oe}, 4)))
  ) else $error("spi_slave: MISO changed twice within four cycles");

endmodule
