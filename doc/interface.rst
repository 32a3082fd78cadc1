Interface
=========

This document gives what is seen at the pins and in the registers of pktbuf, fully enough to verify the chip from. Numbers that a test needs are given here once. The plan and its derivations are in the specification (`pktbuf specification`).

Pins
----

All signal pins pass through the kit's I/O pad cells. Port p of the switch uses bits 2p+1:2p of the dibit buses and bit p of the other RMII buses.

============== ====== ===== ===================================================================
pin            dir    width function
============== ====== ===== ===================================================================
clk            in     1     core clock, 117.5 MHz (scan clock in test mode)
ref_clk        in     1     RMII reference clock, 50 MHz, shared by the eight ports
tck            in     1     JTAG clock, up to 25 MHz
rst_n          in     1     chip reset, active low, asynchronous
trst_n         in     1     JTAG reset, active low, asynchronous
tms, tdi       in     1     JTAG mode select and data in
tdo            out    1     JTAG data out, high impedance outside Shift-IR and Shift-DR
rmii_rxd       in     16    receive dibits
rmii_crs_dv    in     8     carrier sense and data valid
rmii_rx_er     in     8     receive error
rmii_txd       out    16    transmit dibits (16 mA pads)
rmii_tx_en     out    8     transmit enable (16 mA pads)
spi_sck        in     1     register interface clock, up to 10 MHz
spi_cs_n       in     1     register interface select, active low
spi_mosi       in     1     register interface data in
spi_miso       out    1     register interface data out, high impedance while spi_cs_n is high
mdc            out    1     MDIO clock to the PHYs
mdio           inout  1     MDIO data
scan_en        in     1     scan shift enable, acts only in test mode
============== ====== ===== ===================================================================

Timing at the pins
~~~~~~~~~~~~~~~~~~

RMII inputs are sampled on the rising edge of ref_clk. They must be stable from 10 ns after one rising edge (input delay) until 2 ns after the next (hold). RMII outputs change after the rising edge of ref_clk and are valid at most 12 ns after it at the pad, with 10 pF of board load. SPI and MDIO inputs are asynchronous to every clock and are sampled through two-flop synchronizers. JTAG inputs are sampled on the rising edge of tck, and tdo changes on its falling edge.

Board loads and drivers
~~~~~~~~~~~~~~~~~~~~~~~

Each pin's pad is characterized up to a load, and the board must stay inside it. The bond metal between a pad and its bond pad adds 0.17 to 0.21 pF, which the board loads below leave room for. The timing of every mode is closed with these loads and drivers.

=================== ================================ ======================= =============== =========================================
pin class           pins                             pad                     board load      board driver
=================== ================================ ======================= =============== =========================================
RMII outputs        rmii_txd[*], rmii_tx_en[*]       sg13g2_IOPadOut16mA     at most 10 pF
MDIO clock          mdc                              sg13g2_IOPadOut4mA      at most 10 pF
tri-state outputs   tdo, spi_miso                    sg13g2_IOPadTriOut4mA   at most 9.5 pF
MDIO data           mdio                             sg13g2_IOPadInOut4mA    at most 9.5 pF  edges of at most 3 ns (10 to 90%)
inputs              every other signal pin           sg13g2_IOPadIn                          timed with the kit's sg13g2_buf_4
=================== ================================ ======================= =============== =========================================

The tri-state and bidirectional pads are characterized to 10 pF, bond metal included, so their board load is 9.5 pF. A board whose MDIO bus has more load, for example several PHYs on long traces, must buffer it, with a bidirectional buffer or a separate MDIO bus for each group of PHYs. The same holds for tdo on a long JTAG chain and for spi_miso shared by several slaves. MDIO is driven on the board by the PHYs' own I/O drivers, so its input is timed with its edge rate at the pin rather than with a driving cell.

Clocks and resets
-----------------

