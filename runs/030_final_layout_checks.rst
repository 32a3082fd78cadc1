Sign-off checks on the final layout
===================================

The layout with the cleared IR hot spots (run 029) and the board loads of run 028 was rebuilt from an empty build folder, and sign-off's checks were run on it group by group, each with its own ``--out``, beside the bench and memory-test work that was merged into the same commit. A clone of commit ba21a31 built from another empty build folder gave the same filled GDS (digest f187cd05, 16,803,539 records), so every result below holds for that commit. Commit cc32659, which reads the synthesis rules from one shared file, was built from an empty folder too and gave the same netlist and the same GDS digest. A whole ``signoff run signoff/pktbuf.toml`` has not been made on this layout: it takes about 5.5 hours.

Results
-------

=================================================================== ============ =========== ==========
checks (one ``signoff run --only`` each)                            check        items       result
=================================================================== ============ =========== ==========
lock, design, bench, coverage, mutants (the merged bench)           lock         2 of 2      pass
                                                                    design       14 of 14    pass
                                                                    bench        17 of 17    pass
                                                                    coverage     3 of 3      pass
                                                                    mutants      2 of 2      pass
gatesim (the merged bench on the synthesized and final netlists)    gatesim      24 of 24    pass
size, equiv, rtl, structure, crossings, placement, macros, grid,    size         2 of 2      pass
routing, antenna, lvs, corners, parasitics, slack, clocks,          equiv        6 of 6      pass
electrical, sdc, constrained, exceptions                            rtl          6 of 6      pass
                                                                    structure    7 of 7      pass
                                                                    crossings    11 of 11    pass
                                                                    placement    3 of 3      pass
                                                                    macros       23 of 23    pass
                                                                    grid         11 of 11    pass
                                                                    routing      6 of 6      pass
                                                                    antenna      1 of 1      pass
                                                                    lvs          29 of 29    pass
                                                                    corners      15 of 15    pass
                                                                    parasitics   3 of 3      pass
                                                                    slack        60 of 60    pass
                                                                    clocks       30 of 30    pass
                                                                    electrical   28 of 28    pass
                                                                    sdc          31 of 31    pass
                                                                    constrained  26 of 26    pass
                                                                    exceptions   3 of 3      pass
power, ir (BIST, the signed-off workload)                           power        5 of 5      pass
                                                                    ir           2 of 2      pass
power, ir (broadcast, with the workload's variables)                power        5 of 5      pass
                                                                    ir           2 of 2      pass
=================================================================== ============ =========== ==========

Mutants were caught 29 of 30 over all modules and 19 of 20 in control logic, and coverage was 98.85% of lines and 98.15% of branches. The survivors are 23 (the SPI transmit shift register without its reset) and 111 (the receive nibble phase without its reset), which runs 025 and 026 explain.

Worst slack by sign-off's slack check, in ns:

=============== ================ ================ ================ ================ ================ ================
mode            setup slow       hold slow        setup typical    hold typical     setup fast       hold fast
=============== ================ ================ ================ ================ ================ ================
func            +0.141           +0.219           +3.161           +0.120           +3.846           +0.064
shift           +1.923           +0.219           +3.161           +0.120           +3.846           +0.064
mbist           +0.141           +0.273           +3.161           +0.155           +3.846           +0.084
=============== ================ ================ ================ ================ ================ ================

The worst setup slack fell from +0.199 ns in run 018 to +0.141 ns. The rebuilt layout placed a little differently after the constraint change, and the binding path is now a register write decode, from the SPI slave's address register (``u_spi.reg_addr[1]``) to a port limit register (``u_csr.port_limit[4]``); the next one has +0.427 ns. Hold improved from +0.031 to +0.064 ns.

Own checks
----------

The own checks of ``make signoff`` were run one by one on the final DEF, SPEF and netlist, and all pass:

========================== ===============================================================================
check                      result
========================== ===============================================================================
check-utilization          55.2% of the core (limit 56%)
check-clocks               insertion 2.568 ns slow, 1.038 ns fast (limit 3.5); skew 0.539 ns slow, 0.212
                           ns fast over 7,470 sinks (limit 0.6); SRAM leads 0.214 to 0.316 ns slow
check-latency              34 cycles at worst (bound 36)
check-xprop                pass
check-assertions           12 of 12 bench runs with the crossing assertions bound
check-scan                 every chain shifts (10 and 9 items)
check-bist                 22 of 22 marches, faulty memories flagged exactly
check-bist-sdf             22 of 22 marches with the slow corner's delays at 117.5 MHz
check-handoff              every view read back; slow model setup 0.201 ns against its session's 0.201
========================== ===============================================================================

DRC
---

The DRC check ran on the filled GDS of the same build, with the kit's main deck, its density deck and all six extra rule groups, four decks at a time on one thread each, in a run of its own (``--only drc``):

::

    PASS  drc          3 of 3 items passed, 17208 s
    note: not counted: 1082 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

=========================== ================ =================================================
deck                        time             markers
=========================== ================ =================================================
extra rule group 0          4 h 36 min       0
extra rule group 4          3 h 21 min       0
density                     1 h 24 min       0
extra rule groups 1, 2, 3   21, 20, 17 min   0
extra rule group 5          11 min           0
main deck (tiled tables)    7 to 11 min      1,082 Pad.fR, which sign-off notes and does not count
=========================== ================ =================================================

The slowest deck, extra group 0, took 4 h 36 min, against 4 h 54 min in run 018. With patience 3 its time-out is 9 hours, so it has almost twice its time in hand. The whole check took 4 h 47 min.

Not run here
------------

* The whole run. ``make record`` wrote ``runs/signoff.csv`` from the clone's build, and a run of the recorded checks with goals and record on the same build then passed (``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals,record``):

::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s

``make ci`` (through ``.ci/run``) passed from a fresh clone with an empty HOME, in 7 min 21 s at commit d4e1b8b, in 5 min 47 s at commit 9948e05, after the TAP driver fix of run 031 and the shared fault layer of the SRAM models, and in 5 min 45 s at commit 415a838, after the synthesis rules were joined.
