# ECO ON THE ROUTED LAYOUT
# Slack and slew are judged as sign-off judges them, one corner in a session, with extracted parasitics and the
# mode's own constraints. The failing ends are repaired, and only the nets whose pins changed are routed again.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set reports $::env(ECO_REPORTS)

# LIBRARIES OF ONE CORNER
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set pad_lib [dict get {slow sg13g2_io_slow_1p08V_3p0V_125C fast sg13g2_io_fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/$pad_lib.lib
foreach sram $::env(SRAMS) {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(ECO_IN)
read_sdc $::env(PROJECT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
source $::env(PROJECT)/flow/corner_spef.tcl
proc read_extracted {tag} {
  set spef $::env(ECO_REPORTS)/eco_${tag}_$::corner.spef
  use_lef_cut_resistance $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
  write_spef $spef.raw
  write_corner_spef $spef.raw $spef $::corner
  file delete $spef.raw
  read_spef $spef
}
proc report_state {tag} {
  puts [format "%s: setup %.3f tns %.3f hold %.3f ths %.3f" $tag [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
read_extracted before
report_state "before the ECO"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/eco_setup_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt

# START STATE
# Every cell's master and place, and every net's pins, so that only what the repair changes moves and reroutes.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [llength [$net getITerms]]
}

# REPAIR
# The cells that keep modes and chain ends are kept from synthesis on, and the repair must not leave their input
# nets slow, so they are free for the slew repair alone. Names and pins stay as they are.
remove_fillers
global_route -start_incremental
if {$corner eq "slow" && $mode eq "func"} {
  source $::env(PROJECT)/flow/clock_eco.tcl
}
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}
# Sign-off judges the slew of nets that the constraints hold constant, such as test mode, which the timer sees with
# no transition. Their case values are lifted for this repair, and the constraints are read again after it.
foreach inst $kept_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      unset_case_analysis [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach port [all_inputs] {
  unset_case_analysis $port
}
repair_design -slew_margin 5 -cap_margin 5
read_sdc $::env(PROJECT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
if {$corner eq "slow"} {
  # Setup is repaired to a 0.35 ns margin, which is kept as headroom. With the LEF's via resistance the router's
  # timer reads the worst setup slack within 0.05 ns of sign-off's.
  repair_timing -setup -setup_margin 0.35 -skip_pin_swap
}
repair_timing -hold -hold_margin 0.03
report_state "repaired, before legalization"

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net is routed again if one of its cells is new, resized or moved, or if its pins changed.
set touched [dict create]
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] &&
      [dict get $start_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr cells_changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
set cells_removed 0
dict for {name state} $start_cells {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $state 0]]} {
    incr cells_removed
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 930 "ECO: $cells_changed cells new, resized or moved, $cells_removed removed, [dict size $touched] nets to route"

# ROUTING
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter 64
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter 64
    check_antennas
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
write_db $::env(ECO_OUT)
read_extracted after
report_state "after the ECO"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $reports/eco_setup_after.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_after.rpt
