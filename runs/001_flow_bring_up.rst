Flow bring-up on a debug core
=============================

The flow was first run on a debug core: the real pad top, the real SRAM wrappers with all 13 macros, the clock mux, reset synchronizers, word crossings and mode anchors, and filler logic in place of the switch (19,600 cells, 5,842 flops). Four faults were found and mended before the real RTL arrived.

Cause and fix
-------------

* The scan swap makes a new instance for each flop, since a scan twin has two more pins than the plain flop. The timer then dropped every exception that named the old pins, with a warning for each (``tools/logs/scan_swap_dropped_exceptions.txt``).

  The swap now reads the constraints again once the twins are in.

* The stitch asked the timer for the REF_CLK registers and compared its names with the database's. The timer escapes the brackets of generate blocks, so only the two flops of ``u_rst_ref`` matched, and the chains got one lock-up latch in all. The stitch now takes the database's name of each register.

* The timer checks the scan data pins whatever the scan enable holds, so functional modes timed the chains' hops between clocks (-12.42 ns from rmii_rxd[10] to a core flop's SCD). A false path to the scan data pins hid that, but sign-off takes a false path as removing a crossing's bound (see run 002). The chain now takes the REF_CLK flops of its sector first, and the one hop to the core tree, through the lock-up latch, has its own bound.

* ``make flow-ci`` failed on its first run with the lock-up latches and their tie cells off the supply nets::

    CHECK FAIL: supply pin u_core.scan_lockup_0/VDD is on no net
    CHECK FAIL: 22 more supply pins are on no net

  The stitch now ends with a global connect, and the check passed.

Results
-------

=============================  =============  =============
figure                         first run      after fixes
=============================  =============  =============
lock-up latches                1              8
chain lengths                  730 to 731     730 to 731
setup WNS after placement      -12.42 ns      0 (worst +0.997 ns)
flow-ci faults                 11 per mode    0
=============================  =============  =============

Not checked here: hold (the clock tree is not built), routing and the real RTL's timing.
