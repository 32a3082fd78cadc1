# SPI AND MDIO INPUTS
# These pins are asynchronous to every clock and each is sampled by a two-flop synchronizer in the core domain.
# The input delay only names the clock that samples them, and the bounds below replace its timing.
set_input_delay 0.0 -clock clk [get_ports {spi_sck spi_cs_n spi_mosi mdio}]

# The bound keeps pad-to-synchronizer skew between SCK, CS_N and MOSI far below the 50 ns half period of a 10 MHz SPI clock.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {spi_sck spi_cs_n spi_mosi}]
# MDIO is read at the rising edge of MDC, 24 clk cycles after it may change, so its bound only covers the slow edge of the 10 pF bus.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports mdio]
# Synchronizers have no hold relation to an asynchronous pin.
set_false_path -hold -from [get_ports {spi_sck spi_cs_n spi_mosi mdio}]

# SPI AND MDIO OUTPUTS
set host_outputs [get_ports {spi_miso mdc mdio}]
set_output_delay -clock clk -max 2.0 $host_outputs
set_output_delay -clock clk -min 0.0 $host_outputs

# MISO is loaded at most 5 ns and three clk periods after SCK falls at the pin (the bound into its synchronizer,
# the second stage and the edge detect). Two periods to the pin then make it valid at most 45.5 ns after that
# edge, before a 10 MHz master samples it on the next rising edge 50 ns later. The pair of MISO and its enable
# changes at most once in four cycles (a_miso_holds in spi_slave), so a value is never overtaken at the pin.
set_multicycle_path -setup 2 -to [get_ports spi_miso]
# Hold stays at the launch edge.
set_multicycle_path -hold 1 -to [get_ports spi_miso]

# MDC and MDIO change at most once in 24 clk cycles (a_mdc_holds and a_mdio_holds in mdio_master), and MDIO is
# read by the PHY at the rising edge of MDC, so both get four cycles to reach the pad.
set_multicycle_path -setup 4 -to [get_ports {mdc mdio}]
# Hold stays at the launch edge.
set_multicycle_path -hold 3 -to [get_ports {mdc mdio}]

# MDIO PAD LOOP
# Synthesis times the inout pad from its drivers back to its input, which the sign-off timer never does.
# Only the flow's constraints carry this cut, so that no mode holds an exception that matches nothing.
if {$pktbuf_mode eq "flow"} {
  # The master never samples MDIO while it drives it, so the loop through the pad carries no path.
  set_false_path -through [get_pins {u_pad_mdio/c2p u_pad_mdio/c2p_en}] -through [get_pins u_pad_mdio/p2c]
}
