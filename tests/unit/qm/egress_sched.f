rtl/egress_sched.sv
tests/unit/qm/tb_egress_sched.sv
