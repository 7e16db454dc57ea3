# upset runs of the testbench, built once and run once a case by tests/upset/run_upsets.py, which sets
# UPSET_DIR (its output folder, with the register include that it writes), UPSET_TOP and UPSET_FILES
UPSET_BENCH_BUILD = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUPSET -j 4 --top-module $$UPSET_TOP -Mdir $$UPSET_DIR/bench -o bench +incdir+$$UPSET_DIR \
	$$UPSET_FILES
UPSET_BENCH_RUN = $$UPSET_DIR/bench/bench

# one gate-level run of a final netlist with an upset of the framer's read index, with the kit's cell models
UPSET_GATES = poppy sim --top read_index_tb --threads $(JOBS) --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	$(CELL_MODELS) $(SRAM_MODELS)

# the same run with an upset of the scheduler's region order word, on the traffic case
ORDER_GATES = poppy sim --top order_word_tb --threads $(JOBS) --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	$(CELL_MODELS) $(SRAM_MODELS)

# the same run with a one-bit upset of the framer state to a legal code, on the traffic case
FRAMER_GATES = poppy sim --top framer_state_tb --threads $(JOBS) --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	$(CELL_MODELS) $(SRAM_MODELS)

# the order word run on release 2.0's netlists, whose slot and region codes are flops without an enable
ORDER_GATES_R2 = $(ORDER_GATES) -DRELEASE_2_0
