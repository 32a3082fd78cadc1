Placement density and a second repair
=====================================

After run 005 the setup result moved by several nanoseconds from one placement to the next. We placed the same netlist at three target densities, and looked at where each loss arose.

Cause and fix
-------------

* The worst paths went from the SPI address register through the CSR read mux (``u_spi`` to ``u_csr``), with gates of size 1 driving 0.15 to 0.17 pF. The repair after global placement ended at +0.861 ns on that netlist, and the same database timed -1.962 ns after legalization, which had moved cells by up to 400.8 um. A second setup repair after legalization, with its own legalization, now follows (``flow/place_legal_repair.tcl``).
* The stitch added the lock-up latches and the scan exceptions after the floorplan had written its constraints, so the later stages timed the lock-up hops as unbounded crossings and repaired them first (-0.766 ns in the repair's own report). The constraints are now read again at the start of resizing and of detailed placement.
* Scan hops inside one domain are cut outside shift mode, from clk to core scan inputs and from ref_clk to REF_CLK scan inputs. The hop from a lock-up latch into a core flop keeps its bound.
* A flow-only slew limit of 1 ns was tried as well. It cost 25,000 um2 of cells and gained 0.014 ns, so it was dropped.

Results
-------

Setup WNS in func at the slow corner, placement parasitics:

=========  ===============  ========================  ===================
density    one repair       two repairs, slew 1 ns    two repairs
=========  ===============  ========================  ===================
0.50       -0.023 ns
0.60       +0.041 ns        +0.304 ns
0.65       -3.371 ns        +0.797 ns                 +0.783 ns
0.70       +0.242 ns        +0.752 ns
=========  ===============  ========================  ===================

The one-repair column ran before the constraints were read again, and its spread is what one legalization could cost. The platform's 0.65 stays. Hold with ideal clocks was -0.57 to -0.66 ns in every run and is for the tree stage.
