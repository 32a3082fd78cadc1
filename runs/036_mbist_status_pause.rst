MBIST_STATUS after a pause in tck, and the layout of the mended RTL
===================================================================

Release 1.0.1 (commit 44db17a) had one fault in the RTL, brought in by the mend of the MBIST_STATUS crossing in run 034. The TAP passed busy through its synchronizer and one more TCK flop, and captured that flop. A JTAG controller may hold tck low in Run-Test/Idle between operations, and that flop then still held busy as it was before the pause, while done had caught up. The tests came first and failed on release 1.0.1; then the cause was mended, the RTL frozen again at commit 0f67cdf and the chip laid out anew. The new layout failed sign-off's electrical check, which led to two changes of the flow's extraction and ECO. The release run is run 037.

Tests that fail on release 1.0.1
--------------------------------

==========================================  ==================================================  =====================
test                                        on release 1.0.1                                    on the mended RTL
==========================================  ==================================================  =====================
bench, resets run (commit 4228eef)          3 of 9,828 checks fail: the first read after each   passes, and all 12
                                            pause gives 0x6000, 0x0000 and 0x4000               runs pass under
                                                                                                ``make check-assertions``
``make check-status-crossing``              16 of 48 lines fail, for both TCK rates and every   48 of 48
(commit 64959f4)                            kind of pause
unit bench jtag_tap_tb                      8 errors, among them the three reads after a pause  passes
unit bench mbist_tb                         2 errors a march: busy and done change on one edge  passes
==========================================  ==================================================  =====================

The bench run on the RTL of release 1.0.1 (``make check-assertions ASSERT_RUNS=+test=resets`` with the three files of that release swapped in)::

    CHECK FAIL (resets: MBIST_STATUS after a pause in tck) MBIST_STATUS 0x6000 after the march ended with tck stopped, expected 0x2000
    CHECK FAIL (resets: MBIST_STATUS after a pause in tck) MBIST_STATUS 0x0000 after the march restarted with tck stopped, expected 0x4000
    CHECK FAIL (resets: MBIST_STATUS after a pause in tck) MBIST_STATUS 0x4000 with rst_n low since tck stopped, expected 0
    run resets: 9828 checks, 3 failed, 2540.3 us simulated

The bench holds tck low once the driver has set TMS for Select-DR, so the first rising edge after the pause starts the scan and no idle edge refreshes the synchronizers first. The three pauses are 120 us, in which the march ends, 2.2 us around an rst_n pulse with MBIST_RUN set, which restarts the march, and 1 us after rst_n falls and stays low. The resets run is 142 us longer.

The crossing check now models the engine of the mended RTL and adds 3,000 pause trials at each TCK rate, across a march's start, its end and rst_n. Every capture must be a value of the status table and equal the engine's status at the TCK edge two before the capture edge, or the status just before a change within 0.5 ns of that edge. On the TAP of release 1.0.1::

    FAIL TCK 40 ns across the start: 983 of 5000 captures differ from the status two TCK edges before
    FAIL TCK 40 ns across the end: 1000 of 5000 captures read a value outside the status table
    FAIL TCK 40 ns across rst_n: 860 of 5000 captures differ from the status two TCK edges before
    pause trial 7 at TCK 40 ns across the end: read 1 gave 0x6000, not a table value, the engine showed 0x2000 two TCK edges before

The mended TAP with the old order of the engine (``STATUS_ARGS=+one_edge``) fails too, with 14 and 18 captures of busy 0 and done 0 after busy, the fault of release 1.0. Only the TAP and the engine together make the crossing right. The plain trials were doubled to 2,000 and the floor of late samples halved, because only one change a trial can now be put near a TCK edge.

Mend
----

The order now comes from the engine. ``mbist_ctrl`` raises done, and busy falls two clk cycles (17 ns) later. Every path into a first synchronizer stage is bounded at 8 ns, so a TCK edge that samples busy clear also samples done set. A cleared request clears done only once busy is low. The TAP drops its late stage and captures busy only while its synchronized done is clear, and the register file shows busy the same way, so no read shows both. A march now takes 10,268 cycles from busy's rise to its fall, two more than before.

