# CORNER PARASITICS
# The kit's extraction rules are nominal, so the slow corner takes their capacitance times 1.12 and the fast one
# times 0.88, as sign-off does.
#
# Each port's net joins a pad to its bond pad by overlapping metal, which extraction reads as 1.6 pF of wire,
# seven times the pad pin of the Liberty. That metal is the pads' own, so these nets are left unannotated.

proc scale_last {line factor} {
  if {[regexp {^(.*\s)(\S+)\s*$} $line -> head value] && [string is double -strict $value]} {
    return "$head[expr {$value * $factor}]"
  }
  return $line
}

proc write_corner_spef {raw_file spef_file corner} {
  set cap_factor [dict get {slow 1.12 fast 0.88} $corner]
  set raw [open $raw_file]
  set part $spef_file.[pid].part
  set kept [open $part w]
  set net_lines {}
  set in_caps 0
  while {[gets $raw line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net_lines [list [scale_last $line $cap_factor]]
      set in_caps 0
    } elseif {[llength $net_lines] > 0} {
      if {[string match {\*CAP*} $line]} {
        set in_caps 1
      } elseif {[string match {\**} $line]} {
        set in_caps 0
      } elseif {$in_caps} {
        set line [scale_last $line $cap_factor]
      }
      lappend net_lines $line
      if {$line eq "*END"} {
        if {![string match *bondpad_70x70* [join $net_lines]]} {
          puts $kept [join $net_lines \n]
        }
        set net_lines {}
      }
    } else {
      puts $kept $line
    }
  }
  close $raw
  close $kept
  file rename -force $part $spef_file
}

# VIA RESISTANCE
# setRC.tcl sets each cut layer to a tenth of the technology LEF's resistance for the estimates, and the database
# keeps that value. Extraction takes the cut resistance from the database, so it is set back to the LEF's first.
proc use_lef_cut_resistance {lef_file} {
  set tech [ord::get_db_tech]
  set lef [open $lef_file]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s} $line]} {
      set cut 0
    }
  }
  close $lef
}
