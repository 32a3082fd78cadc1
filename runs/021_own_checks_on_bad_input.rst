The own checks on bad inputs
============================

Each of the project's own simulation checks was run on inputs known to be wrong, and then on the good input.

Bad inputs
----------

The damaged copies are made by the commands below, and the checks themselves are unchanged. A failing run ends with status 1 from the check's script, which make reports as its own status 2.

=================  ===============================================================  ==============================================
check              bad input                                                        result
=================  ===============================================================  ==============================================
``check-latency``  ``LATENCY_ARGS=+bound=30``, below the worst first-word latency   16 of 169 items fail, worst 34 cycles, exit 1
``check-xprop``    ``mdio_master.sv`` without the reset of ``busy``                 STATUS reads 0x0000000X, 5 failures, exit 1
``check-xprop``    ``mac_tx.sv`` without the reset of ``tx_en``                     19 of 19 passed, exit 0 (missed)
``check-xprop``    ``csr.sv`` without the reset of ``port_rst``                     19 of 19 passed, exit 0 (missed)
``check-scan``     placed netlist, SCE of one flop in chain 0 tied to 0             chain 0: 62 of 130 bits wrong, exit 1
``check-scan``     placed netlist, SCD of the same flop tied to 0                   chain 0 stops after 341 flops, exit 1
``check-bist``     synthesized netlist, A_BIST_DIN[0] of bank 3 tied to 0           fail bits 0x0008, exit 1
``check-bist``     synthesized netlist, A_BIST_ADDR[8] of bank 3 tied to 0          fail bits 0x0008, exit 1
``check-bist``     synthesized netlist, A_DOUT[0] and A_DOUT[1] of bank 3 swapped   4 of 4 passed, exit 0 (outside the test)
=================  ===============================================================  ==============================================

The failing runs gave::

    FAIL broadcast from 0, 64 bytes: port 7 first word loaded after 34 cycles (bound 30)
    FIGURE latency_cycles_max 34
    153 passed, 16 failed

    FAIL STATUS read at once after reset is known (0x0000000X)
    FAIL spi_miso known during the first read
    FAIL STATUS reads 0x0000000X after READY time (0x00000001 expected)
    FAIL spi_miso known during the second read
    15 passed, 5 failed

    FAIL chain 0: 62 of 130 bits wrong, first at shift 1317 (length 1315)
    8 passed, 1 failed

    FAIL chain 0 stops at net u_core.g_port[0].u_mac.u_rx_cdc.hold[27] after 341 flops
    0 passed, 1 failed

    FAIL MBIST_STATUS fail bits 0x0008 (0 expected)
    3 passed, 1 failed

The unknown MDIO busy flag reaches STATUS bit 3 and from there spi_miso. The fifth xprop failure is the simulator's exit status, set by the MISO hold assertion in ``spi_slave`` when the unknown bit is shifted out. With SCE tied to 0, the flop (``u_core.g_port[0].u_mac.u_mac_rx.byte_count[1]``, position 341 of chain 0) loads its functional input in every shift. The chain reader still finds a whole chain, and the shift simulation catches it. With SCD tied to 0 the chain reader stops first. Both BIST faults set the fail bit of bank 3 alone, and the march still ends after 10,326 cycles.

Good inputs
-----------

=================  ===========================================  ===================================================
check              good input                                   result
=================  ===========================================  ===================================================
``check-latency``  the RTL                                      169 passed, worst 34 cycles against 36, exit 0
``check-xprop``    the RTL                                      19 passed, exit 0
``check-scan``     the placed netlist (the default)             10 chain items and 9 shift items passed, exit 0
``check-scan``     the routed netlist ``6_final.v``             chain 0 stops at net16730 after 56 flops, exit 1
                                                                (false failure, mended below: 8 chains pass)
``check-bist``     the synthesized, placed and routed netlists  4 passed, 10,326 cycles, exit 0 on each
=================  ===========================================  ===================================================

On the placed netlist every one of the 10,522 scan flops is in one of the eight chains (1,315 or 1,316 flops), and all 18 chained flops that drive asynchronous resets held both 0 and 1 during shift.

What the checks miss
--------------------

