rtl/pktbuf_pkg.sv
rtl/tdm_wheel.sv
rtl/ingress_parser.sv
rtl/fdb_hash.sv
rtl/fdb.sv
tests/unit/dp/sram_model.sv
tests/unit/dp/ingress_tb.sv
