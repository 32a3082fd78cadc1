Whole sign-off run on a layout rebuilt from an empty build folder
=================================================================

At commit 30e3897 the build folder was empty, so ``make final fill`` rebuilt every stage from synthesis at four threads (12 minutes, as in run 024), and ``make timing-final`` timed the final database again. The filled GDS has the digest of run 024 (``scripts/gds_digest.py``: d48e966b3e71554d over 16,733,497 records), and the four ECO rounds and the final timing gave the figures of run 015. ``signoff run signoff/pktbuf.toml`` then ran alone from 21:41 UTC; the lighter workload's power and drop, the own checks and the hand-off views were run beside its DRC decks, with the commands that ``make signoff`` and ``make handoff`` use, in ``build/signoff-workload018``, ``build/checks018.log`` and ``build/handoff``.

Checks
------

=============  =======  ===============================================================================
check          result   figures or cause
=============  =======  ===============================================================================
lock, design   pass
size           pass
bench          pass     17 items
coverage       pass     98.5% of lines, 97.7% of branches
mutants        pass     26 of 30 and 17 of 20 caught, the survivors of run 020
structure      pass     the eight lock-up latches are listed
crossings      pass     11 items
equiv          pass     final netlist equal to the synthesized one, with scan_en at 0
placement      pass
antenna        pass
grid           pass     11 items
parasitics     pass
electrical     open     19 of 28: the MDIO, TDO and SPI MISO pad loads, in ``signoff/pending``
slack          pass     60 items, 3 modes x 3 corners
corners        pass     15 items
gatesim        pass     24 items: twelve runs on the synthesized and final netlists
macros         pass     23 items
exceptions     pass     3 items
constrained    pass     26 items
clocks         pass     30 items
sdc            pass     31 items
routing        pass     6 items
power          pass     118.0 mW, every SRAM under BIST, over the march, typical corner
rtl            pass     6 items
ir             pass     VDD 9.90 mV (0.83%), VSS 8.61 mV, limit 1.6% at this power
lvs            pass     29 items
drc            pass     3 items: the main deck, density and all six extra groups; 1,082 Pad.fR
                        markers inside the kit's pads not counted
goals          pass     1 item
record         fail     ``runs/signoff.csv`` had no row for pktbuf
=============  =======  ===============================================================================

Excerpts::

    OPEN  electrical   19 of 28 items passed, 287 s
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst mdio 1.021e+04 fF (at most 1200),
                 u_pad_mdio/pad 1.021e+04 fF (at most 1e+04) [open: ...]
    PASS  slack        60 of 60 items passed, 301 s
    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  clocks       30 of 30 items passed, 564 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  rtl          6 of 6 items passed, 1226 s
    PASS  lvs          29 of 29 items passed, 2957 s
    PASS  drc          3 of 3 items passed, 18731 s
            note: not counted: 1082 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pktbuf: run once with --record, and commit it
    SIGNOFF FAIL pktbuf (not signed off): 28 passed; failed: record; open: electrical;
                 not applicable: frozen, rebuilt, levels, faults

The exceptions check notes that the hold cuts at ``constraints/crossings.tcl`` lines 18 and 34 and the host multicycles at ``constraints/host.tcl`` lines 19 and 21 need the project's proof or assertion. The host multicycles have the assertions of run 022; the two crossing cuts have the written argument of the specification, section "Timing exceptions inside one clock".

The lighter workload gave 77.85 mW (15.6 mW of it in the pads) and 5.81 mV on VDD, 5.07 mV on VSS, as in runs 016 and 017.

DRC
---

The decks ran from 22:01 UTC, four at a time, each on one thread. Times are those of the decks' own logs and reports.

=====================================  ==============  ==========================================================
deck                                   time            result
=====================================  ==============  ==========================================================
extra groups 1 and 2                   22 min each     written, no marker
extra group 5                          11 min          written, no marker
extra group 3                          20 min          written, no marker
wells                                  15 min          written, no marker
front end                              8 min           written, no marker
back end                               9 min           written; the kit's bond pads against their I/O cells
                                                       (Pad.fR), which sign-off does not count
density                                93 min          written, no marker
extra group 0 (well, active and fill)  4 h 54 min      written, no marker (``Number of DRC errors for maximum rule set: 0``)
extra group 4 (latch-up LU.c, LU.c1)   3 h 49 min      written, no marker (``Rule LU.c: 0 error(s)``, ``Rule LU.c1: 0 error(s)``)
=====================================  ==============  ==========================================================

The latch-up group and extra group 0, which had not ended in almost four hours of run 017 on a busier machine, ended clean in 3 hours 49 minutes and 4 hours 54 minutes. Extra group 0 holds 179 rules. A copy of its deck run by hand with the engine's progress output, outside sign-off, spent over 1.5 hours in its 17th rule, Act.c (gate poly enclosed by active outside the SRAMs, checked flat over the whole die), before it was stopped. Sign-off's time-out for a deck on a die of this size is 180 minutes times the configuration's patience of 2, so extra group 0 ended with about an hour to spare. The whole run ended at 02:55 UTC, 5 hours 14 minutes after it started.

Record
------

This version of the sign-off command holds each run's main figures to ``runs/signoff.csv`` within 2% (a slack within 2% of the period), and the file did not exist, so the record check failed and the verdict is ``SIGNOFF FAIL`` with electrical open. The figures were then written by ``make record``, which runs ``signoff run signoff/pktbuf.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record``, the checks whose figures the report marks as recorded, on the same build. Its 26 figures, among them 43,148 synthesized cells, a setup slack of 0.199 ns and a hold slack of 0.031 ns as sign-off times them, 117.99 mW and 5.62 m of wire, are in ``runs/signoff.csv``, which sign-off generated and which is committed as it wrote it. A run of the same checks with the record check, without ``--record``, then passed it: ``PASS  record       27 of 27 items passed``. The whole run's other 28 checks stand as above; a whole run with the record check passing has not been made.

Own checks and hand-off views
-----------------------------

============================  =======  ==========================================================
check                         result   figures
============================  =======  ==========================================================
``make check-utilization``    pass     55.2% of the core
``make check-clocks``         pass     30 items, slow and fast; insertion 2.840 ns, skew 0.507 ns
``make check-latency``        pass     169 items, 34 cycles at worst, bound 36
``make check-xprop``          pass     19 items
``make check-assertions``     pass     the csr run with the host output assertions live
``make check-scan``           pass     eight chains of the final netlist
``make check-bist``           pass     march over all 13 SRAMs on the final netlist, 10,326 cycles
``make check-handoff``        pass     every view read back; slow ref_clk to rmii_txd[0] 7.661 ns
============================  =======  ==========================================================

``make ci`` from a fresh clone of commit 30e3897 with an empty HOME passed in 6 minutes beside the decks.
