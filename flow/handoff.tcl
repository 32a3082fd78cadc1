set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set project $::env(PROJECT)
set out_dir $::env(HANDOFF_OUT)
set run_dir $::env(HANDOFF_RUN)
set step $::env(HANDOFF_STEP)
set session_start [clock milliseconds]

proc read_corner_libraries {corner} {
  set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
  set pad_lib [dict get {slow sg13g2_io_slow_1p08V_3p0V_125C typ sg13g2_io_typ_1p2V_3p3V_25C
    fast sg13g2_io_fast_1p32V_3p6V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty $::platform/lib/$cell_lib.lib
  read_liberty $::platform/lib/$pad_lib.lib
  foreach sram $::env(SRAMS) {
    read_liberty $::sram_dir/lib/${sram}_$sram_corner.lib
  }
}

proc announce {path} {
  puts "view $path"
}

# One RMII input and one RMII output, timed in the session, to compare with the timing models.
proc report_rmii {tag} {
  set input_path [find_timing_paths -from [get_ports {rmii_rxd[0]}] -path_delay max]
  set output_path [find_timing_paths -to [get_ports {rmii_txd[0]}] -path_delay max]
  puts [format "%s rmii_rxd\[0\] arrival %.3f required %.3f slack %.3f" $tag [get_property $input_path arrival] \
    [get_property $input_path required] [get_property $input_path slack]]
  puts [format "%s rmii_txd\[0\] arrival %.3f" $tag [get_property $output_path arrival]]
}

proc end_session {status} {
  set peak_kb 0
  set status_file [open /proc/self/status]
  foreach line [split [read $status_file] \n] {
    regexp {^VmHWM:\s+(\d+)} $line -> peak_kb
  }
  close $status_file
  puts [format "session %s wall %.1f s peak %.2f GB" $::step \
    [expr {([clock milliseconds] - $::session_start) / 1000.0}] [expr {$peak_kb / 1048576.0}]]
  exit $status
}

# FINAL DATABASE
if {$step ne "check"} {
  read_corner_libraries [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]
  source $platform/setRC.tcl
}

# TIMING MODEL OF ONE CORNER
# The model is written in the functional mode, from a run-time copy of the constraints without the board's
# driving cell, which the model would otherwise add into every arc from an input.
if {$step eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  set sdc_copy $run_dir/constraints_$corner
  file mkdir $sdc_copy/constraints
  foreach source [glob $project/constraints/*.sdc $project/constraints/*.tcl] {
    set input [open $source]
    set output [open $sdc_copy/constraints/[file tail $source] w]
    set dropping 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        set dropping 1
      }
      if {!$dropping} {
        puts $output $line
      }
      if {$dropping && ![regexp {\\\s*$} $line]} {
        set dropping 0
      }
    }
    close $input
    close $output
  }

  # The constraints source their parts from the folder above constraints/.
  cd $sdc_copy
  read_sdc constraints/func.sdc
  cd $project
  set_propagated_clock [all_clocks]

  # PARASITICS
  # The final timing's SPEF is read where it exists. The typical corner has none, so it is extracted here with the
  # nominal rules, and the port nets are left out as in the other corners' files.
  set spef $::env(HANDOFF_SPEF)
  if {![file exists $spef]} {
    source $project/flow/corner_spef.tcl
    use_lef_cut_resistance $platform/lef/sg13g2_tech.lef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
    set raw $run_dir/pktbuf_$corner.spef.raw
    write_spef $raw
    set input [open $raw]
    set output [open $spef w]
    set net_lines {}
    while {[gets $input line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set net_lines [list $line]
      } elseif {[llength $net_lines] > 0} {
        lappend net_lines $line
        if {$line eq "*END"} {
          if {![string match *bondpad_70x70* [join $net_lines]]} {
            puts $output [join $net_lines \n]
          }
          set net_lines {}
        }
      } else {
        puts $output $line
      }
    }
    close $input
    close $output
    file delete $raw
    announce $spef
  }
  read_spef $spef
  puts [format "slack func %-4s setup %7.3f hold %7.3f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
  report_rmii model

  set lib $out_dir/pktbuf_$corner.lib
  write_timing_model -library_name pktbuf_$corner -cell_name pktbuf $lib
  announce $lib
  end_session 0
}

# FLAT CONSTRAINTS OF ONE MODE
# The clocks are propagated, as they are in the final timing, so that the netlist, SPEF and SDC time the chip as
# sign-off did.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_sdc $project/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  set sdc $out_dir/pktbuf_$mode.sdc
  write_sdc -digits 4 $sdc
  announce $sdc

  # REFERENCE FIGURES
  # The final timing of the functional mode at the slow corner, for comparison with the slow model.
  if {$mode eq "func"} {
    read_spef $::env(HANDOFF_SPEF)
    report_rmii reference
    report_checks -from [get_ports {rmii_rxd[0]}] -path_delay max -digits 3 -fields {slew cap} \
      > $run_dir/reference_rmii_rxd0.rpt
    report_checks -to [get_ports {rmii_txd[0]}] -path_delay max -digits 3 -fields {slew cap} \
      > $run_dir/reference_rmii_txd0.rpt
  }
  end_session 0
}

# ABSTRACT AND POWER-AWARE NETLIST
if {$step eq "layout"} {
  set lef $out_dir/pktbuf.lef
  write_abstract_lef -bloat_occupied_layers $lef
  announce $lef

  # Each signal pin of the abstract must cover a bond pad on the net of its port.
  read_lef -library $lef
  set master [[ord::get_db] findMaster pktbuf]
  set misplaced 0
  foreach mterm [$master getMTerms] {
    set bterm [$block findBTerm [$mterm getName]]
    if {$bterm eq "NULL"} {
      puts "abstract pin [$mterm getName] is no port"
      incr misplaced
      continue
    }
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
        lappend pads [[$iterm getInst] getBBox]
      }
    }
    set covered 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        foreach pad $pads {
          if {[$box xMin] <= [$pad xMin] && [$box yMin] <= [$pad yMin] && [$box xMax] >= [$pad xMax] \
            && [$box yMax] >= [$pad yMax]} {
            set covered 1
          }
        }
      }
    }
    if {!$covered} {
      puts "abstract pin [$mterm getName] is off its bond pad"
      incr misplaced
    }
  }
  puts "abstract pins [llength [$master getMTerms]] ports [llength [$block getBTerms]] off a bond pad $misplaced"

  # The power-aware copy leaves out the same cells as the final netlist: fill, diodes, taps and the pad ring's
  # cells without a timing view.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[regexp {^(COVER|RING|PAD_SPACER|ENDCAP|CORE_(SPACER|ANTENNACELL|WELLTAP|FEEDTHROUGH))} [$master getType]]
          || [llength [get_lib_cells -quiet */$name]] == 0} {
        lappend physical $name
      }
    }
  }
  set pg_netlist $out_dir/pktbuf_pg.v
  write_verilog -include_pwr_gnd -remove_cells $physical $pg_netlist
  announce $pg_netlist
  end_session [expr {$misplaced > 0}]
}

