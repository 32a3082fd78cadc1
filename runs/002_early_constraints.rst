Early sign-off of the constraints
=================================

``signoff run --early`` was run on the placed debug core with a configuration in the build folder that names the three modes, the pad Liberty of each corner and the four SRAM masters.

Cause and fix
-------------

The first run failed two groups::

    FAIL  constrained  24 of 26 items passed
            fail crossings/func: ref_clk to clk: no bound on the paths to u_core.g_port[4].u_mac.u_rx_cdc.u_req_sync.meta$_DFF_PP0_/SCD ... and 6 more
    FAIL  sdc          19 of 31 items passed
            fail input_delay/func: tdi, tms: no [[timing.port]] gives input_ns

* The crossings were the eight chain hops from the REF_CLK tree to the core tree, behind a false path to every scan data pin. Sign-off counts such a false path as removing the bound. The false path is gone, and each lock-up latch now has a 8.0 ns ``set_max_delay -ignore_clock_latency`` with a hold false path outside shift.
* The limits give budgets for the RMII pins alone. The entries for JTAG, SPI, MDIO, the RMII pins in shift, and every pin's driver (``sg13g2_buf_4``) and load (10 pF) belong in the project's configuration, next to the pad Liberty of each corner.

An entry that set ``against`` for the RMII pins in shift failed ``lock``, since only the locked file may move that, and was left out.

Results
-------

=============  ===========  ===========
check          first run    second run
=============  ===========  ===========
lock           pass         pass
constrained    24 of 26     26 of 26
sdc            19 of 31     31 of 31
exceptions     3 of 3       3 of 3
verdict        FAIL         PARTIAL
=============  ===========  ===========

The early run judges no slack, clock latency or reference pin, and the debug core's crossings are not the real RTL's.
