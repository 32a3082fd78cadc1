Queue manager pipeline and its models
=====================================

The queue manager (u_qm) owns the free-cell list, the cell chains, the descriptors, the queues and the free-entry list. This note fixes its pipeline cycle by cycle, as rtl/queue_mgr.sv must implement it, and gives what the two Murphi models of it found. The models are model/qm_messages.m (one message per step) and model/qm_pipeline.m (one clock cycle per step). `make model` runs both.

Tables and memories
-------------------

====== ====== ========================================= ============================
memory port   used by u_qm for                          other user
====== ====== ========================================= ============================
u_link A      pop reads, wheel link writes, push writes port B, tx_fetch chain reads
u_qent A      enqueue writes, free-entry push writes
u_qent B      dequeue reads, free-entry pop reads
u_desc single commit writes, release reads and writes
====== ====== ========================================= ============================

Word formats are those of the specification (descriptor [31:23] first, [22:14] last, [13:3] length, [2:0] copies; entry [31:23] descriptor, [22:12] length, [11:3] next). A link word holds the next cell in [8:0] and zero above.

The following state is kept in flops:

* the free-cell list: ``cell_head``, ``cell_head_valid``, ``cell_tail``, ``cell_count`` (10 bits),
* the cell prefetch, a FIFO of 8 cells whose first entry is ``cell_next`` (``cell_avail`` = not empty),
* the free-entry list: ``entry_head``, ``entry_head_valid``, ``entry_tail``, ``entry_count``,
* the entry prefetch, a FIFO of 8 entries,
* per queue (port, class): ``head``, ``tail`` (the spare entry) and ``count``, and per port the sum of its queues' counts for admission,
* the pending link write, the release push and the drop push registers, the release pipeline stages and the dequeue pipeline stages.

FREE_CELLS is ``cell_count`` plus the cells in the prefetch. FREE_ENTRIES is ``entry_count`` plus the entries in the prefetch.

Timing conventions
------------------

An SRAM read whose address register is loaded at edge E is sampled by the macro at E+1 and is in the wrapper's DOUT register from E+2. Logic may use DOUT in the cycle after E+2 and load its result at E+3. A write whose address register is loaded at E is done at E+1, and a read sampled at E+2 or later sees it. Below, "at E" means "loaded into a register at edge E". A request "in cycle E-1" is registered at E.

Link port A is the one exception. Its address can be taken from the DOUT register through a mux in front of the pins (below), so a read issued at E from DOUT uses the data that DOUT received at that same edge.

Free-cell list
--------------

Pop
~~~

The pop loop is two cycles long. The macro reads a cell's link word at one edge, the next cell is in DOUT at the next edge, and the following pop drives DOUT[8:0] onto the address pins in the cycle after that edge, so the macro reads again two edges after its first read.

A pop may be issued at edge P when the head is known, ``cell_count`` is at least 1, the prefetch has room, no pop was issued at P-1 and link port A is free at P. The head is known when ``cell_head_valid`` is set, when the next head is in DOUT (the head-wait flag), or when a pop issued at P-2 with its load flag set delivers it to DOUT at P.

========== =========================================================================================
edge       pop issued at P
========== =========================================================================================
P          MEN and REN registered, and the select is set to DOUT if the head arrives there at P,
           otherwise the address register = head. ``cell_count`` decrements. Load flag =
           (``cell_count`` before the pop > 1). ``cell_head_valid`` goes low.
P+1        The macro reads link[head]. The head cell (the address on the pins) enters the prefetch.
           No pop is issued.
P+2        DOUT holds the next cell. If the load flag is set, the next pop may be issued here with
           the select on DOUT. If it is not issued, the head-wait flag is set.
P+3        The macro samples the second pop's address. Without a second pop, ``cell_head`` =
           DOUT[8:0] and ``cell_head_valid`` goes high. A pop issued at P+3 loads the address
           register from DOUT.
========== =========================================================================================

