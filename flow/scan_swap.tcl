# SCAN FLOPS
# Every rising-edge flop of the core and REF_CLK domains becomes its scan twin. The TAP runs on tck and is not scanned.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[[$block findInst u_core.u_scan_en_gate.u_and] findITerm X] getNet]
set candidates [all_registers -edge_triggered -rise_clock [get_clocks {clk ref_clk}] -cells]

set swapped 0
set skipped 0
foreach cell $candidates {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    if {![[$inst getMaster] isBlock]} {
      incr skipped
    }
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}.scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
if {$swapped == 0} {
  utl::error FLW 910 "no flop was swapped for scan"
}
utl::info FLW 911 "swapped $swapped flops for scan, left $skipped other registers"

# The constraints named the old flops' pins, so they are read again for the scan twins.
read_sdc $::env(FLOW_SDC)
