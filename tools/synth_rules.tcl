set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# LIBRARIES
# The standard cells come first, since the first library sets the units, and the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $::env(SRAMS) {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set_thread_count $::env(SYNTH_THREADS)

# CELLS
# Pads would otherwise serve as buffers, and the platform bars the gating cells, the bus holder and one flop.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# REGISTERS
# Registers keep their names and stay even where constant or equal, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# FILES
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