* ``check-xprop`` runs on the RTL, where an ``if`` on an unknown takes its ``else`` branch and a ``case`` on an unknown takes ``default``. A register without a reset is therefore seen only if it holds its unknown value. In ``mac_tx`` the ``default`` branch loads ``tx_en`` with 0 at the first ref_clk edge, before rst_n is even asserted. In gates that register would keep its power-up value while the MAC is held in reset, so rmii_tx_en would be unknown through the reset and the check does not see it. ``port_rst`` stays unknown to the end of the run (a copy of the bench that prints it showed ``xxxxxxxx``), but it drives only conditions, and the bench reads STATUS and never PORT_RESET.
* ``check-scan`` could not read the routed netlist. The repair after placement split the fanout of ``u_core.g_port[0].u_mac.u_mac_tx.txd[1]`` through the inverter ``rebuffer16730``, whose output net16730 feeds two inverters. One of them continues the chain to the SCD pin of ``tx_en``. ``scripts/scan_chains.py`` took a net with no chain pin and more than one buffer or inverter as the end of the chain, so this was a false failure. The reader now follows the one branch that reaches a chain pin, and fails if none or several do. On the trial routed netlist all eight chains then pass (1,321 or 1,322 shifts), and the two damaged placed netlists still fail as in the table.
* ``check-bist`` runs March C- with a solid data background, as the interface specifies (Interface, section Memory test), and each collar compares a whole word with all zeros or all ones. Two swapped data bits, or a short between two bits of a word, cannot show. The netlist's wiring is left to the equivalence check.

``check-utilization`` and ``check-clocks`` were not rerun. Both were seen failing on the trial routed layout (utilization 62.9% against 56%, and SRAM clock leads below 0.2 ns).

Commands
--------

The commands run from the repository root, with FLOW_BUILD set in the shell to the flow's output folder of ``flow/config.mk``. Each simulation runs alone::

    make check-latency CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4 LATENCY_ARGS=+bound=30
    make check-latency CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4

    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    mkdir -p build/badinput/rtl
    sed "/^      busy     <= 1'b0;$/d" rtl/mdio_master.sv > build/badinput/rtl/mdio_master.sv
    sed "/^      tx_en <= 1'b0;$/d" rtl/mac_tx.sv > build/badinput/rtl/mac_tx.sv
    sed "/port_rst *<= '0;/d" rtl/csr.sv > build/badinput/rtl/csr.sv
    for name in mdio_master mac_tx csr; do
      make check-xprop CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4 \
        DESIGN_FILES="$(echo $files | sed "s#rtl/$name.sv#build/badinput/rtl/$name.sv#")"
    done
    make check-xprop CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4

    placed=$FLOW_BUILD/equivalence/netlist_placed.v
    flop="g_port\[0\]\.u_mac\.u_mac_rx\.byte_count\[1\]\\$"
    sed "/$flop/,/SCE/ s/\.SCE([^)]*)/.SCE(1'b0)/" $placed > build/badinput/placed_sce_cut.v
    sed "/$flop/,/SCE/ s/\.SCD([^)]*)/.SCD(1'b0)/" $placed > build/badinput/placed_scd_cut.v
    make check-scan CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4 NETLIST=build/badinput/placed_sce_cut.v
    make check-scan CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4 NETLIST=build/badinput/placed_scd_cut.v
    make check-scan CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4
    make check-scan CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4 \
      NETLIST=$FLOW_BUILD/orfs/results/ihp-sg13g2/pktbuf/base/6_final.v

    synth=$FLOW_BUILD/synth/pktbuf.v
    sed "s/\\\\u_core\.u_bank3\.collar_data  })/1'b0 })/" $synth > build/badinput/synth_bist_din.v
    sed "s/{ \\\\u_core\.u_bank3\.collar_addr\[8\] ,/{ 1'b0,/" $synth > build/badinput/synth_bist_addr.v
    sed -E "/u_core\.u_bank3\.u_macro /,/A_DOUT/ {/A_DOUT/ s/(_[0-9]+_), (_[0-9]+_) \}\)/\2, \1 })/}" \
      $synth > build/badinput/synth_dout_swap.v
    for copy in bist_din bist_addr dout_swap; do
      make check-bist CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4 NETLIST=build/badinput/synth_$copy.v
    done
    make check-bist CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4
    make check-bist CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4 NETLIST=$placed
    make check-bist CHECKS_BUILD=$PWD/build/badinput CHECK_THREADS=4 \
      NETLIST=$FLOW_BUILD/orfs/results/ihp-sg13g2/pktbuf/base/6_final.v

Each damaged copy differs from its source in one line (``diff`` shows it). Each check clears its own folder under ``build/badinput`` when it starts, so a run's log holds only the last run of that check.
