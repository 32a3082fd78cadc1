-f tests/unit/tc/sram_models.f
rtl/sram_1p_512x64.sv
rtl/sram_1p_512x32.sv
rtl/sram_2p_512x16.sv
rtl/sram_2p_512x32.sv
rtl/clk_gate.sv
rtl/clk_mux.sv
rtl/ctrl_buf.sv
rtl/scan_en_gate.sv
tests/unit/tc/sram_wrap_tb.sv
