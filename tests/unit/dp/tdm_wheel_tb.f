rtl/pktbuf_pkg.sv
rtl/tdm_wheel.sv
tests/unit/dp/sram_model.sv
tests/unit/dp/tdm_wheel_tb.sv
