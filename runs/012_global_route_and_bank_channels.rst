Global route and the bank channels
==================================

The first global route of the tree stage's layout (run 011) stopped with 52,544 tracks of overflow. The router reported that 2,367 nets had to cross the edge from (583.2, 1634.4) to (2289.6, 1764.0) um over 1,506 tracks, and that its tightest area, at (604.8, 1756.8) um, held 239% of what detailed routing can fill. Its lines are kept in ``tools/logs/global_route_first_overflow.txt``.

That area is channel A. Detailed routing was not started, and each change below was judged by global route alone.

Cause
-----

* The SRAMs block Metal1 to Metal3 and part of Metal4. Vertical wires cross the bank block only in the 150 um spine, in the two 220 um strips beside it that hold the MACs of ports 2, 3, 6 and 7, and in the gaps of Metal4 over the SRAMs.
* The overflow lay at the channels' mouths and in the spine beside them. Global placement had filled each channel to the target density with logic that does not serve the banks. Of 181,759 um2 of cells in channel A, only about 24,000 um2 were bank registers. The rest was ``u_wheel``, ``u_parser``, ``u_qm``, ``u_csr`` and repair buffers, and all their wires left the channel through its ends or the spine.
* The layer adjustments from the IHP notes (0.65, 0.5 and 0.15, for a faster detailed route) take away tracks that this die needs.

Fix
---

* ``flow/macros.tcl`` puts a partial placement blockage over each channel. Global placement may fill a channel to 15% (``CHANNEL_DENSITY``), enough for the bank registers, the hold cells, the clock leaves and the SRAM diodes. The legalizer takes a partial blockage as a hard one and moved every cell out of the channels on a first try, so ``flow/open_channels.tcl`` removes the blockages after global placement.
* The global route keeps every track (adjustment 0 on Metal2 to Metal5), takes up to 100 congestion rounds, and the clock nets lose their non-default rule before it (``flow/route_prepare.tcl``).
* Tracks on Metal1 to Metal5 follow the cells' grid, 0.48 um across and 0.42 um upwards (``flow/tracks.tcl``).
* A diode (``sg13g2_antennanp``) stands beside every SRAM input and beside every gate that an SRAM drives, 4,230 in all, because the SRAM LEFs state no antenna values.

Results
-------

Overflow is the router's total over its congested gcell edges after global route. Runs marked 30 took the stock 30 congestion rounds, with the clock rules kept. Runs marked 100 took 100 rounds with the rules removed.

==============================================  ======  ========
layout and settings                             rounds  overflow
==============================================  ======  ========
channels 120 um, adjustments 0.65/0.5/0.15      30      52,544
channels 120 um, adjustments 0.3                30      46,243
channels 120 um, adjustments 0.15               30      17,763
same without the SRAM diodes                    30      18,952
channels 120 um, 0.15 on Metal2/3, 0 above      30      8,365
channels 180 um, 0.15 on Metal2/3, 0 above      30      5,205
channels 240 um, 0.15 on Metal2/3, 0 above      30      12,741
channels 180 um, adjustments 0                  30      2,547
channels 120 um, adjustments 0                  100     2,611
channels 180 um, adjustments 0                  100     1,980
channels 180 um, placement density 0.60         100     1,481
channels 180 um, placement density 0.55         100     1,101
same with Metal1 for signals                    100     810
channels 180 um, placement density 0.50         100     1,120
channels 120 um, channel density 25%            100     376
same with Metal1 for signals                    100     406
channels 120 um, channel 25%, placement 0.55    100     551
channels 120 um, channel density 15%            100     0
==============================================  ======  ========

Wider channels gave their ends more tracks, but at 240 um the logic zones grew too full. A spine of 200 um with 160 um channels left the MAC regions too small to legalize (14,404 sites short). The floorplan therefore stays as it was, and only the channels' density changed. Channel A now holds 30,594 um2 of cells after the tree, half of them bank registers, repair buffers and clock leaves.

In the flow (``make grt``), global route ended at zero overflow, also after its own repairs (844 buffers for slew and load, 90 for setup, 220 for hold) and 4 antenna diodes. Its worst gcell is still 164% full by the router's estimate of detailed routing, at the spine beside channel B.

Timing on global routes, each mode and corner timed alone, in ns:

=================  =============  =============  ============  ============
mode               setup, slow    hold, slow     setup, fast   hold, fast
=================  =============  =============  ============  ============
func               -0.106         +0.243         +3.313        -0.040
shift              +0.895         +0.243         +3.313        -0.040
mbist              -0.029         +0.243         +3.313        -0.040
=================  =============  =============  ============  ============

TNS was -0.136 ns in func at the slow corner, on the SRAM read path into the bank DOUT registers. On global routes clk's skew read 0.886 ns at the slow corner and 0.635 ns at the fast one, against 0.244 and 0.160 ns with placement parasitics. Setup read 0.6 ns worse here than after the tree on another IHP layout, so detailed routing was started on these figures.

Placement after the change: utilization 61.5%, setup +0.520 ns after the tree (run 011).
