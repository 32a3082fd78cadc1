read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Bond pads, pad fillers and corners have no logic and no model.
set no_logic {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
write_verilog -remove_cells $no_logic $::env(NETLIST_OUT)

# SCAN OUTPUTS OFF
# The RTL ties each scan mux's chain input low, so the copy for the equivalence check does the same.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set retied 0
foreach inst [$block getInsts] {
  if {![string match {u_core.g_port*.u_scan_mux.u_mux} [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm A1]
  set tie [odb::dbInst_create $block $tie_master "[$inst getName].scan_off"]
  set net [odb::dbNet_create $block "[$inst getName].scan_off"]
  [$tie findITerm L_LO] connect $net
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  incr retied
}
if {$retied == 0} {
  utl::error FLW 930 "no scan mux found"
}
write_verilog -remove_cells $no_logic $::env(EQ_NETLIST_OUT)
utl::info FLW 931 "tied $retied scan outputs low in the copy for equivalence"
