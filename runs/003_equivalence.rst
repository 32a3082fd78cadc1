Equivalence of the CI netlist
=============================

``make equiv-ci`` proves the netlist after global placement, with the scan chains stitched, against the RTL. Registers are free, every clock is listed, glitches are not judged, scan_en is held at 0, and the copy of the netlist has its scan outputs tied low as the RTL ties them.

Cause and fix
-------------

On the debug core the first proof failed (exit 1) with a difference at u_core.u_fdb_way0.u_macro.A_DIN[15] and 5,820 points that differ. The checker's own lines are kept in ``tools/logs/equivalence_first_failure.txt``.

The synthesized netlist passed against the same reference, and so did the placed one with every scan enable tied low. The checker takes pad cells as boxes, so the constant on the scan_en pin stopped at its pad, and the scan enable of every flop was free in the candidate. ``flow/eq_pads.py`` now reads that pad as a buffer in both the reference and the netlist.

Results
-------

===================================  ================  =========
candidate                            result            time
===================================  ================  =========
synthesized netlist                  equal             5 s
placed, scan pad as a box            not equal         23 s
placed, scan pad as a buffer         equal             4 s
placed, one NAND2 made a NOR2        not equal         3 s
===================================  ================  =========

The last row is a deliberate fault in a copy of the netlist, to see the check fail. Scan shift itself is not proved here: the flush test of the chains is for the scan testbench.
