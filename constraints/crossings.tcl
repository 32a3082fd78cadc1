# SYNCHRONIZERS
# Crossings pass only through sync_cell, rst_sync and cdc_word. Each bound is under one core clock period,
# so a word and its toggle, or the bits behind two synchronizers, never part by a whole destination cycle.
set sync_first [get_pins {*.meta$*/D}]
# The first stage of every sync_cell samples a signal of another domain or a pin.
set_max_delay 8.0 -ignore_clock_latency -to $sync_first
if {$pktbuf_mode ne "shift"} {
  # A first stage has no hold relation to the domain it samples. In shift every side runs on clk, so hold is timed.
  set_false_path -hold -to $sync_first
}

# RESET SYNCHRONIZERS
set reset_sync_clear [get_pins {*.u_sync.meta$*/RESET_B *.u_sync.q$*/RESET_B}]
# A port reset from the core domain clears the REF_CLK side of a MAC through its own rst_sync.
set_max_delay 8.0 -ignore_clock_latency -to $reset_sync_clear
if {$pktbuf_mode ne "shift"} {
  # Only the clear's release is synchronized, two edges late (a_release_second_edge in tests/assertions/crossing_checks.sv).
  set_false_path -hold -to $reset_sync_clear
}

# HELD WORDS
# In shift both sides of every word crossing run on clk, and a held word's flops are plain scan flops.
set word_hold {}
set word_capture {}
foreach request [get_cells {*.u_req_sync.meta$*}] {
  set word [string range [get_full_name $request] 0 [expr {[string last .u_req_sync. [get_full_name $request]] - 1}]]
  set word_hold [concat $word_hold [get_cells -quiet "$word.hold*"]]
  set word_capture [concat $word_capture [get_cells -quiet "$word.dst_data*"]]
}
if {$pktbuf_mode ne "shift"} {
  # A cdc_word holds its data from the toggle until the acknowledge returns, so the destination reads it only once settled.
  set_max_delay 8.0 -ignore_clock_latency -from $word_hold -to $word_capture
  # The word is held until the acknowledge returns (a_word_held in tests/assertions/crossing_checks.sv), so it loads settled.
  set_false_path -hold -from $word_hold -to $word_capture
}

# MEMORY TEST STATUS
set status_capture [get_pins u_core.u_tap.dr_shift*/D]
# The TAP captures the BIST fail bits only while its synchronized done says they hold still.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $status_capture
# The fail bits are held, so the capture has no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to $status_capture

# SCAN LOCK-UP LATCHES
# The scan stitch adds them, so the constraints before it find none.
set lockups [get_cells -quiet u_core.scan_lockup_*]
if {$pktbuf_mode ne "shift" && [llength $lockups] > 0} {
  # Outside shift a lock-up latch on the REF_CLK tree drives the scan input of a core flop, which only shift reads.
  set_max_delay 8.0 -ignore_clock_latency -from $lockups
  # Outside shift the scan enable is low, so that scan input has no hold relation.
  set_false_path -hold -from $lockups
}