# CHECK OF THE VIEWS
# A fresh session reads every view but the GDS back, as the integration flow would. Each read is caught, so that
# one bad file does not hide the state of the others.
if {$step eq "check"} {
  set failed 0
  proc verdict {ok what {detail ""}} {
    if {$ok} {
      puts "PASS $what $detail"
    } else {
      puts "FAIL $what $detail"
      set ::failed 1
    }
  }
  proc readable {path} {
    if {![file exists $path]} {
      verdict 0 [file tail $path] "missing"
      return 0
    }
    if {[file size $path] == 0} {
      verdict 0 [file tail $path] "empty"
      return 0
    }
    return 1
  }

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach sram $::env(SRAMS) {
    read_lef $sram_dir/lef/$sram.lef
  }
  read_corner_libraries slow

  # NETLIST
  set netlist $out_dir/pktbuf.v
  set linked 0
  if {[readable $netlist]} {
    set linked [expr {![catch {read_verilog $netlist; link_design pktbuf} message]}]
    verdict $linked pktbuf.v [expr {$linked ? "linked, [llength [get_cells *]] cells" : $message}]
  }
  set ports {}
  if {$linked} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      lappend ports [$bterm getName]
    }
    set ports [lsort $ports]
  }

  # POWER-AWARE NETLIST
  # The link above holds the design, so this copy is only parsed. It must hold the same cells, and supplies.
  set pg_netlist $out_dir/pktbuf_pg.v
  if {[readable $pg_netlist]} {
    set pg_file [open $pg_netlist]
    set pg_text [read $pg_file]
    close $pg_file
    set supply_pins [regexp -all {\.(VDD|VSS|vdd|vss|iovdd|iovss)\s*\(} $pg_text]
    set modules [regexp -all -line {^\s*module\s} $pg_text]
    set ends [regexp -all -line {^\s*endmodule} $pg_text]
    set cells [expr {[regexp -all -line {^\s*[A-Za-z_]\w*\s+\S+\s*\(} $pg_text] - $modules}]
    set ok [expr {$linked && $modules == 1 && $ends == 1 && $supply_pins > 0 && $cells == [llength [get_cells *]]}]
    verdict $ok pktbuf_pg.v "$cells cells, $supply_pins supply connections"
  }

  # CONSTRAINTS
  foreach mode {func shift mbist} {
    set sdc $out_dir/pktbuf_$mode.sdc
    if {![readable $sdc]} {
      continue
    }
    if {!$linked} {
      verdict 0 [file tail $sdc] "no linked netlist to read it against"
      continue
    }
    set ok [expr {![catch {read_sdc $sdc} message]}]
    set clocks {}
    foreach clock [all_clocks] {
      lappend clocks [get_name $clock]
    }
    verdict $ok [file tail $sdc] [expr {$ok ? "read, clocks [lsort $clocks]" : $message}]
  }

  # PARASITICS
  foreach corner {slow typ fast} {
    set spef $out_dir/pktbuf_$corner.spef
    if {![readable $spef]} {
      continue
    }
    if {!$linked} {
      verdict 0 [file tail $spef] "no linked netlist to read it against"
      continue
    }
    set ok [expr {![catch {read_spef $spef} message]}]
    verdict $ok [file tail $spef] [expr {$ok ? "read" : $message}]
  }

  # TIMING MODELS
  # Each model must hold one cell, pktbuf, with a pin for every port of the netlist.
  foreach corner {slow typ fast} {
    set lib $out_dir/pktbuf_$corner.lib
    if {![readable $lib]} {
      continue
    }
    if {[catch {read_liberty $lib} message]} {
      verdict 0 [file tail $lib] $message
      continue
    }
    set cell [get_lib_cells -quiet pktbuf_$corner/pktbuf]
    if {[llength $cell] != 1} {
      verdict 0 [file tail $lib] "no cell pktbuf in library pktbuf_$corner"
      continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet pktbuf_$corner/pktbuf/*] {
      lappend pins [get_property $pin name]
    }
    set lacking {}
    foreach port $ports {
      if {$port ni $pins} {
        lappend lacking $port
      }
    }
    set ok [expr {$linked && [llength $lacking] == 0}]
    verdict $ok [file tail $lib] [expr {$ok ? "[llength $pins] pins" : "ports without a pin: $lacking"}]
  }

  # ABSTRACT
  # Its pins must be exactly the ports of the netlist.
  set lef $out_dir/pktbuf.lef
  if {[readable $lef]} {
    if {[catch {read_lef -library $lef} message]} {
      verdict 0 pktbuf.lef $message
    } else {
      set master [[ord::get_db] findMaster pktbuf]
      if {$master eq "NULL"} {
        verdict 0 pktbuf.lef "no macro pktbuf"
      } else {
        set pins {}
        set supplies {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
          } else {
            lappend pins [$mterm getName]
          }
        }
        set ok [expr {$linked && [lsort $pins] eq $ports && [llength $supplies] > 0}]
        verdict $ok pktbuf.lef [format "%d signal pins, supplies %s, %.0f x %.0f um" [llength $pins] \
          [lsort $supplies] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
      }
    }
  }

  end_session $failed
}

puts "unknown step $step"
end_session 1
