source $::env(FLOORPLAN_OUT)/macros.tcl

# Every macro is fixed where the floorplan puts it, so that the macro placer leaves it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

source $::env(PROJECT)/flow/mac_regions.tcl