Back-to-back pops therefore read the macro at P+1, P+3, P+5 and so on. The wheel needs a cell at most every second cycle, so the prefetch refills as fast as the wheel can drain it, and its 8 cells cover a burst of takes while link port A is busy with writes.

When the load flag is clear, the pop took the last listed cell and its DOUT is discarded. This is the DR7 forwarding rule: a push into the emptied list at P+1 or P+2 has already made its first cell the head, and the stale link word in DOUT must not become the next pop's address or the head.

Push
~~~~

A push appends a chain (first, last, n cells, with n = ceil(length / 64)). At edge S:

* if ``cell_count`` = 0: ``cell_head`` = first, ``cell_head_valid`` high, ``cell_tail`` = last, ``cell_count`` = n. No memory access.
* otherwise: link A address register = ``cell_tail``, write first. ``cell_tail`` = last, ``cell_count`` += n.

A frame with no cell (length 0) is not pushed.

Link port A arbitration
~~~~~~~~~~~~~~~~~~~~~~~~

In priority order, one use per edge:

#. build writes after reset (link[i] = i+1),
#. the release push (from the release pipeline),
#. the pending link write from the wheel (cell_take with cell_link in cycle T-1 loads it at T, and link[cell_prev] = cell_next is issued at T+1, or T+2 when a release push takes the port),
#. the drop push (from the request handler),
#. the pop.

A push into an empty list takes no port and may share its edge with a link write. No pop is issued at an edge with a push. Release pushes and wheel takes each come at most every second cycle, so the pending link write never waits more than one cycle.

The wheel link write ranks above the drop push and the pop, so the last link of a chain is written before the chain can be pushed back or popped. A frame may reach u_qm as early as one cycle after the take of its last cell and the order still holds.

The arbiter's result is registered at every edge, as on the other ports. Only the address then passes a 2:1 mux on its way to the macro:

================== ===================================================================
pin                driven from
================== ===================================================================
MEN, WEN, REN      their registers
DIN                its register
ADDR               DOUT[8:0] when the registered select is set, else the address register
================== ===================================================================

Every source that is not a pop from DOUT (build, pushes, the wheel link write and a pop from ``cell_head``) goes through the address register, so the select line and both data inputs of the mux are registers. No logic other than that mux may sit between the DOUT register and the pins. The path has the cycle less the DOUT register's clock-to-output, the mux and the wire, and the hold delay that every SRAM address input needs lies on it too.

Requests from the parser
------------------------

``fr_ready`` is high when no commit is in progress and the drop push register is empty. A request is accepted at edge A (fr_valid and fr_ready in cycle A-1).

* In cycle A-1 admission is computed for the whole destination set. Ports are taken in ascending order. A copy to port p is refused when port p holds PORT_LIMIT entries, when port p's queues would pass 72 cells with this frame, or when the copies admitted so far have used every free entry (FREE_ENTRIES). The cells of a copy count against its port from its enqueue until the dequeue's entry read. The admitted and refused sets are registered at A.
* Drop (errored, truncated, no destination, or nothing admitted): at A the chain goes into the drop push register, which is served by the link port arbiter. The refused copies are reported on ev_qdrop one per cycle.
* Commit: the descriptor (first, last, length, copies = number admitted) is written at A+1, or one edge later when a release write holds the descriptor port. The entries follow one per edge from the next edge on, for the admitted ports in ascending order.
* An enqueue to queue q at edge N: qent A address register = ``tail[q]``, write {first, length, next = entry prefetch head}. ``tail[q]`` = that prefetch entry, the prefetch shifts, ``count[q]`` and the port's sum increment. It waits while the prefetch is empty or the free-entry push holds qent port A.

The first copy of a frame can be dequeued at N+1 at the earliest. The descriptor is written before that, and the first release of the frame comes much later, behind the descriptor write in the port priority.

Dequeue
-------

The scheduler and tx_fetch present at most one dequeue request (port, class) per cycle, only for a non-empty queue and only when that port has no dequeue in flight. The request is registered at edge D:

