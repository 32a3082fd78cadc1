rtl/queue_mgr.sv
tests/unit/qm/tb_sram_2p.sv
tests/unit/qm/tb_sram_1p.sv
tests/unit/qm/tb_queue_mgr.sv
