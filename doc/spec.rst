pktbuf specification
====================

pktbuf is an eight-port Fast Ethernet switch for industrial networks, built in IHP SG13G2. Eight RMII MACs at 100 Mb/s share one 50 MHz reference clock and feed a buffer of 512 cells of 64 bytes. A queue manager links each stored frame into per-port, per-class queues, and each port's scheduler picks the next frame by strict priority over weighted round robin. The core runs at 117.5 MHz. An SPI slave configures the chip, an MDIO master reaches the PHYs, and a JTAG TAP runs scan and a memory BIST over all 13 SRAMs. What is seen at the pins and in the registers is specified in `Interface`. This document is the plan behind it.

The chip is laid out flat, pad ring included, as one level named ``pktbuf``. At about 44,000 cells a hierarchy would add budgets, abstracts and a split of the IR limit without saving run time.

Data flow
---------

A frame passes these units in order.

1. ``mac_rx`` (REF_CLK) finds the SFD, checks the FCS two bits a cycle and packs the bytes into 64-bit words. Each word carries its byte count and start and end flags. The last word also carries the frame status (FCS good, RX_ER seen, length error).
2. ``cdc_word`` carries each word into the core. The MAC makes a word at most every 32 REF_CLK cycles (640 ns), so a held-data handshake with a toggle synchronizer is enough and no FIFO is needed.
3. ``tdm_wheel`` runs a 16-slot wheel. Slot 2p is port p's receive slot and slot 2p+1 its transmit slot, so each port direction gets one word every 16 cycles (470 Mb/s against 100 Mb/s of line rate). At most one bank access happens in a cycle.
4. In a receive slot the port's word is written to bank w at address c, where c is the frame's current cell and w the word's index in that cell. Word 0 of each cell takes a new cell from a prefetch of the free-cell list.
5. ``ingress_parser`` reads words 0 and 1 for the DA, SA and VLAN PCP, maps the PCP or the port's default to a class, and asks ``fdb`` for a DA lookup once word 0 is written. The SA is learned only when the frame ends good.
6. At the end of a good frame ``queue_mgr`` forms the destination set from the lookup, less the ingress port and any copy that admission refuses. It writes the frame descriptor and links one queue entry per destination, one a cycle. A frame with a bad FCS, RX_ER, a runt or an oversize length is dropped, and so is a good frame whose destination set is empty. A dropped frame's cells return to the free list with one link write.
7. Each port's ``egress_sched`` picks a queue when the port is free. ``tx_fetch`` reads the frame's words in the port's transmit slots, following the cell chain. When the last copy of a frame has been read, its whole chain is appended to the free list.
8. ``cdc_word`` carries each word to ``mac_tx``, which sends the preamble, SFD, data and a freshly generated FCS, then at least 96 bit times of gap.

A frame is stored from its DA through its FCS. The stored FCS is not sent. ``tx_fetch`` reads only the length less four bytes and ``mac_tx`` appends a new FCS.

Units
-----

The planned size is the measured one: 43,807 standard cells in the core when the chip is synthesized flat at ``NUM_CLASSES`` = 2, and 43,878 with the 71 signal pad cells, which is the figure that sign-off records. The first plan gave about 33,000. The measured column counts each unit synthesized alone with the chip's libraries, barred cells and register policy, with pads and SRAM macros left out (run record `Planned size by unit`).

=========================================== ============ ================================================================ ======= ========
unit                                        clock        function                                                         planned measured
=========================================== ============ ================================================================ ======= ========
``rmii_mac`` x8                             REF_CLK, clk MAC receive and transmit, FCS, word crossings                    11,000  15,360
``tdm_wheel``                               clk          slot counter, bank muxes, bank address and data registers        4,500   2,815
``ingress_parser``                          clk          header fields, class map, frame end requests                     1,000   4,833
``fdb``                                     clk          two-way hashed table, lookup, learning, aging                    3,500   3,000
``queue_mgr``                               clk          free-cell list, chains, entries, descriptors, queues, admission  4,500   5,342
``egress_sched`` x8, ``tx_fetch``           clk          strict priority over WRR, chain walk, copy release               3,000   2,478
``csr``, ``spi_slave``, ``mdio_master``     clk          register file, counters, SPI, MDIO                               4,000   5,730
``jtag_tap``, ``mbist_ctrl``, SRAM wrappers TCK, clk     TAP, test control, march engine, collars and comparators,        1,500   2,134
                                                         SRAM output registers
