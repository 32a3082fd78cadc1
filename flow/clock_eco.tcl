# CLOCK TREE ECO
# Once routed, some of the tree's small buffers drive long wires slowly, and the SRAM leads move by up to 0.16 ns
# from the tree stage's estimate. With the extracted parasitics of the slow corner, each tree buffer whose output
# slew is over 0.25 ns is made stronger, and then each SRAM's lead buffer is resized toward a lead of 0.24 to
# 0.38 ns. Only sizes change, so every net keeps its extracted parasitics.
set clock_slew_limit 0.25
set ::lead_low 0.24
set ::lead_high 0.38
set raise_below 0.21
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block [ord::get_db_block]
set db [ord::get_db]
set ::delay_index 0

proc output_slew {inst} {
  return [get_property [sta::db_to_sta_pin [$inst findITerm X]] slew_max]
}

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc is_register {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Mean clock arrival of the registers that drive the macro's inputs or load its outputs, through buffers.
proc interface_arrival {macro} {
  set registers [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set work [list $net]
    while {[llength $work] > 0} {
      set current [lindex $work 0]
      set work [lrange $work 1 end]
      foreach other [$current getITerms] {
        set inst [$other getInst]
        if {$inst eq $macro} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
          } elseif {[is_buffer $inst]} {
            lappend work [[$inst findITerm A] getNet]
          }
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
          if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
          } elseif {[is_buffer $inst]} {
            lappend work [[$inst findITerm X] getNet]
          }
        }
      }
    }
  }
  set times {}
  dict for {name inst} $registers {
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] eq "CLK" && [$pin getNet] ne "NULL"} {
        lappend times [pin_arrival $pin]
      }
    }
  }
  if {[llength $times] == 0} {
    error "[$macro getName] has no interface registers"
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# A lead under 0.21 ns that no size mends is taken from one branch further up the tree, which gives 0.15 to
# 0.2 ns more. A macro on the tree's own leaf gets a
# lead buffer of its own there, as the tree stage gives the others. The moved nets lose their extracted
# parasitics, so the lead printed then is an estimate, and the final timing judges it.
proc window_miss {lead} {
  if {$lead < $::lead_low} {
    return [expr {$::lead_low - $lead}]
  }
  if {$lead > $::lead_high} {
    return [expr {$lead - $::lead_high}]
  }
  return 0.0
}

# A buffer between the macro's clock pins and their driver, which takes lead away.
proc insert_delay {clock_pin near} {
  set block [ord::get_db_block]
  set net [$clock_pin getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "clk_sram_delay_${::delay_index}"]
  set delay_net [odb::dbNet_create $block "clk_sram_delay_net_${::delay_index}"]
  incr ::delay_index
  $delay_net setSigType CLOCK
  $delay setLocation {*}[$near getLocation]
  $delay setPlacementStatus PLACED
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delay_net
    }
  }
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  return $delay
}

