// Chip top: the pad ring around the switch core.
module pktbuf #(
  parameter int NUM_CLASSES = 2
) (
  input wire clk,
  input wire ref_clk,
  input wire tck,
  input wire rst_n,
  input wire trst_n,
  input wire tms,
  input wire tdi,
  output wire tdo,
  input wire [15:0] rmii_rxd,
  input wire [7:0] rmii_crs_dv,
  input wire [7:0] rmii_rx_er,
  output wire [15:0] rmii_txd,
  output wire [7:0] rmii_tx_en,
  input wire spi_sck,
  input wire spi_cs_n,
  input wire spi_mosi,
  output wire spi_miso,
  output wire mdc,
  inout wire mdio,
  input wire scan_en
);

  // CORE SIDE OF THE PADS
  wire clk_core;
  wire ref_clk_core;
  wire tck_core;
  wire rst_n_core;
  wire trst_n_core;
  wire tms_core;
  wire tdi_core;
  wire tdo_core;
  wire tdo_oe;
  wire [15:0] rmii_rxd_core;
  wire [7:0] rmii_crs_dv_core;
  wire [7:0] rmii_rx_er_core;
  wire [15:0] rmii_txd_core;
  wire [7:0] rmii_tx_en_core;
  wire spi_sck_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire spi_miso_core;
  wire spi_miso_oe;
  wire mdc_core;
  wire mdio_out;
  wire mdio_oe;
  wire mdio_in;
  wire scan_en_core;

  pktbuf_core #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_core (
    .clk(clk_core),
    .ref_clk(ref_clk_core),
    .tck(tck_core),
    .rst_n(rst_n_core),
    .trst_n(trst_n_core),
    .tms(tms_core),
    .tdi(tdi_core),
    .tdo(tdo_core),
    .tdo_oe(tdo_oe),
    .rmii_rxd(rmii_rxd_core),
    .rmii_crs_dv(rmii_crs_dv_core),
    .rmii_rx_er(rmii_rx_er_core),
    .rmii_txd(rmii_txd_core),
    .rmii_tx_en(rmii_tx_en_core),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .spi_miso_oe(spi_miso_oe),
    .mdc(mdc_core),
    .mdio_out(mdio_out),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in),
    .scan_en(scan_en_core)
  );

  // CLOCK, RESET AND TEST PADS
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn u_pad_ref_clk (.pad(ref_clk), .p2c(ref_clk_core));
  sg13g2_IOPadIn u_pad_tck (.pad(tck), .p2c(tck_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_trst_n (.pad(trst_n), .p2c(trst_n_core));
  sg13g2_IOPadIn u_pad_tms (.pad(tms), .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi (.pad(tdi), .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadTriOut4mA u_pad_tdo (.pad(tdo), .c2p(tdo_core), .c2p_en(tdo_oe));

  // RMII PADS
  sg13g2_IOPadIn u_pad_rmii_rxd_0 (.pad(rmii_rxd[0]), .p2c(rmii_rxd_core[0]));
  sg13g2_IOPadIn u_pad_rmii_rxd_1 (.pad(rmii_rxd[1]), .p2c(rmii_rxd_core[1]));
  sg13g2_IOPadIn u_pad_rmii_rxd_2 (.pad(rmii_rxd[2]), .p2c(rmii_rxd_core[2]));
  sg13g2_IOPadIn u_pad_rmii_rxd_3 (.pad(rmii_rxd[3]), .p2c(rmii_rxd_core[3]));
  sg13g2_IOPadIn u_pad_rmii_rxd_4 (.pad(rmii_rxd[4]), .p2c(rmii_rxd_core[4]));
  sg13g2_IOPadIn u_pad_rmii_rxd_5 (.pad(rmii_rxd[5]), .p2c(rmii_rxd_core[5]));
  sg13g2_IOPadIn u_pad_rmii_rxd_6 (.pad(rmii_rxd[6]), .p2c(rmii_rxd_core[6]));
  sg13g2_IOPadIn u_pad_rmii_rxd_7 (.pad(rmii_rxd[7]), .p2c(rmii_rxd_core[7]));
  sg13g2_IOPadIn u_pad_rmii_rxd_8 (.pad(rmii_rxd[8]), .p2c(rmii_rxd_core[8]));
  sg13g2_IOPadIn u_pad_rmii_rxd_9 (.pad(rmii_rxd[9]), .p2c(rmii_rxd_core[9]));
  sg13g2_IOPadIn u_pad_rmii_rxd_10 (.pad(rmii_rxd[10]), .p2c(rmii_rxd_core[10]));
  sg13g2_IOPadIn u_pad_rmii_rxd_11 (.pad(rmii_rxd[11]), .p2c(rmii_rxd_core[11]));
  sg13g2_IOPadIn u_pad_rmii_rxd_12 (.pad(rmii_rxd[12]), .p2c(rmii_rxd_core[12]));
  sg13g2_IOPadIn u_pad_rmii_rxd_13 (.pad(rmii_rxd[13]), .p2c(rmii_rxd_core[13]));
  sg13g2_IOPadIn u_pad_rmii_rxd_14 (.pad(rmii_rxd[14]), .p2c(rmii_rxd_core[14]));
  sg13g2_IOPadIn u_pad_rmii_rxd_15 (.pad(rmii_rxd[15]), .p2c(rmii_rxd_core[15]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv_0 (.pad(rmii_crs_dv[0]), .p2c(rmii_crs_dv_core[0]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv_1 (.pad(rmii_crs_dv[1]), .p2c(rmii_crs_dv_core[1]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv_2 (.pad(rmii_crs_dv[2]), .p2c(rmii_crs_dv_core[2]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv_3 (.pad(rmii_crs_dv[3]), .p2c(rmii_crs_dv_core[3]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv_4 (.pad(rmii_crs_dv[4]), .p2c(rmii_crs_dv_core[4]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv_5 (.pad(rmii_crs_dv[5]), .p2c(rmii_crs_dv_core[5]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv_6 (.pad(rmii_crs_dv[6]), .p2c(rmii_crs_dv_core[6]));
  sg13g2_IOPadIn u_pad_rmii_crs_dv_7 (.pad(rmii_crs_dv[7]), .p2c(rmii_crs_dv_core[7]));
  sg13g2_IOPadIn u_pad_rmii_rx_er_0 (.pad(rmii_rx_er[0]), .p2c(rmii_rx_er_core[0]));
  sg13g2_IOPadIn u_pad_rmii_rx_er_1 (.pad(rmii_rx_er[1]), .p2c(rmii_rx_er_core[1]));
  sg13g2_IOPadIn u_pad_rmii_rx_er_2 (.pad(rmii_rx_er[2]), .p2c(rmii_rx_er_core[2]));
  sg13g2_IOPadIn u_pad_rmii_rx_er_3 (.pad(rmii_rx_er[3]), .p2c(rmii_rx_er_core[3]));
  sg13g2_IOPadIn u_pad_rmii_rx_er_4 (.pad(rmii_rx_er[4]), .p2c(rmii_rx_er_core[4]));
  sg13g2_IOPadIn u_pad_rmii_rx_er_5 (.pad(rmii_rx_er[5]), .p2c(rmii_rx_er_core[5]));
  sg13g2_IOPadIn u_pad_rmii_rx_er_6 (.pad(rmii_rx_er[6]), .p2c(rmii_rx_er_core[6]));
  sg13g2_IOPadIn u_pad_rmii_rx_er_7 (.pad(rmii_rx_er[7]), .p2c(rmii_rx_er_core[7]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_0 (.pad(rmii_txd[0]), .c2p(rmii_txd_core[0]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_1 (.pad(rmii_txd[1]), .c2p(rmii_txd_core[1]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_2 (.pad(rmii_txd[2]), .c2p(rmii_txd_core[2]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_3 (.pad(rmii_txd[3]), .c2p(rmii_txd_core[3]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_4 (.pad(rmii_txd[4]), .c2p(rmii_txd_core[4]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_5 (.pad(rmii_txd[5]), .c2p(rmii_txd_core[5]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_6 (.pad(rmii_txd[6]), .c2p(rmii_txd_core[6]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_7 (.pad(rmii_txd[7]), .c2p(rmii_txd_core[7]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_8 (.pad(rmii_txd[8]), .c2p(rmii_txd_core[8]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_9 (.pad(rmii_txd[9]), .c2p(rmii_txd_core[9]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_10 (.pad(rmii_txd[10]), .c2p(rmii_txd_core[10]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_11 (.pad(rmii_txd[11]), .c2p(rmii_txd_core[11]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_12 (.pad(rmii_txd[12]), .c2p(rmii_txd_core[12]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_13 (.pad(rmii_txd[13]), .c2p(rmii_txd_core[13]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_14 (.pad(rmii_txd[14]), .c2p(rmii_txd_core[14]));
  sg13g2_IOPadOut16mA u_pad_rmii_txd_15 (.pad(rmii_txd[15]), .c2p(rmii_txd_core[15]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en_0 (.pad(rmii_tx_en[0]), .c2p(rmii_tx_en_core[0]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en_1 (.pad(rmii_tx_en[1]), .c2p(rmii_tx_en_core[1]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en_2 (.pad(rmii_tx_en[2]), .c2p(rmii_tx_en_core[2]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en_3 (.pad(rmii_tx_en[3]), .c2p(rmii_tx_en_core[3]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en_4 (.pad(rmii_tx_en[4]), .c2p(rmii_tx_en_core[4]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en_5 (.pad(rmii_tx_en[5]), .c2p(rmii_tx_en_core[5]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en_6 (.pad(rmii_tx_en[6]), .c2p(rmii_tx_en_core[6]));
  sg13g2_IOPadOut16mA u_pad_rmii_tx_en_7 (.pad(rmii_tx_en[7]), .c2p(rmii_tx_en_core[7]));

  // SPI AND MDIO PADS
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadTriOut4mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(spi_miso_oe));
  sg13g2_IOPadOut4mA u_pad_mdc (.pad(mdc), .c2p(mdc_core));
  sg13g2_IOPadInOut4mA u_pad_mdio (.pad(mdio), .c2p(mdio_out), .c2p_en(mdio_oe), .p2c(mdio_in));

  // SUPPLY PADS
  // The supply pins of every pad are joined by the layout's global connections, so the supply pads have no RTL nets.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

endmodule