core level                                  REF_CLK, clk reset synchronizers, REF_CLK mux, scan enable gate, scan muxes   none    33
sum of the units                                                                                                          33,000  41,725
chip, synthesized flat                                                                                                            43,807
=========================================== ============ ================================================================ ======= ========

The flat chip holds 2,082 cells (4.8%) more than the sum of its units. Every unit keeps exactly the registers it has alone, 10,726 in all, so the difference is combinational: the flat synthesis builds more of the logic from two-input gates and stronger cells. We therefore take the measured column as each unit's share and the flat count as the chip's size.

The estimate was low in these units:

* The MACs take 1,920 cells each against about 1,375 planned. Of their 547 flops, 300 are in the two word crossings, one a direction, which hold a word of 64 data bits with its count and flags on both sides.
* The parser was planned as header extraction alone. It also holds each port's source address until the frame ends good (384 flops), a queue of frame ends with their lookup results and classes (344 flops) and the pending lookups (96 flops).
* The register file holds 48 counters of 16 bits, four per port and one drop counter per queue, in 768 flops, with their read path. ``csr`` alone takes 4,994 cells, more than the plan gave the register file, SPI and MDIO together.
* The queue manager is over its plan (5,342 against 4,500). Its heads and tails of 16 queues take 288 flops, the two 8-deep prefetches 144, the per-port entry counts 72 and the cells that each port may still take 56, with the adders and compares of that limit.
* The test row is over because the 13 SRAM wrappers take 1,693 cells, mostly their registered outputs (1,036 flops). The TAP and the BIST controller take 441 cells, under the plan.

The wheel (2,815), the address table (3,000) and the schedulers with the fetch (2,478) came in under the plan. The eight banks share one address and one data bus, so the wheel drives them from one set of registers, and a scheduler with two classes takes 85 cells.

The number of traffic classes per port is the parameter ``NUM_CLASSES`` (2 to 8) of ``pktbuf``. It sizes the queue state, the WRR weights and credits and the per-queue drop counters. Throughput does not depend on it. It was set after the first synthesis, as recorded in the run records, to come nearest the first plan's 33,000 cells without padding or cutting function.

Memories
--------

============================== =============================== ====================================================
instance                       macro                           content
============================== =============================== ====================================================
``u_bank0`` .. ``u_bank7``     RM_IHPSG13_1P_512x64_c2_bm_bist word w of every cell in bank w, address = cell
``u_fdb_way0``, ``u_fdb_way1`` RM_IHPSG13_1P_512x64_c2_bm_bist address table, 512 entries a way
``u_link``                     RM_IHPSG13_2P_512x16_c2_bm_bist next cell of every cell (free list and frame chains)
``u_qent``                     RM_IHPSG13_2P_512x32_c2_bm_bist queue entries and the free-entry list
``u_desc``                     RM_IHPSG13_1P_512x32_c2_bm_bist frame descriptors, indexed by the frame's first cell
============================== =============================== ====================================================

Word formats:

=========== ======================================================================================
memory      bits
=========== ======================================================================================
fdb entry   [63] valid, [62] static, [61:60] age, [59:57] port, [56:48] zero, [47:0] address
link        [8:0] next cell, [15:9] zero
qent        [31:23] descriptor (first cell), [22:12] length, [11:3] next entry, [2:0] zero
desc        [31:23] first cell, [22:14] last cell, [13:3] length, [2:0] copies outstanding
=========== ======================================================================================

No two stored frames share a first cell, so a frame's descriptor index is its first cell and descriptors need no free list. The descriptor stores the last cell as well, so a release appends the whole chain with one link write even when a port reset cut the copy's chain walk short. Copies outstanding fit in three bits, since a frame goes to at most seven ports.

Each queue keeps one spare entry at its tail. An enqueue writes the frame's fields and a fresh next pointer into that spare entry in one write, and the fresh entry becomes the new spare tail. A dequeue is one read. The eight ports' queues therefore hold 8 x NUM_CLASSES spare entries, and the rest serve copies.

