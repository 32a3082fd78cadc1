set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# LIBRARIES AT THE SLOW CORNER
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $::env(SRAMS) {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $::env(PROJECT)/views/bondpad_70x70.lib

# DELAYS
# No constraints are read, so that no constant of a mode drops an arc from the file.
read_verilog $::env(SDF_NETLIST)
link_design pktbuf
read_spef $::env(SDF_SPEF)
write_sdf -divider . -digits 4 $::env(SDF_OUT)