The three clocks are mutually asynchronous. Every input clock must run whenever its domain is expected to act. Timing is closed for each clock at its nominal period with a 50% duty cycle, and jitter is covered up to the clock's setup uncertainty. Hold uncertainty is 0.05 ns on every clock. ref_clk must also meet the RMII requirement for the reference clock, 50 MHz within 50 ppm.

======= ========================================== ===============================
clock   nominal period                             setup uncertainty
======= ========================================== ===============================
clk     8.5106 ns (117.5 MHz), 40 ns in scan shift 0.2553 ns, 1.2 ns in scan shift
ref_clk 20 ns (50 MHz)                             0.6 ns
tck     40 ns (25 MHz)                             1.2 ns
======= ========================================== ===============================

=============== ===================================== ======================== ===============================================
reset           clears                                minimum length           after it ends
=============== ===================================== ======================== ===============================================
rst_n           core and REF_CLK domains              8 ref_clk cycles, 160 ns the core builds its lists and clears the address table, then sets STATUS.READY within 600 clk cycles
trst_n          TAP alone                             2 tck cycles             IDCODE is the current instruction, test mode and MBIST_RUN are off
port reset p    port p's MAC (both sides), its        32 clk cycles, started   port p receives and sends again, from the next frame start
                receive and transmit state            by PORT_RESET
=============== ===================================== ======================== ===============================================

A reset of one domain alone behaves as follows.

* rst_n clears all switch state, the registers included. The TAP keeps its state. If MBIST_RUN is still set when rst_n ends, a new march starts.
* trst_n clears the TAP. A march in progress is aborted, and the switch must then be reset by rst_n before traffic.
* A port reset drops the frame that port p is receiving and returns its cells, and that frame counts in no counter. A frame of port p that has already ended but is not yet queued is dropped as well, and counts in RX_DROP, or in RX_ERR if it is errored. The copy that port p is sending is cut off at the pin and released as if it had been sent, so the frame's cells are freed when its last copy is done. Frames queued for port p stay queued and are sent after the reset, each from its start. Other ports are not disturbed. The transmitter starts a frame only from its first word, so no fragment leaves the port after the reset.

A frame that a port is sending when rst_n or its port reset begins is cut off: TX_EN falls within 3 ref_clk cycles of the reset reaching the REF_CLK side, and the frame is never completed or resumed. The fragment ends without its FCS, so a receiver counts it as errored. While any part of a port is in reset, no word passes between its REF_CLK side and the core. A frame whose first word (bytes 0 to 7) reaches the buffer before STATUS.READY is set, or from the start of a memory test until the next rst_n, is discarded whole. The MAC passes that word on once byte 8 is complete, and it reaches the buffer at most 1 ref_clk and 21 clk cycles (199 ns) after the rising edge of ref_clk that samples the last dibit of byte 8. An SPI transaction may start in the first clk cycle after rst_n is released. A TAP operation may start on the first tck edge after trst_n is released.

Frames
------

Receive
~~~~~~~

The MAC takes one dibit per rising edge of ref_clk, rxd[0] first, and looks for the preamble (dibits 01) and the SFD (0xD5). It starts a preamble on the first 01 dibit with CRS_DV high and recognizes the SFD by its last dibit (11), so a single 01 dibit before the SFD is enough. Between the two, 00 dibits are skipped, CRS_DV low on one dibit restarts the search, and a 10 dibit makes the MAC ignore the carrier until CRS_DV has been low on two dibits. A frame's bytes, least significant bit first, run from the destination address through the FCS. The frame ends when CRS_DV has been low on two consecutive dibits that start on a nibble boundary. CRS_DV toggling at the end of carrier (low on the first dibit of a nibble, high on the second) keeps the frame going, and those dibits are data. The two low dibits are not data. A frame whose SFD ends within 10 dibits after the second low dibit that ends the previous frame on the same port can be lost without a count. From 11 dibits on it is always received. A carrier that ends before the first whole byte after the SFD is not a frame and is not counted.

A frame is errored, counted in RX_ERR and dropped when:

