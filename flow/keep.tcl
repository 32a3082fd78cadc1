# KEPT CELLS
# The constraints hold modes at these cells and the scan stitch finds its ends by them, so no step may size, buffer or remove them.
set kept_patterns {
  u_core.u_tap.u_test_mode_buf.u_buf
  u_core.u_mbist.u_bist_mode_buf.u_buf
  u_core.u_scan_en_gate.u_and
  u_core.u_ref_clk_mux.u_mux
  u_core.g_port*.u_scan_mux.u_mux
}
set kept 0
foreach pattern $kept_patterns {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    utl::error FLW 901 "no cell matches $pattern"
  }
  set_dont_touch $cells
  incr kept [llength $cells]
}

# CLOCK GATES AND PADS
# Clock gates stay as instantiated, with their test enable on the internal scan enable.
# Supply pads have no signal pins, so dead-logic removal would take them.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_IOPad* $master]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 902 "kept $kept cells"
