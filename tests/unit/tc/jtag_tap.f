$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
rtl/sync_cell.sv
rtl/ctrl_buf.sv
rtl/jtag_tap.sv
tests/unit/tc/jtag_tap_tb.sv
