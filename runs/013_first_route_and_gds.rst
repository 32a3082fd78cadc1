First detailed route and GDS
============================

The layout of run 012, with zero overflow after global route and -0.106 ns of setup on global routes, was routed in detail on Metal2 to Metal5 (``make route``), filled with fill cells, and written as a GDS with the kit's seal ring (``make gds``). The whole flow from synthesis was then run again from clean inputs, and every figure below came out the same in both runs.

Detailed route
--------------

The router started from 16,659 violations, fell to 4,573 after the fourth iteration and reached 0. Two rounds of antenna repair followed, with 13 diodes and 403 jumpers in all, and each round routed again to 0 violations, with 0 antenna faults left (``tools/logs/detailed_route_final.txt``).

It took 17 to 21 minutes on 4 threads. The signal wire is 6.63 m long (Metal2 1.21 m, Metal3 1.82 m, Metal4 1.67 m, Metal5 1.93 m), with 561,148 vias. 436,982 fill cells of one and two sites fill the rows.

Extraction
----------

Each port's net joins a pad to its bond pad through overlapping metal and has no routed wire. The extractor stops on these 71 nets as opens. With the faults allowed, it gives each of them 1.62 pF, seven times the 0.22 pF pad pin of the Liberty. That moved every clock's insertion by 2 ns and failed the SPI and reset bounds by up to 1.6 ns. The pads' metal is part of the pads, so ``flow/stage_timing.tcl`` leaves these nets out of the SPEF. The final report of the flow runs without extraction for the same reason.

Results
-------

Extracted parasitics, each mode and corner in its own session, in ns:

=====  ======================  ======================  ======================  ======================
mode   setup, slow             hold, slow              setup, fast             hold, fast
=====  ======================  ======================  ======================  ======================
func   -0.556 (TNS -0.868)     +0.185                  +3.649                  +0.080
shift  +1.150                  +0.185                  +3.649                  -0.005 (THS -0.005)
mbist  -0.556 (TNS -0.868)     +0.185                  +3.649                  +0.080
=====  ======================  ======================  ======================  ======================

=================  ===============  ==============
clock figure       slow             fast
=================  ===============  ==============
clk insertion      2.406 to 2.888   1.006 to 1.317
clk skew           0.482            0.311
ref_clk insertion  2.427 to 2.834   1.045 to 1.320
ref_clk skew       0.407            0.275
tck skew           0.477            0.154
SRAM leads         -0.023 to 0.203  0.002 to 0.090
=================  ===============  ==============

Insertion stays under 3.5 ns and skew under 0.6 ns. Utilization is 63% with the tree, hold and diode cells (2,927,636 um2 of cells and macros in the core), one point above the band of ``check-floorplan``.

Two endpoints fail setup at the slow corner:

* ``u_core.u_wheel.sel_word[57]`` (-0.556 ns). The gate ``_39738_`` (``sg13g2_a221oi_1``) drives 0.31 pF with a slew of 5.98 ns, the one slew violation in the core. Global routes gave it far less wire, so the repair at global route did not see it.
* ``u_core.u_bank1.dout_q[5]`` (-0.312 ns), on the SRAM read path. This register stands outside channel A since the channels were thinned out (run 012), and a ``sg13g2_buf_1`` drives 0.22 pF to it.

One shift hold end misses by 5 ps at the fast corner. The output pads' slew misses (1.2 ns limit against 3.75 ns into the 10 pF board load, and up to 21 ns on the open-drain ``mdio``) are the known gap between the pads' Liberty limits and a board load.

Not done here: a repair on the routed layout for the two setup ends and the shift hold end, a KLayout DRC and LVS of the GDS, the strict antenna deck over the SRAM pins, metal fill, and sign-off's own checks. The SRAM leads miss the target of 0.2 to 0.4 ns on most SRAMs.