* its FCS is wrong, or it ends with a partial byte,
* RX_ER is high on one of its dibits, or
* its length, from the destination address through the FCS, is below 64 or above 1522 bytes.

A frame that reaches byte 1523 is ended at that byte as errored, and the MAC then ignores the line until CRS_DV has been low on two dibits. A port whose CRS_DV sticks high therefore loses only its own frames.

After a reset the MAC waits for CRS_DV to be low on two dibits before it looks for a preamble.

Forwarding
~~~~~~~~~~

The destination address is bytes 0 to 5 and the source address bytes 6 to 11, byte 0 being the most significant byte of the address. A frame is tagged when bytes 12 and 13 are 0x81 and 0x00, and its priority code point (PCP) is then bits 7:5 of byte 14. An untagged frame takes its port's default PCP (PORT_CFG). The frame's class is PCP_MAP[PCP]. A class at or above NUM_CLASSES is read as NUM_CLASSES-1.

The destination set is found from the destination address:

* a group address (bit 0 of byte 0 set), broadcast included, goes to every port,
* a unicast address found in the address table goes to the port stored with it,
* a unicast address not found goes to every port.

The ingress port is then removed from the set. A frame whose set is empty is dropped and counted in RX_DROP. Every other good frame is stored once and queued to each port of its set, subject to admission (below). Frames keep their order from one ingress port to one egress port within one class.

A stored frame is sent unchanged from its destination address up to its data, followed by a freshly computed FCS.

Buffer and admission
~~~~~~~~~~~~~~~~~~~~

The buffer holds 512 cells of 64 bytes, so a frame of n bytes takes ceil(n/64) cells. FREE_CELLS is 512 whenever no frame is stored. A frame that finds no free cell while it is received is dropped whole and counted in RX_DROP. Its cells return.

Each (egress port, class) pair has one queue. A copy of a frame for port p is refused when port p's queues already hold PORT_LIMIT entries in all, when with this frame they would hold more than 72 cells (three frames of maximum size), or when no queue entry is free. A refused copy counts in QDROP[p][class]. Copies are admitted in ascending port order. A frame none of whose copies is admitted counts in RX_DROP, and a frame with at least one admitted copy counts in RX_OK. An errored frame counts in RX_ERR alone, whatever else happens to it, also before READY. A good frame that is discarded before READY, during a memory test or for want of a cell counts in RX_DROP and is not learned. A good frame dropped for an empty destination set or refused copies is still learned. A queue entry is freed when its frame is picked for sending, so PORT_LIMIT and FREE_ENTRIES do not count the copy being sent. A copy's cells count against its port from its admission until its entry is read for sending, at most 3 clk cycles after the pick. The copies of one egress port therefore hold at most 96 cells, queued or being sent, and the frames being received at most 24 cells a port, so two congested egress ports leave at least 128 cells to the traffic between the other ports. There are 512 - 8 x NUM_CLASSES queue entries for copies (FREE_ENTRIES when idle).

Egress scheduling
~~~~~~~~~~~~~~~~~

When port p has no frame to send, it picks a class:

* the highest non-empty class whose bit is set in PORT_CFG[p].STRICT, if any. A strict pick changes no credit and leaves the pointer unchanged;
* otherwise weighted round robin over the non-empty classes that are not strict. Each class has a credit. When no such class has credit left, every class's credit is reloaded to its weight from WRR_WEIGHT[p] (a weight of 0 counts as 1). The pick is the first such class with credit, scanning upward and cyclically from a pointer. The pick costs one credit. The pointer stays on the picked class while it has credit left, and moves to the next class otherwise.

A reload sets the credit of every class, strict and empty ones included. STRICT bits and PCP_MAP fields of classes at or above NUM_CLASSES read back as written, have no effect and are clamped where used. Reset and a port reset clear the credits and set the pointer to class 0. The oldest frame of the picked queue is sent. A copy cut off by a port reset is not counted in TX_OK.

Transmit
~~~~~~~~

