set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $::env(SRAMS) {
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(PROJECT)/constraints/$::env(CHECK_MODE).sdc
source $platform/setRC.tcl
