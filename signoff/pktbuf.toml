include = "signoff/pktbuf.limits.toml"
design = "design.json"

# A deck's time-out is 3 hours times the patience. The slowest deck, extra rule group 0, took 4 h 54 min on this
# die, and patience 3 leaves it more than half again that time (9 hours against 7 h 21 min) on a slower machine.
patience = 3

# The signed-off power workload is the heavier of the two: every SRAM under BIST at once, taken over the port-A
# pass of the march, in which all 13 memories make an access every cycle. The other, minimum-size broadcast
# frames on all eight ports over the traffic window, is run with -D workload=workload -D power_mode=func
# -D power_from=window_start_ns -D power_to=window_end_ns.
[vars]
workload = "mbist"
power_mode = "mbist"
power_from = "mbist_all_start_ns"
power_to = "mbist_all_end_ns"

[files]
synth = "build/flow/synth/pktbuf.v"
def = "build/flow/orfs/results/ihp-sg13g2/pktbuf/eco/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/pktbuf/eco/6_final_filled.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# CORNERS
# The pads' Liberty goes with each corner of the kit.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
# The SRAM models are the kit's behavioural cores behind a fault layer, through which the mbist run plants
# memory faults. With no fault planted they behave as the kit's models.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "views/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "views/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "views/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "views/sram_models.sv"]

# The kit's bond pad is metal only and ships no timing view or model: these stand in, with no arcs and no logic.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# PLATFORM
# The kit's cells with its I/O cells, which the pad ring uses.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

# POWER
# Power is taken over the port-A pass of the march, or over the traffic window, without the reset and the list
# sweep before it.
[power]
workload = "test=$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

# PORT BUDGETS
# RMII keeps its locked budgets in func and mbist. In shift the tester times every RMII pin against clk.
[[timing.port]]
name = "rmii_*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 5.0]
[[timing.port]]
name = "tdi"
input_ns = [0.0, 5.0]
[[timing.port]]
name = "tdo"
output_ns = [0.0, 5.0]
[[timing.port]]
name = "spi_miso"
output_ns = [0.0, 2.0]
[[timing.port]]
name = "mdc"
output_ns = [0.0, 2.0]
[[timing.port]]
name = "mdio"
output_ns = [0.0, 2.0]

# Every input sees a board driver no stronger than a four-times buffer, except MDIO, whose edge at the pin is
# given instead. The board may load a tri-state or bidirectional pin with 9.5 pF, so that with the bond metal it
# stays inside the 10 pF of its pad's tables, and a plain output with 10 pF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 9500

[[timing.port]]
name = ["rmii_txd*", "rmii_tx_en*", "mdc"]
load_ff = 10000

# The output pads' Liberty stops short of the 10 pF board load that their tables cover.
[[timing.macro_pin]]
name = ["u_pad_rmii_txd_*/pad", "u_pad_rmii_tx_en_*/pad", "u_pad_mdc/pad", "u_pad_mdio/pad", "u_pad_spi_miso/pad", "u_pad_tdo/pad"]
reason = "a 10 pF board load on each output pad, inside the range of its delay tables"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_mosi", "spi_cs_n", "mdio"]
to = ["u_core.u_spi.u_sck_sync.meta", "u_core.u_spi.u_mosi_sync.meta", "u_core.u_spi.u_cs_sync.meta",
      "u_core.u_mdio.u_mdio_sync.meta"]
reason = "SPI and MDIO pins are asynchronous to every clock and each enters through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_port[*].u_mac.u_rx_cdc.request", "u_core.g_port[*].u_mac.u_rx_cdc.acknowledge",
        "u_core.g_port[*].u_mac.u_tx_cdc.request", "u_core.g_port[*].u_mac.u_tx_cdc.acknowledge",
        "u_core.g_port[*].u_mac.sent_toggle",
        "u_core.u_mbist.busy", "u_core.u_mbist.done", "u_core.u_tap.mbist_run"]
reason = "request and acknowledge toggles of the MAC word crossings between REF_CLK and the core clock, the toggle of each frame sent whole from REF_CLK to the core clock, and the memory test's run, busy and done levels between TCK and the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_port[*].u_mac.u_rx_cdc.hold", "u_core.g_port[*].u_mac.u_tx_cdc.hold"]
to = ["u_core.g_port[*].u_mac.u_rx_cdc.dst_data", "u_core.g_port[*].u_mac.u_tx_cdc.dst_data"]
reason = "a held word is loaded on the destination side only after its request toggle has passed the synchronizer, and stays unchanged until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail_status"]
to = ["u_core.u_tap.dr_shift"]
reason = "the TAP captures the memory test's fail bits only while the synchronized done says that they hold still"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the chip reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_csr.port_rst_req"]
reason = "a port reset from the register file clears the REF_CLK side of its MAC through that side's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST* resets the TAP controller and its synchronizers asynchronously, and is released while TCK is held, as IEEE 1149.1 requires of the board"

# REGISTER NAMES
[[retimed]]
registers = ["u_core.u_parser.*"]
reason = "bit 7 of each of the parser's eight frame-end entries keeps the struct array's two-index name in the netlist (feq[k][7]) and a flat name in the RTL (feq[43k+7]), so the register check cannot pair them, and listing those registers alone left the parser's frame class unpaired; the flow's equivalence check (make equiv-ci) proves the placed netlist equal to the RTL, and sign-off's equiv check proves the final netlist equal to the synthesized one"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["rmii_txd"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added in the layout; in test mode rmii_txd[2k] carries chain k"

[[allow]]
what = "latch"
names = ["u_core.scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from the REF_CLK tree to the core tree"
