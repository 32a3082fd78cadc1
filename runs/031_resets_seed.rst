The resets run with other seeds
===============================

The bench runs resets with its default seed only. With seed 5 the run failed one check in the four-state simulator::

    make check-assertions ASSERT_RUNS="+test=resets,+seed=5"
    [4001.4 ns] CHECK FAIL (resets: rst_n and trst_n together at minimum length) IDCODE right after trst_n reads 0xffffffff

Seeds 1 to 12 were then run. Seeds 5 and 12 failed the same check (seed 12 at 3747.4 ns), and the other ten passed. The fault is in the bench, and the design behaves as the interface describes.

Cause
-----

The run begins from a random start, in which the TAP driver puts random levels on TMS and TDI at every falling tck edge while ``tap_garbage`` is set. The driver waits for the edge first and writes afterwards, so one write is still pending when the bench clears ``tap_garbage``. The bench then waits 0.37 to 40.37 ns (a drawn delay) and asserts rst_n and trst_n together with TMS at 0. When the next falling edge comes later than that, the pending write lands inside the reset. If it writes TMS = 1, the TAP stays in Test-Logic-Reset after trst_n is released. The driver assumes Run-Test/Idle for the IDCODE read, so its 1, 0, 0 on TMS only reaches Run-Test/Idle, and the 32 bits are taken with tdo undriven. The bench's pull-up gives 0xffffffff.

A probe module, kept outside the project, printed the TAP state and the pins with seed 5:

=============  ===============  =====  =====================================================
time (ns)      trst_n           TMS    event
=============  ===============  =====  =====================================================
2319.00        1                0      random start ends, the driver waits for a falling edge
2321.37        0                0      rst_n and trst_n asserted, TMS set to 0 by the run
2335.84        0                1      the driver's pending random write lands
2401.37        1                1      trst_n released, TAP in Test-Logic-Reset
2535.84        1                1      the IDCODE read begins, TAP still in Test-Logic-Reset
2595.84        1                0      TAP reaches Run-Test/Idle, where the read takes its 32 bits
=============  ===============  =====  =====================================================

The same probe on every seed showed the failing cases exactly:

=====  ======================  ==========================  ===========  ==============
seed   random start ends (ns)  last random write (ns)      TMS written  check
=====  ======================  ==========================  ===========  ==============
1      2318.00                 2331.44, inside the reset   0            passes
2      2138.00                 2143.44, before the reset   0            passes
3      1905.00                 1906.04, before the reset   1            passes
4      1984.00                 2009.24, inside the reset   0            passes
5      2319.00                 2335.84, inside the reset   1            fails
6      2125.00                 2128.48, before the reset   0            passes
7      1999.00                 2038.40, inside the reset   0            passes
8      2202.00                 2202.36, before the reset   1            passes
9      2272.00                 2277.08, before the reset   1            passes
10     1950.00                 1952.44, before the reset   1            passes
11     2158.00                 2191.16, inside the reset   0            passes
12     2079.00                 2110.92, inside the reset   1            fails
=====  ======================  ==========================  ===========  ==============

In seeds 1, 4, 7 and 11 the late write also landed inside the reset but drew TMS = 0, so those runs passed only by the value drawn. The default seed of the bench is one of them.

The design is not at fault. Its TAP state register is cleared by trst_n directly, with no synchronizer, and leaves Test-Logic-Reset on the first rising tck edge after the release when TMS is 0. With TMS at 1, IEEE 1149.1 keeps the TAP in Test-Logic-Reset, so "a TAP operation may start on the first tck edge after trst_n is released" (Interface, Clocks and resets) holds only for an operation that drives TMS itself. trst_n was low for 80 ns, which is the 2 tck cycles that the interface asks for.

Fix
---

The driver draws its levels after the edge as before, but drives them only if ``tap_garbage`` is still set. The draw is kept, so the random sequence that the rest of the run sees is the same for every seed. We chose this over waiting in the resets run for the driver to finish, since a wait would move the reset and every later event of the run, and over a flag that hands TMS to the run, which would fix only this one place.

Because the random start always ends between two falling edges, the last drawn levels are now always dropped. In the seeds where that write came before the reset, TMS keeps its previous random level for the few nanoseconds until the reset sets it to 0. The TAP and the core are both reset right after, and no printed line of those runs changed.

Results
-------

Each run is ``make check-assertions ASSERT_RUNS="+test=resets,+seed=N"`` on the RTL, with the crossing assertions bound.

=====  =========================  =========================  ========================
seed   before                     after                      log after, against before
=====  =========================  =========================  ========================
1      9100 checks, 0 failed      9100 checks, 0 failed      same
2      9099 checks, 0 failed      9099 checks, 0 failed      same
3      9100 checks, 0 failed      9100 checks, 0 failed      same
4      9100 checks, 0 failed      9100 checks, 0 failed      same
5      9099 checks, 1 failed      9099 checks, 0 failed      the failure line only
6      9099 checks, 0 failed      9099 checks, 0 failed      same
7      9100 checks, 0 failed      9100 checks, 0 failed      same
8      9099 checks, 0 failed      9099 checks, 0 failed      same
9      9099 checks, 0 failed      9099 checks, 0 failed      same
10     9099 checks, 0 failed      9099 checks, 0 failed      same
11     9100 checks, 0 failed      9100 checks, 0 failed      same
12     9100 checks, 1 failed      9100 checks, 0 failed      the failure line only
=====  =========================  =========================  ========================

"Same" means every line but the simulator's warnings, times of notes and simulated time included. The bench built with Verilator gave the same counts and the same two failures before the fix, and 12 of 12 after it.

The CI set of sign-off passed after the fix, with the mutant scores of run 030 and the same coverage::

    signoff run signoff/pktbuf.toml --only lock,design,bench,coverage,mutants
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 64 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 404 s
    SIGNOFF PARTIAL pktbuf (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Its report gives these items:

==========================  ==========================================================================
item                        result
==========================  ==========================================================================
coverage, lines             98.85 % (at least 90), 1977 of 2000 covered
coverage, branches          98.153 % (at least 90), 797 of 812 covered
mutants, all modules        96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set
                            aside)
mutants, control logic      95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
==========================  ==========================================================================

The survivors are 23 and 111 as in run 030, and the bench figures printed by the bench check equal the recorded ones. The twelve runs of the bench with the assertions passed::

    make check-assertions
    runs: 12 passed, 0 failed

Not run
-------

Sign-off's gate-level check was then run with the fixed driver on a build of the final layout (commit 7d4f84d), and passed 24 of 24 in 194 s. The power check takes its activity from the mbist and workload runs, which draw no random start, and the bench's figures are unchanged, so it was not run again. The bench still runs resets with one seed, since it holds twelve runs and has twelve, so seeds 2 to 12 are checked only by hand as above. In both phases of the resets run that read IDCODE after trst_n, the first rising edge after the release samples the TMS level that the run holds, not one that the driver drives. The driver's own levels begin at the second edge in the trst_n phase in mid-traffic and about three cycles after the release in the joint reset.
