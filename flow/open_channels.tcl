# OPEN CHANNELS
# The partial blockages over the bank channels steer global placement alone. Legalization takes them as hard,
# so they are removed before the repairs and the channels' own cells are legalized in place.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(PROJECT)/flow/scan_constraints.tcl
