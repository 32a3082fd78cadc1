Memory test on faulty memories
==============================

The memory test marches March C- over all 13 SRAMs and sets a sticky fail bit per memory in MBIST_STATUS. Until this run the BIST check only marched good memories and expected the fail bits to stay 0, which a comparator that never fails would pass as well. We now plant faults in the SRAM models' storage, march, and require the fail bits of exactly the faulty memories. The same fault sets run in the BIST check on the final netlist, with and without the routed layout's delays, and in the top-level testbench on the RTL and, through sign-off's gatesim check, on the synthesized and final netlists.

Fault layer
-----------

A testbench cannot name paths inside the design here. Sign-off's design check fails a bench that reaches inside the design, and the simulations that sign-off runs see the memories under three different names (``u_core.u_link.u_macro`` in the RTL, an escaped ``\u_core.u_link.u_macro`` in the mutant netlist and ``\u_u_core.u_link.u_macro`` in the flattened gate-level netlist). The faults are therefore planted by the SRAM models themselves. ``views/sram_models.sv`` holds the four macros' models, which instantiate the kit's behavioural cores unchanged and add a fault layer, and the package ``sram_fault_pkg``, through which a testbench lists faults by memory name (``u_link``). Each model finds its memory name in its own instance path. Sign-off takes these models for the four macros (``[[macro]] model`` in ``signoff/pktbuf.toml``), and so do the BIST checks and the RTL assertion check.

The layer acts on the storage at every falling clock edge, after the writes of the rising edge and before the next reads:

==============  ==========================================================================================
class           model
==============  ==========================================================================================
stuck-at        the cell is set to its stuck value
transition      a write that would take the cell from ~v to v leaves it at ~v
address alias   two addresses reach one word: a write through either address lands in both words
no word         writes to the address are lost, and reads return a constant word (all zeros here)
coupling        a rising write of the aggressor cell forces the victim cell, in another word, to v
port-limited    a stuck-at that is active only while the named port's BIST_EN is high
==============  ==========================================================================================

With no fault listed the layer writes nothing, and the models behave as the kit's. Sign-off's bench, coverage, mutant and gatesim checks all passed with them (below), its macros check found 0 differences between the models' pins and the LEF (23 of 23 items), and its power check gave 117.99 mW over the march, as in run 018 (118.0 mW).

Fault sets and results
----------------------

The sets are in ``tb/mbist_fault_sets.svh``, which both testbenches include. Each faulty memory holds exactly one fault, so each fail bit answers for one fault. Fail bit order: banks 0 to 7, address table ways 0 and 1 (8, 9), ``u_link`` (10), ``u_qent`` (11), ``u_desc`` (12).

==========  ==============  =========================  ====================================  ========  ========
set         memory          address                    fault                                 expected  flagged
==========  ==============  =========================  ====================================  ========  ========
good        none                                                                             0x0000    0x0000
stuck       ``u_bank0``     0                          bit 0 stuck at 1                      0x1fff    0x1fff
stuck       ``u_bank1``     511                        bit 63 stuck at 0
stuck       ``u_bank2``     37                         bit 17 stuck at 1
stuck       ``u_bank3``     200                        bit 40 stuck at 0
stuck       ``u_bank4``     258                        bit 5 stuck at 1
stuck       ``u_bank5``     301                        bit 33 stuck at 0
stuck       ``u_bank6``     444                        bit 62 stuck at 1
stuck       ``u_bank7``     123                        bit 21 stuck at 0
stuck       ``u_fdb_way0``  77                         bit 48 stuck at 1
stuck       ``u_fdb_way1``  390                        bit 9 stuck at 0
stuck       ``u_link``      150                        bit 11 stuck at 0
stuck       ``u_qent``      8                          bit 31 stuck at 1
stuck       ``u_desc``      499                        bit 2 stuck at 0
port_a      ``u_link``      260                        bit 3 stuck at 1, port A pass only     0x0c00    0x0c00
port_a      ``u_qent``      100                        bit 20 stuck at 0, port A pass only
port_b      ``u_link``      45                         bit 11 stuck at 0, port B pass only    0x0c00    0x0c00
port_b      ``u_qent``      400                        bit 7 stuck at 1, port B pass only
transition  ``u_bank2``     10                         bit 30 cannot rise                    0x0904    0x0904
transition  ``u_fdb_way0``  480                        bit 60 cannot fall
transition  ``u_qent``      256                        bit 0 cannot rise
address     ``u_bank6``     100 and 356                both reach one word                   0x1440    0x1440
address     ``u_link``      511 and 0                  both reach one word
address     ``u_desc``      77                         reaches no word, reads zeros
coupling    ``u_bank7``     aggressor 300, victim 20   bit 12 rising forces bit 12 to 1      0x0280    0x0280
coupling    ``u_fdb_way1``  aggressor 5, victim 6      bit 0 rising forces bit 50 to 0
==========  ==============  =========================  ====================================  ========  ========

The flagged column is the same in every simulation that ran the sets:

