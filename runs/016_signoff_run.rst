Sign-off run on the final layout
================================

``make signoff`` rebuilt nothing (the build folder was current), then ran ``signoff run signoff/pktbuf.toml`` on the final layout of run 015 with the filled GDS, the power and drop of the lighter workload in a run of its own, and the own checks on the final layout and netlist. LVS took 66 minutes and DRC longer: its density deck and extra groups 0 and 4 had not ended when this record was written.

Checks
------

=============  =======  ===============================================================================
check          result   figures or cause
=============  =======  ===============================================================================
lock, design   pass
size           pass     within 1.5 times the planned 66,000 cells
bench          pass     17 items
coverage       pass     98.5% of lines, 97.7% of branches
mutants        pass     26 of 30 and 17 of 20 caught
gatesim        fail     23 of 24: test csr on the final netlist from random start 2 (below)
structure      pass     the eight lock-up latches are listed
equiv          pass     final netlist equal to the synthesized one, with scan_en at 0
rtl            fail     5 of 6 in this run; passes 6 of 6 with the parser listed (below)
crossings      pass     11 items, with seven [[crossing]] entries
placement      pass     core 5.295 mm2, die 9.145 mm2
macros, grid   pass
routing        pass     no marker, open or short; no signal above Metal5
antenna        pass
parasitics     pass
slack          pass     60 items: setup, hold, recovery, removal, gating and pulse width, 3 modes x 3 corners
clocks         pass     30 items
electrical     fail     19 of 28: the MDIO, TDO and SPI MISO pad loads (below)
sdc            pass     31 items
constrained    pass
exceptions     pass
power          pass     118.0 mW, every SRAM under BIST, over the march, typical corner
ir             pass     VDD 9.90 mV (0.83%), limit 1.6% at this power
drc            open     front end, back end and extra groups 1, 2, 3, 5 clean; density, extra 0 and 4 running
lvs            pass     29 items
=============  =======  ===============================================================================

The lighter workload, minimum-size broadcast frames on all eight ports over the traffic window, gave 77.9 mW (15.6 mW of it in the pads) and 5.81 mV on VDD (``build/signoff-workload``). Scaled to 1.25 times the power, the drop of the heavier workload is 12.38 mV (1.03%) on VDD and 10.77 mV (0.90%) on VSS, against 2% (24 mV).

Excerpts::

    PASS  slack        60 of 60 items passed, 664 s
    PASS  clocks       30 of 30 items passed, 966 s
    FAIL  electrical   19 of 28 items passed, 633 s
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst mdio 1.021e+04 fF (at most 1200),
                 u_pad_mdio/pad 1.021e+04 fF (at most 1e+04)
    FAIL  gatesim      23 of 24 items passed, 785 s
            fail final/test=csr: fails from seed2: BENCH FAIL, after: [954930.0 ns] CHECK FAIL (csr: MDIO read)
                 MDIO changed 1 times away from the middle of MDC low
    FAIL  rtl          5 of 6 items passed, 2956 s
            fail registers: 9 of 8766 registers' next states differ from the RTL: u_core.u_parser.frame_class[0], ...
            note: 8 registers of the RTL have no partner: u_core.u_parser.feq[308], u_core.u_parser.feq[265], ...
    PASS  ir           2 of 2 items passed, 1376 s
    PASS  lvs          29 of 29 items passed, 3955 s

Misses
------

* **Pad loads.** The MDIO, TDO and SPI MISO pads are the kit's tri-state and bidirectional cells, whose delay tables end at 10 pF. The 10 pF board load that the configuration gives every pin, and the 0.17 to 0.21 pF of each pad's bond metal, take them over the end. The MDIO port also carries the board driver, a four-times buffer rated for 1.2 pF, against the same load. No kit pad reaches further in these kinds, so the rows stay in ``signoff/pending`` until the board load of these pins is settled.
* **Gate simulation.** The csr run fails on the final netlist from random start 2 only: the bench's MDIO monitor counts one MDIO change outside the middle of MDC low during a read. The same run passes on the RTL, on the synthesized netlist from the same start, and on the final netlist from the other three starts, and the equiv check proves the final netlist equal to the synthesized one. The cause is not found yet. It stays in as a listed miss.
* **RTL register check.** Bit 7 of each of the parser's eight frame-end entries keeps a two-index name in the netlist (``feq[k][7]``) and a flat one in the RTL (``feq[43k+7]``), so the check could not pair them, and the frame class that they feed differed. Listing those registers alone did not help. With the parser's registers under ``[[retimed]]`` the check passes 6 of 6 in a run of its own (``signoff run signoff/pktbuf.toml --only rtl``, 180 s), and the flow's equivalence check proves the placed netlist equal to the RTL.

Own checks
----------

============================  =======  ==========================================================
check                         result   figures
============================  =======  ==========================================================
``make check-utilization``    pass     55.2% of the core (1.107 mm2 of cells, 1.820 mm2 of SRAMs)
``make check-clocks``         pass     30 items: insertion 2.840 ns, skew 0.507 ns, leads 0.221 to 0.376 ns (slow)
``make check-latency``        pass     34 cycles at worst, bound 36
``make check-xprop``          pass     19 items: no control output unknown after reset
``make check-scan``           pass     eight chains of the final netlist, 1,321 or 1,322 shifts
``make check-bist``           pass     march over all 13 SRAMs on the final netlist, 10,326 cycles
============================  =======  ==========================================================

DRC so far
----------

The front-end deck and extra groups 1, 2, 3 and 5 found nothing. The back-end deck found 1,082 markers, all of rule Pad.fR on Metal2 to TopMetal2 (589, 92, 92, 92, 92 and 125), where the kit's bond pads meet their I/O cells; sign-off notes those and does not count them. The density deck ran on the filled GDS and had reached rule M1Fil.k after 70 minutes.
