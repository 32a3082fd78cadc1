rtl/fdb_hash.sv
rtl/fdb.sv
tests/unit/dp/sram_model.sv
tests/unit/dp/fdb_tb.sv
