rtl/tx_fetch.sv
tests/unit/qm/tb_sram_2p.sv
tests/unit/qm/tb_tx_fetch.sv