The MAC sends seven bytes of 0x55, the SFD 0xD5, the frame and its new FCS with TX_EN high, then keeps TX_EN low for at least 96 bit times (48 ref_clk cycles). rst_n and a port reset also start the gap, so TX_EN stays low for at least 48 ref_clk cycles after a fragment too. Frames leave back to back with that gap when the port's queues are not empty, so an oversubscribed port runs at 100% of its line rate.

Latency
~~~~~~~

On an idle destination port, with no other frame contending, a frame's first word enters the transmit path at most 36 clk cycles after its last word was written into the buffer, at every destination of a broadcast. At the pins this gives the following bound, which a test can measure. From the rising edge of ref_clk that samples the second low CRS_DV dibit ending a frame, to the rising edge of ref_clk at which TX_EN rises on a destination port that was idle, at most 800 ns pass. The bound is made of 36 clk cycles in the core, at most 4 ref_clk and 36 clk cycles on the receive side, and at most 4 ref_clk cycles and 1 clk cycle on the transmit side, 781 ns in all, rounded up (see the specification, Latency). The receive side is longest when the frame's last word holds few bytes, because that word must wait until the word before it has been taken in the port's receive slot.

Registers
---------

SPI transactions
~~~~~~~~~~~~~~~~

The register interface is an SPI slave in mode 0: SCK idles low, MOSI is sampled on the rising edge and MISO changes after the falling edge, most significant bit first, at up to 10 MHz. A transaction is framed by spi_cs_n low:

========== ======================================================
bits       content
========== ======================================================
1 to 8     command: 0x02 write, 0x03 read, any other value ignores the transaction
9 to 24    word address A[15:0]
25 to 56   data D[31:0]
========== ======================================================

A write takes effect after bit 56 if spi_cs_n is still low then. A shorter transaction writes nothing. Bits after the 56th are ignored. A read samples the register after bit 24. MISO carries D[31] from the falling edge after bit 24 on, and one bit per falling edge after that. MISO is valid at the pin at most 45.5 ns after the falling edge of SCK at the pin, with the board load of "Board loads and drivers", so a master at 10 MHz with a 50% duty cycle has at least 4.5 ns of setup before the next rising edge. MISO is driven while spi_cs_n is low (0 outside the data of a read) and is high impedance while spi_cs_n is high. It is released at most 45.5 ns after spi_cs_n rises. spi_cs_n must stay low for at least 50 ns after the last falling edge of SCK, also in a transaction cut short, must stay high for at least 100 ns between transactions, and must fall at least 50 ns before the first rising edge of SCK.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide. Unmapped addresses read 0 and ignore writes, and reserved bits read 0. A counter that counts in the same cycle as it is read returns the value from before the event. Counters are 16 bits wide and wrap.

