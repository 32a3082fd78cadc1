lassign $argv netlist stages_dir file_list

# LIBRARIES, CELLS, REGISTERS AND FILES
source [file join [file dirname [info script]] synth_rules.tcl]

# DESIGN
read_rtl -top pktbuf {*}$files
link_design

# KEPT CELLS
# Mode anchors, the clock mux, the scan muxes and the clock gates are instantiated kit cells that the flow must find again.
set_dont_touch [get_cells {u_core.u_tap.u_test_mode_buf.u_buf u_core.u_mbist.u_bist_mode_buf.u_buf u_core.u_scan_en_gate.u_and u_core.u_ref_clk_mux.u_mux}]
set_dont_touch [get_cells -filter {ref_name =~ sg13g2_slgcp_*} *]
set_dont_touch [get_cells u_core.g_port*.u_scan_mux.u_mux]
set_dont_touch [get_cells -filter {ref_name =~ sg13g2_mux2_*} *.u_clear_mux]
set_dont_touch [get_cells -filter {ref_name =~ sg13g2_mux2_*} *.u_out_mux]

read_sdc -read_dir constraints constraints/flow.sdc
synthesize -effort medium -stages $stages_dir
report_results
write_netlist $netlist
