Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked concrete cases through it and reported only faults they could show. A second reading of the plan and the requirements added cases R1 to R5. Each case held for the plan as first written, and the plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - Two stations on one port talk to each other. The lookup returns the ingress port, so a good frame has no destination and its cell is never freed. 512 such frames stop the switch. A unicast frame whose only copy is refused ends the same way.
     - high
     - The destination set is the lookup less the ingress port and the refused copies. An empty set takes the drop path.
     - bench run fdb: two stations on one port exchange frames, FREE_CELLS returns to 512 and nothing leaves the port; bench run qos: unicast frames whose only copy is refused. Both pass.
   * - DR2
     - The sustained run started with an empty table, so the first frames were flooded, each egress port kept extra frames that never drained at full load, and the figure read near 0%.
     - medium
     - The workload is minimum-size broadcast on all ports and the figure is the worst egress port's line use with no word lost. A separate unicast run learns first.
     - bench runs workload (throughput_pct 100.0 against the goal of 100) and unicast. Both pass.
   * - DR3
     - Reset synchronizers and port-reset CSR bits sit in the scan chains, so the first 0 shifted through a synchronizer clears every flop and the chains cannot be flushed.
     - high
     - In test mode every internal asynchronous reset follows the rst_n pad. The shift mode has its own reset crossing entry.
     - make check-scan: shift through every chain with 0 and 1 in every reset flop. Passes on the placed netlist and on the final netlist of run 015 (in make signoff).
   * - DR4
     - BIST_EN came from the TAP and changed on TCK edges while the wheel, the free list and aging used the SRAMs. trst_n in mid-march and the switch from port A to port B broke the macro's rule too.
     - high
     - Every BIST_EN comes from a core-domain register in mbist_ctrl, started through sync_cell. Functional enables are held off around the whole session, and BIST_EN changes only with MEN low in the cycle before and after.
     - assertion of the macro's rule in every SRAM wrapper; bench run mbist with traffic at entry, an abort by trst_n and one by clearing MBIST_RUN. Passes.
   * - DR5
     - A 1,518-byte frame is flooded to seven ports and port 3 is reset after word 100. Its cells are either freed while six ports still read them, or port 3 resumes mid-frame and sends a fragment with a good FCS.
     - high
     - A port reset clears the port's fetch and scheduler state and releases the abandoned copy through the normal path. mac_tx starts only on a word with the start flag.
     - bench run resets: port reset in mid-transmit of a flooded maximum-size frame; the other six copies arrive intact, no resumed fragment leaves port 3, FREE_CELLS returns to 512. Passes.
   * - DR6
     - A multicast frame to ports 1 and 2 ends on both in one wheel turn. Both releases read copies outstanding 2 and write 1, so the frame is never freed. Aging racing a learn of a moved station restores the old port the same way.
     - high
     - One release pipeline forwards the count between decrements in flight. An aging write-back is cancelled when a learn wrote the entry after aging read it.
     - Murphi pipeline model (and its variant without the forward, which fails); bench run qos (two ports ending one frame in adjacent slots) and fdb (station moves during aging sweeps); fdb and queue manager unit benches. All pass.
   * - DR7
     - The free list holds one cell. A pop reads its link while a release writes it, so the head takes a stale value, one chain leaks and a cell goes to two frames. The free-entry list has the same loop.
     - medium
     - When a pop empties a list, the first cell or entry of a push in flight becomes the head, so all 512 stay usable.
     - Murphi models (and the variants without the rule, which fail); bench run errors (the buffer run dry while frames are released, all 512 cells back); queue manager unit bench sweeping every push offset against the pop. All pass.
   * - DR8
     - The read budget used the wrong macro and setup. u_qent gives 6.98 ns with OCV, the scan flop needs 0.32 ns and the clock paths lose 0.25 ns, leaving 0.71 ns, so a late SRAM clock fails.
     - medium
     - The budget is restated, and SRAM clock pins arrive 0.2 to 0.4 ns ahead of their interface registers from a shared branch.
     - placed and routed timing at the slow corner with the SRAM read paths listed, and make check-clocks for each macro's lead. Placed timing passes (run 007). On the final layout (run 015) the worst SRAM read path has +0.541 ns at the slow corner, and make check-clocks passes with leads of 0.221 to 0.376 ns at the slow corner.
   * - DR9
     - SRAM input hold at the slow corner is 1.05 ns on DIN and 0.85 ns on ADDR. A register at the pin misses it by about 1 ns on about 1,000 pins, which no budget had.
     - medium
     - The banks share one address and one data bus, the clock lead takes part of the hold, and about 1,500 delay cells are budgeted in the channels.
     - hold at slow and fast after the tree, with the count and place of the hold cells in the run record. Run 015: 450 delay cells at the tree stage (266 at SRAM pins) and 147 in the ECO, 597 in all, placed mostly around the table ways and in the bank channels; hold is met at every corner (+0.030 ns at the fast corner).
   * - R1
     - A port whose CRS_DV sticks high after an SFD takes a cell every 5.12 us and never ends its frame, so within 2.6 ms every cell is gone and all ports stop.
     - high
     - mac_rx ends the frame at byte 1523 as a length error and ignores the line until CRS_DV falls.
     - bench run errors: CRS_DV held high on one port while the others forward; FREE_CELLS returns to 512. Passes.
   * - R2
     - A port reset while the only copy of a 24-cell frame is being sent releases it with the chain walk at cell 5, so cells 6 to 24 are lost. About 27 such resets empty the buffer.
     - high
     - The descriptor stores the last cell, and the release appends the chain from the descriptor.
     - bench run resets: port reset in mid-transmit of a 1,518-byte frame; all 24 cells return. Passes.
   * - R3
     - Asynchronous port resets change signals in running shared logic on paths that no timing check covers, so a shared register can capture a changing value.
     - high
     - The port reset is synchronous in the core domain and timed as data. Only the MAC's REF_CLK side keeps an asynchronous reset, through its own rst_sync.
     - static timing of the port reset paths in every mode (placed: met); bench run resets (passes); sign-off's crossings check waits for the routed layout.
   * - R4
     - Source addresses are learned from the header, so a frame that later fails its FCS can move a station to the wrong port.
     - medium
     - The SA is learned only at the end of a good frame.
     - bench run fdb: a station learned on port 2 is not moved by a bad-FCS frame from port 5. Passes.
   * - R5
     - Nothing builds the free lists or clears the address table after reset, or holds traffic off meanwhile. Random power-up entries can be valid and static.
     - high
     - After rst_n the core sweeps u_link, u_qent and both table ways in 512 cycles, then sets STATUS.READY. Until then frames are discarded whole and table commands are refused.
     - bench runs smoke, resets and mbist (frames before READY, READY within 600 cycles, table commands refused before READY and during a memory test) pass; make check-xprop passes; gate-level runs from random start states wait for RTL freeze.
