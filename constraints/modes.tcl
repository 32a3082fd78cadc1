set in_test [expr {$pktbuf_mode eq "shift" ? 1 : 0}]
set unselected_clock [expr {$in_test ? "A0" : "A1"}]

# TEST MODE
# Test mode comes from a TAP register and holds for the whole of a test, so each mode fixes it at the anchor buffer.
set_case_analysis $in_test [get_pins u_core.u_tap.u_test_mode_buf.u_buf/X]

# REF_CLK ROOT MUX
# The timer keeps both clocks on the registers behind the mux despite the constant select, so the unselected arc is cut.
set_disable_timing -from $unselected_clock -to X [get_cells u_core.u_ref_clk_mux.u_mux]

# SCAN ENABLE
# The scan enable pin is held high through shift and low in every other mode.
set_case_analysis $in_test [get_ports scan_en]

# MEMORY BIST
# The flow leaves the BIST mode free, so that func and mbist are timed at once.
if {$pktbuf_mode eq "func" || $pktbuf_mode eq "mbist"} {
  # The BIST controller owns the memories for the whole of a test, so func and mbist each fix its mode at the anchor buffer.
  set_case_analysis [expr {$pktbuf_mode eq "mbist" ? 1 : 0}] [get_pins u_core.u_mbist.u_bist_mode_buf.u_buf/X]
}
