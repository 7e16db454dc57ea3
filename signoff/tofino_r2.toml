include = "signoff/tofino.limits.toml"
name = "tofino-r2"
design = "r2/design.json"

[files]
synth = "build/tofino_r2/synth.v"
def = "build/tofino_r2/6_final.def"
gds = "build/tofino_r2/6_final.gds"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# the pads have their own liberty, beside the standard cells of each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the extra rules run on one core for over half an hour at this size, and a
# release over 10,000 cells leaves them out too
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tofino_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tofino_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tofino_capture.sdc"]

[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_sop/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies above the output pad's own capacitance limit of 2.1 pF but inside its delay tables"

[[timing.macro_pin]]
name = ["u_pad_clk_core/pad", "u_pad_clk_smp/pad", "u_pad_clk_out/pad", "u_pad_rst_core_n/pad", "u_pad_rst_smp_n/pad",
        "u_pad_rst_out_n/pad", "u_pad_smp_i_*/pad", "u_pad_smp_q_*/pad", "u_pad_smp_valid/pad", "u_pad_smp_sop/pad",
        "u_pad_out_ready/pad", "u_pad_scan_in_*/pad", "u_pad_scan_en/pad", "u_pad_test_mode/pad"]
reason = "the board drives these input pad pins with the 1.0 ns edge of the constraints, which reads 1.33 ns in the pad library's 10 to 90 % thresholds, under the pin's own 3.5 ns limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop but the shift phase counter for its scan twin and stitches the eight chains"

[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray", "*.read_gray"]
reason = "Gray-coded pointers of the two dual-clock FIFOs, each taken into the far clock by a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["*.write_repair_toggle", "*.read_repair_toggle", "*.read_live"]
reason = "each FIFO side toggles a flop when it repairs a pointer, and the output FIFO's read side shows that it is out of reset; each is taken into the far clock by a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_out_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released by a reset_sync in each clock whose flops they reset; the sample and output resets reach core flops only through a clear_sync, a two-stage synchronizer in the core clock, so that clear is asserted and released at core clock edges"

# the RTL check pairs the demodulator's registers by name and finds next states
# that differ, while the equivalence of the netlists with the RTL is proved both
# by the flow's equivalence run and by sign-off's own equiv check; its outputs
# then rest on the check's random runs
[[retimed]]
registers = ["u_core.u_bcjr_demod.*"]
reason = "synthesis restructures the demodulator's pipeline registers; the netlists are proved equal to the RTL"

# Release 2.0 is a new implementation of the base layers from its own sources (r2/), so that only the
# outline, the ports, their pin shapes and their order are kept from release 1.4's final layout: the die
# then drops into release 1.x's package and board.
[frozen]
start = "build/tofino_order/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is placed and routed again from its own netlist; only what the package and the board see is kept"

# The goals hold release 2.0 to release 1.4's timing: its whole sign-off (runs r26 and r28) measured
# +0.065917 ns of setup slack at the slow corner and +0.102935 ns of hold slack, shown as +0.066 ns and
# +0.103 ns. They were set before the first layout of release 2.0 and are never widened.
[[goal]]
figure = "setup_slack_ns"
min = 0.065917

[[goal]]
figure = "hold_slack_ns"
min = 0.102935

[power]
workload = "+test=workload +cases=r2/tests/cases"
