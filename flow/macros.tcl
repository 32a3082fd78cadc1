source $::env(FLOORPLAN_OUT)/macros.tcl

# Every macro is fixed where the floorplan puts it, so that the macro placer leaves it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

source $::env(PROJECT)/flow/mac_regions.tcl

# BANK CHANNELS
# The placer filled the channels with logic that does not serve the banks, and the global route overflowed at their
# mouths. A partial blockage leaves the channels to the bank registers and the hold, clock and diode cells.
set block [ord::get_db_block]
foreach {lower upper} {u_bank6 u_bank4 u_bank2 u_bank0} {
  set below [[$block findInst u_core.$lower.u_macro] getBBox]
  set above [[$block findInst u_core.$upper.u_macro] getBBox]
  set right [[$block findInst u_core.u_bank[expr {[string index $upper end] + 1}].u_macro] getBBox]
  create_blockage -region [list [expr {[$below xMin] / 1000.0}] [expr {[$below yMax] / 1000.0}] \
    [expr {[$right xMax] / 1000.0}] [expr {[$above yMin] / 1000.0}]] -max_density $::env(CHANNEL_DENSITY)
}