Every SRAM sits in a wrapper that ties A_DLY and B_DLY to 1, drives MEN only on an access, forces MEN low while BIST owns the memory, and brings out the BIST port with its collar and comparator. DOUT goes straight into a register at the macro's pins. The owner drives the address, data and enables from its own registers, so data whose address is registered at edge E0 is ready after edge E0+2. Port A of ``u_link`` is the one exception: the free-list pop is a two-cycle loop, so that port's address is selected from the DOUT register and from registers of ``queue_mgr`` by one level of logic in front of the macro's pins. The eight banks share one registered 9-bit address bus and one 64-bit write-data bus, and only MEN, WEN and REN are per bank. That keeps the number of distinct SRAM input nets, and their hold fixes, small.

The two-port memories have no collision logic, so a read and a write of one address in one cycle are never issued. ``queue_mgr`` forwards the written value instead. Concurrency in the queue manager is settled by its model-checked pipeline (`Queue manager model`): the release pipeline forwards copies outstanding between decrements of one descriptor in flight, and a pop that empties a free list takes a pushed chain's first cell or entry as its new head, so all 512 cells stay usable.

Clocks and resets
-----------------

===========  ======  ======================  ===================  ======================================
clock        pad     period                  setup uncertainty    domain
===========  ======  ======================  ===================  ======================================
``clk``      south   8.5106 ns (117.5 MHz)   0.2553 ns            core, all SRAMs, BIST
``ref_clk``  south   20 ns (50 MHz)          0.6 ns               RMII side of the eight MACs
``tck``      south   40 ns (25 MHz)          1.2 ns               TAP
===========  ======  ======================  ===================  ======================================

The clocks are mutually asynchronous, and hold uncertainty is 50 ps on each. In test mode a clock mux (``clk_mux``) at the REF_CLK root selects ``clk``, so that in shift mode every scanned flop runs on the scan clock that the tester drives on the ``clk`` pad. The TAP is not scanned.

Crossings use three wrappers only. ``sync_cell`` is a two-flop synchronizer. ``rst_sync`` asserts asynchronously and releases on the second edge of its own clock. ``cdc_word`` holds data while a toggle crosses, and its acknowledge returns through another ``sync_cell``. Static test controls from the TAP are set before a test and held during it.

==============  =========================  =========================================  =========================
reset           source                     clears                                     minimum length
==============  =========================  =========================================  =========================
``rst_n``       pad                        core and REF_CLK domains, each through     8 REF_CLK cycles (160 ns)
                                           its own ``rst_sync``
``trst_n``      pad                        TCK domain alone                           2 TCK cycles (80 ns)
port reset p    PORT_RESET bit p           port p's MAC on both sides, its receive,   32 clk cycles, timed by
                                           transmit and scheduler state               the core
==============  =========================  =========================================  =========================

