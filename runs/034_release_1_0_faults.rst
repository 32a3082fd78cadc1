The faults of release 1.0 and the layout of the mended RTL
==========================================================

Release 1.0 (commit c227ed3) had five faults in the RTL, one in the constraints of spi_miso and one in the power window of sign-off. For each we wrote a test first and saw it fail on release 1.0, then mended the cause, froze the RTL again at commit d423087, and laid the chip out anew. The new power window made three IR hot spots, which led to the pad plates below. This record covers the tests, the mends and the layout up to the checks made before the release run. The release run itself is run 035.

Tests that fail on release 1.0
------------------------------

Each test was run on the RTL of release 1.0 with the new bench (commit 9d97149), and then on the mended RTL. The bench's runs were made by ``signoff run signoff/pktbuf.toml --only bench``, the assertions by ``make check-assertions`` and the crossing bench by ``make check-status-crossing``.

====================================  ===========  ======================================================================  ======================
fault                                 run          on release 1.0                                                          on the mended RTL
====================================  ===========  ======================================================================  ======================
a congested port takes every cell     qos          a frame from port 5 to port 6 lost and counted in RX_DROP[5], FREE      passes, FREE_CELLS
                                                   CELLS falls to 0, then the watchdog                                     down to 238
TX_OK counts a copy cut near its end  errors       all 11 copies cut 1 to 11 bytes before their end counted (TX_OK[5]      passes
                                                   reads 36, expected 25)
AGE_PERIOD write does not restart     fdb          age 1 in 3 of the 4 rounds of case (a) and in case (b)                  passes
MISO and enable change twice          csr          a_miso_holds fires 32 times under make check-assertions, and stops      passes, 12 of 12 runs
                                                   the csr run in Verilator                                                under assertions
MBIST_STATUS reads 0x0000 after busy  unit bench   5 zero captures in 1,000 trials at TCK 40 ns and 5 at 100 ns            0 in 2,000, 8 of 8
====================================  ===========  ======================================================================  ======================

A few lines from the logs on release 1.0::

    CHECK FAIL (qos: admission by cells) cell admission: frame 5.17 (1378 bytes) from port 5 never reached port 6
    CHECK FAIL (qos: admission by cells) cell admission: RX_DROP[5]: 0x0036 reads 0x00000001, expected 0x00000000
    CHECK FAIL (errors: TX_OK of copies cut near their end) TX_OK[5] counted 1 for frame 2.14 (215 bytes) with 1 bytes unsent, 0 left the pin whole
    CHECK FAIL (fdb: AGE_PERIOD written again within a period) aging restart: age 1 51440 ns after the first write and 26110 ns after the second, period 34859 ns
    FAIL ERROR: rtl/spi_slave.sv:152: spi_slave: MISO changed twice within four cycles   (32 times)
    trial 823 at TCK 40 ns: read 2 gave 0x0000 after busy with fail bits 0x1fe2 driven
    4 passed, 4 failed

The MBIST_STATUS fault needs two synchronizers that resolve one TCK edge apart, which a zero-delay simulation of the chip cannot show. Its bench runs the TAP alone with a model of ``sync_cell`` whose first stage takes the old or the new value at random when its input moved within 0.5 ns before the edge, against a modelled memory test whose busy and done change on one clk edge. Some of the zero captures come from that window and some from a TCK edge between the two arrivals.

The other two faults lie in the constraints and in the sign-off configuration, and no bench run can fail on them. Release 1.0's four cycles against a 2 ns output delay let sign-off accept MISO settling at the pin up to about 62 ns after SCK fell, after a 10 MHz master samples it, while its layout in fact gave 13.4 ns from the clock to the pin (+1.4 ns against the new two-cycle budget). The power window took the mean of the whole march. Their checks are sign-off's output timing of spi_miso and its power check over the new window (``mbist_all_start_ns`` to ``mbist_all_end_ns``), which the release 1.0 bench does not print, so its power check cannot run there.

The unit benches under ``tests/unit`` were brought to the new ports, and their new checks fail on release 1.0 where the ports exist: fdb_tb (3 errors, ticks 1,346, 244 and 22 cycles after a write), jtag_tap_tb (3), tb_queue_mgr (43) and regif_tb (185 early MISO enables and a_miso_holds).

The spi_miso pin monitor that the bench now keeps in every run never fired on release 1.0. A release after a driven 1 reads 1 at the pin through the bench's pull-up, so the fault shows only through the assertion. On the first gate-level power run the monitor fired in the scan phase of the mbist run, where the chains shift through the MISO flops, so it now judges neither test mode nor rst_n.

Mends
-----

* Admission keeps, for each egress port, the cells that its queues may still take, 72 at reset. An enqueue takes the frame's cells and the dequeue's entry read gives them back. A copy that would pass 72 cells is refused as one over PORT_LIMIT is. The errors run's DR7 case had filled the buffer with broadcasts, which the limit now stops at 72 cells a port, so it fills it with unicast frames from two senders into each of four ports, and FREE_CELLS still reaches 0.
* TX_OK counts a frame when its last FCS dibit has left the pin with a good FCS. The event crosses from REF_CLK by a toggle that only rst_n clears, so neither side's port reset can make or lose a count.
* A write of AGE_PERIOD sends a one-cycle restart to the aging counter.
* spi_miso_oe is a register beside spi_miso. The interface asks for spi_cs_n to stay low 50 ns after the last falling SCK edge, which keeps the pair's changes four clk cycles apart.
* MBIST_STATUS busy passes one more TCK stage than done. Their arrivals differ by at most the 8 ns bound, so their synchronizers resolve at most one edge apart, and done is always captured first.
* spi_miso gets two clk cycles to the pin against its 2 ns output delay, instead of four. The interface states MISO valid at the pin at most 45.5 ns after the falling SCK edge.
* Sign-off takes the memory test's power over the port-A pass of the march (200 to 5,000 clk cycles after it starts), when all 13 memories work at once.

