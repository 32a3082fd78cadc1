// One RMII port with its receiver, transmitter and clock-domain crossings.
module rmii_mac
  import pktbuf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       test_mode,
  input  logic       test_rst_n,
  input  logic       port_rst,
  input  logic       port_rst_req,
  input  logic [1:0] rmii_rxd,
  input  logic       rmii_crs_dv,
  input  logic       rmii_rx_er,
  output logic [1:0] rmii_txd,
  output logic       rmii_tx_en,
  output logic       rx_valid,
  output rx_word_t   rx_word,
  input  logic       rx_take,
  output logic       tx_ready,
  input  logic       tx_load,
  input  tx_word_t   tx_word,
  output logic       tx_sent
);

  logic     port_arst_n;
  logic     mac_rst_n;     // REF_CLK side of this port
  logic     rx_ready;
  logic     rx_load;
  rx_word_t rx_out;
  logic     tx_valid;
  tx_word_t tx_in;
  logic     tx_take;
  logic     frame_sent;
  logic     sent_toggle;   // REF_CLK side, outside the port reset
  logic     sent_sync;
  logic     sent_seen;

  // REF_CLK RESET
  assign port_arst_n = ref_rst_n & !port_rst_req;

  rst_sync u_ref_rst (
    .clk        (ref_clk),
    .arst_n     (port_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_n_out  (mac_rst_n)
  );

  // RECEIVE
  mac_rx u_mac_rx (
    .clk        (ref_clk),
    .rst_n      (mac_rst_n),
    .rxd        (rmii_rxd),
    .crs_dv     (rmii_crs_dv),
    .rx_er      (rmii_rx_er),
    .word_ready (rx_ready),
    .word_load  (rx_load),
    .word       (rx_out)
  );

  cdc_word #(
    .WIDTH ($bits(rx_word_t))
  ) u_rx_cdc (
    .src_clk   (ref_clk),
    .src_rst_n (mac_rst_n),
    .src_clr   (1'b0),
    .src_load  (rx_load),
    .src_data  (rx_out),
    .src_ready (rx_ready),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_clr   (port_rst),
    .dst_valid (rx_valid),
    .dst_data  (rx_word),
    .dst_take  (rx_take)
  );

  // TRANSMIT
  cdc_word #(
    .WIDTH ($bits(tx_word_t))
  ) u_tx_cdc (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_clr   (port_rst),
    .src_load  (tx_load),
    .src_data  (tx_word),
    .src_ready (tx_ready),
    .dst_clk   (ref_clk),
    .dst_rst_n (mac_rst_n),
    .dst_clr   (1'b0),
    .dst_valid (tx_valid),
    .dst_data  (tx_in),
    .dst_take  (tx_take)
  );

  mac_tx u_mac_tx (
    .clk        (ref_clk),
    .rst_n      (mac_rst_n),
    .word_valid (tx_valid),
    .word       (tx_in),
    .word_take  (tx_take),
    .txd        (rmii_txd),
    .tx_en      (rmii_tx_en),
    .frame_sent (frame_sent)
  );

  // SENT FRAMES
  // Each whole frame at the pin flips a toggle that only rst_n clears, so a
  // port reset on either side can neither count nor lose a frame.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      sent_toggle <= 1'b0;
    end else if (frame_sent) begin
      sent_toggle <= ~sent_toggle;
    end
  end

  sync_cell u_sent_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sent_toggle),
    .q     (sent_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_seen <= 1'b0;
      tx_sent   <= 1'b0;
    end else begin
      sent_seen <= sent_sync;
      tx_sent   <= sent_sync ^ sent_seen;
    end
  end

endmodule
