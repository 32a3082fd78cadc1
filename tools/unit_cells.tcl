lassign $argv top file_list result parameters blackboxes

# RULES OF THE CHIP'S SYNTHESIS
source [file join [file dirname [info script]] synth_rules.tcl]

set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$files
link_design

# KEPT CELLS
# The chip keeps every instantiated kit cell (mode anchors, clock and reset muxes, scan muxes), so the unit does too.
set kit_cells [get_cells -quiet -hierarchical -filter {ref_name =~ sg13g2_*} *]
if {[llength $kit_cells] > 0} {
  set_dont_touch $kit_cells
}

# CLOCKS
# Only the unit's own clock ports are timed, at the chip's periods. Ports get no delays.
foreach clock $::env(UNIT_CLOCKS) {
  lassign [split $clock =] name period
  if {[llength [get_ports -quiet $name]] > 0} {
    create_clock -name $name -period $period [get_ports $name]
  }
}

synthesize -effort medium
report_results
write_netlist $result.v

# CELLS BY KIND
set tally [dict create]
foreach cell [get_cells *] {
  dict incr tally [get_property $cell ref_name]
}
set out [open $result w]
foreach kind [lsort [dict keys $tally]] {
  puts $out "$kind [dict get $tally $kind]"
}
close $out
