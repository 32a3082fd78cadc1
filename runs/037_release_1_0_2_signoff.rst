make signoff at the release candidate of 1.0.2, stopped in DRC
==============================================================

``make signoff`` ran in a fresh clone of commit bd5060d, with an empty build folder and the locked limits beside the checkout, from 22:45 UTC on 26 December 2026. It rebuilt the layout and ran the whole sign-off. After 5.6 hours it was still in DRC, and it was stopped there, so it ended with no verdict. Beside it ran ``make ci`` in a second fresh clone in its first minutes, and the broadcast workload and the own checks on a copy of its build from 01:50 to 02:50 UTC, on cores that DRC left idle. Release 1.0.2 is not signed off, and this record gives what the run had done when it was stopped. A first ``make signoff`` in a fresh clone of the same commit had also been cut off during its DRC, when its machine was shut down, and its build folder was lost with that machine.

The rebuilt layout
------------------

The filled GDS has the digest of the main build folder's, which run 036 measured (``scripts/gds_digest.py``: af950e19eef4663a over 16,850,206 records). The router's timing after the ECO gave the same setup as in run 036 (+0.362 ns).

Sign-off's checks
-----------------

27 of the 30 checks had passed when the run was stopped; ``frozen`` and ``rebuilt`` were not applicable. From the run's log::

    PASS  slack        60 of 60 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 583 s
    PASS  power        5 of 5 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 845 s
    PASS  ir           2 of 2 items passed, 1261 s
    PASS  lvs          29 of 29 items passed, 3414 s

The other checks that passed are lock, design, size, bench, structure, equiv, crossings, coverage, placement, antenna, grid, parasitics, electrical, corners, exceptions, clocks, constrained, sdc, macros, routing and rtl. DRC, goals and record were not judged.

DRC runs its decks four at a time on one thread each. The main deck (its two parts and the well rules), the density deck and extra rule groups 1, 2, 3 and 5 had written their reports, which the run had not judged yet; their marker databases hold no marker apart from the kit's 1,082 bond-pad markers (Pad.fR) of the back part, which sign-off does not count, as in run 035. Extra rule group 0 and the latch-up group 4 had each run for 5.1 hours and had not ended, against 2 h 35 min and 1 h 43 min in run 035 and 4.0 and 3.0 hours in run 033. LVS took 3,414 s, against 1,126 s in run 035.

============================  ====================================================================
check or figure               result
============================  ====================================================================
slack                         setup +0.404 ns func and mbist, +2.072 ns shift; hold +0.039 ns fast,
                              +0.076 ns slow; spi_miso output +1.304 ns slow
power, BIST                   157.00 mW over the port-A pass
IR drop, BIST (own power)     VDD 7.00 mV, VSS 8.01 mV; ``make ir-hot-spots``: none
coverage                      98.97% of lines (2,017 of 2,038), 98.30% of branches (811 of 825)
mutants                       29 of 30 and 19 of 20 caught
============================  ====================================================================

Every figure that run 036 gave for this layout came again with the same value.

Mutants
-------

The mutant draw follows the RTL, and the mended ``csr`` and ``mbist_ctrl`` changed it. The survivors are:

* 23 over all modules, ``u_spi.tx_shift`` never reset, as in run 025: no pin sequence shows it.
* 104 in control logic, ``port_rst[7]`` taken as 0 in the condition ``reg_wdata[p] && !port_rst[p]`` of ``csr``. With it, a write of PORT_RESET with bit 7 set while port 7 is still in its reset starts that reset again. A port reset lasts 32 clk cycles (272 ns), and a write takes effect only after bit 56 of its own transaction, so the next write comes at least 5.6 us after the last at 10 MHz, and no pin sequence within the interface's timing shows the mutant. It is of the same kind as mutant 103 of run 020, a repeated port reset write. No test was added for it.

Mutant 103 in control logic was proved equivalent and redrawn, and 6, 30 and 106 were set aside by sign-off's rule. The scores are 29 of 30 and 19 of 20, against bars of 85% and 70%. ``make ci`` in a fresh clone of the same commit gave the same verdicts for every mutant.

The broadcast workload and the own checks on a copy of the build
----------------------------------------------------------------

``make signoff`` runs the power and drop of the broadcast workload and the own checks after sign-off, so this run did not reach them. They ran instead in a second clone of commit bd5060d that held a copy of this run's flow folder, with the same commands as ``make signoff``:

* ``signoff run signoff/pktbuf.toml --only power,ir`` with the workload's window: power 78.45 mW (15.63 mW in the pads), drop at its own power VDD 3.57 mV and VSS 3.51 mV, both checks passed, and ``make ir-hot-spots`` finds no hot spot,
* check-utilization (55.7%), check-clocks (insertion 2.761 ns slow and 1.179 ns fast, skew 0.589 ns slow and 0.292 ns fast, SRAM leads 0.248 to 0.385 ns at the slow corner), check-latency (169 checks, 34 cycles at worst), check-xprop (19), check-assertions (12 of 12 runs), check-status-crossing (48 of 48), check-scan (10 and 9), check-bist (22 of 22) and check-bist-sdf (22 of 22) all passed.

The IR maps
-----------

``make ir-maps`` (``IR_TOP_MV=13``) and ``make ir-hot-spots`` drew ``doc/figures/ir/release_1_0_2`` at 1.25 times the power of each workload, on the scale of run 029, from this run's drop results for the BIST and from the copy's for the broadcast workload:

==========  ===================  ===================
workload    VDD                  VSS
==========  ===================  ===================
BIST        8.75 mV (0.73%)      10.01 mV (0.83%)
broadcast   4.47 mV (0.37%)      4.39 mV (0.37%)
==========  ===================  ===================

No map shows a hot spot.

Before the run
--------------

``make ci`` (through ``.ci/run``, with an empty HOME) passed in a fresh clone of commit bd5060d in 6 min 14 s.

What is left
------------

``make signoff`` from a fresh clone of commit bd5060d must run to its end, and DRC with every extra rule group, goals and record must pass, before release 1.0.2 is signed off. On this machine that takes longer than the run had: extra rule group 0 alone ran for more than 5.1 hours.
