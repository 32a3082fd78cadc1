tests/models/kit_cells.sv
rtl/pktbuf_pkg.sv
rtl/sync_cell.sv
rtl/rst_sync.sv
rtl/fcs_crc.sv
rtl/cdc_word.sv
rtl/mac_rx.sv
rtl/mac_tx.sv
rtl/rmii_mac.sv
tests/unit/mac/tb_rmii_mac.sv
