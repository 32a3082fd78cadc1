# SRAM CLOCK LEAD
# Each SRAM's clock pins are clocked 0.2 to 0.4 ns ahead of the registers at its pins (the design review, DR8),
# which the read budget counts on and which takes part of the hold at its inputs. The tree builder balances the
# macro pins with the flops, so after the tree each macro's clock pins are moved onto one new buffer beside the
# macro, fed from a branch further up the same tree. The branch and the buffer's size are chosen from trials,
# each timed with placement parasitics at the slow corner, for the lead nearest the target. A macro whose
# lead from the tree itself is nearer the target keeps its pins where they are.
# Sourced from the tree stage's hook, once the constraints are read and the clocks propagated.

set ::lead_target 0.26
set ::lead_window {0.20 0.40}
set ::lead_levels 5
# Weaker buffers led by 0.1 ns less once routed, so only these are tried.
set ::lead_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
# Trials are ranked by their distance from this inner window first, then from the target. The window is narrow
# because the lead adds to the skew over all sinks, whose limit is 0.6 ns.
set ::lead_inner {0.22 0.31}
set ::lead_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set ::lead_row_um 3.78

proc ::lead_arrival {iterm} {
  set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc ::lead_miss {lead} {
  lassign $::lead_inner low high
  set outside [expr {$lead < $low ? $low - $lead : ($lead > $high ? $lead - $high : 0.0)}]
  return [expr {10.0 * $outside + abs($lead - $::lead_target)}]
}

proc ::lead_is_register {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

proc ::lead_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The single driver of a net, or NULL.
proc ::lead_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return NULL
  }
  return [lindex $drivers 0]
}

# Registers that drive the macro's inputs through buffers, and registers that its outputs reach through buffers.
proc ::lead_interface_registers {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch $::lead_clock_pins [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      while {$net ne "NULL"} {
        set driver [::lead_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {[::lead_is_register $inst]} {
          dict set found [$inst getName] $inst
          break
        }
        if {![::lead_is_buffer $inst]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    } elseif {[$iterm isOutputSignal]} {
      set work [list $net]
      while {[llength $work] > 0} {
        set current [lindex $work 0]
        set work [lrange $work 1 end]
        if {$current eq "NULL"} {
          continue
        }
        foreach load [$current getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[::lead_is_register $inst]} {
            dict set found [$inst getName] $inst
          } elseif {[::lead_is_buffer $inst]} {
            lappend work [[$inst findITerm X] getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc ::lead_register_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE_N}} {
      return $iterm
    }
  }
  return NULL
}

# The tree's nets above a clock pin, nearest first: each is the input of the buffer that drives the one before.
proc ::lead_branches {iterm} {
  set branches {}
  set net [$iterm getNet]
  while {[llength $branches] < $::lead_levels} {
    set driver [::lead_driver $net]
    if {$driver eq "NULL" || ![::lead_is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend branches $net
  }
  return $branches
}

# Buffers of the tree left with no load, and their nets, are removed upward.
proc ::lead_prune {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [::lead_driver $net]
    if {$driver eq "NULL" || ![::lead_is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::lead_pruned
    set net $above
  }
}

set block [ord::get_db_block]
set ::lead_pruned 0
set lead_report [open $::env(REPORTS_DIR)/4_sram_clock_lead.tsv w]
puts $lead_report "macro\tregisters\tbranch_level\tbuffer\tx_um\ty_um\tlead_before_ns\tlead_after_ns"
set lead_index 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach name $::lead_clock_pins {
    set iterm [$macro findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  set a_clk [$macro findITerm A_CLK]
  if {[llength $pins] == 0 || $a_clk eq "NULL" || [$a_clk getNet] eq "NULL"} {
    error "[$macro getName] has no clock pin on a net"
  }
  set times {}
  foreach register [::lead_interface_registers $macro] {
    set clock [::lead_register_clock $register]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend times [::lead_arrival $clock]
    }
  }
  if {[llength $times] == 0} {
    error "[$macro getName] has no interface registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set before [expr {$mean - [::lead_arrival $a_clk]}]
  # The pins' own net comes first: a buffer there lessens a lead that the tree made too large.
  set branches [concat [list [$a_clk getNet]] [::lead_branches $a_clk]]
  if {[llength $branches] == 1} {
    error "[$macro getName]: no tree branch above its clock pin"
  }

  # The new buffer stands beside the macro's clock pin, outside its pin edge.
  set box [$macro getBBox]
  set pin_box [$a_clk getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set y [expr {[$box yMin] - round(2 * $::lead_row_um * 1000)}]
  } else {
    set y [expr {[$box yMax] + round($::lead_row_um * 1000)}]
  }
  set old_nets {}
  set old_pin_nets {}
  foreach iterm $pins {
    lappend old_pin_nets [$iterm getNet]
    if {[lsearch $old_nets [$iterm getNet]] < 0} {
      lappend old_nets [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::lead_masters 0]] "clk_sram_lead_$lead_index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set lead_net [odb::dbNet_create $block "clk_sram_lead_net_$lead_index"]
  $lead_net setSigType CLOCK
  [$buffer findITerm X] connect $lead_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $lead_net
  }

  # TRIALS
  set best ""
  set level -1
  foreach branch $branches {
    incr level
    # Liberty's fanout limit of 8 holds on the tree too.
    set loads 0
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
        incr loads
      }
    }
    if {$loads >= 8} {
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $branch
    foreach master $::lead_masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set lead [expr {$mean - [::lead_arrival $a_clk]}]
      set miss [::lead_miss $lead]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $level $branch $master $lead]
      }
    }
    # Branches further up only lead by more.
    if {$lead > [lindex $::lead_window 1]} {
      break
    }
  }
  if {$best eq ""} {
    error "[$macro getName]: every branch above its clock pin already drives 8 loads"
  }
  lassign $best miss level branch master lead
  if {[::lead_miss $before] <= $miss} {
    # The tree's own lead is nearer: the pins go back to their nets.
    foreach iterm $pins old $old_pin_nets {
      $iterm disconnect
      $iterm connect $old
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lead_net
    estimate_parasitics -placement
    puts $lead_report [format "%s\t%d\t0\tnone\t\t\t%.3f\t%.3f" [$macro getName] [llength $times] $before $before]
    utl::info FLW 922 [format "%s: lead %.3f ns from the tree kept" [$macro getName] $before]
    continue
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $branch
  $buffer swapMaster [[ord::get_db] findMaster $master]
  foreach net $old_nets {
    ::lead_prune $net
  }
  puts $lead_report [format "%s\t%d\t%d\t%s\t%.2f\t%.2f\t%.3f\t%.3f" [$macro getName] [llength $times] $level \
    $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] $before $lead]
  utl::info FLW 920 [format "%s: lead %.3f ns before, %.3f ns from branch %d with %s" [$macro getName] $before \
    $lead $level $master]
  incr lead_index
}
close $lead_report
estimate_parasitics -placement
utl::info FLW 921 "$lead_index SRAM clock buffers placed, $::lead_pruned tree buffers left without loads removed"
