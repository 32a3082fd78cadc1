-f tests/unit/tc/sram_models.f
rtl/sync_cell.sv
rtl/ctrl_buf.sv
rtl/sram_1p_512x64.sv
rtl/sram_1p_512x32.sv
rtl/sram_2p_512x16.sv
rtl/sram_2p_512x32.sv
rtl/mbist_ctrl.sv
tests/unit/tc/mbist_tb.sv
