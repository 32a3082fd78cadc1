Integration notes
=================

pktbuf is delivered as a complete chip: the core, its pad ring, seal ring and fill in one GDS. These notes are for the team that puts it on a board or a package, or takes its views into a larger flow. Pins, registers and behaviour are specified in `Interface`, and the plan behind them in `pktbuf specification`.

Hand-off views
--------------

The views below are built from the final routed database. In this revision the layout stops at detailed placement, so none of them is built yet; the table says what each will hold.

============ ==================================================================
view         content
============ ==================================================================
GDS          the chip with pads, seal ring and fill
LEF          the chip's outline and pad pins
Liberty      timing of the chip at its pads, one file a corner
netlist      the final Verilog netlist with scan
SPEF         extracted parasitics, one file a corner
SDC          constraints for the three modes (func, shift, mbist)
============ ==================================================================

Supplies and pads
-----------------

The core runs at 1.2 V (1.08 V to 1.32 V) and the pad ring at 3.3 V. There are six VDD and six VSS core supply pads, three on each edge, and nine I/O supply pads (IOVDD and IOVSS, two on each edge and a third on the east). Every core supply pad must be bonded: the power grid is designed with all twelve feeding the core ring. The RMII outputs use 16 mA pads so that they meet 12 ns into 10 pF. The other outputs use 4 mA pads.

Clocks
------

``clk`` (117.5 MHz), ``ref_clk`` (50 MHz) and ``tck`` (up to 25 MHz) are independent and may come from unrelated sources. ``ref_clk`` is the RMII reference that the board also gives the eight PHYs. The chip has no PLL. Each input clock should have a duty cycle within 40 to 60% and should be running before rst_n is released.

Bring-up
--------

1. Hold rst_n low for at least 160 ns with all clocks running, and trst_n low for at least 80 ns (or clock TCK five times with TMS high).
2. Release rst_n. Within 600 clk cycles (5.1 us) STATUS.READY is set. Frames that begin earlier are discarded whole.
3. Set any registers that differ from their reset values: PCP_MAP, PORT_CFG, WRR_WEIGHT, PORT_LIMIT, AGE_PERIOD, static table entries.
4. Read the PHYs over MDIO as needed. The switch forwards from READY on, with the reset values.

A port can be reset alone at any time through PORT_RESET, for example after its PHY has reported a link change. The other ports keep forwarding.

Test
----

The JTAG TAP gives IDCODE (0x1B0A5001), BYPASS, SCAN, MBIST_RUN and MBIST_STATUS. The chip has no boundary-scan register, so board interconnect tests must use other means.

For scan, load SCAN through the TAP, drive scan_en high and clock ``clk`` at up to 25 MHz. Chain k enters on rmii_rxd[2k] and leaves on rmii_txd[2k], so the eight chains need the RMII pins of the eight ports. rst_n must be held high during shift. The memory test is started with MBIST_RUN and read with MBIST_STATUS. After a memory test the chip must be reset by rst_n before traffic.
