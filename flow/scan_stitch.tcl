# The flow sources this file inside a procedure, so what the procedures below share is global.
set ::block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set die [$::block getDieArea]
set ::centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set ::centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set ::pi [expr {acos(-1.0)}]
set block $::block
set pi $::pi

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Angle around the centre of the die, counter-clockwise from the south-west corner, so that ports 0 to 7 follow in order.
proc ring_angle {x y} {
  set angle [expr {atan2($y - $::centre_y, $x - $::centre_x) + 0.75 * $::pi}]
  while {$angle < 0} {
    set angle [expr {$angle + 2.0 * $::pi}]
  }
  while {$angle >= 2.0 * $::pi} {
    set angle [expr {$angle - 2.0 * $::pi}]
  }
  return $angle
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].scan_q"]
    $q connect $net
  }
  return $net
}

# CHAIN ENDS
# Chain k enters on the pad of rmii_rxd[2k] and leaves through the scan mux that drives the pad of rmii_txd[2k].
set chain_in {}
set chain_out {}
set chain_angle {}
for {set k 0} {$k < $chain_count} {incr k} {
  set in_pad [$block findInst u_pad_rmii_rxd_[expr {2 * $k}]]
  set out_pad [$block findInst u_pad_rmii_txd_[expr {2 * $k}]]
  if {$in_pad eq "NULL" || $out_pad eq "NULL"} {
    utl::error FLW 920 "no scan pads for chain $k"
  }
  lappend chain_in [[$in_pad findITerm p2c] getNet]

  set driver [driver_of [[$out_pad findITerm c2p] getNet]]
  while {$driver ne "NULL" && ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 921 "no scan mux drives the pad of rmii_txd\[[expr {2 * $k}]\]"
  }
  lappend chain_out [[$driver getInst] findITerm A1]
  lappend chain_angle [ring_angle {*}[inst_centre $in_pad]]
}

# SCAN FLOPS
set ref_cells {}
foreach cell [all_registers -rise_clock [get_clocks ref_clk] -cells] {
  dict set ref_cells [[sta::sta_to_db_inst $cell] getName] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [inst_centre $inst] x y
    set tree [expr {[dict exists $ref_cells [$inst getName]] ? "ref" : "core"}]
    lappend flops [list $inst [ring_angle $x $y] $x $y $tree]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 922 "only $flop_count scan flops for $chain_count chains"
}

# SECTORS
# The flops are cut by angle into sectors of equal count, which start halfway between the last chain's pads and the first's.
set start [expr {([lindex $chain_angle end] - 2.0 * $pi + [lindex $chain_angle 0]) / 2.0}]
set sorted {}
foreach flop $flops {
  set angle [expr {[lindex $flop 1] - $start}]
  while {$angle >= 2.0 * $pi} {
    set angle [expr {$angle - 2.0 * $pi}]
  }
  while {$angle < 0} {
    set angle [expr {$angle + 2.0 * $pi}]
  }
  lappend sorted [lreplace $flop 1 1 $angle]
}
set sorted [lsort -real -index 1 $sorted]

