# SETUP REPAIR AT PLACEMENT
# The stock flow repairs only slew and load after global placement, which leaves long wires on weak gates
# between the units. A setup repair here sizes and buffers them before legalization.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
