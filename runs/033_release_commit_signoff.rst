``make signoff`` at the release commit
======================================

A fresh clone of the release commit c227ed3 (tag v1.0) was given an empty build folder, with the locked limits beside the checkout, and ``make signoff`` ran there alone on the machine. It rebuilt the layout from synthesis to the filled GDS at four threads in 8 minutes, timed the final database again, ran ``signoff run signoff/pktbuf.toml`` on it, ran the power and drop of the broadcast workload and then the own checks. The filled GDS has the digest of runs 029, 030 and 032 (``scripts/gds_digest.py``: f187cd054a3bb456 over 16,803,539 records).

The whole run started at 16:00 UTC and ended at 20:14 with ``SIGNOFF PASS``, after 4 h 14 min. ``make signoff`` ended with status 0 after 4 h 33 min in all.

Checks
------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        17 of 17 items passed, 21 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  crossings    11 of 11 items passed, 110 s
    PASS  placement    3 of 3 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  antenna      1 of 1 items passed, 188 s
    PASS  grid         11 of 11 items passed, 225 s
    PASS  parasitics   3 of 3 items passed, 245 s
    PASS  electrical   28 of 28 items passed, 248 s
    PASS  slack        60 of 60 items passed, 262 s
    PASS  corners      15 of 15 items passed, 271 s
    PASS  constrained  26 of 26 items passed, 363 s
    PASS  clocks       30 of 30 items passed, 364 s
    PASS  exceptions   3 of 3 items passed, 364 s
    PASS  sdc          31 of 31 items passed, 365 s
    PASS  gatesim      24 of 24 items passed, 375 s
    PASS  macros       23 of 23 items passed, 441 s
    PASS  routing      6 of 6 items passed, 487 s
    PASS  power        5 of 5 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 726 s
    PASS  ir           2 of 2 items passed, 917 s
    PASS  rtl          6 of 6 items passed, 995 s
    PASS  lvs          29 of 29 items passed, 2250 s
    PASS  drc          3 of 3 items passed, 15250 s
            note: not counted: 1082 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS pktbuf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

The verdict is the release's: 30 checks passed, the lock among them (2 of 2), since the checkout had the locked limits beside it, and DRC with the main deck, the density deck and all six extra rule groups, since a whole run leaves none out. ``signoff/pending`` is empty.

No figure of ``runs/signoff.csv`` moved (record 28 of 28), and goals passed 2 of 2 (throughput 100%, die area 9,144,576 um2). All 140 figures of the report were compared with those of the whole run of run 032: 139 are equal, and the one that differs is the simulator's run time in the bench check (19.1 s against 13.6 s), which is not a figure of the design. So every figure of the README that names run 032 was measured again here with the same value.

Worst slack by sign-off's slack check, in ns, as in run 032:

=============== ================ ================ ================ ================ ================ ================
mode            setup slow       hold slow        setup typical    hold typical     setup fast       hold fast
=============== ================ ================ ================ ================ ================ ================
func            +0.141           +0.219           +3.161           +0.120           +3.846           +0.064
shift           +1.923           +0.219           +3.161           +0.120           +3.846           +0.064
mbist           +0.141           +0.273           +3.161           +0.155           +3.846           +0.084
=============== ================ ================ ================ ================ ================ ================

Coverage 98.85% of lines and 98.15% of branches; mutants 29 of 30 over all modules and 19 of 20 in control logic (survivors 23 and 111). Power under BIST 116.95 mW at the typical corner, drop 7.25 mV on VDD and 6.21 mV on VSS at the workload's own power (limit 1.6% at this power).

Own checks
----------

``make signoff`` went on with the broadcast workload's power and drop (``--only power,ir`` with the workload's variables): 76.79 mW, drop 4.44 mV on VDD and 3.62 mV on VSS at its own power, the figures of run 032. Then it ran the own checks on the final DEF, SPEF and netlist of the same build. Every one passed with the figures of run 032:

========================== ===============================================================================
check                      result
========================== ===============================================================================
check-utilization          55.2% of the core (limit 56%)
check-clocks               insertion 2.568 ns slow, 1.038 ns fast (limit 3.5); skew 0.539 ns slow, 0.212
                           ns fast over 7,470 sinks (limit 0.6); SRAM leads 0.214 to 0.316 ns slow
check-latency              169 of 169, 34 cycles at worst over 168 first words (bound 36)
check-xprop                19 of 19
check-assertions           12 of 12 bench runs with the crossing assertions bound
check-scan                 eight chains of 1,321 or 1,322 flops, each with one lock-up latch, all shift
check-bist                 22 of 22 marches, faulty memories flagged exactly
check-bist-sdf             22 of 22 marches with the slow corner's delays at 117.5 MHz
========================== ===============================================================================

DRC deck times
--------------

The DRC check ran the main deck in tiles, the density deck and the six extra rule groups, four decks at a time on one thread each, with no other run on the machine. Times are from each deck's command file to the end of its log.

=========================== ================ ================ ===================
deck                        this run         run 032          run 030 (alone)
=========================== ================ ================ ===================
extra rule group 0          3 h 58 min       4 h 54 min       4 h 36 min
extra rule group 4          3 h 01 min       3 h 41 min       3 h 21 min
density                     1 h 16 min       1 h 26 min       1 h 24 min
extra rule groups 1, 2, 3   17, 15, 15 min   17, 16, 17 min   21, 20, 17 min
extra rule group 5          9 min            9 min            11 min
main deck tables            7 to 12 min      8 to 15 min      7 to 11 min
=========================== ================ ================ ===================

Alone on the machine, the slowest deck, extra group 0, took 3 h 58 min, 38 minutes less than in run 030, and the DRC check ended 15,250 s after the start of the run. With patience 3 the time-out is 9 hours a deck, so the slowest deck had 2.3 times its time in hand.

What this run shows
-------------------

``make signoff`` from a fresh clone of the release commit, with an empty build folder, reproduced the README's figures: the same filled GDS, ``SIGNOFF PASS`` with every check that sign-off has for this design, and the same figures in sign-off and in every own check. Nothing of release 1.0 is left unrun at its own commit.
