Sign-off on the trial layout
============================

We ran the whole ``signoff run signoff/pktbuf.toml`` on the routed layout of run 013 (core 2,160 um, 62.9% utilization) to see every check report once before the outline was fixed. The run was stopped after 50 minutes, during the extra DRC rules, once the layout that replaces it was routed. DRC was therefore not judged, and the density deck's result below comes from its own log.

What stopped the checks
-----------------------

* The layout did not load at first. The kit's view list has no I/O cells, and the bond pad has a LEF and GDS only. ``[platform]`` now lists the technology, standard-cell and I/O LEFs, and the bond pad has a timing view with one pin and no arcs and an empty model (``views/``).
* Every check that reads the final netlist (structure, crossings, equiv, rtl, gatesim, power, ir, parasitics) stopped on the scan stitch's names: each lock-up latch and tie cell had a net of its own name, which Verilog can't hold.
* The router's checker stopped on ports with two pins (``DRT-0302``), and the routing check counted the 71 signal ports' pins on the bond pads' TopMetal2 as nets above Metal5.

Results
-------

=========================  =======  ============================================================================
check                      result   cause
=========================  =======  ============================================================================
lock, design, size         pass
bench, coverage, mutants   pass     17 items; 3 coverage items; 2 mutant items
placement, grid, antenna   pass
macros                     pass     23 items with the bond pad's views
lvs                        pass     29 items, 50 minutes
corners, sdc, constrained  pass
exceptions                 pass
slack                      fail     setup -1.211 ns at u_core.u_wheel.sel_word[57] behind an a221oi_1 driving 336 fF (slow)
clocks                     fail     clock slew 197 ps against 150 ps at the typical corner, 31 pins of port 6's receive crossing
electrical                 fail     slew 6.46 ns on the same net, 28 pins over their capacitance (the MDIO pad among them, see run 015)
routing                    error    ``DRT-0302``, and the port pins above Metal5
structure and the rest     error    the lock-up latch names
drc                        not run  stopped; the density deck alone had ended
=========================  =======  ============================================================================

Sign-off's slow corner takes the nominal extraction rules' capacitance times 1.12, so its setup slack was 0.66 ns worse than the flow's own routed timing (-0.556 ns). Stage timing now scales the capacitance the same way.

The density deck found six rules below their minimum, since the layout has no fill yet::

    AFil.g  Min. global Activ density [%]: 35.00
    GFil.g  Min. global GatPoly density [%]: 15.00
    M1.j    Min. global Metal1 density [%]: 35.00
    M2.j    Min. global Metal2 density [%]: 35.00
    M5.j    Min. global Metal5 density [%]: 35.00
    M1Fil.h Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00

Fixes
-----

The lock-up latch and tie nets are named apart from their cells, each port keeps one pin on its bond pad's Metal5, and the trial layout gave way to the layout at 56% (run 015).
