Board loads and the MDIO driver
===============================

Run 018 left the electrical check open on nine items, one per mode and corner, each with the same four pins over their limits:

::

    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst mdio 1.021e+04 fF (at most 1200),
         u_pad_mdio/pad 1.021e+04 fF (at most 1e+04)

The MDIO, TDO and SPI MISO pads are the kit's tri-state and bidirectional cells, whose tables end at 10 pF. The project gave every pin 10 pF of board load, and the bond metal of each pad adds 0.17 to 0.21 pF. The MDIO port also carried the board's driver, modelled as sg13g2_buf_4, which its library rates for 1.2 pF and which saw the same 10.21 pF.

Board load per pin class
------------------------

The board load is now settled per pin class in `Interface`, section "Board loads and drivers". Plain outputs (RMII and MDC) keep 10 pF, and the RMII outputs stay timed into it. Tri-state and bidirectional pins get 9.5 pF, so that with the bond metal they stay inside the 10 pF that their pads are characterized for. A board with more load on these pins must buffer them. No pad was changed.

The MDIO driver
---------------

The PHYs drive MDIO with their own I/O cells into the bus, so a standard cell is the wrong model of that driver: any of them is rated for a small fraction of a board net. Three models were tried on the routed layout of run 018, each with the new loads, by ``signoff run signoff/pktbuf.toml --only sdc,electrical`` in a folder of its own.

================================================= ============================================================== ==========================
model of the MDIO board driver                    result                                                         accepted
================================================= ============================================================== ==========================
the kit's sg13g2_IOPadInOut4mA as driving cell    sdc: "mdio: driven by sg13g2_IOPadInOut4mA, and the            no
                                                  specification has sg13g2_buf_4"; electrical: 9,713 fF on mdio
                                                  against the pad's own 599.8 fF rating
a drive resistance of 50 ohm (set_drive)          sdc: "mdio: no set_driving_cell for both edges, min and max"   no
the edge at the pin, 2 ns (set_input_transition)  sdc 31 of 31, electrical 28 of 29 (only the stale pending row) yes
================================================= ============================================================== ==========================

An edge at the pin is what a board gives a chip, whatever drives it, and the timing tables of the MDIO pad's input (pad to p2c) run from 0.12 to 3.5 ns of input transition. We give MDIO an edge of 3 ns, the slowest that the board may present, and state it in `Interface`. The other inputs keep the four-times buffer.

Result
------

With 3 ns on MDIO, the loads above and the pending row removed, on the same layout (``--only sdc,electrical,slack``):

::

    PASS  electrical   28 of 28 items passed, 202 s
    PASS  slack        60 of 60 items passed, 204 s
    PASS  sdc          31 of 31 items passed, 302 s

================================ ========================= =========================
item                             before (run 018)          after
================================ ========================= =========================
capacitance, 9 items             open, 4 pins over each    pass
worst tri-state pad pin          10.21 pF (limit 10)       9.71 pF (limit 10)
MDIO board driver                10.21 pF on a 1.2 pF cell edge of 3 ns at the pin
worst setup slack                +0.199 ns                 +0.199 ns
worst hold slack                 +0.031 ns                 +0.031 ns
================================ ========================= =========================

The constraints also drive the layout flow, so the layout that follows this change was rebuilt with them, and the whole run on it judges every mode and corner again.