* D: qent B address register = ``head[q]``, read. ``count[q]`` and the port's sum decrement. The dequeued entry E = ``head[q]`` is kept in the stage registers.
* D+3: ``head[q]`` = DOUT next. The response (port, first, length) is registered for tx_fetch. E is pushed onto the free-entry list (below).

A dequeue read has priority over a free-entry pop on qent port B. Port B issues one read per edge, so the stage registers of the two pipelines tell whose data DOUT holds at D+3 or P+3. A queue with count 0 is never read, so a dequeue never reads the spare tail that an enqueue may be writing.

Free-entry list
---------------

The free-entry list keeps its own prefetch of 8 entries, so that the up to seven copies of a broadcast frame are enqueued one per cycle. Its pop keeps the registered address of the other ports, so the entry pop loop is three cycles long, and the prefetch covers the rate.

* Pop at P: qent B address register = ``entry_head`` (only when no dequeue read is issued at P), the entry enters the prefetch, ``entry_count`` decrements, load flag = (``entry_count`` before > 1). At P+3, if the load flag is set, ``entry_head`` = DOUT[11:3].
* Entry E freed at D+3 when the prefetch has room (counting a pop issued at the same edge): E enters the prefetch directly. The list and qent port A are untouched.
* Entry E freed at D+3 when the prefetch is full: the push sees ``entry_count`` after a pop issued at the same edge. If that count is 0, ``entry_head`` = E, ``entry_head_valid`` high, ``entry_tail`` = E, with no write. Otherwise qent A address register = ``entry_tail``, write {next = E}, and ``entry_tail`` = E. The push has priority over an enqueue on qent port A.

A freed entry goes to the prefetch first because a dequeue during a broadcast would otherwise take qent port A from the enqueues, one write per freed entry. With the recycle, the push needs the port only while the prefetch is full, and a broadcast's enqueues draw the prefetch down from its first entry on.

Because the push uses the count after the same-edge pop, it never writes the entry that the pop is reading on port B. This is the entry form of DR7.

Release
-------

