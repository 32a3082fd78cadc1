IR hot spots
============

The first maps (runs 016 and 018) kept the whole die inside the limit: under BIST, VDD 9.90 mV and VSS 8.61 mV at the workload's own power, 12.38 and 10.77 mV at 1.25 times it, against 24 mV. A hot spot was therefore defined first, by the grid's level budgets, in the specification's section "Hot spots" (commit 50ce7cb, before any change to the grid): a ring level above 6 mV, a strap crossing more than 6 mV above the ring at the ends of its straps, or a pin more than 7 mV above its strap crossing. ``make ir-hot-spots`` lists them from sign-off's drop results, and it stops on a truncated drop file (``line 5496 has 1 fields``).

Hot spots found
---------------

On the layout of run 018 the definition gave six hot spots, all under BIST, and none under broadcast:

==== ========================================== ============ ========================== ===========================================
spot place (um)                                 rail         level over its budget      cause
==== ========================================== ============ ========================== ===========================================
H1   ring, north edge at x 1,131                VDD          ring 8.23 mV (6)           the north edge's two VDD pads (x 562 and
                                                                                        2,442) carry more current than the east
                                                                                        and west ones, whose ring level is 2.7 to
                                                                                        4.1 mV, and the middle of the edge adds
                                                                                        570 um of 10 um ring
H2   ring, south edge at x 1,509                VDD          ring 8.01 mV (6)           the same on the south edge, 920 um from
                                                                                        its pads at x 586 and 2,524
H3   ring, north edge at x 2,340                VDD          ring 6.09 mV (6)           as H1, 100 um from the north-east pad, so
                                                                                        most of it is that pad's own path
H4   straps, x 1,206 to 1,811, y 1,436 to 1,739 VDD          straps 6.38 mV (6)         the bank block's BIST current crosses
                                                                                        1,150 um of 2.2 um straps from the east and
                                                                                        west ring sides (2.9% of each top metal)
H5   straps, x 1,433 to 1,584, y 1,814 to 2,041 VDD          straps 6.24 mV (6)         as H4, in the spine between bank columns
H6   straps, x 1,130 to 1,811, y 2,116 to 2,268 VSS          straps 6.36 mV (6)         as H4, north of the bank block under the
                                                                                        queue entry memory
==== ========================================== ============ ========================== ===========================================

The SRAM pin edges were read by name (the tables beside the maps). Under BIST no pin rose more than 0.67 mV above its strap crossing (``u_link``, whose edge also holds the bank clock buffers), so neither the via stacks from the follow-pin rails nor the clock and hold cells that bunch at the pins make a hot spot. Every hot spot lay in the ring or the straps.

Fix
---

Both causes are on TopMetal1 and TopMetal2, which carry no signals, so the fix cost no routing track:

* The core ring is 14 um wide on both top metals instead of 10 um (H1 to H3). It still fits the 40 um between the core and the pads.
* The horizontal TopMetal2 straps are 6 um wide instead of 2.2 um, at the same 75.6 um pitch (H4 to H6). They bring the east and west ring sides and pads to the centre, which also takes current off the north and south pads (H1 to H3). The upright TopMetal1 straps keep 2.2 um, because a wider strap would widen the via stack to the rails at every row and take Metal2 and Metal4 tracks.

No Metal5 strap was needed. The layout was rebuilt from an empty build folder with the fix and the board loads of run 028 (``make final fill``, 12 minutes), and power and IR drop were run again on it for both workloads (``signoff run signoff/pktbuf.toml --only power,ir`` in a folder of its own, and the same with the broadcast workload's variables).

Result
------

Worst figure in each hot spot's area, at each workload's own power, in mV. The share is that of the level named in the first table.

==== ================ ================ ================ ================
spot BIST VDD         BIST VSS         broadcast VDD    broadcast VSS
     before / after   before / after   before / after   before / after
==== ================ ================ ================ ================
H1   8.23 / 5.75      5.90 / 3.52      4.26 / 2.95      3.01 / 1.75
H2   8.01 / 5.29      5.83 / 3.52      4.39 / 2.87      3.14 / 1.90
H3   6.09 / 4.67      4.16 / 2.73      3.11 / 2.39      2.10 / 1.35
H4   6.38 / 3.57      4.37 / 2.14      3.20 / 1.71      2.10 / 0.94
H5   6.24 / 3.69      5.63 / 3.23      3.36 / 2.06      3.08 / 1.79
H6   5.88 / 3.48      6.36 / 3.81      3.33 / 2.12      3.62 / 2.31
==== ================ ================ ================ ================

The definition finds no hot spot on the new grid, on either rail of either workload. Sign-off's ir check passes both workloads:

::

    PASS  power        5 of 5 items passed          figures: power_mw=116.95
    PASS  ir           2 of 2 items passed, 514 s
    broadcast: PASS  power, PASS  ir                figures: power_mw=76.794

============================== ======================== ========================
worst drop                     before (run 018)         after
============================== ======================== ========================
BIST VDD, own / 1.25 x power   9.90 / 12.38 mV          7.25 / 9.07 mV
BIST VSS                       8.61 / 10.77 mV          6.21 / 7.76 mV
broadcast VDD                  5.81 / 7.27 mV           4.44 / 5.55 mV
broadcast VSS                  5.07 / 6.34 mV           3.62 / 4.52 mV
power, BIST / broadcast        118.0 / 77.85 mW         116.95 / 76.79 mW
============================== ======================== ========================

The rebuilt layout places and routes a little differently (the flow's constraints changed with the board loads as well), so power moved by under 1.5%. The maps before and after, on one scale of 0 to 13 mV at 1.25 times the power, are ``doc/figures/ir/before`` and ``doc/figures/ir/after``, each with its hot-spot and pin-edge tables.

What the new grid must still pass
---------------------------------

Timing in every mode and corner, routing, antenna, DRC and LVS on the new grid are judged by the sign-off runs on this layout, which the README's status gives. The flow's own timing of the rebuilt final database (one mode and corner a session) is closed:

=============== ================ ================ ================ ================
mode            setup slow       hold slow        setup fast       hold fast
=============== ================ ================ ================ ================
func            +0.152           +0.231           +3.882           +0.050
shift           +1.730           +0.231           +3.882           +0.050
mbist           +0.152           +0.269           +3.882           +0.075
=============== ================ ================ ================ ================
