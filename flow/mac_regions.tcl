# MAC REGIONS
# Each MAC's registers are held to a band of the core behind its own seven pads. Where a macro row stands on
# that edge, the band reaches past it, so that the MAC finds room beside or above the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {int($::env(MAC_REGION_DEPTH) * $dbu)}]
set margin [expr {int(20 * $dbu)}]

for {set port 0} {$port < 8} {incr port} {
  set pads {}
  foreach name [list rxd_[expr {2 * $port}] rxd_[expr {2 * $port + 1}] crs_dv_$port rx_er_$port \
                     txd_[expr {2 * $port}] txd_[expr {2 * $port + 1}] tx_en_$port] {
    set pad [$block findInst u_pad_rmii_$name]
    if {$pad eq "NULL"} {
      utl::error FLW 940 "no pad u_pad_rmii_$name"
    }
    lappend pads [$pad getBBox]
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $pads {$box xMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $pads {$box xMax}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $pads {$box yMin}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $pads {$box yMax}]]

  # The band stands on the core edge that faces the pads.
  if {$y2 <= [$core yMin]} {
    set band [list [expr {max($x1, [$core xMin])}] [$core yMin] [expr {min($x2, [$core xMax])}] [expr {[$core yMin] + $depth}]]
  } elseif {$y1 >= [$core yMax]} {
    set band [list [expr {max($x1, [$core xMin])}] [expr {[$core yMax] - $depth}] [expr {min($x2, [$core xMax])}] [$core yMax]]
  } elseif {$x2 <= [$core xMin]} {
    set band [list [$core xMin] [expr {max($y1, [$core yMin])}] [expr {[$core xMin] + $depth}] [expr {min($y2, [$core yMax])}]]
  } else {
    set band [list [expr {[$core xMax] - $depth}] [expr {max($y1, [$core yMin])}] [$core xMax] [expr {min($y2, [$core yMax])}]]
  }
  lassign $band bx1 by1 bx2 by2

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $bx2 || [$box xMax] <= $bx1 || [$box yMin] >= $by2 || [$box yMax] <= $by1} {
      continue
    }
    if {$by1 == [$core yMin]} {
      set by2 [expr {max($by2, [$box yMax] + $depth)}]
    } elseif {$by2 == [$core yMax]} {
      set by1 [expr {min($by1, [$box yMin] - $depth)}]
    } elseif {$bx1 == [$core xMin]} {
      set bx2 [expr {max($bx2, [$box xMax] + $depth)}]
    } else {
      set bx1 [expr {min($bx1, [$box xMin] - $depth)}]
    }
  }

  set region [odb::dbRegion_create $block mac_port_$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$bx1 - $margin}] $by1 [expr {$bx2 + $margin}] $by2
  # The database keeps the brackets of generate blocks escaped in its names.
  set prefix "u_core.g_port\\\[$port\\\].u_mac."
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 941 "no register of port $port's MAC found"
  }
  utl::info FLW 942 "port $port: $members registers held to ([expr {$bx1 / $dbu}] [expr {$by1 / $dbu}]) ([expr {$bx2 / $dbu}] [expr {$by2 / $dbu}])"
}
