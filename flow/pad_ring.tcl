source $::env(FLOORPLAN_OUT)/pads.tcl

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
# The rows start behind the seal ring and the bond pads.
set ring_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
make_fake_io_site -name pad_site -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name pad_corner_site -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $ring_offset

# PADS
place_pads -row IO_SOUTH {*}$pad_row_south
place_pads -row IO_EAST {*}$pad_row_east
place_pads -row IO_NORTH {*}$pad_row_north
place_pads -row IO_WEST {*}$pad_row_west
place_corners sg13g2_Corner

# FILLERS
# Every gap gets a filler, so that no supply pad abuts another pad.
set pad_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
place_io_terminals */pad
remove_io_rows

# PORT PINS
# Each signal port keeps one pin, the Metal5 of its bond pad: the router's checker takes one pin a port, and the
# signal layers end at Metal5. The bond wire lands on the TopMetal2 of the same pad.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set bond NULL
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(IO_BONDPAD_NAME)} {
      set bond [$iterm getInst]
    }
  }
  if {$bond eq "NULL"} {
    utl::error FLW 903 "port [$bterm getName] has no bond pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [$bond getBBox]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
}
