read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
foreach sram $::env(SRAMS) {
  read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution [expr {[info exists ::env(PICTURE_UM_PER_PIXEL)] ? $::env(PICTURE_UM_PER_PIXEL) : 2.0}] $::env(PICTURE_PNG)
