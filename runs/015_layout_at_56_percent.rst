Layout at 56%
=============

The trial layout routed 1.108 mm2 of standard cells and 1.820 mm2 of SRAMs in a 2,160 um core, 62.9% against the planned 56%. At RTL freeze the core became 2,304 x 2,298.24 um (608 rows, 5.295 mm2) in a die of 3,024 um a side (9.145 mm2), with the pad ring 360 um deep as before. The macro placement scales with the core (``flow/floorplan.py``), and the SRAM clocks now lead their registers. This run is the layout that sign-off judges in run 016.

Placement and clock trees
-------------------------

Global placement reached 54.0% with 0.098 overflow, and the scan stitch made eight chains of 1,321 and 1,322 flops with eight lock-up latches. No chain passes from a synchronizer's first stage into a lock-up latch.

After the tree, ``flow/sram_clock_lead.tcl`` moves each macro's clock pins onto one buffer beside the macro, fed from the branch and with the size whose trial lead, with placement parasitics at the slow corner, lies nearest 0.26 ns. Twelve macros were moved and ``u_fdb_way1`` kept the tree's own 0.311 ns. The leads at the tree stage ran from 0.189 to 0.365 ns (``4_sram_clock_lead.tsv``).

Hold repair at the tree stage placed 450 delay cells (5,247 um2), 266 of them in front of SRAM pins, where the trial layout needed 542 (449). By place:

===============================================  =====
region                                           cells
===============================================  =====
south, between and above the table ways          178
bank block channels                              134
north, below link, queue entry and descriptor    109
spine between the bank columns                   29
===============================================  =====

The units with most are the two table ways (75 and 50), the queue entry memory (68) and the table logic (39). The ECO added 147 more (below), 597 in all against the 1,500 budgeted.

Routing
-------

Global routing ended with no overflow (Metal2 to Metal5 at 8.9 to 13.4% use, 6.89 m of wire), and detailed routing with no violation and no antenna fault. Each signal port now has one pin, on the Metal5 of its bond pad.

ECO on the routed layout
------------------------

``make eco`` repairs a copy of the routed database in four rounds, each with one corner's libraries, one mode's constraints and extracted parasitics (capacitance times 1.12 at the slow corner and 0.88 at the fast one). Cells that a round leaves alone are locked during legalization, and only nets whose cells or pins changed are routed again.

===========  ===========================================  ====================  =====  ====  ==========
round        repair                                       hold before, after    cells  nets  router
===========  ===========================================  ====================  =====  ====  ==========
slow, func   clock tree and SRAM leads, 21 hold buffers   -0.010, +0.042 ns     59     108   0 faults
slow, shift  none needed                                  +0.042, +0.042 ns     7      12    0 faults
fast, func   117 hold buffers                             -0.041, +0.030 ns     143    254   0 faults
fast, shift  9 hold buffers                               +0.030, +0.030 ns     21     43    0 faults
===========  ===========================================  ====================  =====  ====  ==========

Setup needed no repair (+0.254 ns at the slow corner before the ECO). The first version of the ECO left the clock tree alone, and the routed tree then had 0.915 ns of skew at the slow corner: a size-1 tree buffer (``clkbuf_9_0_0``) drove 97 fF of wire with a 0.61 ns slew, so 1,048 registers arrived 0.4 ns late, and the routed SRAM leads ran from 0.10 to 0.64 ns. ``flow/clock_eco.tcl`` now makes every tree buffer whose slew is over 0.25 ns stronger (two of them), sizes each lead buffer, adds one or two buffers behind the four leads that no size brings under 0.38 ns, and clocks the two leads under 0.21 ns from one branch higher.

Result
------

Timing of the final database by the flow, each mode and corner in a session of its own, with extracted parasitics (``make timing-final``):

=====  ===========  ===========  ===========  ===========
mode   setup slow   hold slow    setup fast   hold fast
=====  ===========  ===========  ===========  ===========
func   +0.256 ns    +0.154 ns    +3.915 ns    +0.030 ns
shift  +1.965 ns    +0.154 ns    +3.915 ns    +0.030 ns
mbist  +0.541 ns    +0.154 ns    +3.915 ns    +0.044 ns
=====  ===========  ===========  ===========  ===========

The worst setup path runs from a bank's read register to port 5's transmit crossing (+0.256 ns). The SRAM read paths, which the read budget was about, have +0.541 ns at worst (``u_fdb_way0``), then +0.615 ns (``u_bank2``), +0.651 ns (``u_bank1``) and +0.703 ns (``u_bank0``).

``make check-clocks`` on the final layout passes all 30 items: insertion at most 2.840 ns slow and 1.229 ns fast, skew 0.507 ns slow and 0.258 ns fast over 7,470 sinks with the SRAM clock pins, and each SRAM's lead from 0.221 to 0.376 ns at the slow corner (0.075 to 0.145 ns at the fast corner). REF_CLK reaches its 3,130 sinks with 0.166 ns of skew, TCK its 52 with 0.406 ns.

Not done in this run: metal fill, which the density rules need (run 016), and the hand-off views.