At synthesis the chip has 43,878 cells with its signal pads, 24 fewer than release 1.0.1 (``make unit-cells``: csr 4,994, jtag_tap 228 with 52 registers, mbist_ctrl 213).

Layout
------

The first build of the mended RTL passed sign-off's slack check but failed its electrical check at the slow corner in every mode::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer2944/A 2.695 ns (at most 2.507), rebuffer2947/A 2.671 ns (at most 2.507)

The three pins are loads of the test mode net, which one inverter drives over about 3 mm to six loads. The flow's timing showed no violation, for two reasons:

* The constraints hold test mode constant in every mode, and the timer gives a constant net no transition. The ECO's slew repair therefore never saw the net, while sign-off judges its slew. The ECO now lifts the case analysis of the mode anchors and the input ports for its slew repair, and reads the constraints again after it.
* Extraction takes each via's resistance from the database, and the platform's ``setRC.tcl`` sets every cut layer to a tenth of the technology LEF's value (2 instead of 20 ohm a cut), which the database keeps. Over 4,315 long nets, sign-off's extraction gave a median of 2.1 times the flow's resistance. Every extraction of the flow now sets the LEF's cut resistance first. This is also the cause of the 0.33 ns by which the router's timer read a wheel path faster than sign-off in run 034.

Stage timing also reused a corner's SPEF whenever the file existed, so the first timing of the new layout read the SPEF of release 1.0.1 and reported -15.5 ns. It now extracts again when its SPEF is older than the database.

==================================  ========================  ========================
item (slow corner unless noted)     first build               final layout
==================================  ========================  ========================
slew, test mode net                 2.695 ns (limit 2.507)    within the limit
electrical, sign-off                25 of 28                  28 of 28
setup, router's timer               +0.370 ns                 +0.362 ns
setup, sign-off                     +0.172 ns                 +0.404 ns
hold, sign-off (fast)               +0.039 ns                 +0.039 ns
clock skew, ``make check-clocks``   not run                   0.589 ns
==================================  ========================  ========================

The ECO keeps its 0.35 ns setup margin, now as headroom. The skew is 0.589 ns against the limit of 0.6 ns, larger than the 0.518 ns of release 1.0.1 because the clock nets' vias now count at their full resistance. The SRAM leads are 0.248 to 0.385 ns at the slow corner.

Checks made before the release run
----------------------------------

On the final layout, built from the inputs of commit 384841e in the main build folder: sign-off's ``--only`` runs of size, structure, equiv, crossings, electrical, slack, exceptions, constrained, clocks, sdc, power and ir passed, and so did ``make check-clocks``. The BIST power over the port-A pass is 157.00 mW, and at that power ``make ir-hot-spots`` finds no hot spot: VDD 7.00 mV at the worst pin with the ring at most 3.98 mV, VSS 8.01 mV with the ring at most 5.11 mV. ``make handoff`` rebuilt the hand-off views and ``make check-handoff`` read them back and passed; its RMII figures are in the integration notes (slow model: ref_clk to rmii_txd[0] 7.466 ns, setup of rmii_rxd[0] 0.185 ns). ``make ci`` passed in a fresh clone of commit 97d2837, before the flow's changes. ``make record`` renewed ``runs/signoff.csv``: the bench's figures are unchanged, and the cells, slacks, wire length and excepted endpoints take the values of the new layout. DRC, LVS, gatesim, mutants and coverage on this layout, the broadcast workload and the other own checks were left to the release run.

Limits that stay
----------------

* rst_n in the two cycles in which done is set and busy has not yet fallen clears both at once, and a capture in that window may read 0x4000 once between 0x2000 and 0x0000. No test covers it.
* The fail bits are read at the capture edge, not through a synchronizer. A capture within two TCK edges after rst_n falls while done is set can read 0x2000 with the fail bits already cleared. The crossing check does not reset a finished march.
* The clock skew leaves 11 ps to its limit.
