rtl/sync_cell.sv
rtl/spi_slave.sv
rtl/csr.sv
rtl/mdio_master.sv
tests/unit/tc/regif_tb.sv