Cells at synthesis went from 43,148 to 43,936 (10,727 registers, from 10,622). Coverage is 98.87% of lines and 98.18% of branches, and the mutant draw caught 29 of 30 and 20 of 20 (``make ci`` at commit 264ae4c).

Power window
------------

On the release 1.0 layout the port-A pass reads 155.65 mW, against 116.95 mW over the whole march, and on the final layout 157.00 mW, of which the macros take 91.6 mW. The broadcast workload reads 78.07 mW.

Hot spots and pad plates
------------------------

At that power the VDD ring of the grid of release 1.0 read above its 6 mV share on the north and south edges (``make ir-hot-spots``, own power):

========  ==========================  =====  ========  =======================
spot      place (um)                  rail   before    after the pad plates
========  ==========================  =====  ========  =======================
H7        ring, north edge x 1,131    VDD    7.25 mV   3.89 mV at most on the
H8        ring, south edge x 1,509    VDD    7.20 mV   ring, on either edge
H9        ring, north edge x 2,340    VDD    6.06 mV
========  ==========================  =====  ========  =======================

The current map of sign-off's drop analysis showed that the north and south VDD pads fed only 8 to 11 mA each, against 28 to 29 mA from the east and west VDD pads. The ring generator joins the ring to the pads' rails only on the east and west edges. The north and south pads' current ran along the pad ring to a corner and back along the core ring. A first trial with TopMetal2 straps of 12 um instead of 6 um made it worse (7.52 mV at the north ring), since it did not touch that path. ``flow/pad_plates.tcl`` now joins each VDD pad of the north and south edges to the outer VDD ring across the pad's rail (65 um). It first drew one TopMetal2 plate of that width, which the kit's extra rule group 5 marked four times in the first release run (``Slt.c.TM2``, TopMetal2 wider than 30 um needs slits). The plate is now three fingers of 19 um, 4 um apart. The VSS pads of those edges are left as they were, since a plate to the inner ring would cross the VDD ring and its straps, and VSS had no hot spot (ring level at most 5.38 mV).

=============================  ==============================  ===========================
workload (own power)           before (mended RTL, old grid)   after (pad plates)
=============================  ==============================  ===========================
BIST, VDD worst pin            9.01 mV, 3 ring hot spots       7.14 mV, none
BIST, VSS worst pin            7.81 mV, none                   7.86 mV, none
broadcast, VDD worst pin       4.42 mV, none                   3.28 mV, none
broadcast, VSS worst pin       3.75 mV, none                   3.81 mV, none
=============================  ==============================  ===========================

The after column is the final layout, with the fingers (157.00 mW and 78.07 mW). The maps at 1.25 times the power, on the scale of 0 to 13 mV of run 029, are ``doc/figures/ir/plates_before`` and ``doc/figures/ir/plates_after``, with their hot-spot tables.

Timing and clocks
-----------------

On the first build with the plates, sign-off's slack check failed in one endpoint::

    fail setup/func/slow_1p08V_125C: -0.022487 ns (at least 0), u_core.u_wheel.slot[1]$_DFF_PN0_/Q to u_core.u_wheel.bank_men[4]$_DFF_PN0_/D

The ECO's own timer read +0.249 ns on the same path. Its stages drive 0.13 to 0.43 pF with slews of 1.0 to 1.5 ns, where the router's delays were up to 0.14 ns a stage shorter than sign-off's, 0.33 ns in all. The ECO now repairs setup to a 0.35 ns margin in its slow round. Sign-off then read +0.080 ns, and +0.312 ns on the final layout, where the placement moved with the plate fingers.

``make check-clocks`` then failed three items at the slow corner: skew 0.732 ns (limit 0.6), u_bank3's lead 0.520 ns and u_desc's -0.089 ns (window 0.2 to 0.4). The clock ECO had raised both macros one branch up the tree and kept the result as it came. u_bank3's lead was too long even with the smallest buffer, and u_desc's upper branch lay 350 um away, which made its clock later. A raise now adds delay buffers while its lead is too long and is given up when it ends farther from the window than it started. A resize that moves the lead the wrong way is taken back, and a lead buffer whose input net feeds nothing else is taken out where that helps, which gave u_desc 0.350 ns on that build.

================================  =====================  ====================
item (slow corner)                before                 after
================================  =====================  ====================
setup, func                       -0.022 ns              +0.312 ns
hold, fast                        +0.063 ns              +0.057 ns
clock skew                        0.732 ns               0.518 ns
u_bank3 lead                      0.520 ns               within 0.2 to 0.4 ns
u_desc lead                       -0.089 ns              within 0.2 to 0.4 ns
================================  =====================  ====================

Checks made before the release run
----------------------------------

On the final layout, built from the inputs of commit 44db17a in the main build folder: sign-off's ``--only`` runs of lock, design, size, bench, placement, routing, slack, power, constrained, exceptions, structure, equiv, crossings, rtl, antenna, parasitics, electrical, corners, grid, macros, clocks, sdc and ir all passed, as did the own checks check-utilization (55.7%), check-clocks (skew 0.518 ns slow, SRAM leads 0.238 to 0.358 ns) and, on the build before the plate fingers, check-latency (34 cycles), check-xprop, check-status-crossing, check-scan and check-bist (22 of 22). ``make record`` renewed ``runs/signoff.csv``. DRC, LVS, gatesim, mutants and coverage on this layout, check-assertions and check-bist-sdf were left to the release run.
