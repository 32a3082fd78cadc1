# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOARD DRIVERS
# MDIO is driven on the board by the PHYs' own I/O drivers into the bus load, which no standard cell models
# within its ratings. Its edge at the pin is given instead, at the slowest that the board may present.
set board_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "mdio"} {
    lappend board_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_inputs
set_input_transition 3.0 [get_ports mdio]

# BOARD LOADS
# Tri-state and bidirectional pads are characterized to 10 pF, bond metal included.
set_load 10.0 [get_ports {rmii_txd* rmii_tx_en* mdc}]
set_load 9.5 [get_ports {mdio tdo spi_miso}]