# ORDER IN A CHAIN
# REF_CLK flops come first, from the pads inwards in bands of 60 um, then the core flops outwards again.
proc serpentine {flops outwards} {
  set band_width 60000.0
  set banded {}
  foreach flop $flops {
    lassign $flop inst angle x y
    set radius [expr {hypot($x - $::centre_x, $y - $::centre_y)}]
    lappend banded [list [expr {int($radius / $band_width)}] $angle $flop]
  }
  set bands [lsort -integer -unique [lmap item $banded {lindex $item 0}]]
  if {!$outwards} {
    set bands [lreverse $bands]
  }
  set order {}
  set forward 1
  foreach band $bands {
    set members [lsort -real -index 1 [lmap item $banded {expr {[lindex $item 0] == $band ? $item : [continue]}}]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\ttree\tx_um\ty_um"
set latches 0
set lengths {}

# SECTOR MEMBERS
# A chain enters on an RMII pin that is timed against ref_clk, so it must start on a REF_CLK flop. A sector without one
# takes the nearest REF_CLK flop of a sector that has two or more, and gives back the core flop nearest to it.
set members {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $flop_count / $chain_count}]
  set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
  lappend members [lrange $sorted $first $last]
}
for {set k 0} {$k < $chain_count} {incr k} {
  if {[llength [lsearch -all -index 4 [lindex $members $k] ref]] > 0} {
    continue
  }
  set pad [$block findInst u_pad_rmii_rxd_[expr {2 * $k}]]
  lassign [inst_centre $pad] pad_x pad_y
  set best {}
  for {set j 0} {$j < $chain_count} {incr j} {
    set refs [lsearch -all -index 4 [lindex $members $j] ref]
    if {[llength $refs] < 2} {
      continue
    }
    foreach index $refs {
      set flop [lindex $members $j $index]
      set distance [expr {hypot([lindex $flop 2] - $pad_x, [lindex $flop 3] - $pad_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $j $index]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 926 "no REF_CLK flop can start chain $k"
  }
  lassign $best distance donor index
  set moved [lindex $members $donor $index]
  set given {}
  foreach candidate [lsearch -all -index 4 [lindex $members $k] core] {
    set flop [lindex $members $k $candidate]
    set distance [expr {hypot([lindex $flop 2] - [lindex $moved 2], [lindex $flop 3] - [lindex $moved 3])}]
    if {$given eq "" || $distance < [lindex $given 0]} {
      set given [list $distance $candidate]
    }
  }
  set back [lindex $members $k [lindex $given 1]]
  lset members $donor [lreplace [lindex $members $donor] $index $index $back]
  lset members $k [lreplace [lindex $members $k] [lindex $given 1] [lindex $given 1] $moved]
}

for {set k 0} {$k < $chain_count} {incr k} {
  set members_k [lindex $members $k]
  set ref_part [serpentine [lmap f $members_k {expr {[lindex $f 4] eq "ref" ? $f : [continue]}}] 0]
  set core_part [serpentine [lmap f $members_k {expr {[lindex $f 4] eq "core" ? $f : [continue]}}] 1]

  # The lock-up latch is a plain load in functional mode, so the last REF_CLK flop before it must not be the
  # first stage of a synchronizer either.
  if {[llength $core_part] > 0 && [llength $ref_part] > 0} {
    set last [expr {[llength $ref_part] - 1}]
    set swap_with $last
    while {$swap_with >= 0 && [string match {*.meta$*} [[lindex $ref_part $swap_with 0] getName]]} {
      incr swap_with -1
    }
    if {$swap_with < 0} {
      utl::error FLW 927 "the REF_CLK part of chain $k holds only synchronizer first stages"
    }
    if {$swap_with != $last} {
      set moved [lindex $ref_part $swap_with]
      set ref_part [lreplace $ref_part $swap_with $swap_with]
      lappend ref_part $moved
    }
  }
  set order [concat $ref_part $core_part]

  # A chain must not end on the first stage of a synchronizer.
  set end [expr {[llength $order] - 1}]
  set swap_with $end
  while {$swap_with >= 0 && [string match {*.meta$*} [[lindex $order $swap_with 0] getName]]} {
    incr swap_with -1
  }
  if {$swap_with < 0} {
    utl::error FLW 923 "chain $k holds only synchronizer first stages"
  }
  if {$swap_with != $end} {
    set moved [lindex $order $swap_with]
    set order [lreplace $order $swap_with $swap_with]
    lappend order $moved
  }

  # STITCH
  set previous [lindex $chain_in $k]
  set previous_tree ""
  set previous_clock NULL
  set position 0
  foreach flop $order {
    lassign $flop inst angle x y tree
    if {$previous_tree eq "ref" && $tree eq "core"} {
      # A lock-up latch on the REF_CLK tree hands the chain to the core tree half a cycle later.
      # Each net is named apart from its cell, since a Verilog netlist can't hold a net and a cell of one name.
      set latch [odb::dbInst_create $block $latch_master "u_core.scan_lockup_$k"]
      set tie [odb::dbInst_create $block $tie_master "u_core.scan_tie_$k"]
      set tie_net [odb::dbNet_create $block "u_core.scan_tie_hi_$k"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      set latch_net [odb::dbNet_create $block "u_core.scan_lockup_q_$k"]
      [$latch findITerm Q] connect $latch_net
      # The latch stands by the core flop, so that the crossing's bound covers a short wire.
      foreach cell [list $latch $tie] {
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
      }
      set previous $latch_net
      incr latches
      puts $report "$k\t$position\t[$latch getName]\tlatch\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]"
      incr position
    }
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
    set previous_tree $tree
    set previous_clock [[$inst findITerm CLK] getNet]
    puts $report "$k\t$position\t[$inst getName]\t$tree\t[expr {$x / 1000.0}]\t[expr {$y / 1000.0}]"
    incr position
  }

  # The scan mux held its scan input at 0 until the chain was stitched.
  set out [lindex $chain_out $k]
  set mux [$out getInst]
  set old_net [$out getNet]
  $mux setDoNotTouch 0
  $out disconnect
  $out connect $previous
  $mux setDoNotTouch 1
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie_cell [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $old_net
  }
  lappend lengths [llength $order]
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > (1.0 + $::env(SCAN_BALANCE)) * $shortest} {
  utl::error FLW 924 "scan chains of $shortest to $longest flops are not balanced"
}
utl::info FLW 925 "stitched $flop_count flops into $chain_count chains of $shortest to $longest, with $latches lock-up latches"
global_connect
source $::env(PROJECT)/flow/scan_constraints.tcl
