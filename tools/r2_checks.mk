# Release 2.0 with GUARDS_OFF against release 1.4's patched sources with release 2.0's port reset clear, which
# tests/guards_off/port_clear.patch adds to a copy of them. Releases 1.0 to 1.4 stay without it.
R2_EQUAL := build/r2_equal

# a copy of release 2.0's sources can stand in for r2, with a build folder of its own
R2_SOURCE ?= r2
R2_EQUAL_BUILD ?= $(R2_EQUAL)/$(notdir $(R2_SOURCE))
R2_EQUAL_ORDER := $(R2_EQUAL)/order

r2_equal_design = $(shell python3 -c 'import json; design = json.load(open("r2/design.json")); print($(1))')
R2_EQUAL_RTL := $(patsubst r2/%,$(R2_SOURCE)/%,$(call r2_equal_design,*design["files"]))
R2_EQUAL_BENCH_FILES := $(patsubst r2/%,$(R2_SOURCE)/%,$(call r2_equal_design,*design["bench"]["files"]))
R2_EQUAL_SOURCE := $(R2_EQUAL)/source
R2_EQUAL_ORDER_RTL := $(addprefix $(R2_EQUAL_SOURCE)/,$(patsubst rtl/reset_sync.sv,rtl/reset_sync.sv rtl/clear_sync.sv,$(RTL)))
R2_EQUAL_ORDER_BENCH_FILES := $(addprefix $(R2_EQUAL_SOURCE)/,$(BENCH_FILES))
R2_EQUAL_INPUTS = r2/design.json $(R2_EQUAL_RTL) tools/r2_checks.mk

R2_GUARDS_NOTE = @grep -qs GUARDS_OFF $(R2_EQUAL_RTL) || \
	echo "note: no file of $(R2_SOURCE)/rtl names GUARDS_OFF, so both builds of release 2.0 are the same"

.PHONY: r2-guards-off r2-guards-off-bench r2-guards-off-equiv r2-equal-source

r2-guards-off: r2-guards-off-bench r2-guards-off-equiv

r2-equal-source: $(R2_EQUAL_SOURCE)/design.json

$(R2_EQUAL_SOURCE)/design.json: private BUILD = $(R2_EQUAL)
$(R2_EQUAL_SOURCE)/design.json: FORCE
	$(call stage,r2_equal_source,$(ORDER_INPUTS) tests/guards_off/port_clear.patch,rm -rf $(R2_EQUAL_SOURCE) && \
		mkdir -p $(R2_EQUAL_SOURCE) && cp -r rtl tb model tests design.json $(R2_EQUAL_SOURCE)/ && \
		for fix in eco/parity eco/upset eco/order tests/guards_off/port_clear; do \
		  patch -p1 -s --no-backup-if-mismatch -d $(R2_EQUAL_SOURCE) < $$fix.patch || exit 1; \
		done && python3 scripts/eco_source.py $(R2_EQUAL_SOURCE),$@)

# bench builds, each with its own folder and stamp
R2_EQUAL_BENCHES := $(R2_EQUAL_BUILD)/off/bench/bench $(R2_EQUAL_BUILD)/on/bench/bench $(R2_EQUAL_ORDER)/bench/bench

$(R2_EQUAL_BENCHES): private BUILD = $(patsubst %/bench,%,$(@D))
# GUARD_WATCH adds the bench's check that unit_error stays low in every run
$(R2_EQUAL_BUILD)/off/bench/bench: private RTL = -DGUARDS_OFF -DGUARD_WATCH $(R2_EQUAL_RTL)
$(R2_EQUAL_BUILD)/on/bench/bench: private RTL = -DGUARD_WATCH $(R2_EQUAL_RTL)
$(R2_EQUAL_BUILD)/off/bench/bench $(R2_EQUAL_BUILD)/on/bench/bench: private BENCH_FILES = $(R2_EQUAL_BENCH_FILES)

