KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PAD_LIB := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CELL_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# a make list as a yaml list
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# synthesis
SYNTHESIS = TOP=$(TOP) SYNTH_DIR=$(BUILD) SDC=constraints/$(TOP)_func.sdc MACROS="$(MACROS)" THREADS=$(THREADS) \
	gatesyn tools/synth.tcl $(RTL)

# layout, followed by a script of flow/ or scripts/
LAYOUT = RESULTS_DIR=$(CURDIR)/$(BUILD) NUM_CORES=$(THREADS) laypnr -no_splash -threads $(THREADS) -exit

# stage checks
LAYOUT_CHECKS = DATABASE=$(BUILD)/$(1).odb laypnr -no_splash --run-record $(BUILD)/$(1).checks.json --no-guess \
	-exit tools/layout_checks.tcl > $(BUILD)/$(1).checks.log 2>&1 || { tail -n 4 $(BUILD)/$(1).checks.log; false; }

# netlist of a layout database
NETLIST_EXPORT = DATABASE=$(1) NETLIST=$(2) laypnr -no_splash -exit tools/export_netlist.tcl

# the scan outputs of a netlist become plain wires, since the chains that drive them are not in the rtl
UNPORT = perl -0pe 'for my $$port (qw($(SCAN_OUTPUTS))) { \
	s{^(module\s+\w+\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
	$$ports =~ s/\s*\b\Q$$port\E\b\s*,|,\s*\b\Q$$port\E\b//; "$$head$$ports$$tail"}mse; \
	s/^(\s*)output(\s+\[[^\]]*\])?\s+\Q$$port\E\s*;/$$1wire$$2 $$port;/m }'

# Equivalence runs in the real folder, since links are refused, with its inputs one folder below. The pads
# are read from a copy of their liberty without pad_cell, as pad cells are boxes that stop the scan_en constant.
EQUIVALENCE = mkdir -p $(BUILD)/equiv && folder=$$(cd $(BUILD)/equiv && pwd -P) && rm -rf $$folder/* && mkdir $$folder/in && \
	gatesyn ref --top $(TOP) --all-boxes $(addprefix --lib ,$(CELL_LIBS) $(PAD_LIB)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
		-o $$folder/in/ref.v --findings $$folder/in/ref.found $(RTL) > $$folder/ref.log 2>&1 && \
	sed '/pad_cell : true;/d' $(PAD_LIB) > $$folder/in/pads.lib && \
	$(UNPORT) $(NETLIST) > $$folder/in/net.v && \
	cp -r $(BUILD)/synth_stages $$folder/in/stages && \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$(call yaml_list,$(CELL_LIBS) in/pads.lib)|" -e "s|@CLOCKS@|$(call yaml_list,$(CLOCKS))|" \
		-e "s|@THREADS@|$(JOBS)|" tools/equiv.yaml > $$folder/job.yaml && \
	( cd $$folder && eqcheck --config job.yaml > equiv.out 2>&1 ); \
	status=$$?; grep -h Verdict $(BUILD)/equiv/equiv.log | tail -n 1; exit $$status

# hand-off timing views and parasitics, one layout session a corner
HANDOFF_TIMING = $(LAYOUT) flow/handoff_timing.tcl

# four-state simulation from an unknown start, of the rtl or of a netlist with the kit's cell models
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v
FOURSTATE_RTL = poppy sim --top fourstate_tb --threads $(JOBS) --timescale 1ns/1ps -DFUNCTIONAL \
	tb/kit_cells.sv $(SRAM_MODELS) $(RTL) tests/fourstate/fourstate_tb.sv
FOURSTATE_GATES = poppy sim --top fourstate_tb --threads $(JOBS) --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	$(CELL_MODELS) $(SRAM_MODELS) $(1) tests/fourstate/fourstate_tb.sv

# scan shift bench, to which run_shift.py adds the kit's models, the netlist and the chain lengths
SHIFT_SIMULATOR = poppy sim --top scan_shift_tb --threads $(JOBS) --timescale 1ns/1ps -DFUNCTIONAL -nospecify
