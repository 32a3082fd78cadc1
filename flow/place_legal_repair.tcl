# SECOND SETUP REPAIR
# Legalization moves some repair buffers far from where the repair put them (400 um on one run), so the repair
# runs once more on the legal placement and its new cells are legalized in turn.
source $::env(PROJECT)/flow/place_repair.tcl
detailed_placement
check_placement
estimate_parasitics -placement