$(R2_EQUAL_BUILD)/off/bench/bench $(R2_EQUAL_BUILD)/on/bench/bench: FORCE
	$(call stage,bench,$(R2_EQUAL_INPUTS) $(BENCH_FILES) tb/kit_cells.sv,$(BENCH_BUILD) > $(BUILD)/bench.log 2>&1,$@)

$(R2_EQUAL_ORDER)/bench/bench: private RTL = $(R2_EQUAL_ORDER_RTL)
$(R2_EQUAL_ORDER)/bench/bench: private BENCH_FILES = $(R2_EQUAL_ORDER_BENCH_FILES)

$(R2_EQUAL_ORDER)/bench/bench: FORCE | r2-equal-source
	$(call stage,bench,$(RTL) $(BENCH_FILES) tb/kit_cells.sv tools/r2_checks.mk,$(BENCH_BUILD) > $(BUILD)/bench.log 2>&1,$@)

# The logs of release 2.0 with GUARDS_OFF must be the reference's line for line. With the guards on, each FIFO
# takes a cycle more, so the latency of a record, the end of a run and the time of a reset that waits for a
# record may move, and with the reset the records it cuts. Those figures are the groups of R2_TIMING, and every
# other line and figure must stay the reference's. Release 1.4's bench has no run port_resets, which follows
# reset_all, and no run test_clear, which follows reset_smp, so reset_all and reset_smp are compared alone, and
# make r2-port-resets runs port_resets.
R2_TIMING := ^reset at ([0-9.]+) ns|came ([0-9]+) core cycles after the last word
R2_TIMING := $(R2_TIMING)|, ([0-9]+) cut by a reset$$|\$$finish at ([0-9]+)us$$

r2-guards-off-bench: $(R2_EQUAL_BENCHES)
	$(R2_GUARDS_NOTE)
	python3 scripts/bench_compare.py r2/design.json --out $(R2_EQUAL_BUILD)/runs --jobs $(JOBS) \
		--reference release_1.4_clear $(R2_EQUAL_ORDER)/bench/bench $(R2_EQUAL_SOURCE) \
		--equal guards_off $(R2_EQUAL_BUILD)/off/bench/bench $(R2_SOURCE) \
		--timing guards_on $(R2_EQUAL_BUILD)/on/bench/bench $(R2_SOURCE) --timing-pattern '$(R2_TIMING)' \
		--figure cycles_per_burst 1538 1600 --leave-out +then=port_resets \
		--leave-out +then=test_clear

# The synthesis script hands its words to read_rtl, so the macro is defined by the option in front of the files.
$(R2_EQUAL_BUILD)/synth/synth.v: private BUILD = $(R2_EQUAL_BUILD)/synth
$(R2_EQUAL_BUILD)/synth/synth.v: private RTL = -define GUARDS_OFF $(R2_EQUAL_RTL)

$(R2_EQUAL_BUILD)/synth/synth.v: FORCE
	$(call stage,synth,$(R2_EQUAL_INPUTS) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(SYNTHESIS) > $(BUILD)/synth.log 2>&1,$@)
	@grep '\[FLOW-040\]' $(BUILD)/synth.log

# the reference is release 1.4's patched RTL with the port clear, and the hints are the stages of release 2.0's synthesis
r2-guards-off-equiv: private BUILD = $(R2_EQUAL_BUILD)/synth
r2-guards-off-equiv: private RTL = $(R2_EQUAL_ORDER_RTL)
r2-guards-off-equiv: private NETLIST = $(R2_EQUAL_BUILD)/synth/synth.v

r2-guards-off-equiv: $(R2_EQUAL_BUILD)/synth/synth.v r2-equal-source
	$(R2_GUARDS_NOTE)
	@echo "equivalence of $(NETLIST) ($(R2_SOURCE) with GUARDS_OFF) and the RTL of $(R2_EQUAL_SOURCE)"
	@$(EQUIVALENCE)
