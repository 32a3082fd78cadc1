# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the tree once it stands, so the constraints, scan exceptions included, are read again.
# The first set_mode clears the constraints that the stage loaded.
set ::clock_tree_built 1
set_mode flow
source $::env(PROJECT)/flow/scan_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(PROJECT)/flow/shift_mode.tcl
estimate_parasitics -placement
puts "tree built: setup [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"

# SRAM CLOCK LEAD
source $::env(PROJECT)/flow/sram_clock_lead.tcl
puts "SRAM clocks led: setup [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"

# SETUP REPAIR
repair_timing_helper -setup

# HOLD REPAIR
set ::cells_before_hold [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::cells_before_hold [$inst getName] 1
}
repair_timing_helper -hold

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# HOLD CELLS
# Each new cell is listed with its place and the unit of the pins at the end of its chain.
proc chain_loads {inst} {
  set loads {}
  set next [list $inst]
  while {[llength $next] > 0} {
    set current [lindex $next 0]
    set next [lrange $next 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[dict exists $::cells_before_hold [$load_inst getName]]} {
          lappend loads $load_inst
        } else {
          lappend next $load_inst
        }
      }
    }
  }
  return $loads
}
set hold_list [open $::env(REPORTS_DIR)/4_hold_cells.tsv w]
puts $hold_list "cell\tmaster\tx_um\ty_um\tunit\tdrives_macro"
set units [dict create]
set into_macros 0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $::cells_before_hold [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set unit other
  set macro_load 0
  foreach load_inst [chain_loads $inst] {
    set unit [join [lrange [split [$load_inst getName] .] 0 1] .]
    if {[[$load_inst getMaster] isBlock]} {
      set macro_load 1
    }
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  puts $hold_list "[$inst getName]\t[$master getName]\t$x\t$y\t$unit\t$macro_load"
  dict incr units $unit
  incr into_macros $macro_load
  incr hold_count
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
close $hold_list
puts "hold cells: $hold_count, [format %.0f $hold_area] um2, $into_macros driving SRAM pins"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts [format "  %-32s %6d" $unit $count]
}
puts "after repair: setup [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"
