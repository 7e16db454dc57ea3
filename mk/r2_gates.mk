# Gate-level upset runs on release 2.0's final netlist with release 2.0's rule and the traffic case: the framer
# state in each phase, the read index and both order words. Each run must print its PASS line.
R2_GATES_LOGS = $(R2_BUILD)/r2_gates
R2_GATES_CASE = $(R2_SOURCE)/tests/cases/traffic.stim.hex

.PHONY: r2-gates framer-gates-1.4

r2-gates: $(R2_BUILD)/6_final.v
	@mkdir -p $(R2_GATES_LOGS)
	@status=0; \
	for phase in idle read write; do \
	  log=$(R2_GATES_LOGS)/framer_$$phase.log; \
	  $(FRAMER_GATES) $< tests/upset_gates/framer_state_tb.sv +case=$(R2_GATES_CASE) +phase=$$phase > $$log 2>&1; \
	  grep '^framer state\|^records\|^bursts\|^FAIL\|^FRAMER PASS' $$log; \
	  grep -qx 'FRAMER PASS' $$log || { echo "framer state $$phase failed, see $$log"; status=1; }; \
	done; \
	log=$(R2_GATES_LOGS)/read_index.log; \
	$(UPSET_GATES) $< tests/upset_gates/read_index_tb.sv +case=$(R2_GATES_CASE) +rule=2.0 > $$log 2>&1; \
	grep '^read index\|^records\|^bursts\|^FAIL\|^UPSET PASS' $$log; \
	grep -qx 'UPSET PASS' $$log || { echo "read index failed, see $$log"; status=1; }; \
	for run in region:5 slot:9; do \
	  word=$${run%%:*}; log=$(R2_GATES_LOGS)/$$word.log; \
	  $(ORDER_GATES_R2) $< tests/upset_gates/order_word_tb.sv +case=$(R2_GATES_CASE) +word=$$word \
	    +bursts=$${run##*:} +rule=2.0 > $$log 2>&1; \
	  grep '^[a-z]* order\|^records\|^error\|^FAIL\|^ORDER PASS' $$log; \
	  grep -qx 'ORDER PASS' $$log || { echo "$$word order word failed, see $$log"; status=1; }; \
	done; \
	exit $$status

# Release 1.4 has no guard of the framer state, so each phase must stop the port with no error bit.
framer-gates-1.4: order-gds
	@$(MAKE) --no-print-directory $(ORDER) $(ORDER_BUILD)/6_final.v
	@mkdir -p $(ORDER_BUILD)/framer_gates
	@status=0; for phase in idle read write; do \
	  log=$(ORDER_BUILD)/framer_gates/$$phase.log; \
	  $(FRAMER_GATES) $(ORDER_BUILD)/6_final.v tests/upset_gates/framer_state_tb.sv \
	    +case=$(ORDER_SOURCE)/tests/cases/traffic.stim.hex +phase=$$phase > $$log 2>&1; \
	  grep '^framer state\|^records\|^bursts\|^FAIL\|^FRAMER PASS' $$log; \
	  if grep -q '^FAIL: the port stopped after .*, error bit on 0 records$$' $$log && ! grep -qx 'FRAMER PASS' $$log; then \
	    echo "framer state $$phase stops the port with no error bit on release 1.4 as it must"; \
	  else \
	    echo "FAIL framer state $$phase does not stop the port with no error bit on release 1.4, see $$log"; status=1; \
	  fi; \
	done; exit $$status
