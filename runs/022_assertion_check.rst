The RTL assertions behind the host multicycle paths
===================================================

The constraints give ``spi_miso``, ``mdc`` and ``mdio`` four clk cycles to reach their pads. That holds only if none of them changes twice within four cycles, and ``spi_slave`` and ``mdio_master`` assert exactly that. The sign-off bench builds without assertions, so they had never been evaluated. ``make check-assertions`` now runs the top-level bench's csr run on the RTL in the four-state simulator with the assertions live, and fails on any assertion error, a bench failure or a missing verdict line. It is one of the own checks in ``make signoff``.

Good input
----------

The RTL at the freeze commit::

    FIGURE cycles 137388
    BENCH PASS
    1 passed, 0 failed

Bad inputs
----------

Each damaged copy replaces one RTL file through ``ASSERT_SWAP``, so the check itself is unchanged::

    mkdir -p build/bad/mdc build/bad/mdio build/bad/miso
    sed 's/end else if (phase == SLOT_LAST) begin/end else if (phase == RISE_AT + 6'"'"'d2) begin/' \
      rtl/mdio_master.sv > build/bad/mdc/mdio_master.sv
    sed 's/      if (phase == DRIVE_AT) begin/      if (phase == DRIVE_AT || phase == DRIVE_AT + 6'"'"'d1) begin/' \
      rtl/mdio_master.sv > build/bad/mdio/mdio_master.sv
    sed 's/end else if (sck_fall) begin/end else begin/' rtl/spi_slave.sv > build/bad/miso/spi_slave.sv
    make check-assertions ASSERT_SWAP=build/bad/mdc/mdio_master.sv CHECKS_BUILD=build/bad/mdc/run

=========================================================  ==========================================  ==================
bad input                                                  first error                                 result
=========================================================  ==========================================  ==================
``mdio_master``, MDC falls two cycles after it rises       MDC changed twice within four cycles        194 failed, exit 2
``mdio_master``, MDIO shifts on two cycles in a row        MDIO changed twice within four cycles       8 failed, exit 2
``spi_slave``, MISO shifts on every clk cycle of a read    MISO changed twice within four cycles       299 failed, exit 2
=========================================================  ==========================================  ==================

The bench also fails on all three, but each run shows its assertion's own error first, for example::

    FAIL ERROR: build/bad/mdc/mdio_master.sv:108: mdio_master: MDC changed twice within four cycles

Not covered
-----------

Only the csr run is used. It writes and reads MDIO registers and reads CSRs over SPI. The other bench runs are not repeated with assertions live, and the assertions are not run on a netlist.
