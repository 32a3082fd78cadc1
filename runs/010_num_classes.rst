Traffic classes at the first synthesis
======================================

The number of traffic classes per port, ``NUM_CLASSES``, was set after a trial synthesis of the whole RTL at 2, 4 and 8 classes, to come nearest the planned 33,000 cells. The runs used the project's synthesis script with the parameter set on the top, at the slow corner, at commit 4fe86c9.

=============  ======  =========  ===============================
NUM_CLASSES    cells   registers  cell area with macros and pads
=============  ======  =========  ===============================
2              42,079  10,572     3.945 mm2
4              46,090  11,314     4.012 mm2
8              53,687  12,760     4.141 mm2
=============  ======  =========  ===============================

Every value is above the plan, so the nearest is 2, and ``NUM_CLASSES`` is now 2. Each class adds about 1,900 cells: queue heads, tails and flags, WRR credits and weights, and 8 queue drop counters of 16 bits with their read path.

The excess over the plan at 2 classes is in units whose guides assumed less state than the specification asks for:

* the register file with 40 counters of 16 bits and their read path (about 6,300 cells alone at 4 classes, against 4,000 planned for the register file, SPI and MDIO),
* the parser, which holds each port's source address and each frame end's lookup result and class until the frame is queued (about 4,850 cells against 1,000),
* the queue manager with two 8-deep prefetches and its admission counts (about 6,200 against 4,500 at 4 classes).

Nothing was padded or cut to move the count. The sign-off size limit is 1.5 times the planned cells, and the core outline follows the measured area at RTL freeze.