=====================================================  =================================  ==============================
where                                                  simulation                         result
=====================================================  =================================  ==============================
``make check-bist``, final netlist of run 018          four states, no delays             22 passed, 0 failed, 23 s
``make check-bist-sdf``, the same netlist              four states, slow-corner SDF       22 passed, 0 failed, 2.5 min
smoke run of the top-level testbench, RTL              sign-off's bench check             BENCH PASS
the same run, synthesized and final netlists           sign-off's gatesim, 4 starts each  24 of 24 items passed
``+test=mbist_faults`` alone, RTL, assertions live     ``make check-assertions``          BENCH PASS
=====================================================  =================================  ==============================

In the BIST check every march ends after 10,326 core cycles, as on good memories. The port_a and port_b sets show that each port's reads of a two-port memory reach the comparator: their faults are off during the other port's pass, so only that pass can flag them.

Top-level testbench
-------------------

The bench dispatches the new run as ``+test=mbist_faults``: it brings the chip up, plants each set in turn, marches through the TAP, checks MBIST_STATUS, clears MBIST_RUN and the faults, and ends with a march on good memories, a reset and traffic. Sign-off's design check allows at most twelve runs, and ``design.json`` already lists twelve, so the run cannot be listed on its own. It could not follow the mbist run either: that run's cycle count is the recorded figure ``bench_cycles``, which rose from 84,830 to 167,730 in a trial and would fail the record check (2% of ``runs/signoff.csv``). The smoke run therefore goes on into ``test_mbist_faults``, and ``bench_cycles`` stays at 84,830.

Sign-off's mutant check before and after (``--only lock,design,bench,coverage,mutants``, seed unchanged):

==========================  =====================  =====================
item                        run 018                this run
==========================  =====================  =====================
all drawn mutants           26 of 30 caught        27 of 30 caught
control mutants             17 of 20 caught        17 of 20 caught
mutant 15                   survived               caught by test=smoke
line coverage               98.45%                 98.85%
branch coverage             97.66%                 98.15%
==========================  =====================  =====================

Mutant 15 is ``rtl/sram_2p_512x16.sv:170: u_core.u_link.dout_checked[11] stuck at 1 in '~&dout_checked'``, bit 11 of ``u_link``'s all-ones compare. The stuck set's fault in ``u_link`` was put on bit 11, stuck at 0, to reach it. Among the control mutants, 103 (``csr.sv:132``) was proved equivalent this time and replaced by 111 (``mac_rx.sv:84``, ``second`` never reset), which survives. The proof cuts the macros out and does not read the bench, so the swap does not come from this change. Survivors 17, 19, 23, 90 and 91 are as before.

Damaged comparator
------------------

