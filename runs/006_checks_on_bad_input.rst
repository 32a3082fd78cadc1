The flow's checks on bad inputs
===============================

Each check of the flow was run once on an input known to be wrong.

=====================  ==============================================  ==========================================
check                  bad input                                       result
=====================  ==============================================  ==========================================
``flow-ci``            lock-up latches left off the supply nets        11 faults a mode, exit 1 (run 001)
``equiv-ci``           a copy of the netlist with one NAND2 as a NOR2  not equal, exit 1 (run 003)
``check-floorplan``    a floorplan.json that wants bank 0 flipped      1 failure, exit 1
``check-floorplan``    the first placement of the RTL                  utilization failure, exit 1 (run 004)
=====================  ==============================================  ==========================================

The flipped bank gave::

    FAIL u_core.u_bank0.u_macro orientation: R0 against MX
    check-floorplan: 96 passed, 1 failed

``check_log.py`` was run on the log of a session that named a pin and an instance that do not exist and set a bound on an empty list. It failed with three faults, one for each line of the tool's warnings (``tools/logs/check_log_bad_input.txt``).
