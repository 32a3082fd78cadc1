rtl/queue_mgr.sv
rtl/egress_sched.sv
rtl/tx_fetch.sv
tests/unit/qm/tb_sram_2p.sv
tests/unit/qm/tb_sram_1p.sv
tests/unit/qm/tb_qm_path.sv
