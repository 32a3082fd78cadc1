# TEST ACCESS PORT
# The tester changes TMS and TDI after the falling edge of tck, and the TAP samples them on the rising edge.
set_input_delay -clock tck -clock_fall -max 5.0 [get_ports {tms tdi}]
set_input_delay -clock tck -clock_fall -min 0.0 [get_ports {tms tdi}]

# TDO is launched on the falling edge of tck and sampled by the tester on the next rising edge.
set_output_delay -clock tck -max 5.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