proc remove_delay {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

# A lead buffer whose input net feeds nothing else is one stage of delay on the macro's side alone. Taking it out
# moves the macro's clock pins onto that net, which gives about one buffer delay of lead. It is taken out only
# when that brings the lead nearer the window, and the nets it changes lose their extracted parasitics.
proc bypass_lead {macro buffer} {
  set clock_pin [$macro findITerm A_CLK]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set loads 0
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    return 0
  }
  set before [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
      lappend moved $iterm
    }
  }
  [$buffer findITerm A] disconnect
  set lead [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
  if {[window_miss $lead] >= [window_miss $before]} {
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $input
    utl::info FLW 947 [format "%s: without its lead buffer the lead would be about %.3f ns against %.3f ns, buffer kept" \
      [$macro getName] $lead $before]
    return 0
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  utl::info FLW 948 [format "%s: lead buffer taken out, lead about %.3f ns" [$macro getName] $lead]
  return 1
}

proc raise_clock {macro buffer own_leaf} {
  set block [ord::get_db_block]
  set clock_pin [$macro findITerm A_CLK]
  set before [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
  set before_master [[$buffer getMaster] getName]
  set branch [[$buffer findITerm A] getNet]
  set driver [$branch getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  set loads 0
  foreach iterm [$upper getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 8} {
    utl::info FLW 944 "[$macro getName]: the branch above already drives $loads loads, lead left as it is"
    return
  }
  if {$own_leaf} {
    set lead_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clk_sram_lead_eco_${::delay_index}"]
    set lead_net [odb::dbNet_create $block "clk_sram_lead_eco_net_${::delay_index}"]
    incr ::delay_index
    $lead_net setSigType CLOCK
    $lead_buffer setLocation {*}[$buffer getLocation]
    $lead_buffer setPlacementStatus PLACED
    set leaf [$clock_pin getNet]
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq $leaf} {
        $iterm disconnect
        $iterm connect $lead_net
      }
    }
    [$lead_buffer findITerm A] connect $upper
    [$lead_buffer findITerm X] connect $lead_net
  } else {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
  }
  set lead [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
  set lead_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  while {$lead > $::lead_high} {
    set size [lsearch $sizes [[$lead_buffer getMaster] getName]]
    if {$size <= 0} {
      break
    }
    $lead_buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
    set lead [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
  }
  set delays {}
  while {$lead > $::lead_high && [llength $delays] < 3} {
    lappend delays [insert_delay $clock_pin $lead_buffer]
    set lead [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
  }

  # A branch that leaves the lead farther from the window than before, as a far branch's long wire can, is
  # given up, and the clock stays where it was.
  if {[window_miss $lead] >= [window_miss $before]} {
    foreach delay [lreverse $delays] {
      remove_delay $delay
    }
    if {$own_leaf} {
      set lead_net [[$lead_buffer findITerm X] getNet]
      foreach iterm [$lead_net getITerms] {
        if {[$iterm getInst] eq $macro} {
          $iterm disconnect
          $iterm connect $leaf
        }
      }
      odb::dbInst_destroy $lead_buffer
      odb::dbNet_destroy $lead_net
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $branch
      $buffer swapMaster [[ord::get_db] findMaster $before_master]
    }
    utl::info FLW 946 [format "%s: one branch higher gave a lead of about %.3f ns against %.3f ns, clock left as it was" \
      [$macro getName] $lead $before]
    return
  }
  utl::info FLW 945 [format "%s: clocked from one branch higher with %s and %d delay buffers, lead about %.3f ns" \
    [$macro getName] [[$lead_buffer getMaster] getName] [llength $delays] $lead]
}

# SLOW TREE BUFFERS
set upsized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  set step 0
  while {[output_slew $inst] > $clock_slew_limit && $step < 2} {
    set size [lsearch $buffer_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
      break
    }
    set next [lindex $buffer_sizes [expr {min($size + 2, [llength $buffer_sizes] - 1)}]]
    utl::info FLW 940 [format "%s: %s to %s, slew %.3f ns" [$inst getName] [[$inst getMaster] getName] $next \
      [output_slew $inst]]
    $inst swapMaster [$db findMaster $next]
    incr step
    incr upsized
  }
}
utl::info FLW 941 "$upsized tree buffers made stronger"

# SRAM LEADS
# The macros are listed first, since a lead buffer may be taken out on the way.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  set mean [interface_arrival $macro]
  set lead [expr {$mean - [pin_arrival $clock_pin]}]
  if {$buffer eq "NULL" || ![string match clk_sram_lead_* [$buffer getName]]} {
    # A macro on the tree's own leaf gains lead from a stronger leaf buffer.
    set before $lead
    set from [expr {$buffer eq "NULL" ? "none" : [[$buffer getMaster] getName]}]
    while {$buffer ne "NULL" && $lead < $lead_low} {
      set size [lsearch $buffer_sizes [[$buffer getMaster] getName]]
      if {$size < 0 || $size == [llength $buffer_sizes] - 1} {
        break
      }
      $buffer swapMaster [$db findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
      set last $lead
      set lead [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
      # The leaf clocks the macro's registers too, so a size that gains no lead is taken back.
      if {$lead < $last + 0.005} {
        $buffer swapMaster [$db findMaster [lindex $buffer_sizes $size]]
        set lead $last
        break
      }
    }
    utl::info FLW 942 [format "%s: lead %.3f ns from the tree with %s, %.3f ns with %s" [$macro getName] $before \
      $from $lead [expr {$buffer eq "NULL" ? "none" : [[$buffer getMaster] getName]}]]
    if {$lead < $raise_below && $buffer ne "NULL" && [is_buffer $buffer]} {
      raise_clock $macro $buffer 1
    }
    continue
  }
  set before $lead
  set from [[$buffer getMaster] getName]
  while {1} {
    set size [lsearch $buffer_sizes [[$buffer getMaster] getName]]
    if {$lead > $lead_high && $size > 0} {
      $buffer swapMaster [$db findMaster [lindex $buffer_sizes [expr {$size - 1}]]]
    } elseif {$lead < $lead_low && $size < [llength $buffer_sizes] - 1} {
      $buffer swapMaster [$db findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
    } else {
      break
    }
    set last $lead
    set lead [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
    # A size that gains nothing, moves the lead the wrong way, or overshoots the other bound by more, is taken back.
    if {abs($lead - $last) < 0.005 ||
        ($last < $lead_low && $lead < $last) || ($last > $lead_high && $lead > $last) ||
        ($last > $lead_high && $lead < $lead_low && $lead_low - $lead > $last - $lead_high) ||
        ($last < $lead_low && $lead > $lead_high && $lead - $lead_high > $lead_low - $last)} {
      $buffer swapMaster [$db findMaster [lindex $buffer_sizes $size]]
      set lead $last
      break
    }
  }
  # A lead that no size brings down gets buffers between the lead buffer and the macro's clock pins.
  set added 0
  if {$lead > $lead_high} {
    $buffer swapMaster [$db findMaster $from]
    set lead $before
  }
  while {$lead > $lead_high && $added < 3} {
    set net [$clock_pin getNet]
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "clk_sram_delay_${::delay_index}"]
    set delay_net [odb::dbNet_create $block "clk_sram_delay_net_${::delay_index}"]
    incr ::delay_index
    $delay_net setSigType CLOCK
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delay_net
    set buffer $delay
    set last $lead
    set lead [expr {[interface_arrival $macro] - [pin_arrival $clock_pin]}]
    incr added
  }
  utl::info FLW 943 [format "%s: lead %.3f ns with %s, %.3f ns with %s and %d more buffers" [$macro getName] \
    $before $from $lead [[$buffer getMaster] getName] $added]
  if {$lead < $raise_below && $added == 0 && [bypass_lead $macro $buffer]} {
    continue
  }
  if {$lead < $raise_below && [$buffer findITerm A] ne "NULL"} {
    raise_clock $macro $buffer 0
  }
}
