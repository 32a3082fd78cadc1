# CONSTRAINTS
source $::env(PROJECT)/flow/scan_constraints.tcl
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# The tracks around the bank channels and the spine are what limits this die, so the global route keeps every
# track of every layer. Adjustments of 0.65, 0.5 and 0.15 overflowed by 52,544 tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# CLOCK NET RULES
# The tree's wider spacing on its upper nets costs tracks where the spine meets channel A.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ANTENNA DIODES AT THE SRAMS
# The SRAM LEFs state no antenna values, so wires that cross a macro edge can break the rule in the GDS while the
# router's check passes. A diode goes beside every SRAM input and beside every gate that an SRAM drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0
set row_height 3.78
proc place_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode sram_antenna_$::diode_count]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set bottom [expr {[$box yMin] / 1000.0}]
  set top [expr {[$box yMax] / 1000.0}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2000.0}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2000.0}]
      if {$y - $bottom < $top - $y} {
        set y [expr {$bottom - 2 * $row_height}]
      } else {
        set y [expr {$top + $row_height}]
      }
      place_diode $block $diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]} {
        lassign [$load_inst getLocation] x y
        place_diode $block $diode $net [expr {$x / 1000.0}] [expr {$y / 1000.0}]
      }
    }
  }
}
utl::info FLW 910 "placed $::diode_count antenna diodes at the SRAMs"
global_connect
detailed_placement
check_placement
