# RESET PINS
# rst_n reaches the core and REF_CLK domains only through their reset synchronizers, and trst_n clears the TAP directly.
# In test mode rst_n drives every internal reset, and the bound covers that tree too.
# The input delays only name the clock of each pin's own domain, and the bound below replaces their timing.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set reset_bound [expr {$pktbuf_mode eq "shift" ? 20.0 : 8.0}]
# In shift the tester holds rst_n high and moves it at most once in a 40 ns shift cycle, so half that cycle bounds its tree there.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# Both pins are asynchronous, so they keep no hold relation to a clock.
set_false_path -hold -from [get_ports {rst_n trst_n}]
