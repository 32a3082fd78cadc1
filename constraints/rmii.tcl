set rmii_inputs [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}]
set rmii_outputs [get_ports {rmii_txd[*] rmii_tx_en[*]}]

# FUNCTIONAL TIMING
# Inputs are stable from 10 ns after a ref_clk edge to 2 ns after the next one, and outputs must be valid 12 ns after the edge.
if {$pktbuf_mode ne "shift"} {
  set_input_delay -clock ref_clk -max 10.0 $rmii_inputs
  set_input_delay -clock ref_clk -min 2.0 $rmii_inputs
  set_output_delay -clock ref_clk -max 8.0 $rmii_outputs
  set_output_delay -clock ref_clk -min 0.0 $rmii_outputs
}

# SCAN SHIFT
# Chain k enters on rmii_rxd[2k] and leaves on rmii_txd[2k], and the tester times every RMII pin against clk.
if {$pktbuf_mode eq "shift"} {
  set_input_delay -clock clk -max 10.0 $rmii_inputs
  set_input_delay -clock clk -min 2.0 $rmii_inputs
  set_output_delay -clock clk -max 8.0 $rmii_outputs
  set_output_delay -clock clk -min 0.0 $rmii_outputs
}
