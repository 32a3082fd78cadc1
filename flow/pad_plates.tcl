# VDD PADS ON THE NORTH AND SOUTH EDGES
# The ring generator joins the ring to the pads' supply rails only on the east and west edges. On the north and
# south edges the core current of the VDD pads then had to run along the pad ring to a corner first, and the
# middle of the VDD ring there took more than its share of the drop. The VDD ring is the outer ring, on
# TopMetal2 along these edges, so each VDD pad is joined to it straight across the gap by TopMetal2 fingers
# that span the pad's own TopMetal2 rail. TopMetal2 wider than 30 um needs slits, so no finger is wider than 20 um.
set finger_max_um 20.0
set finger_gap_um 4.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set vdd [$block findNet VDD]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]

# Ring sides on TopMetal2 above and below the core
set north_ring {}
set south_ring {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $top_metal2} {
      continue
    }
    if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
      continue
    }
    if {[$box yMin] >= [$core yMax]} {
      set north_ring $box
    } elseif {[$box yMax] <= [$core yMin]} {
      set south_ring $box
    }
  }
}
if {$north_ring eq "" || $south_ring eq ""} {
  error "pad_plates: no VDD ring side on TopMetal2 found above and below the core"
}

set plates [odb::dbSWire_create $vdd ROUTED]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} {
    continue
  }
  set bbox [$inst getBBox]
  if {[$bbox yMin] >= [$core yMax]} {
    set ring $north_ring
  } elseif {[$bbox yMax] <= [$core yMin]} {
    set ring $south_ring
  } else {
    continue
  }

  # The pad's TopMetal2 rail is its vdd shape nearest the core.
  set transform [$inst getTransform]
  set rail ""
  foreach mpin [[[$inst getMaster] findMTerm vdd] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $top_metal2} {
        continue
      }
      set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $rect
      set gap [expr {$ring eq $north_ring ? [$rect yMin] - [$ring yMax] : [$ring yMin] - [$rect yMax]}]
      if {$rail eq "" || $gap < $rail_gap} {
        set rail $rect
        set rail_gap $gap
      }
    }
  }
  if {$rail eq ""} {
    error "pad_plates: [$inst getName] has no vdd shape on TopMetal2"
  }

  # Fingers of equal width, on a 10 nm grid, across the rail
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($finger_gap_um * $dbu)}]
  set span [expr {[$rail xMax] - [$rail xMin]}]
  set fingers [expr {int(ceil(double($span + $gap) / ($finger_max_um * $dbu + $gap)))}]
  set width [expr {(($span - ($fingers - 1) * $gap) / $fingers) / 10 * 10}]
  set y_low [expr {min([$ring yMin], [$rail yMin])}]
  set y_high [expr {max([$ring yMax], [$rail yMax])}]
  for {set finger 0} {$finger < $fingers} {incr finger} {
    set x_low [expr {[$rail xMin] + $finger * ($width + $gap)}]
    odb::dbSBox_create $plates $top_metal2 $x_low $y_low [expr {$x_low + $width}] $y_high STRIPE
  }
  incr joined
}
puts "pad_plates: $joined VDD pads joined to the ring on TopMetal2, $fingers fingers of [expr {$width / double($dbu)}] um each"