A scratch copy of the final netlist, outside the repository, has the same fault as mutant 15 in gates. In ``u_link``'s compare, the NOR4 ``_66199_`` takes the inverted, port-selected bit 11 (``_33760_``) on pin D and builds the all-ones compare. Pin D was tied to 0, so bit 11 always counts as 1 there::

    -    .D(_33760_),
    +    .D(1'b0),

``make check-bist`` on that copy gave::

    PASS good: MBIST_STATUS fail bits 0x0000 (0x0000 expected)
    FAIL stuck: MBIST_STATUS fail bits 0x1bff (0x1fff expected)
    FAIL port_b: MBIST_STATUS fail bits 0x0800 (0x0c00 expected)
    20 passed, 2 failed

The good-memory march passes and the two stuck-at-0 faults on bit 11 of ``u_link`` go unflagged. The port_a fault (bit 3, stuck at 1) and the address aliases, which change every bit of a word, are still flagged. On the good netlist the same command passes 22 of 22.

Delays of the routed layout
---------------------------

The simulator annotates SDF, so ``make check-bist-sdf`` writes the final netlist's delays with OpenSTA from the slow-corner SPEF of the final timing (``build/flow/timing/final/pktbuf_slow.spef``) and the slow libraries, and runs the same marches at 117.5 MHz (8.5106 ns). The SRAM macros are timed at their pins from their Liberty arcs. The annotation matched 53,060 of 53,060 cells, applied 198,069 of 198,072 IOPATH and 180,372 of 193,979 timing check entries, and left 16 instances partly annotated.

All 22 items passed. The kit cells' timing checks only report, and 848 of them fired, all within the first 6.5 ns of the run while rst_n is low, as the first clock edges meet inputs that settle from time 0. None fired in the marches. As a bad input, the same run at a 5.0 ns period set every fail bit in every march (0x1fff where 0x0000, 0x0c00 and the other masks were expected, 16 passed and 6 failed), because the SRAM reads no longer fit in a cycle.

This is one corner and one mode of one clock. Hold at the fast corner was not simulated, and the SPEF holds 4,242 antenna diode pins that the Verilog netlist lacks, so their small loads are missing from the SDF. Sign-off's timing of the mbist mode, which is closed in every corner, stands for the timing of the test, and this run does not replace it.

What the test does not detect
-----------------------------

March C- with a solid data background, and a compare of a whole word with all zeros or all ones, leaves these outside the test:

* coupling and bridging faults between bits of one word, since every bit of a word is written with the same value at the same time,
* swapped or crossed data bits, as run 021 found,
* faults that need a pause (data retention) or repeated reads of one cell (read disturb, deceptive read destructive faults),
* stuck-open cells and address decoder delay faults, which need particular address pairs and timing,
* linked coupling faults and neighbourhood pattern sensitive faults beyond the simple coupling of two cells,
* faults between the two ports of a two-port memory, since the ports are marched one after the other,
* the functional address, data and enable pins of each macro, since the march goes through its BIST pins.

The fault sets reach one comparator input per faulty memory and march, so a stuck comparator input on another bit would still pass them. Only bit 11 of ``u_link``'s all-ones compare, and the bits listed in the table, are known to reach a fail bit.

Not run
-------

* A whole sign-off run. Only lock, design, bench, coverage, mutants, gatesim, macros and power were run, on the build of run 018. The smoke run now simulates 1.06 ms instead of 0.35 ms, which lengthens gatesim (45 s for one final-netlist smoke run against 6 s in run 018).
* ``make ci`` as a whole, whose flow targets rebuild the layout through placement. Its sign-off checks and ``make check-assertions`` were run as listed.
* The synthesized netlist in ``make check-bist``: sign-off's gatesim ran the fault sets on it instead.

Commands
--------

From the repository root, with ``build/flow`` a link to the flow build of run 018 and the damaged copy in a scratch folder::

    make check-bist BIST_NETLIST=build/final_netlist_run018.v
    make check-bist BIST_NETLIST=SCRATCH/final_netlist_link_cmp11.v CHECKS_BUILD=SCRATCH/checks
    make check-bist-sdf BIST_NETLIST=build/final_netlist_run018.v BIST_SPEF=build/flow/timing/final/pktbuf_slow.spef
    make check-bist-sdf BIST_NETLIST=build/final_netlist_run018.v BIST_SPEF=build/flow/timing/final/pktbuf_slow.spef \
      BIST_ARGS=+clk_ns=5.0 CHECKS_BUILD=SCRATCH/fast
    make check-assertions
    make check-assertions ASSERT_TEST=mbist_faults CHECKS_BUILD=SCRATCH/checks-rtl
    signoff run signoff/pktbuf.toml --only lock,design,bench,coverage,mutants --out build/ci-6
    signoff run signoff/pktbuf.toml --only gatesim --out build/gatesim-1
    signoff run signoff/pktbuf.toml --only macros --out build/macros-1
    signoff run signoff/pktbuf.toml --only power --out build/power-1

Models
------

The one- and two-port models now share one fault layer. The bookkeeping of the listed faults and the step of each fault at the falling clock edge are a class of ``sram_fault_pkg`` (``fault_layer``). Each model holds one layer and steps it on its own core's storage with the BIST enables of its ports, and a one-port model gives 0 for port B, so a port B fault never acts there, as before. Before the checks below, the old and new models ran side by side in a scratch bench, in the four-state simulator and in Verilator, with random accesses and random fault lists of every class (three seeds each, 20,000 cycles), and their outputs and storage never differed.

The checks were run again on the final layout's build, with these lines:

=================================================  ====================================================================
check                                              result
=================================================  ====================================================================
``--only lock,design,bench,coverage,mutants``      5 passed, mutants 29 of 30 and 19 of 20, lines 98.85%, branches
                                                   98.153%, ``bench_cycles=84830`` and every bench figure unchanged
``--only gatesim``                                 ``PASS  gatesim      24 of 24 items passed``
``--only macros,power``                            ``PASS  macros       23 of 23 items passed``, ``power_mw=116.95``
``make check-assertions``                          ``runs: 12 passed, 0 failed``
``make check-bist``, final netlist                 ``22 passed, 0 failed``, with the masks of the table above
``make check-bist-sdf``, slow-corner SPEF          ``22 passed, 0 failed``, with the same masks
=================================================  ====================================================================

To see that the checks run the shared layer, ``make check-bist`` was given a scratch copy of the models (``SRAM_MODELS`` on the command line) whose layer never writes the cell of a stuck-at fault::

    PASS good: MBIST_STATUS fail bits 0x0000 (0x0000 expected)
    FAIL stuck: MBIST_STATUS fail bits 0x0000 (0x1fff expected)
    FAIL port_a: MBIST_STATUS fail bits 0x0000 (0x0c00 expected)
    FAIL port_b: MBIST_STATUS fail bits 0x0000 (0x0c00 expected)
    PASS transition: MBIST_STATUS fail bits 0x0904 (0x0904 expected)
    PASS address: MBIST_STATUS fail bits 0x1440 (0x1440 expected)
    PASS coupling: MBIST_STATUS fail bits 0x0280 (0x0280 expected)
    19 passed, 3 failed

The stuck-at faults of both kinds of model went unflagged, and the other classes still were. A whole sign-off run was not made for this change.
