Planned size by unit
====================

The specification planned about 33,000 cells, while sign-off records 43,148 synthesized cells for the chip at ``NUM_CLASSES`` = 2. We synthesized each unit alone to see where the plan was low, and took the measured count as the new planned size.

Method
------

``make unit-cells`` at commit 974cf5a, on the frozen RTL, four threads. Each unit of the core was synthesized alone with the chip's synthesis settings: the slow libraries and technology LEF, the same barred cells, every register kept by name with its polarity, the instantiated kit cells kept, and ``NUM_CLASSES`` = 2 as ``pktbuf`` sets it. The unit's own clock ports were given the periods of the design (clk 8.5106 ns, ref_clk 20 ns, tck 40 ns). Its other ports had no delays, and none of the chip's exceptions applied. A unit with several copies was synthesized once. The core level was synthesized with every unit as a black box, and so was the top with the core as one.

Cells are counted as standard cells, which is every instance but the SRAM macros and the pad cells. The chip's netlist from ``make synth`` holds 43,182 instances:

=====================  ======
instances              count
=====================  ======
standard cells         43,077
signal pad cells       71
supply pad cells       21
SRAM macros            13
=====================  ======

Sign-off's recorded 43,148 is the standard cells and the signal pads. The table of the run is ``tools/unit_cells.csv``, and ``make unit-cells`` prints::

    units 40958 cells, chip 43077 cells and 71 signal pads, 21 supply pads, 13 SRAMs
    difference -2119 cells (-4.9%)

Units
-----

Flops alone are the unit's registers when synthesized alone. Flops in the chip are those whose names in the chip's flat netlist lie under the unit's instances.

==========================  ======  ==========  ======  ===========  =============
unit                        copies  cells each  cells   flops alone  flops in chip
==========================  ======  ==========  ======  ===========  =============
``rmii_mac``                8       1,915       15,320  4,328        4,328
``tdm_wheel``               1       2,815       2,815   513          513
``ingress_parser``          1       4,833       4,833   1,029        1,029
``fdb``                     1       3,007       3,007   735          735
``queue_mgr``               1       4,608       4,608   998          998
``egress_sched``            8       85          680     104          104
``tx_fetch``                1       1,793       1,793   406          406
``csr``                     1       4,995       4,995   1,164        1,164
``spi_slave``               1       461         461     130          130
``mdio_master``             1       276         276     68           68
``jtag_tap``                1       225         225     52           52
``mbist_ctrl``              1       219         219     55           55
``sram_1p_512x64``          10      136         1,360   840          840
``sram_2p_512x16``          1       99          99      56           56
``sram_2p_512x32``          1       152         152     88           88
``sram_1p_512x32``          1       82          82      52           52
core level                  1       33          33      4            4
top level                   1       0           0       0            0
sum of the units                                40,958  10,622       10,622
chip, synthesized flat                          43,077  10,622
==========================  ======  ==========  ======  ===========  =============

Against the rows of the first plan:

=========================================  =======  ========
row of the plan                            planned  measured
=========================================  =======  ========
``rmii_mac`` x8                            11,000   15,320
``tdm_wheel``                              4,500    2,815
``ingress_parser``                         1,000    4,833
``fdb``                                    3,500    3,007
``queue_mgr``                              4,500    4,608
``egress_sched`` x8, ``tx_fetch``          3,000    2,473
``csr``, ``spi_slave``, ``mdio_master``    4,000    5,732
``jtag_tap``, ``mbist_ctrl``, wrappers     1,500    2,137
core level                                 none     33
total                                      33,000   40,958
=========================================  =======  ========

The core level holds the two reset synchronizers, the REF_CLK mux, the scan enable gate and the eight scan muxes. Each MAC's own reset synchronizer and both word crossings are inside ``rmii_mac``, and the synchronizers of the SPI, MDIO, TAP and BIST controller are inside those units. The top level holds only pads.

The plan was low on the MACs (300 of each MAC's 541 flops are in its two word crossings), the parser (source addresses, frame ends and pending lookups held per port), the register file (48 counters of 16 bits and their read path) and the SRAM wrappers (1,036 flops, mostly registered outputs). The specification's section `Units` gives these per unit.

Sum against the chip
--------------------

The units alone sum to 40,958 cells, 2,119 (4.9%) under the flat chip's 43,077. The flops agree unit by unit, so the whole difference is combinational. By cell type it is mostly the way choices are built:

=====================  ===========  ====
cell                   units alone  chip
=====================  ===========  ====
mux2, drive 1          402          8
a22oi                  8,205        7,408
nand2, drive 1         1,914        3,169
o21ai                  1,194        2,189
nand2b, drive 2        0            551
nand2, drive 2         0            268
buffers                2,836        2,702
inverters              7,440        7,524
tie cells              25           2
=====================  ===========  ====

Boundary optimization takes a few cells out of the chip, as constants and tie cells are shared across the borders (25 tie cells alone against 2), and buffering is not the cause, because the chip has 134 fewer buffers. The flat synthesis builds more of its choices from two-input NANDs and o21ai gates and uses stronger NANDs. Three trials ran from copies of the unit script, changed as below and not kept:

* every port of a unit timed at a fifth of the core period, with the core period on every clock: the sum rose by 152 cells to 41,110,
* the chip's setup uncertainty and 5% late derate on the seven largest units: each moved by 61 cells or fewer,
* the whole chip through the unit script, with its clocks but none of its exceptions or test-mode constants: 44,043 cells.

The border timing and the derates that the units alone lack therefore account for a small part only. The rest comes with the flat synthesis of the whole chip. Its estimate of wire length over the whole die may be the cause, but we did not trace which paths take the gate-built choices.

Not counted
-----------

* the 92 pad cells and the 13 SRAM macros,
* what layout adds after synthesis: clock tree buffers, the 597 hold cells of run 015, scan lock-up latches, repair buffers, tap, fill and antenna cells,
* ``NUM_CLASSES`` = 4 per unit. The 46,090 cells of run 010 are a whole-chip count at an earlier RTL and synthesis script, as is its 42,079 at 2 classes.

The eight MACs, the eight schedulers and the ten 512x64 wrappers were synthesized once each, so a copy that differs by a tied input (a scan mux input, a port's constant) is counted as the first. The sign-off size limit in the locked limits still names the first plan (twice 33,000 cells) and was left as it is, and the README's target table still gives the run 010 figure. No RTL, constraint or layout file changed, and no layout or sign-off ran.