The minimum lengths cover every pipeline and handshake that each reset must clear. The rst_n length of 160 ns is 8 REF_CLK cycles and 18.8 clk cycles, so at any phase it holds 8 rising edges of ref_clk and 18 or 19 of clk. Both rst_sync chains see it and every cdc_word is cleared on both sides at once. After rst_n the core builds the free-cell list, the free-entry list and the spare tails, and clears both ways of the address table (512 cycles, all in parallel). STATUS.READY is then set, at most 600 clk cycles after the core's reset ends. The wheel checks READY when it takes a frame's first word. ``mac_rx`` hands a full word on when the next byte is complete, so the first word is taken at most 1 REF_CLK and 21 clk cycles after byte 8 has been sampled (one REF_CLK to load the crossing, up to 4 clk cycles through it, up to 16 for the port's receive slot and one for the decision). A frame whose first word is taken before READY, or after a memory test has started and before the next rst_n, is discarded whole. Table commands are refused until READY and while a memory test runs.

A port reset is timed by the core. The CSR holds ``port_rst`` for 32 clk cycles. In the core domain it is a synchronous clear of port p's state, so it is timed as data and cannot disturb the shared logic that keeps running. On the REF_CLK side it is an asynchronous reset through the MAC's own ``rst_sync``, requested for the first 24 of the 32 cycles. The REF_CLK side therefore leaves reset at least 8 clk cycles (68 ns, more than the two REF_CLK edges its synchronizer needs) before the core side does. While either side is in reset, the other side's crossing accepts no word. A port reset ends the frame being received as dropped and returns its cells. It clears ``tx_fetch``'s port state and the scheduler, and the copy being sent goes through the normal release path, so its cells are freed only when copies outstanding reach zero. Frames still queued for the port stay queued. ``mac_tx`` starts a frame only on a word with the start flag, so no fragment follows the reset.

rst_n alone leaves the TAP as it was. trst_n alone resets the TAP, which clears test mode and the BIST run request, so a march in progress is aborted safely by ``mbist_ctrl``.

In test mode every internal asynchronous reset, the port resets included, follows the ``rst_n`` pad directly. Otherwise a reset synchronizer or a CSR bit in a scan chain would clear the chains during shift.

Modes
-----

=========  =========================  ===================  =====================================
mode       constraints                clocks               case analysis
=========  =========================  ===================  =====================================
func       ``constraints/func.sdc``   clk, ref_clk, tck    test_mode 0, scan_en 0, BIST off
shift      ``constraints/shift.sdc``  clk at 40 ns, tck    test_mode 1, scan_en 1
mbist      ``constraints/mbist.sdc``  clk, ref_clk, tck    test_mode 0, scan_en 0, BIST on
=========  =========================  ===================  =====================================

Timing exceptions inside one clock
----------------------------------

.. list-table::
   :header-rows: 1

   * - exception
     - paths inside one clock
     - why it holds
   * - multicycle 2 (setup) and 1 (hold) to ``spi_miso``
     - clk to ``spi_miso``
     - MISO and its enable are loaded at most 5 ns and three clk periods after SCK falls at the pin, so two periods less the 2 ns output delay and the uncertainty make MISO valid at the pin, pad and board load included, at most 45.5 ns after that edge, 4.5 ns before a 10 MHz master samples it. The pair changes at most once in four clk cycles, so a value is never overtaken. The assertion ``a_miso_holds`` in ``spi_slave`` checks that, and ``make check-assertions`` runs it in every bench run.
   * - multicycle 4 (setup) and 3 (hold) to the MDIO outputs
     - clk to ``mdc`` and ``mdio``
     - Each output changes at most once in 24 clk cycles. Assertions in ``mdio_master`` check that it never changes twice in four, and ``make check-assertions`` runs them in every bench run.
   * - max delay and hold cut at the reset synchronizers' clears
     - ref_clk, from the REF_CLK reset synchronizer to each MAC's own ``rst_sync``
     - The release is resynchronized (below).
   * - max delay and hold cut on the held words of ``cdc_word``
     - clk and ref_clk, only at scan data pins of ``dst_data`` flops, from the scan chain
     - Those pins are never captured outside shift (below).

The MAC's reset synchronizer is cleared by the REF_CLK domain's reset as well as by the port reset. The clear asserts asynchronously, so only its release matters. At that release the first stage samples a constant 1, and the second stage samples the first, which is still 0. A release inside the removal window can therefore only delay the first stage by one REF_CLK edge or leave it metastable, and the second stage absorbs both. The MAC leaves reset on the second or third REF_CLK edge, which it already tolerates for the port reset from clk.

The word exceptions are written from the ``hold`` flops to the ``dst_data`` flops. Inside one clock the only such paths are scan chain links into ``dst_data`` scan data pins. In func and mbist both ``scan_en`` and ``test_mode`` are held low, so ``scan_en_gate`` holds every scan enable low and no scan data pin is ever captured. The exceptions are not applied in shift, where those pins are used, and hold there is timed and met.

Two assertions, bound to every instance from ``tests/assertions/crossing_checks.sv``, check the two reasons in simulation: ``a_release_second_edge`` fails when a ``rst_sync`` output leaves reset before the second edge of its clock after its clear is released, and ``a_word_held`` fails when a ``cdc_word`` changes its held word between the request toggle and the returning acknowledge. ``make check-assertions`` runs them in every bench run.

In shift the 8 ns bound on the synchronizers' first stages also covers paths inside clk. It is tighter than the 40 ns shift period, so it removes no check.

Pads
----

There are 92 pads: 71 for signals, 12 for core supply (three on each edge, six VDD and six VSS alternating) and 9 for I/O supply (two on each edge and a third on the east).

===========================  ===========================================================  =====
interface                    pins                                                         edge
===========================  ===========================================================  =====
clocks and reset             clk, ref_clk, tck, rst_n                                     south
RMII ports 0, 1              rmii_txd, rmii_tx_en, rmii_rxd, rmii_crs_dv, rmii_rx_er      south
RMII ports 2, 3              as above                                                     east
RMII ports 4, 5              as above                                                     north
RMII ports 6, 7              as above                                                     west
SPI                          spi_sck, spi_cs_n, spi_mosi, spi_miso                        north
MDIO                         mdc, mdio                                                    north
JTAG                         trst_n, tms, tdi, tdo                                        west
scan                         scan_en                                                      east
===========================  ===========================================================  =====

That gives 23 pads on the south, 21 on the east, 25 on the north and 23 on the west. RMII outputs use 16 mA pads, since a 4 mA pad alone takes 8.6 ns into 10 pF at the slow corner against an 8 ns output budget. In shift mode chain k enters on rmii_rxd[2k] and leaves on rmii_txd[2k]. The internal scan enable is scan_en AND test mode, so a board fault on the pin cannot disturb the switch.

Floorplan
---------

The macros take 1.82 mm2: ten of 784.48 x 191.34 um, and 150,650 um2 for ``u_qent``, 88,482 for ``u_link`` and 79,720 for ``u_desc``. We expect about 0.8 mm2 of standard cells after scan, the clock tree and repair, so 56% utilization gives a core of about 4.7 mm2, 2,160 um square. The pad ring adds about 360 um a side (seal ring offset 70, bond pad 70, pad 180, ring gap 40), for a die near 2,880 um square. The outline was fixed at RTL freeze from the measured cell area. The routed trial layout held 1.108 mm2 of standard cells, more than expected, so the core is 2,304 x 2,298.24 um (5.295 mm2, 608 rows), which holds the cells and macros at 55.3%, and the die is 3,024 um square (9.145 mm2).

The floorplan follows the data flow.

* The eight banks form a block at the centre, two columns wide and four rows high. Banks 0 to 3 face each other across channel A and banks 4 to 7 across channel B. The two inner rows stand back to back. A vertical spine of about 150 um between the columns joins the channels and holds the wheel's muxes.
* The DOUT, address and write-data registers of each bank sit in its channel at its pins.
* The FDB ways lie along the south core edge, pins up, with a gap at the middle for the clock pads' nets. The parser and FDB logic sit between them and the bank block.
* ``u_link``, ``u_qent`` and ``u_desc`` lie along the north core edge, pins down, over ``queue_mgr``, ``egress_sched`` and ``tx_fetch``.
* Each MAC sits beside its pads. CSR, SPI and MDIO sit in the north, the TAP in the south-west corner.
* Macros are placed by a script that reads the data flow and finds cells and pins by query. No pin edge faces the core boundary.

Signals route on Metal1 to Metal5, sharing Metal5 with the grid. TopMetal1 and TopMetal2 carry the grid.

Power grid
----------

A TopMetal1 and TopMetal2 ring around the core is fed by the 12 core supply pads. TopMetal1 straps (vertical, 0.021 ohm/sq, 2.2 um wide) and TopMetal2 straps (horizontal, 0.0145 ohm/sq, 6 um wide) cover the core at a 75.6 um pitch, and the ring is 14 um wide on each. The ring generator joins the ring to the pads' rails on the east and west edges only, so each VDD pad of the north and south edges is joined to the VDD ring, the outer one, by three TopMetal2 fingers of 19 um across the pad's TopMetal2 rail, since TopMetal2 wider than 30 um needs slits. The VSS pads there reach their inner ring through the pad ring and its corners. The TopMetal1 straps stay narrow because each one's via stacks down to the rails take Metal2 to Metal5 tracks at every row. Metal5 stripes cross each SRAM's Metal4 VDD!, VDDARRAY! and VSS! pins and join the TopMetal1 straps. Metal1 follow-pin rails feed the rows. Metal5 is shared with signals, so the grid uses it only for the macro stripes and for hot-spot straps that an IR map justifies.

The static drop limit is 2% (24 mV) per rail at 1.25 times the power of the heavier workload. Drop is linear in current, so the limit is 1.6% (19.2 mV) at the workload's own power. We split it as pad and ring 6 mV, straps 6 mV, and rails, macro stripes and vias 7 mV.

Hot spots
~~~~~~~~~

A hot spot is a place where one level of the grid takes more than its share of that split, at the workload's own power, on either rail under either workload. The levels are read from the drop at the cell pins that sign-off's IR analysis reports, over strap cells (the squares between neighbouring straps):

* The ring level at a strap's end is the lowest pin drop within 4 um of the core edge under that strap. A ring level above 6 mV is a ring hot spot.
* The crossing level of a strap cell is its lowest pin drop, which lies beside a via stack. A crossing level more than 6 mV above the lowest ring level at the ends of the cell's own straps is a strap hot spot.
* A pin's rail share is its drop above the crossing level of its strap cell. A rail share above 7 mV is a rail hot spot. The pin edges of the SRAMs, where the bank clock buffers and the BIST current gather, are listed by name.

Adjacent strap cells or strap ends over their budget count as one hot spot. A grid without hot spots keeps each level inside its own share, so the sum stays inside the limit everywhere, and a hot spot names the level to mend. ``make ir-hot-spots`` lists them for the ir folder of a sign-off run.

Test
----

Scan flops (sg13g2_sdfrbpq_1) replace the plain ones after the floorplan, and eight chains are stitched by location after global placement, balanced within 5% in length. A chain that passes between the REF_CLK tree and the core tree does so through a lockup latch (sg13g2_dllrq_1). The chip has no clock gate. No chain ends on a synchronizer's first stage.

The TAP has IDCODE, BYPASS, SCAN (sets test mode), MBIST_RUN and MBIST_STATUS. There is no boundary-scan register. ``mbist_ctrl`` runs March C- (10N) on all 13 SRAMs at once through their BIST ports at core speed. Each memory has a registered collar stage for address and control near it and a pipelined comparator on its DOUT register, with a sticky fail bit. Port B of each two-port memory is marched after port A. The TAP takes the engine's done and busy through a synchronizer each. The engine raises done two clk cycles before busy falls, longer than the 8 ns bound on every crossing, so a TCK edge that samples busy clear also samples done set. The TAP shows busy only while its synchronized done is clear, and holds no other state of the status, so a read after a pause in tck shows the status as it is.

MBIST_RUN reaches the core through ``sync_cell``. Every BIST_EN is driven by a core-domain register in ``mbist_ctrl``, never by the TAP. The functional SRAM enables are held off from two cycles before any BIST_EN rises until two cycles after the last one falls, the switch accepts no frame meanwhile, and BIST_EN changes only with both MEN signals low in the cycle before and the cycle after. This holds at entry, at the switch from port A to port B, at exit, and at an abort by trst_n or a cleared MBIST_RUN. After BIST the switch must be reset by rst_n before traffic.

The march writes and compares one value in every bit of a word, a solid data background. It therefore finds stuck-at, transition and address decoder faults, and coupling faults between cells of different words, but not coupling or bridging faults between the bits of one word. To show that the test finds what it should, the SRAM simulation models put a fault layer in front of the kit's behavioural core, and a testbench can plant faults of each of these classes in a memory's storage. A fault in a two-port memory can be limited to the pass of one port, so that each port's reads are seen to be compared. The BIST check on a netlist and the top-level testbench march once for each fault set and once on good memories, and each march must set the fail bits of exactly the faulty memories.

Budgets
-------

Timing at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM read is the tightest path. ``u_qent`` is the slowest macro, 6.45 to 6.86 ns from clock to DOUT, or 6.98 ns with 5% OCV at 20 fF and 0.15 ns of clock slew. With 0.26 ns of uncertainty, 0.32 ns of scan-flop setup and 0.25 ns of derate on the clock paths, 0.71 ns is left, so the DOUT register must be within about 100 um of the pin. The SRAM clock pins are tapped from the same branch as their interface registers and arrive 0.2 to 0.4 ns ahead of them, within the 0.6 ns skew limit, which raises the margin to about 1 ns and takes part of the SRAM's input hold time.

The free-list pop is a two-cycle loop (link read into its register, then the next-pointer select back to the address register) and closes because the second cycle has about 7 ns for a mux and wire. Pipelining cannot relieve it. Other paths are pipelined to at most about 5 ns of logic.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

Hold at the slow corner is 1.05 ns on DIN and 0.85 ns on ADDR (0.41 and 0.34 ns at the fast corner). A register at the pin misses it by about 1 ns at the slow corner. The clock lead takes part of that, and the shared bank buses keep the distinct nets near 550 over all 13 memories. We budget about 1,500 delay cells and 0.03 mm2 for them in the channels.

Latency
~~~~~~~

The bound is 36 clk cycles from the write of a frame's last word into its bank to the load of its first word into an idle port's transmit crossing, with no other frame contending. For a broadcast frame it holds at every destination.

==================================================== ======
step                                                 cycles
==================================================== ======
frame end from the wheel                             1
parser to frame request                              2
descriptor write and up to seven entry commits       2 + 7
scheduler pick                                       2
head entry read, first cell known                    2
fetch request to the wheel                           1
wait for the port's transmit slot                    up to 15
bank read, DOUT register, crossing load              3
total                                                up to 35
==================================================== ======

At the pins the receive side adds at most 3 REF_CLK cycles in ``mac_rx`` and its crossing plus 20 clk cycles for the crossing into the core and the wait for the receive slot. A last word of a few bytes follows the word before it by only a few REF_CLK cycles, and the receive crossing holds one word, so it waits until the wheel has taken the previous word in the port's slot. That adds up to one more turn of the wheel and the acknowledge, for at most 4 REF_CLK and 36 clk cycles on the receive side. The transmit side adds at most 4 REF_CLK cycles and 1 clk cycle. The pin-level bound in `Interface` (800 ns) is the sum, 73 clk and 8 REF_CLK cycles or 781 ns, rounded up. The 36-cycle core bound itself is measured inside the core by a script of its own.

Bandwidth
~~~~~~~~~

Minimum-size frames on all eight ports arrive at one frame every 99 core cycles in total. Each needs about three table accesses, one descriptor write, up to seven entry writes and one cell pop per 8 words. No control memory is above 20% busy, so arbitration affects latency only. Admission keeps at most PORT_LIMIT entries per egress port (48 by default, 384 for all ports, within the 480 entries for copies at four classes), so a congested port cannot take the entries that the others need. It also keeps at most 72 cells queued per egress port (three frames of 1,522 bytes). With the frame being sent, an egress port's copies hold at most 96 cells, and frames being received hold at most 24 cells a port, so two congested ports leave 128 of the 512 cells to the others.

Power
~~~~~

A 512x64 access costs about 80 pJ at the typical corner, 9.4 mW at 117.5 MHz. BIST on all 13 memories is near 130 mW, against about 45 mW for minimum-size broadcast on all ports, so BIST is expected to be the heavier workload. Both are measured, and the heavier is the signoff workload. These figures rest on the kit's SRAM power views and are estimates. The measured power, in the integration notes, takes BIST over the port-A pass of the march, the part in which all 13 memories are accessed in every cycle, and the broadcast over the workload run's traffic window.

Clock trees
~~~~~~~~~~~

The core tree is a placed trunk from the south pad up the spine to the bank block, with balanced branches to the four logic regions and the macro channels. Insertion is at most 3.5 ns from the pad and skew at most 0.6 ns at every corner, SRAM clock pins included. The REF_CLK tree reaches MACs on all four edges and is balanced so that its port registers lie within 0.4 ns of their mean. Clock buffers at the macro pin edges are spread along the channel, not bunched, because BIST current peaks there.

I/O
~~~

RMII outputs must be valid 12 ns after REF_CLK at the pad (output delay 8 ns), so they use 16 mA pads. RMII inputs arrive 10 ns after REF_CLK with 2 ns of hold. SPI to 10 MHz is sampled through ``sync_cell``. MISO is loaded at most 5 ns (the bound into the synchronizer) and three core cycles after SCK falls at the pin, and is then timed to the pin in two core cycles against a 2 ns output delay, pad and board load included. It is therefore valid 45.5 ns after SCK falls, which leaves a 10 MHz master 4.5 ns of setup within the 50 ns half period. MDC is the core clock divided by 48 (2.45 MHz) as registered data, and MDIO changes at the middle of MDC's low phase.

Verification
------------

A Python reference model gives the forwarding, learning, aging, class and scheduling rules and generates test cases. The self-checking top-level testbench is written from `Interface` by an engineer who wrote no RTL. Its runs are smoke, workload, mbist, unicast, fdb, qos, errors, resets, csr, latency and two random seeds. Sign-off takes at most twelve runs, so the smoke run goes on into the marches on faulty memories of section Test, which can also be run alone as ``+test=mbist_faults``.

The workload run is the sustained one. It offers back-to-back minimum-size broadcast frames at line rate on all eight ports, so every egress port is oversubscribed seven to one and never idle. It prints ``FIGURE throughput_pct``, the worst egress port's line use (frame, preamble and minimum gap over the measured window) in percent, and fails if any receive word is lost. Every frame sent must be intact and in order. The workload and mbist runs are the two power workloads. The unicast run learns every address first, waits for empty queues, and then offers line rate on all eight ports to distinct egress ports, and every frame must leave in order within two frame times.

The queue manager's cell, entry and descriptor protocol is model-checked in Murphi before its RTL is written (`Queue manager model`). The faults found in review of this plan, and the test or run that covers each, are listed in `Design review`.
