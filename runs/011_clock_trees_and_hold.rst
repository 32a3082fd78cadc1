Clock trees and hold repair
===========================

The placed layout of run 007 went on through the clock tree stage (``make cts``). The tree builder works on the slow and fast corners at once, with the SRAM and pad Liberty in both, and builds clusters of at most 8 sinks for IHP's fanout limit. Timing repair after the tree runs in ``flow/cts_repair.tcl``, with the constraints read again behind the tree. Hold is repaired with a margin of 0.1 ns at both corners. ``make timing-cts`` times each mode at each corner in a session of its own (``flow/stage_timing.tcl``).

Cause and fix
-------------

* The first hook read the shift constraints on top of the flow constraints to repair shift hold, and then read the flow constraints again. Constraints add up in one session: the written ``4_cts.sdc`` still held ``ref_clk`` at 0 and both arcs of the REF_CLK mux were cut, and the flow's false paths on the chains' hops stayed in force in shift mode. Shift mode is now a mode of its own beside the flow mode, with a scene at each corner (``flow/shift_mode.tcl``), and the repairs see both. The first repair that saw it found a shift hold miss of -0.52 ns into ``u_core.u_mbist.u_run_sync.meta``, which the mixed constraints had hidden.
* The timing reports had the same fault, so every mode and corner now runs in a fresh session.
* Registers behind the TAP's inverted clock showed arrivals half a period late, which read as 20 ns of skew on tck. Arrivals are now taken modulo half the period, which holds because every tree is shorter than that.

The scan enable was already a buffer tree after placement: 1,863 buffers and inverters in 29 levels, fanout at most 8, reaching 10,570 pins. Its depth is well within the 40 ns shift cycle, so the tree was left as it is.

SRAM clock pins
---------------

The lead of an SRAM clock pin is the mean clock arrival of the registers that drive its inputs or take its outputs, less the arrival at the pin. Nothing was done to set it: the tree builder balances the SRAMs' own insertion delay from their Liberty, which put the pins ahead of their registers. On the placement of run 007 the leads were 0.23 to 0.35 ns at the slow corner and 0.09 to 0.17 ns at the fast one. On the placement of run 012, where fewer bank registers stand in the channels, they fell to -0.06 to 0.18 ns (slow) and -0.02 to 0.08 ns (fast), which misses the target of 0.2 to 0.4 ns.

Results
-------

Placement parasitics, each mode and corner timed alone, in ns:

===============================  ========================  ========================
figure                           placement of run 007      placement of run 012
===============================  ========================  ========================
setup func / mbist, slow         +0.967 / +0.967           +0.520 / +0.520
setup shift, slow                +2.021                    +1.840
hold func / shift / mbist, slow  +0.212 / +0.159 / +0.225  +0.141 / +0.129 / +0.156
hold every mode, fast            +0.100                    +0.100
clk insertion, slow              2.538 to 2.982            2.414 to 2.658
clk skew, slow / fast            0.445 / 0.252             0.244 / 0.160
ref_clk insertion, slow          2.733 to 2.974            2.435 to 2.690
ref_clk skew, slow / fast        0.241 / 0.171             0.255 / 0.151
tck skew, slow / fast            not measured              0.426 / 0.118
SRAM leads, slow                 0.228 to 0.354            -0.055 to 0.177
hold cells                       496 (6,209 um2)           542 (7,334 um2)
hold cells at SRAM pins          374                       449
===============================  ========================  ========================

Every insertion is under the limit of 3.5 ns and every skew under 0.6 ns at the slow and fast corners. The skews count the SRAM clock pins. The tree builder's own figure for clk (649 ps on run 012) takes early and late derates together, so it is larger than the spread of late arrivals given here. The hold cells go where the SRAMs' inputs are. On run 012 they went to ``u_qent`` (101), ``u_fdb_way1`` (100), ``u_fdb_way0`` (85), ``u_desc`` (64), ``u_link`` (26) and the banks (90), and ``4_hold_cells.tsv`` in the reports lists each one with its place.

Not checked here: clock slew against sign-off's 150 ps at the typical corner, and the SRAM leads, which still need their own adjustment.
