Second whole sign-off run on the final layout
=============================================

``make signoff`` at commit af4d405 rebuilt nothing, since the layout's inputs had not changed since run 015, and ran ``signoff run signoff/pktbuf.toml`` on the same final layout and filled GDS as run 016. Since run 016 the bench's MDIO monitor ignores the reset-time MDC fall (run 023) and the parser's registers are under ``[[retimed]]``. The lighter workload's power and drop and the own checks were run beside the DRC decks, with the same commands as ``make signoff`` uses, in ``build/signoff-workload017`` and ``build/checks017``.

Checks
------

=============  =======  ===============================================================================
check          result   figures or cause
=============  =======  ===============================================================================
lock, design   pass
size           pass     within 1.5 times the planned 66,000 cells
bench          pass     17 items
coverage       pass     98.5% of lines, 97.7% of branches
mutants        pass     26 of 30 and 17 of 20 caught, the survivors of run 020
gatesim        pass     24 items: twelve runs on the synthesized and final netlists, four starts each
structure      pass     the eight lock-up latches are listed
equiv          pass     final netlist equal to the synthesized one, with scan_en at 0
rtl            pass     6 items
crossings      pass     11 items, with seven [[crossing]] entries
placement      pass     core 5.295 mm2, die 9.145 mm2
macros, grid   pass
routing        pass     no marker, open or short; no signal above Metal5
antenna        pass
parasitics     pass
slack          pass     60 items: setup, hold, recovery, removal, gating and pulse width, 3 modes x 3 corners
clocks         pass     30 items
electrical     open     19 of 28: the MDIO, TDO and SPI MISO pad loads, in ``signoff/pending``
sdc            pass     31 items
constrained    pass
exceptions     pass
power          pass     118.0 mW, every SRAM under BIST, over the march, typical corner
ir             pass     VDD 9.90 mV (0.83%), VSS 8.61 mV, limit 1.6% at this power
lvs            pass     29 items
drc            open     every deck clean but extra groups 0 and 4, which had not ended after almost 4 hours
=============  =======  ===============================================================================

Excerpts::

    OPEN  electrical   19 of 28 items passed, 489 s
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst mdio 1.021e+04 fF (at most 1200),
                 u_pad_mdio/pad 1.021e+04 fF (at most 1e+04) [open: ...]
    PASS  gatesim      24 of 24 items passed, 499 s
    PASS  slack        60 of 60 items passed, 514 s
    PASS  clocks       30 of 30 items passed, 665 s
    PASS  ir           2 of 2 items passed, 881 s
    PASS  rtl          6 of 6 items passed, 1828 s
    PASS  lvs          29 of 29 items passed, 3497 s

The lighter workload, minimum-size broadcast frames on all eight ports over the traffic window, gave 77.85 mW (15.6 mW of it in the pads) and 5.81 mV on VDD, as in run 016. The layout and both workloads are unchanged, so the drop maps of run 016 stand.

DRC
---

The front-end, back-end, wells and density decks and extra groups 1, 2, 3 and 5 are written. Only the back-end deck has markers: 1,082 Pad.fR on Metal2 to TopMetal2, the kit's bond pads against their I/O cells, which sign-off does not count. The density deck took 2 hours 20 minutes on one thread and found nothing.

=============  ===================================
layer          density in the whole die
=============  ===================================
Activ          36.80% (35 to 55%)
GatPoly        16.57% (at least 15%)
Metal1         46.26% (35 to 60%)
Metal2         37.25%
Metal3         49.72%
Metal4         50.92%
Metal5         45.25%
TopMetal1      42.98% (25 to 70%)
TopMetal2      38.27%
=============  ===================================

Extra groups 0 (well, active and fill rules) and 4 (latch-up rules) had been running for almost four hours when this record was written, and their result is not known. Until they end, the drc check and the run's verdict line are not known either.

Own checks
----------

============================  =======  ==========================================================
check                         result   figures
============================  =======  ==========================================================
``make check-utilization``    pass     55.2% of the core
``make check-clocks``         pass     30 items, slow and fast
``make check-latency``        pass     169 items, 34 cycles at worst, bound 36
``make check-xprop``          pass     19 items
``make check-assertions``     pass     the csr run with the host output assertions live
``make check-scan``           pass     eight chains of the final netlist
``make check-bist``           pass     march over all 13 SRAMs on the final netlist
============================  =======  ==========================================================
