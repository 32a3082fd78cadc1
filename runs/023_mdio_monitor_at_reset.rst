The MDIO monitor at reset
=========================

The whole sign-off run 016 failed one gate-level run: csr on the final netlist from random start 2, where the bench's MDIO monitor counted one MDIO change away from the middle of MDC low. The RTL, the synthesized netlist and the other starts passed, and the final netlist had been proved equal to the synthesized one.

Cause
-----

The one count was at 0 ns, about 841 us before the first MDIO frame. Random start 2 puts the MDC flop at 1 and MDIO's output at 0, with the output enabled. rst_n is low from 0 ns, so reset clears both flops in the same time step: MDC falls and MDIO rises. When the simulator ran the monitor's MDC fall first, the MDIO rise was timed 0 ns after a fall and counted. With another event order, as in an instrumented build, the run passed. Every change of a real transaction, turnarounds included, came 12 clk cycles after an MDC fall, and the PHY model's release came on the fall itself.

MDC, MDIO and MDIO's enable each come from a flop through at most an inverter and one buffer in the final netlist, so no glitch path was found.

Fix
---

The monitor no longer takes an MDC fall at 0 ns as its reference. The rule of the interface's MDIO section is otherwise unchanged.

=======================================================  ======================================
run                                                      result
=======================================================  ======================================
final netlist, monitor before, csr from start 2          7013 checks, 1 failed
final netlist, monitor after, csr from starts 1, 2, 3    7013 checks, 0 failed each
RTL, monitor after, csr from start 2                     7013 checks, 0 failed
sign-off bench check, monitor after                      17 of 17 passed
=======================================================  ======================================

The monitor's own test
----------------------

``make check-mdio-monitor`` drives the monitor with a reset at 0 ns, a good master, a master that moves MDIO two cycles after the fall, and one that moves it while MDC is high. It runs in CI.

====================  ==================================  ==================================
case                  monitor after                       monitor before (bad input)
====================  ==================================  ==================================
reset at 0 ns         PASS, 0 counted                     FAIL, 1 counted
good master           PASS, 0 counted                     FAIL, 1 counted
2 cycles after fall   PASS, 3 counted                     FAIL, 4 counted
MDC high              PASS, 4 counted                     FAIL, 5 counted
====================  ==================================  ==================================

The bad input is the monitor of the commit before the fix, ``make check-mdio-monitor MDIO_PHY=FILE``. The whole gate-level set with the new monitor is reported by the next whole sign-off run.
