First placement of the RTL
==========================

The whole RTL was synthesized and placed once it was in. Synthesis gave 45,934 cells with 11,314 registers, 0.87 mm2 of standard cells before scan, which is more than the 0.79 mm2 that the plan allows after scan, the tree and repair. The scan swap made 11,262 scan flops, and the stitch made eight chains of 1,407 and 1,408 flops with eight lock-up latches.

Cause and fix
-------------

The stock flow repairs only slew, load and fanout after global placement. Setup then missed by 0.63 ns on 16 paths from the wheel to the parser, where weak gates drove long wires::

    1    0.168    2.183    1.615    3.719 ^ _044447_/Y (sg13g2_a22oi_1)
    1    0.085    1.814    2.328    6.046 v _044450_/Y (sg13g2_nand4_1)
                                    -0.629   slack (VIOLATED)

A setup repair now runs after the placement's own repair and before legalization (``flow/place_repair.tcl``). It costs 10 s. The worst path is then the bound on rst_n (8.0 ns, 0.20 ns to spare): synthesis folds rst_n into every reset tree, so rst_n reaches the recovery check of most flops through one AND-OR gate of each reset synchronizer's test bypass.

Results
-------

Setup at the slow corner (1.08 V, 125 C) with 5% derates and placement parasitics, ideal clocks:

=========================  ===============  ==============
figure                     stock placement  setup repair
=========================  ===============  ==============
WNS func / mbist           -0.629 ns        +0.203 ns
TNS func / mbist           -9.229 ns        0
failing endpoints          16               0
worst hold (ideal clocks)  -0.640 ns        -0.640 ns
global place overflow      0.099            0.099
utilization                63%              62.4%
=========================  ===============  ==============

``make flow-ci`` passed in all four constraint sets, and ``make equiv-ci`` proved the placed netlist equal to the RTL in 8 s. ``make check-floorplan`` fails on utilization alone (62.4% against a band of 50 to 62%): the core of 2,160 um holds this RTL only at more than the planned 56%. At the measured cell area, and 10% more for the tree and hold buffers, 56% needs a core near 2,320 um and a die near 3,040 um.

Not checked here: hold after the tree, routing, and the shift mode's timing.