============== ================ ======== ================================================================================
address        name             access   fields
============== ================ ======== ================================================================================
0x0000         ID               RO       0x504B0100
0x0001         STATUS           RO       [0] READY, [1] BIST_ACTIVE, [2] FDB_BUSY, [3] MDIO_BUSY
0x0002         PORT_RESET       W1S      write 1 to bit p to start a reset of port p; bit p reads 1 while it lasts
0x0003         AGE_PERIOD       RW       [23:0] aging tick in units of 1024 clk cycles, 0 turns aging off; reset 8606400
0x0004         PORT_LIMIT       RW       [8:0] most queue entries one egress port may hold over all classes; reset 48
0x0005         PCP_MAP          RW       [3k+2:3k] class of PCP k; reset floor(k x NUM_CLASSES / 8)
0x0006         FREE_CELLS       RO       [9:0] cells that no frame holds
0x0007         FREE_ENTRIES     RO       [9:0] queue entries free for copies
0x0008         FDB_MAC_LO       RW       [31:0] address bits 31:0 for a table command, or of the entry read
0x0009         FDB_MAC_HI       RW       [15:0] address bits 47:32, [18:16] port; after a read command also [24] valid, [25] static, [27:26] age (read only)
0x000A         FDB_CMD          RW       write: [1:0] op (1 add static, 2 delete, 3 read), [4] way, [24:16] index for a read; op 0 starts no command, and a write while busy is ignored; read: [8] busy, [10:9] status of the last command (0 done, 1 table full or address not found, 2 refused before READY or while a memory test runs), other bits read 0
0x000B         MDIO_CMD         RW       write starts a transaction: [15:0] data, [20:16] register, [25:21] PHY address, [26] 1 write, 0 read; read: [15:0] data of the last read, [31] busy, other bits read 0; a write while busy is ignored
0x000C         MBIST_STATUS     RO       [12:0] fail per memory, [13] done, [14] busy
0x0010 + p     PORT_CFG[p]      RW       [2:0] default PCP of untagged frames (reset 0), [15:8] STRICT class mask (reset: only class NUM_CLASSES-1)
0x0018 + p     WRR_WEIGHT[p]    RW       [4c+3:4c] weight of class c (reset c+1); fields of classes at or above NUM_CLASSES read 0
0x0020 + 4p    RX_OK[p]         RO       frames of port p queued to at least one port
0x0021 + 4p    RX_ERR[p]        RO       errored frames of port p (FCS, RX_ER, length)
0x0022 + 4p    RX_DROP[p]       RO       good frames of port p dropped (no cell, not ready, no destination, every copy refused)
0x0023 + 4p    TX_OK[p]         RO       frames sent whole by port p, counted once the last FCS dibit has left the pin
0x0040 + 8p+c  QDROP[p][c]      RO       copies for egress port p, class c, refused by admission (c < NUM_CLASSES)
============== ================ ======== ================================================================================

NUM_CLASSES is fixed in the chip at synthesis (see the specification). Its value is given by the number of classes whose WRR_WEIGHT fields read back non-zero after reset.

Address table
~~~~~~~~~~~~~

