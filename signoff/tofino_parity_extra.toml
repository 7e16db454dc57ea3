include = "signoff/tofino.limits.toml"
name = "tofino-parity_extra"
design = "build/parity/design.json"

[files]
synth = "build/tofino_parity/synth.v"
def = "build/tofino_parity/6_final.def"
gds = "build/tofino_parity/6_final.gds"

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

# the kit's extra rules, run once on the layout of release 1.1 with --only drc
[decks]
extra_rules = true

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
scheme = "qualified"
from = ["*.storage"]
reason = "FIFO words, read only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_out_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released by a reset_sync in each clock that they clear"

# the RTL check pairs the demodulator's registers by name and finds next states
# that differ, while the equivalence of the netlists with the RTL is proved both
# by the flow's equivalence run and by sign-off's own equiv check; its outputs
# then rest on the check's random runs
[[retimed]]
registers = ["u_core.u_bcjr_demod.*"]
reason = "synthesis restructures the demodulator's pipeline registers; the netlists are proved equal to the RTL"

# The ECO starts from release 1.0's final layout and keeps its ports, pin shapes and order, outline, the
# places of its cells and its clock tree, and its power grid and fill on the top metals. The netlist and
# the logic are left out because the patch adds registers and changes the framer's functions, and the
# base layers because new cells stand in rows where filler cells were. The exceptions are the cells that
# the patch removes and the registers that it adds, as scripts/eco_patch.py listed them from the
# synthesis of the patched RTL in run r11, and the new clock leaf buffers.
[frozen]
start = "build/tofino/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "netlist and logic change by the patch (36 registers added, the framer's next-state functions and the posterior macros' address logic rebuilt); base_layers changes because new cells take rows where filler cells stood"
except = [
  "fanout20203",
  "hold27283",
  "hold27349",
  "load_slew21001",
  "load_slew21002",
  "load_slew21012",
  "load_slew21013",
  "rebuffer23751",
  "rebuffer23752",
  "rebuffer23753",
  "u_core.u_ldpc_dec.u_post._1451_",
  "u_core.u_ldpc_dec.u_post._1452_",
  "u_core.u_ldpc_dec.u_post._1453_",
  "u_core.u_ldpc_dec.u_post._2476_",
  "u_core.u_ldpc_dec.u_post._2489_",
  "u_core.u_ldpc_dec.u_post._2490_",
  "u_core.u_out_framer._1314_",
  "u_core.u_out_framer._1318_",
  "u_core.u_out_framer._1319_",
  "u_core.u_out_framer._1320_",
  "u_core.u_out_framer._1321_",
  "u_core.u_out_framer._1323_",
  "u_core.u_out_framer._1393_",
  "u_core.u_out_framer._1429_",
  "u_core.u_out_framer._1430_",
  "u_core.u_out_framer._1442_",
  "u_core.u_out_framer._1443_",
  "u_core.u_out_framer._1454_",
  "u_core.u_out_framer._1778_",
  "u_core.u_out_framer._1779_",
  "u_core.u_out_framer._2373_",
  "u_core.u_out_framer._2374_",
  "u_core.u_out_framer._2375_",
  "u_core.u_out_framer._2376_",
  "u_core.u_out_framer._2377_",
  "u_core.u_out_framer._2378_",
  "u_core.u_out_framer._2379_",
  "u_core.u_out_framer._2380_",
  "u_core.u_out_framer._2381_",
  "u_core.u_out_framer._2382_",
  "u_core.u_out_framer._2383_",
  "u_core.u_out_framer._2384_",
  "u_core.u_out_framer._2385_",
  "u_core.u_out_framer._2386_",
  "u_core.u_out_framer._2392_",
  "u_core.u_out_framer._2455_",
  "u_core.u_out_framer._2456_",
  "u_core.u_out_framer._2458_",
  "u_core.u_out_framer._2459_",
  "u_core.u_out_framer._2460_",
  "u_core.u_out_framer._2461_",
  "u_core.u_out_framer._2462_",
  "u_core.u_out_framer._2463_",
  "u_core.u_out_framer._2466_",
  "u_core.u_out_framer._2471_",
  "u_core.u_out_framer._2472_",
  "u_core.u_out_framer.u_fifo._0494_",
  "u_core.u_out_framer.u_fifo._0524_",
  "u_core.u_out_framer.u_fifo._0525_",
  "u_core.u_out_framer.u_fifo._0526_",
  "u_core.u_out_framer.u_fifo._0527_",
  "u_core.u_out_framer.u_fifo._0585_",
  "u_core.u_out_framer.u_fifo._0586_",
  "u_core.u_out_framer.u_fifo._0608_",
  "u_core.u_out_framer.u_fifo._0609_",
  "u_core.u_out_framer.u_fifo._0633_",
  "u_core.u_out_framer.u_fifo._0634_",
  "u_core.u_out_framer.u_fifo._0662_",
  "u_core.u_out_framer.u_fifo._0663_",
  "u_core.u_out_framer.u_fifo._0683_",
  "u_core.u_out_framer.u_fifo._0684_",
  "u_core.u_out_framer.u_fifo._0702_",
  "u_core.u_out_framer.u_fifo._0703_",
  "u_core.u_out_framer.u_fifo._0722_",
  "u_core.u_out_framer.u_fifo._0742_",
  "u_core.u_out_framer.u_fifo._0743_",
  "u_core.u_out_framer.u_fifo._0766_",
  "u_core.u_out_framer.u_fifo._0767_",
  "u_core.u_out_framer.u_fifo._0788_",
  "u_core.u_out_framer.u_fifo._0789_",
  "u_core.u_out_framer.u_fifo._0809_",
  "u_core.u_out_framer.u_fifo._0810_",
  "u_core.u_out_framer.u_fifo._0827_",
  "u_core.u_out_framer.u_fifo._0828_",
  "u_core.u_out_framer.u_fifo._0846_",
  "u_core.u_out_framer.u_fifo._0847_",
  "u_core.u_out_framer.u_fifo._0866_",
  "u_core.u_out_framer.u_fifo._0886_",
  "u_core.u_out_framer.check_row_end$_DFFE_PN0P_",
  "u_core.u_out_framer.check_shift[0]$_DFFE_PN0P_",
  "u_core.u_out_framer.check_shift[1]$_DFFE_PN0P_",
  "u_core.u_out_framer.check_shift[2]$_DFFE_PN0P_",
  "u_core.u_out_framer.check_shift[3]$_DFFE_PN0P_",
  "u_core.u_out_framer.check_sum[0]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[10]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[11]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[12]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[13]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[14]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[15]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[1]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[2]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[3]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[4]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[5]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[6]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[7]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[8]$_DFF_PN0_",
  "u_core.u_out_framer.check_sum[9]$_DFF_PN0_",
  "u_core.u_out_framer.check_valid$_DFF_PN0_",
  "u_core.u_out_framer.column_high$_DFFE_PN0P_",
  "u_core.u_out_framer.parity_fail$_DFFE_PN0P_",
  "u_core.u_out_framer.read_index[0]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_index[1]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_index[2]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_index[3]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_index[4]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_index[5]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_index[6]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_row_end$_DFFE_PN0P_",
  "u_core.u_out_framer.read_shift[0]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_shift[1]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_shift[2]$_DFFE_PN0P_",
  "u_core.u_out_framer.read_shift[3]$_DFFE_PN0P_",
  "clkbuf_eco_parity_*",
]

# The ECO's own size was set before its first layout, from the patch of the first form of the RTL: 542
# gates added (a count that leaves out its 26 registers) and 90 cells removed, room for 78 more cells
# (scan enable and clock leaf buffers, and repair of the new nets), no release cell moved or resized,
# and about 790 nets with changed pins plus a quarter for the router. The bounds were kept, not widened,
# for the final form: 537 gates and 36 registers added, 88 cells removed, 788 nets with changed pins.
[[goal]]
figure = "cells_added"
max = 620

[[goal]]
figure = "cells_removed"
max = 90

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[power]
workload = "+test=workload +cases=build/parity/tests/cases"
