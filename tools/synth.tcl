lassign $argv netlist stages_dir file_list
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# LIBRARIES
# The standard cells come first, since the first library sets the units, and the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $::env(SRAMS) {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set_thread_count $::env(SYNTH_THREADS)

# CELLS
# Pads would otherwise serve as buffers, and the platform bars the gating cells, the bus holder and one flop.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# REGISTERS
# Registers keep their names and stay even where constant or equal, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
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
