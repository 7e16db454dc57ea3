TOP := tofino
BUILD := build/$(TOP)
THREADS ?= 8
JOBS ?= 2
CI_JOBS ?= 8

design = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
RTL := $(call design,*design["files"])
MACROS := $(call design,*design["macros"])
CLOCKS := $(call design,*[clock["port"] for clock in design["clocks"]])
PERIOD := $(call design,design["clocks"][0]["period_ns"])
BENCH_TOP := $(call design,design["bench"]["top"])
BENCH_FILES := $(call design,*design["bench"]["files"])
SCAN_OUTPUTS := scan_out
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

include tools/tools.mk
include tools/upset.mk

NETLIST ?= $(BUILD)/synth.v
ECO ?=
STAGE_SCRIPTS = flow/clock.tcl flow/route.tcl flow/eco.tcl flow/finish.tcl
FLOW_SCRIPTS = $(filter-out $(STAGE_SCRIPTS) flow/handoff.tcl flow/handoff_timing.tcl flow/eco_%.tcl,$(wildcard flow/*.tcl))
CONSTRAINTS = $(wildcard constraints/*.sdc)

# A stage runs only when the sha256 of its inputs differs from the sum in its stamp, or its output is
# missing, so a touched file that reads the same rebuilds nothing. The stamp is written after success only.
# The Makefile itself is no input, so that an edit of another target rebuilds no stage; the commands
# that a stage runs stand in tools/tools.mk, which is.
define stage
@mkdir -p $(BUILD)
@sum=$$(sha256sum $(2) | sha256sum | cut -c 1-64); \
if [ -e $(4) ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).stamp 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  echo "$(1)"; rm -f $(BUILD)/$(1).stamp; \
  ( $(3) ) || { echo "$(1) failed, see $(BUILD)/$(1).log"; exit 1; }; \
  echo $$sum > $(BUILD)/$(1).stamp; \
fi
endef

.PHONY: all model cases base-matrix lint bench synth equiv floorplan place cts route eco finish gds picture early checks antenna-faults \
	clock-report tm2-spacing handoff handoff-check scan-shift scan-groups checks-final fourstate signoff ci \
	parity-source parity-synth parity-patch parity-gds parity-equiv parity-signoff parity-tapeout-checks \
	spares-gds spare-check spares-signoff spare-faults spares-tapeout-checks release-signoff \
	upset-source upset-synth upset-gds upset-spare-check upset-signoff upset-tapeout-checks upset-cases upset-cases-1.2 \
	upset-gates upset-mutants order-source order-synth order-gds order-cases order-gates order-spare-check order-signoff \
	order-tapeout-checks FORCE

all: place

# reference model and test data
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# the table of the base matrix in the specification against the package of each release
base-matrix:
	python3 scripts/base_matrix.py rtl/tofino_pkg.sv --check doc/specification.rst
	python3 scripts/base_matrix.py r2/rtl/tofino_pkg.sv --check doc/specification.rst

# rtl
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)
# FIFO_WATCH turns on the bench's watch of the port FIFOs inside the design, which the sign-off's build of the
# bench may not hold
BENCH_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DFIFO_WATCH -j $(JOBS) \
	--top-module $(BENCH_TOP) -Mdir $(BUILD)/bench -o bench tb/kit_cells.sv $(SRAM_MODELS) $(RTL) $(BENCH_FILES)

# the kit's models and the local cell models are not held to the rtl's lint rules
lint:
	@mkdir -p $(BUILD)
	@printf '`verilator_config\nlint_off -file "$(PDK_ROOT)/*"\nlint_off -file "*tb/kit_cells.sv"\n' > $(BUILD)/lint.vlt
	verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL --top-module $(TOP) $(BUILD)/lint.vlt tb/kit_cells.sv $(SRAM_MODELS) $(RTL)

$(BUILD)/bench/bench: FORCE
	$(call stage,bench,design.json $(RTL) $(BENCH_FILES) tb/kit_cells.sv,$(BENCH_BUILD) > $(BUILD)/bench.log 2>&1,$@)

# every run of the bench from the project root, with the first clock's period last as signoff gives it;
# a run passes when its last line before the simulator's own report is BENCH PASS
bench: $(BUILD)/bench/bench
	@python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")' | { \
	failed=0; \
	while read -r words; do \
	  name=$$(echo "$$words" | tr -d + | tr ' ' ,); \
	  $(BUILD)/bench/bench $$words +period_ns=$(PERIOD) > $(BUILD)/bench/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BUILD)/bench/$$name.log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(BUILD)/bench/$$name.log; then \
	    echo "pass $$name"; \
	  else \
	    echo "FAIL $$name, see $(BUILD)/bench/$$name.log"; failed=1; \
	  fi; \
	done; exit $$failed; }

# synthesis
synth: $(BUILD)/synth.v

# the spare pool has no synthesis of its own (see below), and release 2.0's stages stand in a block of
# their own
ifeq ($(filter spares r2,$(ECO)),)
$(BUILD)/synth.v: FORCE
	$(call stage,synth,design.json $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(SYNTHESIS) > $(BUILD)/synth.log 2>&1,$@)
	@sed -n '1,/^total/p' $(BUILD)/synth_cells.txt
endif

# layout
ifneq ($(ECO),r2)
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v FORCE
	$(call stage,2_floorplan,$< $(FLOW_SCRIPTS) tools/tools.mk,$(LAYOUT) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1,$@)

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb FORCE
	$(call stage,3_place,$< $(FLOW_SCRIPTS) $(CONSTRAINTS) tools/tools.mk tools/layout_checks.tcl,$(LAYOUT) flow/place.tcl > $(BUILD)/3_place.log 2>&1 && $(call LAYOUT_CHECKS,3_place),$@)

$(BUILD)/3_place.v: $(BUILD)/3_place.odb FORCE
	$(call stage,3_place_netlist,$<,$(call NETLIST_EXPORT,$<,$@) > $(BUILD)/3_place_netlist.log 2>&1,$@)

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb FORCE
	$(call stage,4_cts,$< $(FLOW_SCRIPTS) flow/clock.tcl $(CONSTRAINTS) tools/tools.mk,$(LAYOUT) flow/clock.tcl > $(BUILD)/4_cts.log 2>&1,$@)

route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb FORCE
	$(call stage,5_route,$< $(FLOW_SCRIPTS) flow/route.tcl $(CONSTRAINTS) tools/tools.mk,$(LAYOUT) flow/route.tcl > $(BUILD)/5_route.log 2>&1,$@)

eco: $(BUILD)/5_eco.odb
endif

# A functional ECO (make ECO=NAME with the ECO's own BUILD and RTL, see below) takes the place of the routed
# stages: its 5_eco stage is a script on the final database of the release in RELEASE_BUILD.
ifeq ($(ECO),)
$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb FORCE
	$(call stage,5_eco,$< $(FLOW_SCRIPTS) flow/eco.tcl $(CONSTRAINTS) tools/tools.mk,$(LAYOUT) flow/eco.tcl > $(BUILD)/5_eco.log 2>&1,$@)
else ifeq ($(ECO),spares)
# The spare pool takes the place of the routed stages on the final database of release 1.1, from a plan
# of its clusters that scripts/spare_plan.py derives from that layout.
$(BUILD)/spare_plan.tsv: FORCE
	$(call stage,spare_plan,$(RELEASE_BUILD)/6_final.def scripts/spare_plan.py,\
		python3 scripts/spare_plan.py $(RELEASE_BUILD)/6_final.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		-o $@ > $(BUILD)/spare_plan.log 2>&1,$@)
	@grep '^spare plan: [0-9]' $(BUILD)/spare_plan.log

$(BUILD)/5_eco.odb: $(BUILD)/spare_plan.tsv FORCE
	$(call stage,5_eco,$< $(RELEASE_BUILD)/6_final.odb $(FLOW_SCRIPTS) flow/eco_spares.tcl $(CONSTRAINTS) tools/tools.mk,\
		RELEASE_DB=$(CURDIR)/$(RELEASE_BUILD)/6_final.odb SPARE_PLAN=$(CURDIR)/$< $(LAYOUT) flow/eco_spares.tcl \
		> $(BUILD)/5_eco.log 2>&1,$@)
	@grep '^eco spares: cells added' $(BUILD)/5_eco.log

# the netlist that the equivalence run compares against is release 1.1's synthesis, as are its stages
$(BUILD)/synth.v: FORCE
	$(call stage,synth,$(RELEASE_BUILD)/synth.v,mkdir -p $(BUILD) && rm -rf $(BUILD)/synth_stages && \
		cp -r $(RELEASE_BUILD)/synth_stages $(BUILD)/ && cp $(RELEASE_BUILD)/synth.v $@,$@)
else ifneq ($(filter upset order,$(ECO)),)
# The gates of releases 1.3 and 1.4 stand on spares of release 1.2's pool, chosen by scripts/spare_fix.py
# from the free spares of the release's final layout, and the stage connects them in the metal and via
# layers alone. It ends with a comparison of the layout's netlist and the synthesis of the patched RTL by
# random simulation.
$(BUILD)/spare_fix.tsv: FORCE
	$(call stage,spare_fix,eco/$(ECO)_fix.tsv scripts/spare_fix.py scripts/spare_plan.py $(SPARES_BUILD)/spare_plan.tsv \
		$(RELEASE_BUILD)/6_final.def,python3 scripts/spare_fix.py eco/$(ECO)_fix.tsv --plan $(SPARES_BUILD)/spare_plan.tsv \
		--def $(RELEASE_BUILD)/6_final.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef -o $@ --table $(BUILD)/spare_fix.csv \
		--rst $(BUILD)/spare_fix.rst --source $(RELEASE_BUILD)/6_final.def $(SPARE_POOL) > $(BUILD)/spare_fix.log 2>&1,$@)
	@grep '^spare fix: [0-9]' $(BUILD)/spare_fix.log

$(BUILD)/5_eco.odb: $(BUILD)/spare_fix.tsv $(BUILD)/synth.v FORCE
	$(call stage,5_eco,$< $(BUILD)/synth.v $(RELEASE_BUILD)/6_final.odb $(FLOW_SCRIPTS) flow/eco_$(ECO).tcl $(CONSTRAINTS) \
		tools/tools.mk scripts/fix_check.py scripts/eco_patch.py,\
		RELEASE_DB=$(CURDIR)/$(RELEASE_BUILD)/6_final.odb SPARE_FIX=$(CURDIR)/$< $(LAYOUT) flow/eco_$(ECO).tcl \
		> $(BUILD)/5_eco.log 2>&1 && $(call NETLIST_EXPORT,$(BUILD)/5_eco.odb,$(BUILD)/5_eco.v) >> $(BUILD)/5_eco.log 2>&1 && \
		python3 scripts/fix_check.py --layout $(BUILD)/5_eco.v --patched $(BUILD)/synth.v \
		$(addprefix --lib ,$(CELL_LIBS) $(PAD_LIB)) >> $(BUILD)/5_eco.log 2>&1,$@)
	@grep '^eco $(ECO): cells\|^layout against' $(BUILD)/5_eco.log
else ifeq ($(ECO),r2)
# release 2.0's stages stand in a block of their own at the end
else
$(BUILD)/eco_patch.json: $(BUILD)/synth.v FORCE
	$(call stage,eco_patch,$< $(RELEASE_BUILD)/6_final.v $(RELEASE_BUILD)/6_final.def scripts/eco_patch.py,\
		python3 scripts/eco_patch.py --release $(RELEASE_BUILD)/6_final.v --patched $< --def $(RELEASE_BUILD)/6_final.def \
		$(addprefix --lib ,$(CELL_LIBS) $(PAD_LIB)) --out $@ --netlist $(BUILD)/eco_netlist.v > $(BUILD)/eco_patch.log 2>&1,$@)
	@tail -n 4 $(BUILD)/eco_patch.log

# The stage ends with a check of the layout's own netlist against the patched synthesis, by the same
# random simulation, so that a scan splice or a repair that changes the function stops it.
$(BUILD)/5_eco.odb: $(BUILD)/eco_patch.json FORCE
	$(call stage,5_eco,$< $(RELEASE_BUILD)/6_final.odb $(FLOW_SCRIPTS) flow/eco_$(ECO).tcl $(CONSTRAINTS) tools/tools.mk \
		scripts/eco_patch.py,\
		RELEASE_DB=$(CURDIR)/$(RELEASE_BUILD)/6_final.odb ECO_PATCH=$(CURDIR)/$< $(LAYOUT) flow/eco_$(ECO).tcl \
		> $(BUILD)/5_eco.log 2>&1 && $(call NETLIST_EXPORT,$(BUILD)/5_eco.odb,$(BUILD)/5_eco.v) >> $(BUILD)/5_eco.log 2>&1 && \
		python3 scripts/eco_patch.py --release $(BUILD)/5_eco.v --patched $(BUILD)/synth.v \
		$(addprefix --lib ,$(CELL_LIBS) $(PAD_LIB)) --out $(BUILD)/5_eco_check.json --expect-equal >> $(BUILD)/5_eco.log 2>&1,$@)
	@grep '^layout against' $(BUILD)/5_eco.log
endif

# metal fill in the database, then the merged gds with Activ and GatPoly fill and the kit's seal ring
ifneq ($(ECO),r2)
finish gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/5_eco.odb FORCE
	$(call stage,6_final,$< $(FLOW_SCRIPTS) flow/finish.tcl flow/merge_gds.py tools/tools.mk,$(LAYOUT) flow/finish.tcl > $(BUILD)/6_final.log 2>&1,$@)
endif

# the latest release's layout, with release 1.1's ECO cells, the spare pool and the spares that releases
# 1.3 and 1.4 use in colours of their own
picture: order-gds
	python3 scripts/layout_picture.py --def $(ORDER_BUILD)/6_final.def --eco-base $(BUILD)/6_final.def \
		--used $(UPSET_BUILD)/spare_fix.csv --used $(ORDER_BUILD)/spare_fix.csv \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
		--lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) -o $(ORDER_BUILD)/layout.png --size 900

# checks
equiv: $(NETLIST)
	@echo "equivalence of $(NETLIST) and the RTL"
	@$(EQUIVALENCE)

early: $(BUILD)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/3_place.def -j $(JOBS)

checks: $(BUILD)/3_place.odb
	$(LAYOUT) scripts/check_floorplan.tcl

# skew, stagger and clock slew in every mode at both corners, on the final layout unless CLOCK_LAYOUT names another
CLOCK_LAYOUT ?= $(BUILD)/6_final.odb
clock-report: $(BUILD)/6_final.gds
	@failed=0; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    log=$(BUILD)/clock_$${mode}_$${corner}.log; \
	    if CLOCK_LAYOUT=$(abspath $(CLOCK_LAYOUT)) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	       $(LAYOUT) scripts/clock_report.tcl > $$log 2>&1; then \
	      echo "pass clock $$mode $$corner"; \
	    else \
	      echo "FAIL clock $$mode $$corner, see $$log"; grep '^FAIL' $$log | head -n 5; failed=1; \
	    fi; \
	  done; \
	done; exit $$failed

tm2-spacing: $(BUILD)/6_final.gds
	python3 scripts/tm2_spacing.py $(BUILD)/6_final.gds

# hand-off views of the final layout
HANDOFF := $(BUILD)/handoff
# the constraints that the views carry, which must be those that the sign-off run of the layout read
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_INPUTS = $(BUILD)/6_final.gds $(BUILD)/6_final.odb $(BUILD)/6_final.def flow/setup.tcl flow/settings.tcl \
	flow/handoff.tcl flow/handoff_timing.tcl $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc) scripts/pin_list.py \
	scripts/chain_description.py scripts/scan_groups.py tools/tools.mk
HANDOFF_VIEWS = mkdir -p $(HANDOFF) && cp $(BUILD)/6_final.gds $(HANDOFF)/$(TOP).gds && \
	HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_CONSTRAINTS)) $(LAYOUT) flow/handoff.tcl && \
	for corner in slow typical fast; do HANDOFF_CORNER=$$corner $(HANDOFF_TIMING) || exit 1; done && \
	python3 scripts/pin_list.py $(BUILD)/6_final.def -o $(HANDOFF)/$(TOP)_pins.csv \
		--rst $(HANDOFF)/pins.rst --source "$(HANDOFF_SOURCE)" && \
	python3 scripts/chain_description.py $(HANDOFF)/$(TOP).v -o $(HANDOFF)/$(TOP).chains.json \
		--rst $(HANDOFF)/chains.rst --source "$(HANDOFF_SOURCE)" $(HANDOFF_SPARES)

# release 1.2 hands off the table of its spare cells as well, and release 1.3 marks those that its fix uses
ifeq ($(ECO),spares)
HANDOFF_INPUTS += scripts/spare_check.py
HANDOFF_SPARES = && python3 scripts/spare_check.py $(BUILD)/6_final.def --netlist $(HANDOFF)/$(TOP).v \
	--release $(RELEASE_BUILD)/6_final.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	--table $(HANDOFF)/$(TOP)_spares.csv --rst $(HANDOFF)/spares.rst
endif
ifeq ($(ECO),upset)
HANDOFF_INPUTS += scripts/spare_check.py $(BUILD)/spare_fix.csv
HANDOFF_SPARES = && python3 scripts/spare_check.py $(BUILD)/6_final.def --netlist $(HANDOFF)/$(TOP).v \
	--release build/$(TOP)_parity/6_final.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --used $(BUILD)/spare_fix.csv \
	--table $(HANDOFF)/$(TOP)_spares.csv --rst $(HANDOFF)/spares.rst && cp $(BUILD)/spare_fix.rst $(HANDOFF)/spare_fix.rst
endif

ifeq ($(ECO),order)
HANDOFF_INPUTS += scripts/spare_check.py build/$(TOP)_upset/spare_fix.csv $(BUILD)/spare_fix.csv
HANDOFF_SPARES = && python3 scripts/spare_check.py $(BUILD)/6_final.def --netlist $(HANDOFF)/$(TOP).v \
	--release build/$(TOP)_parity/6_final.def --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	--used build/$(TOP)_upset/spare_fix.csv --used $(BUILD)/spare_fix.csv \
	--table $(HANDOFF)/$(TOP)_spares.csv --rst $(HANDOFF)/spares.rst && cp $(BUILD)/spare_fix.rst $(HANDOFF)/spare_fix.rst
endif

# the layout that the generated tables in doc/ name
HANDOFF_SOURCE ?= $(BUILD)/6_final.def

# the views handed off are those of the latest release, the order word fix
ifeq ($(ECO),)
handoff: order-gds
	@$(MAKE) --no-print-directory $(ORDER) handoff
else
handoff: $(HANDOFF)/$(TOP).chains.json
	@grep -h '^handoff \|^pin list\|^chain description\|^SPARE\|^used:\|^POOL\|^spare table\|^FAIL' $(BUILD)/handoff.log
endif

# read-back of the views, against the sign-off run of the same layout
HANDOFF_SIGNOFF ?= $(BUILD)/../signoff/$(TOP)

handoff-check: $(HANDOFF)/$(TOP).chains.json
	python3 scripts/handoff_check.py $(HANDOFF) --layout $(BUILD)/6_final.def --signoff $(HANDOFF_SIGNOFF) \
		--constraints $(HANDOFF_CONSTRAINTS) --work $(BUILD)/handoff_check --jobs $(JOBS)

$(HANDOFF)/$(TOP).chains.json: $(BUILD)/6_final.gds FORCE
	$(call stage,handoff,$(HANDOFF_INPUTS),( $(HANDOFF_VIEWS) ) > $(BUILD)/handoff.log 2>&1,$@)

# final netlist and its scan chains
ifneq ($(ECO),r2)
$(BUILD)/6_final.v: $(BUILD)/6_final.gds FORCE
	$(call stage,6_final_netlist,$(BUILD)/6_final.odb,$(call NETLIST_EXPORT,$(BUILD)/6_final.odb,$@) > $(BUILD)/6_final_netlist.log 2>&1,$@)
endif

$(BUILD)/6_final.chains.json: $(BUILD)/6_final.v
	python3 scripts/chain_description.py $< -o $@

scan-shift: $(BUILD)/6_final.chains.json
	python3 tests/scan/run_shift.py $< -- $(SHIFT_SIMULATOR)

scan-groups: $(BUILD)/6_final.v
	python3 scripts/scan_groups.py $<

checks-final: $(BUILD)/6_final.gds
	CHECK_LAYOUT=$(abspath $(BUILD)/6_final.odb) $(LAYOUT) scripts/check_floorplan.tcl

# four-state runs of the rtl and of the final netlist, or of the placed one before the layout is finished
FOURSTATE_NETLIST ?= $(if $(wildcard $(BUILD)/6_final.odb),$(BUILD)/6_final.v,$(BUILD)/3_place.v)

define fourstate_run
{ $(1) > $(BUILD)/fourstate/$(2).log 2>&1 && grep -qx 'FOURSTATE PASS' $(BUILD)/fourstate/$(2).log && \
  echo "pass fourstate $(2)"; } || \
{ echo "FAIL fourstate $(2), see $(BUILD)/fourstate/$(2).log"; grep '^unknown\|^no whole' $(BUILD)/fourstate/$(2).log; false; }
endef

fourstate: $(FOURSTATE_NETLIST)
	@mkdir -p $(BUILD)/fourstate; \
	status=0; \
	$(call fourstate_run,$(FOURSTATE_RTL),rtl) || status=1; \
	$(call fourstate_run,$(call FOURSTATE_GATES,$<),netlist) || status=1; \
	exit $$status

# The sign-off runs come first, then the project's own checks. Each failure is noted in signoff.failed, so
# that all of them run and make fails at the end. The sign-off runs stand on lines of their own, because
# make -n carries out every line that calls make.
OWN_CHECKS = scan-shift scan-groups checks-final clock-report tm2-spacing fourstate handoff-check

# SIGNOFF_ARGS=--record writes the figures of the whole run into runs/signoff.csv
SIGNOFF_ARGS ?=

# The six releases are built and signed off side by side, each as soon as its layout is built, and each
# goes on when another fails. Each sign-off run waits for one of SIGNOFF_JOBS slots, while the builds and
# the project's checks go on beside them. A sign-off of this design holds 8 to 14 GB: three at JOBS=4
# peaked at 43.4 GB of the machine's 47 (record r28), so two slots are the default.
SIGNOFF_JOBS ?= 2
SIGNOFF_SLOT = SIGNOFF_SLOTS=$(SIGNOFF_JOBS) SIGNOFF_LOCKS=$(BUILD)/signoff_slots scripts/signoff_slot.sh

signoff:
	@rm -f $(BUILD)/signoff.failed $(BUILD)/parity_signoff.failed $(BUILD)/spares_signoff.failed $(BUILD)/upset_signoff.failed \
	  $(BUILD)/order_signoff.failed $(BUILD)/r2_signoff.failed
	@status=0; $(MAKE) --no-print-directory -k -j 6 release-signoff parity-signoff spares-signoff upset-signoff \
	  order-signoff r2-signoff || status=$$?; \
	failed="$$(cat $(BUILD)/signoff.failed $(BUILD)/parity_signoff.failed $(BUILD)/spares_signoff.failed \
	  $(BUILD)/upset_signoff.failed $(BUILD)/order_signoff.failed $(BUILD)/r2_signoff.failed 2>/dev/null)"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:" $$failed; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "signoff: a build or check stopped, exit status $$status"; exit 1; fi; \
	echo "signoff: sign-off and own checks of releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0 passed"

release-signoff: $(BUILD)/6_final.gds
	@rm -f $(BUILD)/signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP).toml -j $(JOBS) $(SIGNOFF_ARGS) || echo $(TOP).toml >> $(BUILD)/signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_shift.toml --only power,ir -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)_shift || \
	  echo $(TOP)_shift.toml >> $(BUILD)/signoff.failed
	@for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(BUILD)/signoff.failed; \
	done
	@if [ -s $(BUILD)/signoff.failed ]; then echo "release signoff: failed:" $$(cat $(BUILD)/signoff.failed); exit 1; fi; \
	echo "release signoff: sign-off and own checks passed"

# Release 1.1 is the parity ECO on release 1.0's final database. Its RTL, model and testbench changes stand
# in eco/parity.patch, applied to a copy of the committed files in build/parity, whose design.json names
# the copied files. Each step below is a make of this file with the ECO's own BUILD and RTL.
RELEASE_BUILD ?= $(BUILD)
PARITY_SOURCE := build/parity
PARITY_BUILD := build/$(TOP)_parity
PARITY := ECO=parity RELEASE_BUILD=$(BUILD) BUILD=$(PARITY_BUILD) RTL="$(addprefix $(PARITY_SOURCE)/,$(RTL))" \
	HANDOFF_SIGNOFF=$(BUILD)/../signoff/$(TOP)-parity HANDOFF_SOURCE=$(PARITY_BUILD)/6_final.def
# Python's byte-code folders, which the tests' scripts leave behind, are no input of the copies.
PARITY_INPUTS = eco/parity.patch scripts/eco_source.py design.json \
	$(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))

parity-source: $(PARITY_SOURCE)/design.json

$(PARITY_SOURCE)/design.json: FORCE
	$(call stage,parity_source,$(PARITY_INPUTS),rm -rf $(PARITY_SOURCE) && mkdir -p $(PARITY_SOURCE) && \
		cp -r rtl tb model tests design.json $(PARITY_SOURCE)/ && patch -p1 -s --no-backup-if-mismatch -d $(PARITY_SOURCE) < eco/parity.patch && \
		python3 scripts/eco_source.py $(PARITY_SOURCE),$@)

parity-synth: parity-source
	@$(MAKE) --no-print-directory $(PARITY) synth

# the release's final netlist comes first, since the ECO compares against it
parity-patch: $(BUILD)/6_final.v parity-synth
	@$(MAKE) --no-print-directory $(PARITY) $(PARITY_BUILD)/eco_patch.json

parity-gds: parity-patch
	@$(MAKE) --no-print-directory $(PARITY) gds

parity-equiv: parity-gds
	@$(MAKE) --no-print-directory $(PARITY) $(PARITY_BUILD)/6_final.v equiv NETLIST=$(PARITY_BUILD)/6_final.v

parity-signoff: parity-gds
	@rm -f $(BUILD)/parity_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_parity.toml -j $(JOBS) $(SIGNOFF_ARGS) || echo $(TOP)_parity.toml >> $(BUILD)/parity_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_parity_shift.toml --only power,ir -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-parity_shift || \
	  echo $(TOP)_parity_shift.toml >> $(BUILD)/parity_signoff.failed
	@for check in $(OWN_CHECKS) equiv; do \
	  echo "== parity $$check"; \
	  $(MAKE) --no-print-directory $(PARITY) $$check NETLIST=$(PARITY_BUILD)/6_final.v || \
	    echo parity-$$check >> $(BUILD)/parity_signoff.failed; \
	done
	@if [ -s $(BUILD)/parity_signoff.failed ]; then echo "parity signoff: failed:" $$(cat $(BUILD)/parity_signoff.failed); exit 1; fi; \
	echo "parity signoff: sign-off and own checks passed"

# Release 1.2 is release 1.1 with a pool of spare cells in its base layers, added to release 1.1's final
# database. Its function and sources are those of release 1.1.
SPARES_BUILD := build/$(TOP)_spares
SPARES := ECO=spares RELEASE_BUILD=$(PARITY_BUILD) BUILD=$(SPARES_BUILD) RTL="$(addprefix $(PARITY_SOURCE)/,$(RTL))" \
	HANDOFF_SIGNOFF=$(BUILD)/../signoff/$(TOP)-spares HANDOFF_SOURCE=$(SPARES_BUILD)/6_final.def
SPARE_CHECK = python3 scripts/spare_check.py $(SPARES_BUILD)/6_final.def --netlist $(SPARES_BUILD)/6_final.v \
	--release $(PARITY_BUILD)/6_final.def --plan $(SPARES_BUILD)/spare_plan.tsv --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef

spares-gds: parity-gds
	@$(MAKE) --no-print-directory $(SPARES) $(SPARES_BUILD)/synth.v gds

spare-check: spares-gds
	@$(MAKE) --no-print-directory $(SPARES) $(SPARES_BUILD)/6_final.v
	$(SPARE_CHECK)

spares-signoff: spares-gds
	@rm -f $(BUILD)/spares_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_spares.toml -j $(JOBS) $(SIGNOFF_ARGS) || echo $(TOP)_spares.toml >> $(BUILD)/spares_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_spares_shift.toml --only power,ir -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-spares_shift || \
	  echo $(TOP)_spares_shift.toml >> $(BUILD)/spares_signoff.failed
	@for check in $(OWN_CHECKS) equiv; do \
	  echo "== spares $$check"; \
	  $(MAKE) --no-print-directory $(SPARES) $$check NETLIST=$(SPARES_BUILD)/6_final.v || \
	    echo spares-$$check >> $(BUILD)/spares_signoff.failed; \
	done
	@echo "== spares spare-check"; $(MAKE) --no-print-directory spare-check || echo spare-check >> $(BUILD)/spares_signoff.failed
	@if [ -s $(BUILD)/spares_signoff.failed ]; then echo "spares signoff: failed:" $$(cat $(BUILD)/spares_signoff.failed); exit 1; fi; \
	echo "spares signoff: sign-off and own checks passed"

# Release 1.3 is a metal-only fix on release 1.2's final database, whose gates stand on spares of the
# pool. Its RTL change stands in eco/upset.patch, applied after eco/parity.patch to a copy in build/upset.
UPSET_SOURCE := build/upset
UPSET_BUILD := build/$(TOP)_upset
UPSET := ECO=upset RELEASE_BUILD=$(SPARES_BUILD) BUILD=$(UPSET_BUILD) RTL="$(addprefix $(UPSET_SOURCE)/,$(RTL))" \
	HANDOFF_SIGNOFF=$(BUILD)/../signoff/$(TOP)-upset HANDOFF_SOURCE=$(UPSET_BUILD)/6_final.def
UPSET_INPUTS = $(PARITY_INPUTS) eco/upset.patch

upset-source: $(UPSET_SOURCE)/design.json

$(UPSET_SOURCE)/design.json: FORCE
	$(call stage,upset_source,$(UPSET_INPUTS),rm -rf $(UPSET_SOURCE) && mkdir -p $(UPSET_SOURCE) && \
		cp -r rtl tb model tests design.json $(UPSET_SOURCE)/ && patch -p1 -s --no-backup-if-mismatch -d $(UPSET_SOURCE) < eco/parity.patch && \
		patch -p1 -s --no-backup-if-mismatch -d $(UPSET_SOURCE) < eco/upset.patch && python3 scripts/eco_source.py $(UPSET_SOURCE),$@)

upset-synth: upset-source
	@$(MAKE) --no-print-directory $(UPSET) synth

upset-gds: spares-gds upset-synth
	@$(MAKE) --no-print-directory $(UPSET) gds

# The upset cases on the sources of release 1.3 pass but for its listed misses, and those on the sources
# of releases 1.1 and 1.2 fail exactly as their list says.
upset-cases: upset-source
	python3 tests/upset/run_upsets.py $(UPSET_SOURCE) --out $(BUILD)/upset_cases --misses tests/upset/misses_release_1.3.txt \
		--jobs $(JOBS)

upset-cases-1.2: parity-source
	python3 tests/upset/run_upsets.py $(PARITY_SOURCE) --out $(BUILD)/upset_cases_1.2 \
		--misses tests/upset/misses_release_1.2.txt --jobs $(JOBS)

# The mutants that no test of the pins reaches for want of an upset run against the upset cases of
# release 1.3's sources, and each must fail at least one case.
upset-mutants: upset-source
	@for patch in tests/upset/mutants/*.patch; do \
	  name=$$(basename $$patch .patch); copy=$(BUILD)/upset_mutants/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && \
	  cp -r $(UPSET_SOURCE)/rtl $(UPSET_SOURCE)/tb $(UPSET_SOURCE)/tests $(UPSET_SOURCE)/design.json $$copy/ && \
	  patch -p1 -s --no-backup-if-mismatch -d $$copy < $$patch || exit 1; \
	  python3 tests/upset/run_upsets.py $$copy --out $$copy/run --misses tests/upset/misses_release_1.3.txt \
	    --jobs $(JOBS) > $$copy/run.log 2>&1; \
	  killers=$$(grep -c '^FAIL ' $$copy/run.log); \
	  if [ "$$killers" -gt 0 ]; then echo "mutant $$name killed by $$killers cases, see $$copy/run.log"; \
	  elif grep -q '^upset cases: ' $$copy/run.log; then echo "FAIL mutant $$name survives every upset case"; exit 1; \
	  else echo "FAIL mutant $$name: the upset run did not finish, see $$copy/run.log"; exit 1; fi; \
	done

# one gate-level run of the final netlist: an upset of the read index must end the read and flag the record
UPSET_GATES_NETLIST ?= $(UPSET_BUILD)/6_final.v
UPSET_GATES_LOGS ?= $(UPSET_BUILD)/upset_gates

upset-gates: upset-gds
	@$(MAKE) --no-print-directory $(UPSET) $(UPSET_BUILD)/6_final.v
	@mkdir -p $(UPSET_GATES_LOGS)
	@$(UPSET_GATES) $(UPSET_GATES_NETLIST) tests/upset_gates/read_index_tb.sv +case=$(UPSET_SOURCE)/tests/cases/phases.stim.hex \
		> $(UPSET_GATES_LOGS)/read_index.log 2>&1; \
	grep '^release\|^read index\|bytes out\|^FAIL' $(UPSET_GATES_LOGS)/read_index.log; \
	grep -qx 'UPSET PASS' $(UPSET_GATES_LOGS)/read_index.log

# the pool left after the fix, whose used spares must be those of the fix's table
upset-spare-check: upset-gds
	@$(MAKE) --no-print-directory $(UPSET) $(UPSET_BUILD)/6_final.v
	python3 scripts/spare_check.py $(UPSET_BUILD)/6_final.def --netlist $(UPSET_BUILD)/6_final.v \
		--release $(PARITY_BUILD)/6_final.def --plan $(SPARES_BUILD)/spare_plan.tsv \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --used $(UPSET_BUILD)/spare_fix.csv

upset-signoff: upset-gds
	@rm -f $(BUILD)/upset_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_upset.toml -j $(JOBS) $(SIGNOFF_ARGS) || echo $(TOP)_upset.toml >> $(BUILD)/upset_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_upset_shift.toml --only power,ir -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-upset_shift || \
	  echo $(TOP)_upset_shift.toml >> $(BUILD)/upset_signoff.failed
	@for check in $(OWN_CHECKS) equiv; do \
	  echo "== upset $$check"; \
	  $(MAKE) --no-print-directory $(UPSET) $$check NETLIST=$(UPSET_BUILD)/6_final.v || \
	    echo upset-$$check >> $(BUILD)/upset_signoff.failed; \
	done
	@echo "== upset spare-check"; $(MAKE) --no-print-directory upset-spare-check || echo upset-spare-check >> $(BUILD)/upset_signoff.failed
	@echo "== upset upset-gates"; $(MAKE) --no-print-directory upset-gates || echo upset-gates >> $(BUILD)/upset_signoff.failed
	@if [ -s $(BUILD)/upset_signoff.failed ]; then echo "upset signoff: failed:" $$(cat $(BUILD)/upset_signoff.failed); exit 1; fi; \
	echo "upset signoff: sign-off and own checks passed"

# the kit's extra DRC rules and its antenna deck with a stricter form of it, run once on release 1.3
upset-tapeout-checks: antenna-faults upset-gds
	signoff run signoff/$(TOP)_upset_extra.toml --only drc -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-upset_extra
	python3 scripts/antenna_decks.py $(UPSET_BUILD)/6_final.gds --top $(TOP) --out $(UPSET_BUILD)/antenna --threads $(JOBS)

# Release 1.4 is a metal-only fix on release 1.3's final database, on spares that release 1.3 left free.
# Its RTL change stands in eco/order.patch, applied after eco/upset.patch to a copy in build/order.
ORDER_SOURCE := build/order
ORDER_BUILD := build/$(TOP)_order
ORDER := ECO=order RELEASE_BUILD=$(UPSET_BUILD) BUILD=$(ORDER_BUILD) RTL="$(addprefix $(ORDER_SOURCE)/,$(RTL))" \
	HANDOFF_SIGNOFF=$(BUILD)/../signoff/$(TOP)-order HANDOFF_SOURCE=$(ORDER_BUILD)/6_final.def \
	SPARE_POOL="--pool $(ORDER_BUILD)/spare_pool.csv"
ORDER_INPUTS = $(UPSET_INPUTS) eco/order.patch

order-source: $(ORDER_SOURCE)/design.json

$(ORDER_SOURCE)/design.json: FORCE
	$(call stage,order_source,$(ORDER_INPUTS),rm -rf $(ORDER_SOURCE) && mkdir -p $(ORDER_SOURCE) && \
		cp -r rtl tb model tests design.json $(ORDER_SOURCE)/ && \
		for fix in parity upset order; do patch -p1 -s --no-backup-if-mismatch -d $(ORDER_SOURCE) < eco/$$fix.patch || exit 1; done && \
		python3 scripts/eco_source.py $(ORDER_SOURCE),$@)

order-synth: order-source
	@$(MAKE) --no-print-directory $(ORDER) synth

order-gds: upset-gds order-synth
	@$(MAKE) --no-print-directory $(ORDER) gds

# the upset cases on the sources of release 1.4, which must all pass
order-cases: order-source
	python3 tests/upset/run_upsets.py $(ORDER_SOURCE) --out $(BUILD)/order_cases --misses tests/upset/misses_release_1.4.txt \
		--jobs $(JOBS)

# gate-level runs of the final netlist: an upset of each order word into a cycle among three held items
# must be repaired in the next cycle and flagged in a record, and every record must come out. The slot
# word needs nine bursts before three slots wait complete behind four held regions.
ORDER_GATES_NETLIST ?= $(ORDER_BUILD)/6_final.v

order-gates: order-gds
	@$(MAKE) --no-print-directory $(ORDER) $(ORDER_BUILD)/6_final.v
	@mkdir -p $(ORDER_BUILD)/order_gates
	@status=0; for run in region:5 slot:9; do \
	  word=$${run%%:*}; log=$(ORDER_BUILD)/order_gates/$$word.log; \
	  $(ORDER_GATES) $(ORDER_GATES_NETLIST) tests/upset_gates/order_word_tb.sv \
	    +case=$(ORDER_SOURCE)/tests/cases/traffic.stim.hex +word=$$word +bursts=$${run##*:} > $$log 2>&1; \
	  grep '^[a-z]* order\|^records\|^error\|^FAIL' $$log; \
	  grep -qx 'ORDER PASS' $$log || status=1; \
	done; exit $$status

# the pool left after both fixes, whose used spares must be those of the two fix tables
order-spare-check: order-gds
	@$(MAKE) --no-print-directory $(ORDER) $(ORDER_BUILD)/6_final.v
	python3 scripts/spare_check.py $(ORDER_BUILD)/6_final.def --netlist $(ORDER_BUILD)/6_final.v \
		--release $(PARITY_BUILD)/6_final.def --plan $(SPARES_BUILD)/spare_plan.tsv \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --used $(UPSET_BUILD)/spare_fix.csv --used $(ORDER_BUILD)/spare_fix.csv

order-signoff: order-gds
	@rm -f $(BUILD)/order_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_order.toml -j $(JOBS) $(SIGNOFF_ARGS) || echo $(TOP)_order.toml >> $(BUILD)/order_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_order_shift.toml --only power,ir -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-order_shift || \
	  echo $(TOP)_order_shift.toml >> $(BUILD)/order_signoff.failed
	@for check in $(OWN_CHECKS) equiv; do \
	  echo "== order $$check"; \
	  $(MAKE) --no-print-directory $(ORDER) $$check NETLIST=$(ORDER_BUILD)/6_final.v || \
	    echo order-$$check >> $(BUILD)/order_signoff.failed; \
	done
	@echo "== order spare-check"; $(MAKE) --no-print-directory order-spare-check || echo order-spare-check >> $(BUILD)/order_signoff.failed
	@echo "== order order-gates"; $(MAKE) --no-print-directory order-gates || echo order-gates >> $(BUILD)/order_signoff.failed
	@echo "== order upset-gates"; $(MAKE) --no-print-directory upset-gates UPSET_GATES_NETLIST=$(ORDER_BUILD)/6_final.v \
	  UPSET_GATES_LOGS=$(ORDER_BUILD)/upset_gates || echo order-upset-gates >> $(BUILD)/order_signoff.failed
	@if [ -s $(BUILD)/order_signoff.failed ]; then echo "order signoff: failed:" $$(cat $(BUILD)/order_signoff.failed); exit 1; fi; \
	echo "order signoff: sign-off and own checks passed"

# the kit's extra DRC rules and its antenna deck with a stricter form of it, run once on release 1.4
order-tapeout-checks: antenna-faults order-gds
	signoff run signoff/$(TOP)_order_extra.toml --only drc -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-order_extra
	python3 scripts/antenna_decks.py $(ORDER_BUILD)/6_final.gds --top $(TOP) --out $(ORDER_BUILD)/antenna --threads $(JOBS)

# the spare check on small layouts with known faults
spare-faults:
	python3 tests/spares/spare_faults.py --out $(BUILD)/spare_faults

# the kit's extra DRC rules and its antenna deck with a stricter form of it, run once on release 1.2
spares-tapeout-checks: antenna-faults spares-gds
	signoff run signoff/$(TOP)_spares_extra.toml --only drc -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-spares_extra
	python3 scripts/antenna_decks.py $(SPARES_BUILD)/6_final.gds --top $(TOP) --out $(SPARES_BUILD)/antenna --threads $(JOBS)

# the antenna decks on small layouts with known cases, which they must tell apart
antenna-faults:
	python3 tests/antenna/antenna_faults.py --out $(BUILD)/antenna_faults --threads $(JOBS)

# the kit's extra DRC rules and its antenna deck with a stricter form of it, run once on release 1.1
parity-tapeout-checks: antenna-faults parity-gds
	signoff run signoff/$(TOP)_parity_extra.toml --only drc -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-parity_extra
	python3 scripts/antenna_decks.py $(PARITY_BUILD)/6_final.gds --top $(TOP) --out $(PARITY_BUILD)/antenna --threads $(JOBS)

# The releases' checks and release 2.0's run go side by side, each on up to CI_JOBS threads. The patched
# copies of the sources are made first, so that neither side makes one again under the other.
ci:
	$(MAKE) --no-print-directory base-matrix
	$(MAKE) --no-print-directory parity-source upset-source order-source
	$(MAKE) --no-print-directory -j 2 ci-releases ci-r2

ci-r2:
	signoff run signoff/$(TOP)_r2.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/../signoff/ci-r2
	$(MAKE) --no-print-directory r2-cases flip-cases flip-cases-1.4 search-cancel-case r2-port-resets
	$(MAKE) --no-print-directory $(R2) equiv NETLIST=$(R2_BUILD)/3_place.v
	$(MAKE) --no-print-directory r2-early JOBS=$(CI_JOBS)
	$(MAKE) --no-print-directory $(R2) checks

ci-releases:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/../signoff/ci-function
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD)/3_place.v
	$(MAKE) --no-print-directory early checks
	$(MAKE) --no-print-directory parity-source
	signoff run signoff/$(TOP)_parity.toml --only lock,design,bench -j $(CI_JOBS) --out $(BUILD)/../signoff/ci-parity
	$(MAKE) --no-print-directory spare-faults
	$(MAKE) --no-print-directory upset-cases upset-cases-1.2 upset-mutants order-cases

# Release 2.0 is a new layout of its own sources in r2/, on release 1.0's floorplan and flow, with the
# spare pool placed among the design's cells before the clock tree. The pool's tie nets are routed last,
# while routing obstructions over the spares keep every other wire off their pins.
R2_BUILD := build/$(TOP)_r2
# another copy of the sources, such as a snapshot of a commit, stands in for r2/ with R2_SOURCE=FOLDER
R2_SOURCE ?= r2
r2_design = $(shell python3 -c 'import json; design = json.load(open("r2/design.json")); print($(1))')
R2_RTL := $(patsubst r2/%,$(R2_SOURCE)/%,$(call r2_design,*design["files"]))
R2_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/r2/settings.tcl
R2_TOOLS = tools/tools.mk tools/r2.mk
STDCELL_LEF = $(PLATFORM_LEF)/sg13g2_stdcell.lef

include tools/r2.mk

.PHONY: r2-synth r2-floorplan r2-place r2-cts r2-route r2-eco r2-gds r2-spare-check r2-spare-faults

$(R2_BUILD)/%: BUILD := $(R2_BUILD)
$(R2_BUILD)/%: RTL := $(R2_RTL)

r2-synth: $(R2_BUILD)/synth.v

$(R2_BUILD)/synth.v: FORCE
	$(call stage,synth,$(R2_SOURCE)/design.json $(R2_RTL) $(CONSTRAINTS) tools/synth.tcl $(R2_TOOLS),$(SYNTHESIS) > $(BUILD)/synth.log 2>&1,$@)
	@sed -n '1,/^total/p' $(BUILD)/synth_cells.txt

r2-floorplan: $(R2_BUILD)/2_floorplan.odb

$(R2_BUILD)/2_floorplan.odb: $(R2_BUILD)/synth.v FORCE
	$(call stage,2_floorplan,$< $(R2_SCRIPTS) flow/r2/floorplan.tcl flow/scan_swap.tcl flow/pads.tcl \
		flow/macros.tcl flow/power.tcl $(R2_TOOLS),$(R2_LAYOUT) flow/r2/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1,$@)

# global placement and the scan chains, then the pool's plan on it, then the pool and legalization
$(R2_BUILD)/3_global.odb: $(R2_BUILD)/2_floorplan.odb FORCE
	$(call stage,3_global,$< $(R2_SCRIPTS) flow/r2/global.tcl flow/scan_stitch.tcl flow/scan_enable.tcl \
		$(CONSTRAINTS) $(R2_TOOLS),$(R2_LAYOUT) flow/r2/global.tcl > $(BUILD)/3_global.log 2>&1,$@)

$(R2_BUILD)/pool_plan.tsv: $(R2_BUILD)/3_global.odb FORCE
	$(call stage,pool_plan,$(BUILD)/3_global.def scripts/pool_plan.py scripts/spare_plan.py scripts/spare_fix.py,\
		python3 scripts/pool_plan.py $(BUILD)/3_global.def --lef $(STDCELL_LEF) -o $@ > $(BUILD)/pool_plan.log 2>&1,$@)
	@grep '^pool plan:' $(BUILD)/pool_plan.log

r2-place: $(R2_BUILD)/3_place.odb

$(R2_BUILD)/3_place.odb: $(R2_BUILD)/pool_plan.tsv FORCE
	$(call stage,3_place,$< $(BUILD)/3_global.odb $(R2_SCRIPTS) flow/r2/place.tcl flow/r2/pool.tcl $(CONSTRAINTS) $(R2_TOOLS) tools/layout_checks.tcl,\
		$(R2_LAYOUT) flow/r2/place.tcl > $(BUILD)/3_place.log 2>&1 && $(call LAYOUT_CHECKS,3_place),$@)

$(R2_BUILD)/3_place.v: $(R2_BUILD)/3_place.odb FORCE
	$(call stage,3_place_netlist,$<,$(call NETLIST_EXPORT,$<,$@) > $(BUILD)/3_place_netlist.log 2>&1,$@)

# the placement with the pool's inputs on their tie nets, which the routing stage joins, for the early sign-off
.PHONY: r2-early

$(R2_BUILD)/3_place_early.def: $(R2_BUILD)/3_place.odb FORCE
	$(call stage,3_place_early,$< $(BUILD)/pool_plan.tsv $(R2_SCRIPTS) flow/r2/early.tcl $(R2_TOOLS),\
		$(R2_LAYOUT) flow/r2/early.tcl > $(BUILD)/3_place_early.log 2>&1,$@)

r2-early: $(R2_BUILD)/3_place_early.def
	signoff run signoff/$(TOP)_r2.toml --early $< -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-r2-early

r2-cts: $(R2_BUILD)/4_cts.odb

$(R2_BUILD)/4_cts.odb: $(R2_BUILD)/3_place.odb FORCE
	$(call stage,4_cts,$< $(R2_SCRIPTS) flow/r2/clock.tcl $(CONSTRAINTS) $(R2_TOOLS),$(R2_LAYOUT) flow/r2/clock.tcl > $(BUILD)/4_cts.log 2>&1,$@)

r2-route: $(R2_BUILD)/5_route.odb

$(R2_BUILD)/5_route.odb: $(R2_BUILD)/4_cts.odb FORCE
	$(call stage,5_route,$< $(R2_SCRIPTS) flow/route.tcl $(CONSTRAINTS) $(R2_TOOLS),$(R2_LAYOUT) flow/route.tcl > $(BUILD)/5_route.log 2>&1,$@)

# repair on the routed wires, then the pool's tie nets with every other wire held
r2-eco: $(R2_BUILD)/5_eco.odb

$(R2_BUILD)/5_eco.odb: $(R2_BUILD)/5_route.odb FORCE
	$(call stage,5_eco,$< $(BUILD)/pool_plan.tsv $(R2_SCRIPTS) flow/eco.tcl flow/r2/eco.tcl flow/r2/pool.tcl \
		$(CONSTRAINTS) $(R2_TOOLS),\
		$(R2_LAYOUT) flow/r2/eco.tcl > $(BUILD)/5_eco.log 2>&1,$@)

r2-gds: $(R2_BUILD)/6_final.gds

$(R2_BUILD)/6_final.gds: $(R2_BUILD)/5_eco.odb FORCE
	$(call stage,6_final,$< $(R2_SCRIPTS) flow/finish.tcl flow/merge_gds.py $(R2_TOOLS),$(R2_LAYOUT) flow/finish.tcl > $(BUILD)/6_final.log 2>&1,$@)

$(R2_BUILD)/6_final.v: $(R2_BUILD)/6_final.gds FORCE
	$(call stage,6_final_netlist,$(BUILD)/6_final.odb,$(call NETLIST_EXPORT,$(BUILD)/6_final.odb,$@) > $(BUILD)/6_final_netlist.log 2>&1,$@)

# size, mix, reach, spare flops near the state registers, ties, clock and reset, and pin access
# release 2.0's layout with its pool in a colour of its own, as doc/img/layout_r2.png shows it
.PHONY: r2-picture

r2-picture: $(R2_BUILD)/6_final.gds
	python3 scripts/layout_picture.py --def $(R2_BUILD)/6_final.def \
		--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
		--lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) -o $(R2_BUILD)/layout.png --size 900

r2-spare-check: $(R2_BUILD)/6_final.v
	python3 scripts/pool_check.py $(R2_BUILD)/6_final.def --netlist $(R2_BUILD)/6_final.v --plan $(R2_BUILD)/pool_plan.tsv \
		--lef $(STDCELL_LEF)

# the pin access test on release 1.2's pool, whose tie nets shut pins in, must fail
r2-spare-faults:
	@mkdir -p $(R2_BUILD)
	@python3 scripts/pool_check.py $(SPARES_BUILD)/6_final.def --lef $(STDCELL_LEF) --access-only \
		> $(R2_BUILD)/access_release_1.2.log 2>&1; status=$$?; \
	grep '^access: [0-9]' $(R2_BUILD)/access_release_1.2.log; \
	if [ $$status -eq 0 ]; then echo "FAIL the pin access test passes release 1.2's pool"; exit 1; fi; \
	if ! grep -q '^access: .*, [1-9][0-9]* spares with a pin shut in' $(R2_BUILD)/access_release_1.2.log; then \
	  echo "FAIL the pin access test did not finish on release 1.2's pool, see $(R2_BUILD)/access_release_1.2.log"; exit 1; fi; \
	echo "pin access test fails on release 1.2's pool as it must"


# one-bit upsets of every listed control register in each of its phases, on release 2.0 with the guards'
# own registers, and on release 1.4's sources, whose misses stand in their list
.PHONY: flip-cases flip-cases-1.4

flip-cases:
	python3 tests/upset/run_flips.py r2 --guards --misses tests/upset/flip_misses_release_2.0.txt \
		--out $(BUILD)/flip_cases --jobs $(CI_JOBS)

flip-cases-1.4: order-source
	python3 tests/upset/run_flips.py $(ORDER_SOURCE) --bench r2/tb/tofino_tb.sv \
		--misses tests/upset/flip_misses_release_1.4.txt --out $(BUILD)/flip_cases_1.4 --jobs $(CI_JOBS)

# The port FIFO watch under sample and output resets alone at random times. port_resets must pass with each seed
# on release 2.0's sources, with the check that unit_error stays low, and must fail through the watch on release
# 1.4's sources, whose port resets clear the core side of a FIFO at the pad edge.
R2_PORT_RESETS := build/r2_port_resets
R2_PORT_RESETS_SEEDS := 1 2 3 4 5 6 7 8
R2_PORT_RESETS_BENCHES := $(R2_PORT_RESETS)/r2/bench/bench $(R2_PORT_RESETS)/release_1.4/bench/bench
R2_PORT_RESETS_RUN = +test=port_resets +period_ns=$(PERIOD)

.PHONY: r2-port-resets

$(R2_PORT_RESETS_BENCHES): private BUILD = $(patsubst %/bench,%,$(@D))
$(R2_PORT_RESETS_BENCHES): private BENCH_FILES = r2/tb/tofino_tb.sv
$(R2_PORT_RESETS)/r2/bench/bench: private RTL = -DGUARD_WATCH $(R2_RTL)
R2_PORT_RESETS_ORDER_RTL := $(addprefix $(ORDER_SOURCE)/,$(RTL))
$(R2_PORT_RESETS)/release_1.4/bench/bench: private RTL = -DRELEASE_1_4 $(R2_PORT_RESETS_ORDER_RTL)

$(R2_PORT_RESETS_BENCHES): FORCE | order-source
	$(call stage,bench,r2/design.json $(filter-out -D%,$(RTL)) $(BENCH_FILES) tb/kit_cells.sv,\
		$(BENCH_BUILD) > $(BUILD)/bench.log 2>&1,$@)

r2-port-resets: $(R2_PORT_RESETS_BENCHES)
	@status=0; for seed in $(R2_PORT_RESETS_SEEDS); do \
	  log=$(R2_PORT_RESETS)/r2/seed_$$seed.log; \
	  $(R2_PORT_RESETS)/r2/bench/bench $(R2_PORT_RESETS_RUN) +cases=r2/tests/cases +seed=$$seed > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    echo "pass port_resets seed $$seed on release 2.0"; \
	  else \
	    echo "FAIL port_resets seed $$seed on release 2.0, see $$log"; status=1; \
	  fi; \
	done; \
	log=$(R2_PORT_RESETS)/release_1.4/seed_1.log; \
	$(R2_PORT_RESETS)/release_1.4/bench/bench $(R2_PORT_RESETS_RUN) +cases=$(ORDER_SOURCE)/tests/cases +seed=1 > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "FAIL port_resets passes on release 1.4, see $$log"; status=1; \
	elif ! grep -q ' between rising edges of clk_core$$' $$log; then \
	  echo "FAIL port_resets did not fail through the FIFO watch on release 1.4, see $$log"; status=1; \
	else \
	  grep -m 1 'between rising edges of clk_core' $$log; \
	  echo "port_resets fails through the FIFO watch on release 1.4 as it must"; \
	fi; \
	exit $$status

# The flush's cancel of a running phase search is reached only by an upset, so no pin-level bench kills the
# sign-off's mutant of it (obs_flush held at 0 in search_cancel). The slot age case that reaches it must pass
# on release 2.0 and fail on a copy with that term held at 0.
SEARCH_CANCEL = $(BUILD)/search_cancel
SEARCH_CANCEL_CASE = correlator.slot_age_0@search:1

.PHONY: search-cancel-case

search-cancel-case:
	rm -rf $(SEARCH_CANCEL) && mkdir -p $(SEARCH_CANCEL)
	cp -r r2 $(SEARCH_CANCEL)/held
	sed -i 's/(obs_flush \&\& obs_flush_slot == search_slot));/(1'"'"'b0 \&\& obs_flush_slot == search_slot));/' \
		$(SEARCH_CANCEL)/held/rtl/tone_phase.sv
	@test "$$(diff r2/rtl/tone_phase.sv $(SEARCH_CANCEL)/held/rtl/tone_phase.sv | grep -c '^>')" = 1 || \
		{ echo "FAIL the search cancel term was not found once in r2/rtl/tone_phase.sv"; exit 1; }
	echo "$(SEARCH_CANCEL_CASE)" > $(SEARCH_CANCEL)/case.txt
	python3 tests/upset/run_flips.py r2 --guards --list $(SEARCH_CANCEL)/case.txt --out $(SEARCH_CANCEL)/r2 --jobs 1
	@if python3 tests/upset/run_flips.py $(SEARCH_CANCEL)/held --guards --list $(SEARCH_CANCEL)/case.txt \
		--out $(SEARCH_CANCEL)/run_held --jobs 1 > $(SEARCH_CANCEL)/held.log 2>&1; then \
	  cat $(SEARCH_CANCEL)/held.log; echo "FAIL $(SEARCH_CANCEL_CASE) passes with the search cancel term held at 0"; exit 1; fi
	@grep '^FAIL $(SEARCH_CANCEL_CASE):' $(SEARCH_CANCEL)/held.log || \
	  { cat $(SEARCH_CANCEL)/held.log; echo "FAIL the held copy did not fail on $(SEARCH_CANCEL_CASE)"; exit 1; }
	@echo "$(SEARCH_CANCEL_CASE) passes on release 2.0 and fails with the search cancel term held at 0"


# Release 2.0's sign-off and the project's checks of its layout. Each check is a make of this file with
# release 2.0's BUILD and RTL, whose stages stand in the block above.
R2 := ECO=r2 BUILD=$(R2_BUILD) RTL="$(R2_RTL)" HANDOFF_SIGNOFF=$(BUILD)/../signoff/$(TOP)-r2 \
	HANDOFF_SOURCE=$(R2_BUILD)/6_final.def

.PHONY: r2-signoff r2-cases r2-gates r2-tapeout-checks ci-r2 ci-releases

ifeq ($(ECO),r2)
HANDOFF_INPUTS += scripts/pool_check.py scripts/spare_check.py scripts/spare_plan.py scripts/spare_fix.py $(BUILD)/pool_plan.tsv
HANDOFF_SPARES = && python3 scripts/pool_check.py $(BUILD)/6_final.def --netlist $(HANDOFF)/$(TOP).v \
	--plan $(BUILD)/pool_plan.tsv --lef $(STDCELL_LEF) --table $(HANDOFF)/$(TOP)_spares.csv --rst $(HANDOFF)/spares.rst
endif

# the 175 upset cases of release 1.4 on release 2.0's sources, which must all pass
r2-cases:
	python3 tests/upset/run_upsets.py $(R2_SOURCE) --out $(R2_BUILD)/upset_cases --misses tests/upset/misses_release_1.4.txt \
		--jobs $(JOBS)

# the frozen check of release 2.0 starts from release 1.4's final layout
r2-signoff: r2-gds order-gds
	@rm -f $(BUILD)/r2_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_r2.toml -j $(JOBS) $(SIGNOFF_ARGS) || echo $(TOP)_r2.toml >> $(BUILD)/r2_signoff.failed
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_r2_shift.toml --only power,ir -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-r2_shift || \
	  echo $(TOP)_r2_shift.toml >> $(BUILD)/r2_signoff.failed
	@for check in $(OWN_CHECKS) equiv; do \
	  echo "== r2 $$check"; \
	  $(MAKE) --no-print-directory $(R2) $$check NETLIST=$(R2_BUILD)/6_final.v || echo r2-$$check >> $(BUILD)/r2_signoff.failed; \
	done
	@for check in r2-spare-check r2-spare-faults r2-gates r2-cases flip-cases search-cancel-case r2-port-resets r2-guards-off; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || echo $$check >> $(BUILD)/r2_signoff.failed; \
	done
	@if [ -s $(BUILD)/r2_signoff.failed ]; then echo "r2 signoff: failed:" $$(cat $(BUILD)/r2_signoff.failed); exit 1; fi; \
	echo "r2 signoff: sign-off and own checks passed"

# the kit's extra DRC rules and its antenna deck with a stricter form of it, run once on release 2.0
r2-tapeout-checks: antenna-faults r2-gds
	signoff run signoff/$(TOP)_r2_extra.toml --only drc -j $(JOBS) --out $(BUILD)/../signoff/$(TOP)-r2_extra
	python3 scripts/antenna_decks.py $(R2_BUILD)/6_final.gds --top $(TOP) --out $(R2_BUILD)/antenna --threads $(JOBS)

include tools/r2_checks.mk
include mk/r2_gates.mk

FORCE:
