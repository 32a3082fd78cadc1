# CORE CLOCK
# The tester drives the scan clock on the clk pad at 25 MHz in shift mode.
if {$pktbuf_mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  set_clock_uncertainty -setup 1.2 [get_clocks clk]
} else {
  create_clock -name clk -period 8.5106 [get_ports clk]
  set_clock_uncertainty -setup 0.2553 [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# RMII REFERENCE CLOCK
# In test mode the clock mux at the REF_CLK root selects clk, so ref_clk reaches no register in shift mode.
if {$pktbuf_mode eq "shift"} {
  # The tester holds ref_clk still through shift, since the clock mux does not read it in test mode.
  set_case_analysis 0 [get_ports ref_clk]
} else {
  create_clock -name ref_clk -period 20.0 [get_ports ref_clk]
  set_clock_uncertainty -setup 0.6 [get_clocks ref_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ref_clk]
}

# TEST CLOCK
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
