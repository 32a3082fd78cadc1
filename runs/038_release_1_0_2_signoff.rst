make signoff at the release candidate of 1.0.2, second run
==========================================================

``make signoff`` ran in a fresh clone of commit bd5060d, with an empty build folder and the locked limits beside the checkout, alone on the machine, from 04:42 UTC on 27 December 2026. This record gives what it had done at 12:18 UTC, when it was still in DRC and had no verdict. Release 1.0.2 is not signed off by it yet.

The rebuilt layout
------------------

The layout was rebuilt in about ten minutes. The filled GDS has the digest of run 036's build, which run 037 also rebuilt (``scripts/gds_digest.py``: af950e19eef4663a over 16,850,206 records).

Sign-off's checks
-----------------

27 checks had passed; ``frozen`` and ``rebuilt`` were not applicable, and DRC, goals and record had no verdict yet. From the run's log::

    PASS  slack        60 of 60 items passed, 438 s
    PASS  gatesim      24 of 24 items passed, 682 s
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1341 s
    PASS  rtl          6 of 6 items passed, 1573 s
    PASS  lvs          29 of 29 items passed, 4012 s

The other checks that passed are lock, design, size, bench, structure, equiv, coverage, crossings, antenna, placement, grid, parasitics, electrical, corners, exceptions, clocks, constrained, sdc, power, macros and routing.

DRC started its decks at 05:17 UTC, four at a time on one thread each. The front and back parts of the main deck, the well rules, the density deck (7,265 s) and extra rule groups 1, 2, 3 and 5 had written their reports, which the run had not judged yet. The latch-up group 4 ended after 19,997 s (5 h 33 min) with no marker. Extra rule group 0 had run for 7.0 hours without ending, against 2 h 35 min in run 035, 4.0 hours in run 033 and more than 5.1 hours in run 037 (the latch-up group took 1 h 43 min and 3.0 hours in runs 035 and 033). From the first half hour on, both groups held the same memory, in one of the deck's flat compound operations; nothing but a ``make ci`` of 7 minutes ran beside them.

What is left
------------

DRC, goals and record must pass, and ``make signoff`` must then run the broadcast workload and the own checks and exit 0, before release 1.0.2 is signed off. The run goes on; its deck time-out is 9 hours.
