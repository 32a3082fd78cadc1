Crossing assertions and surviving mutants
=========================================

Two hold cuts in the crossing constraints lie partly inside one clock: the cut at the clears of the reset synchronizers (line 18, from the REF_CLK reset synchronizer to each MAC's own ``rst_sync``) and the cut from the held words of every ``cdc_word`` to their ``dst_data`` flops (line 34). Until now they rested on the written argument of the specification, section "Timing exceptions inside one clock". They now rest on assertions as well, and the bench answers four of the mutants that survived run 020.

Assertions
----------

``tests/assertions/crossing_checks.sv`` binds a checker to every instance of each module:

=========================  ===========  ========================================================================
assertion                  instances    fails when
=========================  ===========  ========================================================================
``a_word_held``            16 cdc_word  the held word changes at a source edge while the request toggle differs
                                        from the synchronized acknowledge
``a_release_second_edge``  10 rst_sync  the output rises, outside test mode, before the second edge of its clock
                                        after its clear is released
=========================  ===========  ========================================================================

The release check counts edges with a flop cleared as the synchronizer's own are. A first version compared sampled values of the clear instead, and failed twice on the RTL in the resets run (at 1,077,697 ns and 1,105,297 ns), where the bench releases rst_n in the same time step as a ref_clk edge. Whether that edge counts is then the simulator's choice of order, for the design as for a checker, so the counter takes the edge as the synchronizer takes it. The REF_CLK side's own clears, which ``u_rst_ref`` releases with a flop of the same clock, are counted exactly.

The sign-off bench cannot carry them. With the file in the bench's list of ``design.json``, the design check failed::

    fail bench/inside: 2 places where the bench reaches inside the design: tb/crossing_checks.sv:43 bind cdc_word, tb/crossing_checks.sv:44 bind rst_sync

So the file stays out of that list, and ``make check-assertions`` now runs every run of the bench in the four-state simulator with the binds, the RTL's own assertions included, instead of the csr run alone (about 30 s for the twelve runs). The binds also work in Verilator, which was tried in a build of the bench outside the project. The gate-level runs of sign-off do not see the file. The synthesized and final netlists are flat, so a bind to ``cdc_word`` or ``rst_sync`` attaches nowhere: the smoke run on the synthesized netlist in the four-state simulator, with the file added, passed (1576 checks) and bound no checker.

Bad inputs
----------

Two damaged copies, kept outside the project, replaced their RTL file through ``ASSERT_SWAP``. In ``cdc_word`` the hold register's enable became ``load || request != ack_synced``, so it loads while its word is in flight. In ``rst_sync`` the ``sync_cell`` became one flop that loads 1 on each edge after its clear::

    make check-assertions ASSERT_SWAP=BAD/cdc_word.sv CHECKS_BUILD=BAD/run

==========================================  ==========================================  ===================
damaged copy                                runs failed                                 bench alone
==========================================  ==========================================  ===================
``cdc_word``, hold loads in flight          12 of 12 (``a_word_held``)                  fails 12 of 12
``rst_sync``, one stage                     12 of 12 (``a_release_second_edge`` in      passes 12 of 12
                                            all 10 instances)
==========================================  ==========================================  ===================

The first failure lines were::

    ERROR: tests/assertions/crossing_checks.sv:19: cdc_word: held word changed while its request was in flight (pktbuf_tb.dut.u_core.g_port[3].u_mac.u_rx_cdc.u_word_checks.a_word_held)
    ERROR: tests/assertions/crossing_checks.sv:46: rst_sync: output released before the second clock edge after its clear (pktbuf_tb.dut.u_core.u_rst_core.u_release_checks.a_release_second_edge)

The Verilator build gave the same two failures in the smoke run. A synchronizer of one stage passes the whole bench, so only the assertion sees it.

On the RTL all twelve runs pass with the assertions live::

    runs: 12 passed, 0 failed

Mutants
-------

The survivors of run 020 were read again against the interface and the specification. Four can be shown at the pins and now fail a run, three cannot, and one is left to the faulty-memory runs.

=======  ==============================================  ==========================================================
mutant   change                                          answer
=======  ==============================================  ==========================================================
15       ``u_link`` comparator bit 11 stuck at 1         shows only on a faulty memory, left to the faulty-memory
                                                         runs
17       ``u_rx_cdc.request_seen`` of port 2 never       caught in the resets run: rst_n in test mode with clk
         reset                                           stopped, then test mode left (port 2's frame is lost)
19       test-mode clear of port 4's ``u_ref_rst``       caught in the resets run: test mode left during a
         inverted                                        preamble (port 4's frame is lost)
23       ``u_spi.tx_shift`` never reset                  no pin sequence, below
90       ``learn_pend[0]`` stuck at 0 for ``learn_any``  caught in the fdb run: a learn of port 0 with no other
                                                         learn waiting (the table entry reads invalid)
91       ``u_mbist.done`` never reset                    caught in the resets run: MBIST_STATUS captured as rst_n
                                                         falls (reads 0x2000)
103      a PORT_RESET write restarts a running reset     no pin sequence, below
111      ``u_mac_rx.second`` of port 2 never reset       no pin sequence, below (new survivor, see scores)
=======  ==============================================  ==========================================================

Three sequences were added as tasks of the bench, each called at the end of the run it fits. The resets run grew from 1,969.8 to 2,398.2 us of simulated time and the fdb run from 969.8 to 1,024.0 us. The bench may hold twelve runs at most and already has twelve, so none could be a run of its own. The mbist run was kept as it is, because its cycle count is the recorded ``bench_cycles``: with the new tasks there it grew from 84,830 to 113,390 cycles, beyond the 2% that the record check allows.

* ``test_status_at_reset`` (resets run) finishes a march, then pulls rst_n low 0.3 ns after a clk edge and before the TCK edge at which the TAP's synchronizer first samples done, with no clk edge between, and captures MBIST_STATUS two TCK edges later. The interface says it reads 0 while rst_n is low. The synchronizer puts the first capture that can meet this two edges after the fall. A done flag without its reset is still 1 at that sample, since only the next clk edge clears it.
* ``test_mode_exit`` (resets run) leaves every crossing's toggles at 1 with a 72-byte frame from each port, loads SCAN, stops clk, holds rst_n low for 200 ns and starts clk again, as a tester may in test mode. It then loads IDCODE while a frame with a 16-byte preamble arrives on every port, so test mode ends inside the preambles, and every frame must reach the seven other ports. A ``request_seen`` without its reset keeps its 1 through the reset, captures a word that was never sent, and its crossing then waits forever for a matching acknowledge. An inverted test-mode clear leaves the MAC's synchronizer cleared in test mode, so the MAC is reset for two REF_CLK edges when test mode ends and drops the frame in its preamble. The documents ask for a reset before traffic only after a memory test.
* ``test_lone_learn`` (fdb run) sends one frame from port 0 with a new source address while nothing else is learned, reads the table entry through SPI, and then sends a frame to that address from port 5.

Each was seen to fail on the drawn mutant and to pass without it, in a build of the bench against sign-off's mutated design outside the project::

    mutant 17 resets: CHECK FAIL (resets: test mode left during preambles) frame 2.19 (64 bytes) arriving as test mode ended left ports 00000000
    mutant 19 resets: CHECK FAIL (resets: test mode left during preambles) frame 4.18 (64 bytes) arriving as test mode ended left ports 00000000
    mutant 90 fdb: CHECK FAIL (fdb: a learn of port 0 alone) address learned on port 0 with no other learn waiting: way 0 index 289 valid 0
    mutant 91 resets: CHECK FAIL (resets: MBIST_STATUS as rst_n falls) MBIST_STATUS 0x2000 captured two TCK edges after rst_n fell

No pin sequence shows the other three:

* 23: ``tx_shift`` shifts onto MISO only in a read with bit_count from 24 to 55. To get there bit_count passes 23 on a rising SCK edge, which sets ``reg_rd``, and ``read_capture`` loads ``tx_shift`` in the next clk cycle, about 6 clk cycles before the 24th falling edge at 10 MHz. A deselect in between clears bit_count, and so does rst_n. The value that a missing reset leaves is therefore always overwritten before it can reach the pin.
* 103: the write condition without ``!port_rst[7]`` lets a second PORT_RESET write restart a reset of port 7 that is still running. A port reset lasts 32 clk cycles (272 ns), and one SPI write takes 56 SCK periods and 100 ns of deselect, at least 5.7 us at 10 MHz, so no second write can land inside it. The mutant check proved it equivalent in this draw.
* 111: ``second`` is cleared at the SFD (``second <= !second && !sfd_seen``), and it is read only in FRAME and SKIP, which the receiver reaches only at an SFD or later. Its value after reset never reaches a pin.

Scores
------

==================================  ===================  ===================
sign-off mutant check               all modules          control logic
==================================  ===================  ===================
before, commit 9d473f8 (a clone)    26 of 30 (86.7%)     17 of 20 (85%)
after, commit 4d7b24d               28 of 30 (93.3%)     19 of 20 (95%)
==================================  ===================  ===================

Both runs proved mutant 103 equivalent and drew 111 in its place, so the survivors differ from those of run 020 by that one.

Before::

    PASS  mutants      2 of 2 items passed, 398 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 2 set aside)
            pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
            note: survivor 15 (all): rtl/sram_2p_512x16.sv:170: u_core.u_link.dout_checked[11] stuck at 1 in '~&dout_checked', in the logic of u_core.u_link.mismatch (Yosys's $reduce_and, pin A, bit 11 of 16)
            note: survivor 17 (all): rtl/cdc_word.sv:82: u_core.g_port[2].u_mac.u_rx_cdc.request_seen is never reset
            note: survivor 19 (all): rtl/rst_sync.sv:15: u_core.g_port[0].u_mac.u_ref_rst.test_rst_n inverted at pin A1 of u_core.g_port[4].u_mac.u_ref_rst.u_clear_mux
            note: survivor 23 (all): rtl/spi_slave.sv:119: u_core.u_spi.tx_shift is never reset
            note: survivor 90 (control): rtl/ingress_parser.sv:318: u_core.u_parser.learn_pend[0] stuck at 0 in 'if (learn_pend[p]) begin', in the logic of u_core.u_parser.learn_any
            note: survivor 91 (control): rtl/mbist_ctrl.sv:101: u_core.u_mbist.done is never reset
            note: survivor 111 (control): rtl/mac_rx.sv:84: u_core.g_port[2].u_mac.u_mac_rx.second is never reset

After::

    PASS  mutants      2 of 2 items passed, 337 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
            note: survivor 15 (all): rtl/sram_2p_512x16.sv:170: u_core.u_link.dout_checked[11] stuck at 1 in '~&dout_checked', in the logic of u_core.u_link.mismatch (Yosys's $reduce_and, pin A, bit 11 of 16)
            note: survivor 23 (all): rtl/spi_slave.sv:119: u_core.u_spi.tx_shift is never reset
            note: survivor 111 (control): rtl/mac_rx.sv:84: u_core.g_port[2].u_mac.u_mac_rx.second is never reset

    17,all,caught,test=resets,rtl/cdc_word.sv:82: u_core.g_port[2].u_mac.u_rx_cdc.request_seen is never reset
    19,all,caught,test=resets,rtl/rst_sync.sv:15: u_core.g_port[0].u_mac.u_ref_rst.test_rst_n inverted at pin A1 of u_core.g_port[4].u_mac.u_ref_rst.u_clear_mux
    90,control,caught,test=fdb,"rtl/ingress_parser.sv:318: u_core.u_parser.learn_pend[0] stuck at 0 in 'if (learn_pend[p]) begin', in the logic of u_core.u_parser.learn_any"
    91,control,caught,test=resets,rtl/mbist_ctrl.sv:101: u_core.u_mbist.done is never reset
    103,control,equivalent,,"rtl/csr.sv:132: u_core.u_csr.port_rst[7] stuck at 0 in '!port_rst[p]', in the logic of u_core.u_csr.port_rst"

The CI set of sign-off (lock, design, bench, coverage, mutants) passes::

    signoff run signoff/pktbuf.toml --only lock,design,bench,coverage,mutants --out build/ci-12
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 39 s
            pass lines: 98.45 % (at least 90), 1969 of 2000 covered
            pass branches: 97.66 % (at least 90), 793 of 812 covered
    PASS  mutants      2 of 2 items passed, 337 s
    figures: bench_cycles=84830 bench_min_cycles=41466 bench_max_cycles=2.8177e+05 ...
    SIGNOFF PARTIAL pktbuf (not signed off): 5 passed; not run: gatesim, ...

``make check-assertions`` passes with the new tasks (``runs: 12 passed, 0 failed``, 31 s). Sign-off's gate-level check passes them on the synthesized netlist and on the final layout of run 015::

    PASS  gatesim      24 of 24 items passed, 235 s
            pass synth/test=resets: passes from seed1, seed2, seed3, ones
            pass final/test=fdb: passes from seed1, seed2, seed3, ones

Not run
-------

The whole sign-off run was not repeated, so the record check has not seen the new runs. The mbist run is unchanged and printed the recorded ``bench_cycles`` of 84,830. The mutants' draw is unchanged, and no mutant was excluded.

What stays weak:

* The crossing assertions run only in ``make check-assertions``, in CI and among the own checks, and never in sign-off's bench, gate-level or mutant runs.
* A bind to a module that the RTL no longer has attaches nowhere without a message, so a renamed ``cdc_word`` or ``rst_sync`` would leave the check passing with nothing checked.
* ``a_word_held`` watches the source side. That the destination loads only while the word is held follows from the toggle protocol and is not asserted.
* Two of the new sequences rely on what the documents allow rather than state: clk held still by a tester in test mode, and test mode left without a reset before traffic. The status read needs rst_n to fall in a window of a few nanoseconds before a TCK edge.
* Survivors 23 and 111 stay, with the reasons above, and 15 waits for the faulty-memory runs.