tx_fetch presents a release (frame's first cell f) with ``rl_valid`` and holds it until ``rl_ready``. The release pipeline uses the single descriptor port.

* R: desc address register = f, read. A release may be issued at R only if none was issued at R-1, none was issued at R-3 (its write takes the port at R) and no commit write wants the port at R. The forward flag is set when the release issued at R-2 had the same f.
* R+1: the macro reads. R+2: DOUT holds the descriptor.
* R+3: copies = (forward flag ? the copies written by the previous release : DOUT[2:0]) - 1. Desc address register = f, write {DOUT[31:3], copies}. The written copies are kept for forwarding. If copies = 0, the release push register = (DOUT first, DOUT last, ceil(DOUT length / 64)).

Descriptor port priority: release write, then commit write, then release read. Releases can be issued every second cycle, reads and writes alternating.

The forward is taken only from the release issued two cycles earlier (DR6). A release issued four or more cycles later reads the written value from the macro. The forward must not be taken on a match with an older write, because the frame may have been freed and its first cell reused by a new frame whose descriptor was written since.

Build after reset
-----------------

A 9-bit counter i runs from 0 to 511. Link A writes link[i] = i+1. qent A writes next = i+1 into entry i for i from 8 x NUM_CLASSES up. The spare tail of queue (p, c) is entry p x NUM_CLASSES + c. At the end the cell list is 0..511 (count 512), the free-entry list is 8 x NUM_CLASSES..511, and qm_ready rises. The cell prefetch then fills at one pop per two cycles and the entry prefetch at one pop per three.

The models
----------

Both models keep every table (link, qent and desc contents, queue heads, tails and counts, both free lists and both prefetches). Cells and entries are scalarsets, so states that differ only in the numbering of cells or entries are merged. Values that no owner holds (the link word of a taken cell, a free entry's fields, a freed descriptor, idle registers) are undefined, and reading one is an error.

qm_messages.m is the protocol at message level. Each step is one message: allocate (pop a cell), link, end of frame (good with a destination set, errored, truncated), accept a request (admission, descriptor write or drop), enqueue one copy, dequeue, release (the last one frees the chain). A message that the tables do not expect stops the run. A transmit port's release stands for both the end of a copy and a port reset during transmit, and a truncated end stands for both the want of a cell and a port reset during receive.

qm_pipeline.m is the design above, one clock edge per step. Each memory has its address register, the macro's read stage and the DOUT register. For link port A the model holds the values at the pins, so a pop from DOUT puts the DOUT register's new value on them in the step that loads it. All units run every step, and the environment adds at most one event per cycle (a take, a frame end, a dequeue request or the end of a copy). Wheel takes are at least two cycles apart.

Both models check these properties in every state, and the data check at every dequeue:

* every cell is held exactly once by the free list, the prefetch, a frame being received, a request, a push register or a stored frame (entries likewise by the free-entry list, the entry prefetch, a queue or a dequeue in flight),
* the free-cell list and every stored chain end at their tail or last cell after exactly their count, so FREE_CELLS is exact (the pipeline model checks the free-entry list and the queues the same way),
* copies outstanding equal the copies queued, in flight, being sent or waiting to be committed,
* a dequeued entry names the frame that was enqueued to that queue at that place, with its length (a reference FIFO per queue),
* PORT_LIMIT holds,
* from every state an idle state with every cell and entry free can be reached (rumur liveness, which also rules out deadlock).

The pipeline model also checks that u_qent never sees a read and a write of one address in one cycle, and that no link write hits a cell of a frame that a port is sending (a cell that tx_fetch may read on port B).

=========== ===== ======= ====== ======= ======= ========== ============= ======== ======= =========== ========
model       cells ingress egress classes entries PORT_LIMIT longest frame prefetch states  rules fired run time
=========== ===== ======= ====== ======= ======= ========== ============= ======== ======= =========== ========
qm_messages 4     2       3      1       6       2          3 cells       none     626,417 2,655,108   99 s
qm_pipeline 4     1       3      1       6       2          2 cells       2        658,835 2,474,647   151 s
=========== ===== ======= ====== ======= ======= ========== ============= ======== ======= =========== ========

Run times are for four threads on the shared machine and vary by about a quarter with its load. The pipeline run spends about 55 s on the search and the rest on the liveness proof, which runs in one thread. The two-cycle pop loop cut its state count by about a quarter. `make model` takes about six minutes with the compiles. It also builds four hazard variants from the same sources by flipping one constant or deleting one line, and passes only if each verifier stops on the expected error. A stale link or entry word is held as undefined in the models, so the DR7 variants stop when the stale word is read as an address or a head.

======================= ========================================= =================================== =========
variant                 change                                    stops on                            time
======================= ========================================= =================================== =========
no_dr6                  DR6_FORWARD false                         copies outstanding                  3 s
no_dr7_cells            DR7_CELL_FORWARD false                    pop address from a stale DOUT       under 1 s
no_dr7_entries          DR7_ENTRY_FORWARD false                   head loaded from a stale entry word under 1 s
messages_no_entry_check admission does not count the free entries admitted copy without an entry      under 1 s
======================= ========================================= =================================== =========

What was found
--------------

* The pop loop closes in two cycles once link port A's address is selected from DOUT in front of the pins. With an address register between DOUT and the pins, as in the first pipeline, the loop took three cycles. The select is one 2:1 mux with a registered select line, and every other pin of the port and of the other memories stays driven from a register.
* Without the DR6 forward, two ports ending copies of one frame two cycles apart both read copies = 2 and both write 1. The copies never reach zero and the frame's cells are lost. With the forward the run passes.
* Without the DR7 rule for cells, a pop takes the last listed cell at P, an errored frame is dropped and its chain pushed into the empty list at P+1, and at P+2 the next pop takes the stale link word of the popped cell from DOUT as its address. The pushed chain is lost. With the rule the run passes.
* Without the DR7 rule for entries, the same happens on the free-entry list when a dequeue pushes its entry at D+3 into the list emptied by a pop two cycles earlier. If the push also used the count from before a pop of the same edge, it would write the entry that the pop is reading on port B. With the rule the run passes.
* The first pipeline run stopped on a link write to a cell of a frame that u_qm had already accepted, because the frame ended one cycle after the take of its last cell. No port can read that frame before the write lands (the earliest dequeue is several cycles later), so the check was narrowed to frames being sent. The priority of the wheel link write over drop pushes and pops is the rule that keeps chains whole.
* The DR6 forward is limited to the release issued two cycles earlier. A forward on any match with the last written descriptor would also be taken after the frame has been freed and its first cell reused by a new frame, and would decrement the wrong count.

What the models leave out
-------------------------

* The build after reset. Both models start with the lists built and the prefetches empty.
* Real sizes. The models have 4 cells, 6 entries, prefetches of 2 and one class. The pipeline model has one ingress port and frames of at most 2 cells, because two ingress ports took it past five minutes.
* Byte lengths. A length is counted in cells, so n = ceil(length / 64) is not checked.
* The 72-cell limit per egress port. A copy that it refuses leaves admission in the same refused set as one over PORT_LIMIT, so it adds no path after admission, but the models do not check the cell counts themselves.
* Simultaneous events. The pipeline model takes at most one environment event per cycle, although every unit of u_qm runs in each cycle.
* The scheduler's choice (any non-empty queue may be dequeued), tx_fetch's chain reads on link port B (only the no-write-while-sending check stands in for them), the ev_* and QDROP events, rx_accept and BIST.

Cases for the testbench
-----------------------

These cases are at the real sizes. FREE_CELLS, FREE_ENTRIES and the SRAM models' same-address checks are read at the end of each.

#. Copies released two cycles apart (DR6). Queue a broadcast frame from port 0 and let ports 1 and 2 send it from the same start, so that their last word reads, in transmit slots 3 and 5, come two cycles apart. Repeat with one PORT_RESET write that resets ports 2 and 3 while both send the same frame. After the traffic FREE_CELLS must be 512.
#. Pop loop. After the build the prefetch fills with eight reads of the link macro two cycles apart. Then 16 one-cell frames take cells at the wheel's rate (one take every second cycle), and the 16 pops that refill the prefetch must again read the macro every second cycle.
#. Last listed cell popped while a chain is pushed (DR7, cells). Fill the buffer until FREE_CELLS is 9 (eight cells in the prefetch, one listed). Start one more frame so that the last listed cell is popped, and end an errored frame on another port so that its drop push lands before the pop, at its edge, or one to four cycles after it. Pushes into the emptied list one, two and three cycles after the pop must each be seen. Then stop the traffic. FREE_CELLS must be 512, and 512 cells must be taken before the next truncation.
#. The same with a release in place of the drop. Drain the buffer to one listed cell and let the last copy of a frame finish so that its release push lands one to four cycles after the pop.
#. Last listed entry popped while an entry is freed (DR7, entries). Set PORT_LIMIT to 511 and flood one egress port from the other seven until FREE_ENTRIES is 9. Let the egress port dequeue so that its entry push lands within three cycles of the pop of the last listed entry, including the same cycle. FREE_ENTRIES must return to 512 - 8 x NUM_CLASSES when idle, and the u_qent model must report no read and write of one address in a cycle.
#. Chain complete before it is freed. End an errored 65-byte frame (two cells, the second holding one byte) so that the frame end follows the take of its last cell as closely as the wheel allows, and drop it. Then fill the buffer. No cell may be lost.
#. Descriptor port contention. End a broadcast frame in the same cycle as the release write of another frame's copy, so that the descriptor write waits one cycle. The first copy must still be sent and released with the right count.
#. Entries run out inside a broadcast. With PORT_LIMIT at 511 and FREE_ENTRIES at 3, end a good broadcast frame from port 0. Ports 1 to 3 (the three lowest destinations) get the copies, the other four are counted in QDROP, and the descriptor holds copies = 3.
