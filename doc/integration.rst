Integration notes
=================

pktbuf is delivered as a complete chip: the core, its pad ring, seal ring and fill in one GDS. These notes are for the team that puts it on a board or a package, or takes its views into a larger flow. Pins, registers and behaviour are specified in `Interface`, and the plan behind them in `pktbuf specification`.

Hand-off views
--------------

The views are built by ``make handoff`` from the final routed database (``6_final.odb`` of the ECO variant, with its DEF, netlist and filled GDS) into ``build/handoff``. Each is written in a session of its own, one corner or one mode at a time, and ``manifest.tsv`` beside them lists every file with its size, its sha256 and the session log or flow file it came from.

========================  ==========================================================================================
file                      content
========================  ==========================================================================================
``pktbuf.gds``            the whole chip (core, pads, bond pads, seal ring and density fill), top cell ``pktbuf``
``pktbuf.lef``            abstract of the 3,024 um die, a pin for each of the 75 ports, every layer blocked
``pktbuf.v``              the final netlist with the scan chains (``6_final.v``)
``pktbuf_pg.v``           the same netlist with the supply connections of every cell and pad
``pktbuf_CORNER.lib``     timing model of the chip at its pads in the functional mode (slow, typ, fast)
``pktbuf_CORNER.spef``    extracted parasitics of the core (slow, typ, fast)
``pktbuf_MODE.sdc``       flat constraints of one mode (func, shift, mbist)
========================  ==========================================================================================

The corners are those of the kit's libraries.

=======  ========================  ======================  ==================  ====================
corner   standard cells            pads                    SRAMs               wire capacitance
=======  ========================  ======================  ==================  ====================
slow     1.08 V, 125 C             1.08 V, 3.0 V, 125 C    1.08 V, 125 C       nominal x 1.12
typ      1.20 V, 25 C              1.2 V, 3.3 V, 25 C      1.20 V, 25 C        nominal
fast     1.32 V, -40 C             1.32 V, 3.6 V, -40 C    1.32 V, -55 C       nominal x 0.88
=======  ========================  ======================  ==================  ====================

How they are made
~~~~~~~~~~~~~~~~~

* The GDS and ``pktbuf.v`` are copies of the flow's ``6_final_filled.gds`` and ``6_final.v``. The slow and fast SPEF are the files of the final timing (``make timing-final``). The typical SPEF is extracted from the final database in the typical model's session, with the nominal rules.
* Each timing model comes from a session with one corner's libraries and that corner's SPEF, so no arc mixes two corners. The session reads a copy of the functional constraints from which the board's driving cell is taken out, because the model would otherwise add that driver's delay to every arc from an input. The input slew is an index of the tables instead.
* The abstract is written with every occupied layer blocked over the die. A signal pin is the Metal5 of its bond pad and a supply pin the TopMetal2 of its bond pads. The session checks that each of the 71 signal pins covers the bond pad on its own net.
* Each SDC is written from a session that read the mode's own constraints (``constraints/MODE.sdc``) on the final netlist, so every object is named flat. ``set_propagated_clock`` is added for all clocks, as in the final timing.
* ``pktbuf_pg.v`` leaves out the same cells as ``6_final.v``: fill, antenna diodes, the bond pads, the I/O fillers and the corner cells.

Checks
~~~~~~

``make check-handoff`` prints a PASS or FAIL line for each view and fails if any line fails. A view fails when it is missing, empty or differs from its sha256 in the manifest. Every view but the GDS is then read back in a fresh session. The netlist must link, the power-aware copy must hold the same cells, each SDC must read against the netlist, each SPEF must annotate it, each model must hold the cell ``pktbuf`` with a pin for each of its 71 ports, and the abstract must carry exactly those ports and its supplies. ``HANDOFF_DIR`` names another folder of views to check. The target then compares one RMII input and one RMII output across the models.

==========  ===================================  ========================================
model       ref_clk to rmii_txd[0] at 10 pF      setup of rmii_rxd[0] to ref_clk
==========  ===================================  ========================================
slow        7.661 ns                             0.307 ns
typ         4.684 ns                             0.159 ns
fast        3.165 ns                             0.069 ns
==========  ===================================  ========================================

The clock-to-output delay must fall from slow to typ to fast, and the slow setup must lie within 0.02 ns of the setup that its own session times (0.307 ns). The final timing, with the board's driver and the clock uncertainty of 0.6 ns taken off, gives 0.459 ns for the same setup, and 8.348 ns for the same output.

Known limits
~~~~~~~~~~~~

* The models cover the functional mode only. Scan shift and the memory test are timed on the netlist with ``pktbuf_shift.sdc`` and ``pktbuf_mbist.sdc``.
* The models hold no clock uncertainty, and the integration flow must add its own.
* The output arcs carry no on-chip variation. At the slow corner the late derate of 1.05 makes the ref_clk to rmii_txd[0] delay 8.038 ns in the session, against 7.661 ns in the model. The setup check of rmii_rxd[0] includes the derates (0.307 ns in both).
* Exceptions with ``-to`` or ``-through`` are left out of the models, among them the multicycle paths to spi_miso, mdc and mdio. The top's constraints must carry them, and the models are too tight on those pins.
* The 71 port nets have no parasitics in any SPEF. Each joins its pad to its bond pad by overlapping metal, which the extraction takes as 1.6 pF of wire, and that metal is the pads' own.
* The SPEF names the pins of the 4,242 antenna diodes (sg13g2_antennanp, 1.1 fF each), which neither netlist holds. Reading a SPEF against either netlist warns once for each of them and leaves out their pin load.
* The SDC files were written with the slow libraries loaded, and ``set_driving_cell`` names sg13g2_buf_4 without a library, so it takes the cell of whichever corner is loaded.
* The bond wire lands on the TopMetal2 of a bond pad, while the abstract gives a signal pin on its Metal5, which covers the same 70 um square.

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
