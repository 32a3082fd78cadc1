set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out_dir $::env(TIMING_OUT)

# LIBRARIES OF ONE CORNER
# Each corner is timed in a session of its own, as sign-off does, so no latency mixes two corners.
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set pad_lib [dict get {slow sg13g2_io_slow_1p08V_3p0V_125C fast sg13g2_io_fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/$cell_lib.lib
read_liberty $platform/lib/$pad_lib.lib
foreach sram $::env(SRAMS) {
  read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

# PARASITICS
# Extraction writes the corner's SPEF once for the database, for the other modes to read.
read_sdc $::env(PROJECT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
set parasitics $::env(STAGE_PARASITICS)
set spef $out_dir/pktbuf_$corner.spef
if {$parasitics eq "extracted"} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(CHECK_DB)]} {
    set extract_args [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]
    source $::env(PROJECT)/flow/corner_spef.tcl
    use_lef_cut_resistance $platform/lef/sg13g2_tech.lef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_args
    # Modes of one corner may run side by side, so each writes its own raw file.
    set raw $spef.[pid].raw
    write_spef $raw
    write_corner_spef $raw $spef $corner
    file delete $raw
  }
  read_spef $spef
} else {
  estimate_parasitics -$parasitics
}

# SLACK
puts [format "slack %-5s %-4s setup %7.3f tns %9.3f hold %7.3f ths %9.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $out_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $out_dir/${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${mode}_${corner}_electrical.rpt
if {$mode ne "func"} {
  exit
}

# CLOCK TREES
# Insertion counts from the clock pad, and skew is the spread of the arrivals at the registers of a clock.
# A rising edge that reaches a register's pin after the falling one comes through an inversion, so it counts
# from the clock's falling edge.
foreach clock {clk ref_clk tck} {
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    set fall_arrival [get_property $pin arrival_max_fall]
    if {$arrival eq "" || $fall_arrival eq ""} {
      continue
    }
    if {$arrival > $fall_arrival} {
      set arrival [expr {$arrival - $half_period}]
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "tree $clock $corner no registers"
    continue
  }
  set arrivals [lsort -real $arrivals]
  puts [format "tree %-7s %-4s sinks %5d insertion %6.3f to %6.3f skew %6.3f" $clock $corner [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# SRAM LEADS
# The lead is how far an SRAM clock pin comes before the mean clock of the registers that drive its inputs
# or take its outputs.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pins [get_pins $name/*_CLK -filter "direction == input"]
  set data_in {}
  set data_out {}
  foreach pin [get_pins $name/*] {
    set pin_name [get_property $pin lib_pin_name]
    if {[string match *CLK $pin_name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend data_in $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend data_out $pin
    }
  }
  set interface {}
  foreach cell [concat [get_fanin -to $data_in -startpoints_only -only_cells] [get_fanout -from $data_out -endpoints_only -only_cells]] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1 && ![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend interface $arrival
      }
    }
  }
  if {[llength $interface] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$interface] / [llength $interface]}]
  foreach pin $clock_pins {
    if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    puts [format "lead %-28s %-5s %-4s pin %6.3f registers %6.3f (%4d) lead %6.3f" $name [get_property $pin lib_pin_name] \
      $corner $arrival $mean [llength $interface] [expr {$mean - $arrival}]]
  }
}
