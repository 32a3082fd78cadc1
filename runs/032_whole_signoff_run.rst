The whole sign-off run on the final layout
==========================================

A fresh clone of commit 724707f was given an empty build folder, and ``make signoff`` rebuilt the layout from synthesis to the filled GDS at four threads in 8 minutes, timed the final database again, ran ``signoff run signoff/pktbuf.toml`` on it, ran the power and drop of the broadcast workload and then the own checks. The filled GDS has the digest of runs 029 and 030 (``scripts/gds_digest.py``: f187cd054a3bb456 over 16,803,539 records), so this is the layout that those runs examined. The RTL is still that of commit 2db3360.

The whole run started at 09:13 UTC and ended at 14:23 with ``SIGNOFF PASS``, after 5 h 10 min.

Checks
------

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         [reworded: no locked limits beside the clone, so nothing was compared]
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        17 of 17 items passed, 22 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  crossings    11 of 11 items passed, 97 s
    PASS  placement    3 of 3 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 194 s
    PASS  grid         11 of 11 items passed, 232 s
    PASS  parasitics   3 of 3 items passed, 243 s
    PASS  electrical   28 of 28 items passed, 245 s
    PASS  slack        60 of 60 items passed, 256 s
    PASS  corners      15 of 15 items passed, 273 s
    PASS  gatesim      24 of 24 items passed, 363 s
    PASS  clocks       30 of 30 items passed, 372 s
    PASS  constrained  26 of 26 items passed, 372 s
    PASS  exceptions   3 of 3 items passed, 372 s
    PASS  sdc          31 of 31 items passed, 373 s
    PASS  routing      6 of 6 items passed, 503 s
    PASS  power        5 of 5 items passed, 543 s
    PASS  macros       23 of 23 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 762 s
    PASS  ir           2 of 2 items passed, 919 s
    PASS  rtl          6 of 6 items passed, 1011 s
    PASS  lvs          29 of 29 items passed, 2378 s
    PASS  drc          3 of 3 items passed, 18615 s
            note: not counted: 1082 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS pktbuf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock line is reworded here. The clone stood in a folder with no locked limits beside it, so the lock check had nothing to compare and printed N/A. At the same commit it passed (2 of 2) in the release run below, whose checkout had the locked limits beside it, and it passes in ``make ci``.

Figures
-------

No figure of ``runs/signoff.csv`` moved: every recorded figure was measured again with the same value, up to the file's rounding (record 28 of 28). Goals: throughput 100% (at least 100) and die area 9,144,576 um2 (at most 9,144,576).

Worst slack by sign-off's slack check, in ns:

=============== ================ ================ ================ ================ ================ ================
mode            setup slow       hold slow        setup typical    hold typical     setup fast       hold fast
=============== ================ ================ ================ ================ ================ ================
func            +0.141           +0.219           +3.161           +0.120           +3.846           +0.064
shift           +1.923           +0.219           +3.161           +0.120           +3.846           +0.064
mbist           +0.141           +0.273           +3.161           +0.155           +3.846           +0.084
=============== ================ ================ ================ ================ ================ ================

Coverage was 98.85% of lines and 98.15% of branches, and mutants were caught 29 of 30 over all modules and 19 of 20 in control logic (survivors 23 and 111, as in runs 025 and 026). Power under BIST was 116.95 mW at the typical corner, and the drop 7.25 mV on VDD and 6.21 mV on VSS at the workload's own power (limit 1.6% at this power).

Own checks
----------

``make signoff`` went on with the broadcast workload's power and drop (``--only power,ir`` with the workload's variables: 76.79 mW, drop 4.44 mV on VDD and 3.62 mV on VSS at its own power) and then ran the own checks on the final DEF, SPEF and netlist of the same build. Every one passed, and ``make signoff`` ended with status 0 after 5 h 33 min in all.

========================== ===============================================================================
check                      result
========================== ===============================================================================
check-utilization          55.2% of the core (limit 56%)
check-clocks               insertion 2.568 ns slow, 1.038 ns fast (limit 3.5); skew 0.539 ns slow, 0.212
                           ns fast over 7,470 sinks (limit 0.6); SRAM leads 0.214 to 0.316 ns slow
check-latency              34 cycles at worst over 168 first words (bound 36)
check-xprop                pass
check-assertions           12 of 12 bench runs with the crossing assertions bound
check-scan                 eight chains of 1,321 or 1,322 flops, each with one lock-up latch, all shift
check-bist                 22 of 22 marches, faulty memories flagged exactly
check-bist-sdf             22 of 22 marches with the slow corner's delays at 117.5 MHz
========================== ===============================================================================

DRC deck times
--------------

The DRC check ran the main deck in tiles, the density deck and the six extra rule groups, four decks at a time on one thread each. Times are from each deck's command file to the end of its log.

=========================== ================ ===================
deck                        this run         run 030 (alone)
=========================== ================ ===================
extra rule group 0          4 h 54 min       4 h 36 min
extra rule group 4          3 h 41 min       3 h 21 min
density                     1 h 26 min       1 h 24 min
extra rule groups 1, 2, 3   17, 16, 17 min   21, 20, 17 min
extra rule group 5          9 min            11 min
main deck tables            8 to 15 min      7 to 11 min
=========================== ================ ===================

Extra groups 0 and 4 ran slower than in run 030 because a second sign-off run shared the machine for part of their time (below). With patience 3 the time-out is 9 hours a deck, so the slowest deck still had 1.8 times its time in hand.

The release run
---------------

``signoff run signoff/pktbuf.toml --release`` was started on a second clone of the same commit, built from its own empty build folder to the same GDS digest. Sign-off needs about 27 GB of memory at its peak, and the first attempt, held to 20 GB so that it could not stop the whole run, was stopped by that limit after 21 minutes, during LVS and the main deck. It gave no verdict. A second attempt started at 13:11, once only extra group 0 of the whole run was left, and was held to 28 GB. It ended at 14:46 with ``SIGNOFF PASS``, after 1 h 35 min:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          29 of 29 items passed, 2398 s
    PASS  drc          3 of 3 items passed, 5663 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 1082 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS pktbuf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed with the same items as in the whole run. At a release of over 10,000 cells sign-off leaves out the kit's extra rule groups, which the whole run above ran and passed on the same GDS.

The release commit
------------------

Release 1.0 is commit c227ed3, which adds the declaration to the README and changes no build input. A fresh clone of it was given an empty build folder, and ``make final fill timing-final`` rebuilt the layout in 9 minutes to the same filled GDS (digest f187cd054a3bb456, 16,803,539 records). On that build, every check of sign-off except DRC ran in one ``--only`` run with its own ``--out``, the broadcast workload's power and drop in another, and the own checks with the commands of ``make signoff``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        60 of 60 items passed, 283 s
    PASS  lvs          29 of 29 items passed, 2108 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PARTIAL pktbuf (not signed off): 29 passed; not run: frozen, drc, rebuilt, levels, faults

All 29 checks passed, and all 138 figures that both runs measured equal those of the whole run above, except the simulator's run time. The workload run gave 76.79 mW and 4.44 and 3.62 mV again, and every own check passed with the figures of the table above.

Not run here
------------

DRC was not run at the release commit, so its ``make signoff`` as a whole, which would take about 6 hours, is still to be made. The GDS that DRC would read has the digest of the GDS that passed DRC with every deck in the whole run above and in the release run.

It was made afterwards, alone on the machine, in run 033: ``SIGNOFF PASS`` with 30 checks at the release commit and the figures of this run.
