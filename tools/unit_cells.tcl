lassign $argv top file_list result parameters blackboxes
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $::env(SRAMS) {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set_thread_count $::env(SYNTH_THREADS)

# CELLS AND REGISTERS
# Both as in the chip's synthesis script, so that a unit alone is built by the same rules.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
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
