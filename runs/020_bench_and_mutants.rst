Testbench bring-up and mutants
==============================

The top-level bench ran against the integrated RTL for the first time at commit 4fe86c9, in sign-off's bench check. Smoke and workload passed at once (throughput 100.0%). The other runs failed, and each failure was read to find whether the bench or the design was wrong.

Design faults found
-------------------

========================================================  ==========================================================  =========
failing check                                             cause and fix                                               commit
========================================================  ==========================================================  =========
mbist: ports started 81-byte frames with a good FCS       transmit kept reading banks that BIST had overwritten;       0e93812
during a march                                            frames now stop in both directions until rst_n
csr: PORT_CFG[3] read 0x00000307 after writing all ones   only the existing classes' STRICT bits were stored           241a605
fdb: an aged-out entry read back as all zeros             removal wrote zeros; it now clears valid and keeps fields   241a605
fdb: the run hung                                         the bench still had the first way 1 hash, which the         (bench)
                                                          interface had replaced; its collision search never ended
queue manager: latency 18 cycles to the seventh copy      entry frees took the write port from the last enqueues;     4fe86c9
(unit bench)                                              a freed entry now goes straight back into the prefetch
========================================================  ==========================================================  =========

The bench also expected no fragment at a reset, which the interface had not settled. The interface now states that a reset cuts a frame being sent at the pin, and the bench checks that nothing resumes after it.

Mutants
-------

The first mutant check (sign-off's draw, 30 mutants over all modules and 20 more in control logic) caught 24 of 30, below the 26 needed, and passed the control bar. Each survivor was read:

* The scheduler's weight-0 rule on port 6 survived because port 6 had one round-robin class. Port 6 now runs round robin with weights above one (qos run).
* An empty-list test that lost bit 5 of the free-entry count survived because no run used up the queue entries. The workload run now does, twice (workload run).
* Registers that sign-off's mutants leave without their reset (the BIST done flag, a crossing's seen toggle, the SPI shift register) reload from reset values on the next clock while rst_n is low, so with the clocks running, as the specification requires, no pin shows them. The bench reads MBIST_STATUS through the TAP during rst_n and resets the chip with every crossing's toggles set, but these stay survivors.
* A comparator bit of u_link's BIST compare stuck at 1 shows only on a faulty memory, which the bench cannot make.
* The test-mode reset bypass of one MAC inverted shows only when test mode is left without a reset, a sequence that the specification excludes.

Scratch copies with each answered mutant fail their runs. A CI run from a fresh clone at commit 6142e9d then caught 26 of 30 over all modules (86.7%, at least 85 needed) and 17 of 20 in control logic (85%, at least 70), with the bench's twelve runs taking 30 s in all::

    PASS  bench        17 of 17 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 249 s

The survivors that stay are 15, 17, 19 and 23 over all modules and 90, 91 and 103 in control logic, each described above or, for 90 and 103, a learn request flag and a repeated port reset write that no pin sequence at 10 MHz SPI can tell apart.
