make signoff at the release candidate of 1.0.1
==============================================

``make signoff`` ran in a fresh clone of commit 44db17a, with an empty build folder and the locked limits beside the checkout, alone on the machine apart from one power run of the broadcast workload in the main build folder during its DRC. It rebuilt the layout, ran the whole sign-off, the power and drop of the broadcast workload, and every own check, and exited 0 after 2 h 54 min::

    PASS  lvs          29 of 29 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 9804 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS pktbuf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The filled GDS has the digest of the main build folder's, which run 034 measured (``scripts/gds_digest.py``: 3b12cdefd357f14b over 17,041,022 records).

A first run on commit 1772616 was stopped after 43 minutes, when extra rule group 5 had marked the four single pad plates of that commit (``Slt.c.TM2``). Commit b48c07d drew them as fingers, and this run's extra group 5 has no marker.

Results
-------

==================================  ========================================================================
check or figure                     result
==================================  ========================================================================
DRC                                 the main deck, the density deck and all six extra rule groups, no
                                    marker but the kit's 1,082 bond-pad markers (Pad.fR), which sign-off
                                    does not count; extra group 0 took 2 h 35 min, latch-up 1 h 43 min
LVS                                 29 of 29
gatesim                             24 of 24 (every run on the synthesized and final netlists)
mutants                             29 of 30 and 20 of 20
slack                               60 of 60; setup +0.312 ns func and mbist, +1.647 ns shift; hold
                                    +0.057 ns fast, +0.235 ns slow; spi_miso output +0.814 ns slow
power, BIST over the port-A pass    157.00 mW
IR drop, BIST (own power)           VDD 7.14 mV, VSS 7.86 mV (0.66%); ``make ir-hot-spots``: none
power and IR, broadcast             78.07 mW, VDD 3.28 mV, VSS 3.81 mV
record                              30 of 30 figures within 2% of ``runs/signoff.csv``
own checks                          check-utilization, check-clocks (skew 0.518 ns slow, 0.239 ns fast,
                                    SRAM leads 0.238 to 0.358 ns), check-latency (34 cycles),
                                    check-xprop, check-assertions (12 of 12 runs), check-status-crossing
                                    (8 of 8), check-scan, check-bist (22 of 22) and check-bist-sdf
                                    (22 of 22) all pass
==================================  ========================================================================

Every figure that run 034 gave for this layout came again with the same value. Nothing was left out of the run, and ``signoff/pending`` is empty.
