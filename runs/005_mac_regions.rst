MACs beside their pads
======================

With the RTL a few commits on (41,829 cells, 10,521 scan flops), functional setup after placement failed again by 12 ns, on three paths from RMII pins into core flops::

    Startpoint: rmii_rxd[4] (input port clocked by ref_clk)
    Endpoint: u_core.u_bank2.mismatch$_DFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                                   -12.047   slack (VIOLATED)

Cause and fix
-------------

Global placement had pulled the MACs towards the core: the receive flops of port 2, whose pads are on the east side, stood near x = 1,100 um in the middle of the south zone. The sectors of chains 2 to 4 then held no REF_CLK flop, so those chains began on a core flop, and the scan input pin, timed against ref_clk, became a crossing without a bound.

Two changes:

* ``flow/mac_regions.tcl`` holds each MAC's registers to a band 220 um deep behind its seven pads, reaching past a macro row where one stands on that edge. The plan asks for the MACs beside their pads, and the RMII pins' paths gain by it.
* The stitch now starts every chain on a REF_CLK flop. A sector without one takes the nearest REF_CLK flop of another sector and gives back its own nearest core flop, so the chains stay balanced.

Results
-------

Slow corner, 5% derates, placement parasitics, ideal clocks:

==============================  ================  =================
figure                          before            regions and fix
==============================  ================  =================
setup WNS func / mbist          -12.047 ns        +0.041 ns
setup TNS func / mbist          -35.751 ns        0
setup WNS shift                 +1.983 ns         +1.670 ns
worst hold (ideal clocks)       -0.657 ns         -0.604 ns
chains starting on REF_CLK      5 of 8            8 of 8
global place overflow                             0.095
utilization                                       61.0%
==============================  ================  =================

The worst path is now the bound on rst_n into the MACs (+0.041 ns): the MACs stand at the die edges, and rst_n reaches every MAC flop's clear through the test bypass of its reset synchronizer, which synthesis builds of plain gates. A kept kit mux in ``rst_sync``, as ``clk_mux`` has, would take rst_n out of the functional reset trees.

``make flow-ci``, ``make equiv-ci`` and ``make check-floorplan`` passed on this layout. A copy of the project without its build folder ran ``make flow-ci`` from nothing in 61 s.