The table has two ways of 512 entries. An entry holds valid, static, a two-bit age, a three-bit port and the 48-bit address A. Way 0 is indexed by

    h0 = A[8:0] ^ A[17:9] ^ A[26:18] ^ A[35:27] ^ A[44:36] ^ {6'b0, A[47:45]}

and way 1 by

    h1 = S0 ^ rotl(S1, 1) ^ rotl(S2, 2) ^ rotl(S3, 3) ^ rotl(S4, 4) ^ rotl(S5, 5)

where S0 = A[8:0], S1 = A[17:9], S2 = A[26:18], S3 = A[35:27], S4 = A[44:36], S5 = {6'b0, A[47:45]}, rotl(x, k) rotates the 9-bit value x left by k places, and A[47:40] is byte 0 of the address as it appears on the wire. Two address bits that meet in one bit of h0 come from different slices, so they meet in different bits of h1, and the ways are indexed independently.

* A lookup reads both ways and hits on a valid entry with the same address, way 0 first.
* The source address of a good frame (FCS good, no RX_ER, legal length, stored whole) with a unicast source address is learned at the frame's end: a matching entry gets the new port and age 0, unless it is static; otherwise the address goes into an invalid way, way 0 first; otherwise it is not learned. An errored or truncated frame leaves the table unchanged.
* When AGE_PERIOD is not 0, a tick every AGE_PERIOD x 1024 clk cycles starts a sweep of every entry. A valid non-static entry of age 3 is invalidated, and any other valid non-static entry ages by one. An address that is not seen is therefore removed 3 to 4 ticks after it was last learned.
* Table commands: add static (the address and port in FDB_MAC_LO and FDB_MAC_HI; a matching entry becomes static with that port, or the address takes an invalid way, way 0 first, else status 1), delete (a matching entry is invalidated, static or not; status 1 if none), read (way and index; the entry appears in FDB_MAC_LO and FDB_MAC_HI). FDB_CMD.busy is set until the command is done. Commands before READY or while a memory test runs are refused with status 2.

Lookups, learns, commands and the aging sweep are served by one arbiter in that priority order. When a lookup and a learn of one address are requested in the same cycle, the lookup sees the table as it was before the learn. A frame's own lookup, made at its first word, always comes before its own learn at its end. Writing AGE_PERIOD restarts the count to the next tick. An add static command on an existing entry also sets its age to 0. A deleted or aged-out entry keeps its other fields, with valid cleared, as a table read shows.

MDIO master
~~~~~~~~~~~

Transactions are IEEE 802.3 clause 22 frames: 32 bits of preamble (ones), start 01, opcode 01 (write) or 10 (read), PHY address, register address, turnaround, and 16 data bits, most significant bit first. MDC runs at the clk frequency divided by 48 (2.45 MHz) during a transaction and is low otherwise. The master changes MDIO in the middle of MDC's low phase. In a read it releases MDIO from the turnaround on and samples the PHY's data on the rising edge of MDC.

Test access
-----------

JTAG TAP
~~~~~~~~

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. Capture-IR loads 0001. There is no boundary-scan register. A TAP reset, by trst_n or by tms held high, makes IDCODE the current instruction and clears MBIST_RUN and test mode. With tms high the TAP reaches Test-Logic-Reset within five tck cycles and is cleared on the next rising edge of tck, so six tck cycles with tms high reset it from any state.

=========== ============== =====================================================================
code        instruction    data register
=========== ============== =====================================================================
0001        IDCODE         32 bits, 0x1B0A5001 (current after a TAP reset)
0010        SCAN           bypass; sets test mode while it is the current instruction
0011        MBIST_RUN      1 bit; Update-DR sets or clears the run request, Capture-DR reads it
0100        MBIST_STATUS   16 bits captured: [12:0] fail per memory, [13] done, [14] busy, [15] 0
1111        BYPASS         1 bit (every other code also selects it)
=========== ============== =====================================================================

Memory test
~~~~~~~~~~~

Setting MBIST_RUN starts March C- (10 operations a word: w0 up; r0, w1 up; r1, w0 up; r0, w1 down; r1, w0 down; r0 up) on all 13 memories at once at the clk rate, port A of each two-port memory first and then port B. Writing 1 while MBIST_RUN is set starts no new march. Note that a read of MBIST_RUN passes Update-DR and writes the shifted-in bit back as the request, so it must shift in the value it is to keep. A full test takes about 10,300 clk cycles. The first half, port A's pass, accesses all 13 memories in every cycle, and the second marches port B of the two two-port memories alone. When it ends, done is set and stays until MBIST_RUN is cleared or rst_n resets the engine. While rst_n is low, MBIST_STATUS reads 0. The fail bits are sticky and are cleared when a test starts. Bit order: 0 to 7 the buffer banks 0 to 7, 8 and 9 the address table ways 0 and 1, 10 the cell links, 11 the queue entries, 12 the descriptors. Clearing MBIST_RUN, or a TAP reset, aborts the test and leaves done at 0. Over JTAG, Capture-DR loads the status as it was sampled two rising tck edges earlier, whatever pause in tck came before. Busy is never captured clear before done is captured set, so the read in which busy is first seen clear after a full test also shows done and the fail bits. No read, over JTAG or SPI, shows busy and done both set. The switch accepts no frame while the test runs, and must be reset by rst_n after it before traffic. A frame being sent when the test takes the memories is ended early with an inverted FCS, so that it is received as errored, and no port starts a frame from then until rst_n. A frame already being received when the test takes the memories is never sent, and which receive counter it reaches, if any, is not specified.

Scan
~~~~

Under the SCAN instruction the chip is in test mode. The scan enable is the scan_en pin and test mode together, so the pin has no effect otherwise. Every internal reset then follows rst_n directly, and all scanned flops run on clk, which the tester drives at up to 25 MHz. There are eight chains: chain k enters on rmii_rxd[2k] and leaves on rmii_txd[2k]. The TAP is not scanned.
