BIST_DIR ?= build/bist_final
BIST_DESIGN ?= designs/tsu.json
BIST_THREADS ?= 2

# NETLISTS
BIST_TOP_NETLIST ?= build/tsu/closed.v
BIST_BANK_NETLIST ?= build/tsu_bank/views/tsu_bank.v

# RUNS
# The seeds of the design file's two BIST runs. The second plants a
# stuck-at-1 bit in one SRAM of one partition only, where the design file
# plants two faults.
BIST_CLEAN ?= +test=bist +seed=6
BIST_FAULT ?= +test=bist +seed=7
BIST_FAULT_SRAM ?= u_bank4.odd

BIST_SCRIPTS := scripts/bist_final/bist_final.py scripts/bist_final/tsu_bist_watch.sv $(POWER_SIMULATE_SCRIPTS)
BIST_FINAL = $(PYTHON_EXE) scripts/bist_final/bist_final.py --design $(BIST_DESIGN) --threads $(BIST_THREADS) \
  $(addprefix --models ,$(CHECK_MODELS)) --clean "$(BIST_CLEAN)" --fault "$(BIST_FAULT)" --fault-sram $(BIST_FAULT_SRAM)
BIST_LABEL := the top's $(BIST_TOP_NETLIST) with $(BIST_BANK_NETLIST) in all eight partitions

.PHONY: bist-final test-bist-final bist-final-inputs

# INPUT SNAPSHOT
# Taken as in the power phases, so the run repeats on new netlist content only.
bist-final-inputs:

$(BIST_DIR)/inputs.txt: bist-final-inputs
	@for netlist in $(BIST_TOP_NETLIST) $(BIST_BANK_NETLIST); do \
	  test -f $$netlist || { echo "FAIL cannot run: missing file $$netlist"; exit 1; }; \
	done
	$(call power_snapshot,$(BIST_DIR),tsu.v:$(BIST_TOP_NETLIST) tsu_bank.v:$(BIST_BANK_NETLIST),\
	  "clean $(BIST_CLEAN)" "fault $(BIST_FAULT) in $(BIST_FAULT_SRAM)")

# BIST ON THE NETLISTS
$(BIST_DIR)/bist_final.rpt: $(BIST_DIR)/inputs.txt $(CHECK_MODELS) $(BIST_SCRIPTS) $(BIST_DESIGN) \
  $(TOP_RTL_FILES) $(POWER_BENCH_FILES)
	$(BIST_FINAL) --netlist $(BIST_DIR)/inputs/tsu.v --netlist $(BIST_DIR)/inputs/tsu_bank.v \
	  --label "$(BIST_LABEL)" --out $(BIST_DIR)

bist-final: $(BIST_DIR)/bist_final.rpt
	@grep -E '^(netlists|PASS|FAIL|BIST FINAL)' $<
	@grep -q '^BIST FINAL PASS$$' $<

# CHECKS OF THE CHECK
# On the simulator that bist-final built, the check must fail when the
# planted fault is expected in another SRAM, while the clean run still
# passes; when a netlist is missing; and when the runs time out.
BIST_TEST := $(BIST_DIR)/test
BIST_TEST_SRAM := u_bank5.odd
BIST_TEST_RUN = $(BIST_FINAL) --simulator $(BIST_DIR)/clean/obj/workload_sim --label "$(BIST_LABEL)"
bist_test_line_expect := ^FAIL fault in $(subst ., ,$(BIST_FAULT_SRAM)): partition flags set in \
  $(subst ., ,$(BIST_FAULT_SRAM)), expected in $(subst ., ,$(BIST_TEST_SRAM))$$
bist_test_line_missing := ^FAIL cannot run: missing file $(BIST_TEST)/missing.v$$
bist_test_line_timeout := ^FAIL clean: workload_sim timed out after 2 s

test-bist-final: $(BIST_DIR)/bist_final.rpt
	rm -rf $(BIST_TEST)
	mkdir -p $(BIST_TEST)
	@for damage in expect missing timeout; do \
	  netlists="--netlist $(BIST_DIR)/inputs/tsu.v --netlist $(BIST_DIR)/inputs/tsu_bank.v"; \
	  case $$damage in \
	    expect) extra="--expect-sram $(BIST_TEST_SRAM)"; expected='$(bist_test_line_expect)';; \
	    missing) extra=""; netlists="$$netlists --netlist $(BIST_TEST)/missing.v"; expected='$(bist_test_line_missing)';; \
	    timeout) extra="--timeout 2"; expected='$(bist_test_line_timeout)';; \
	  esac; \
	  if $(BIST_TEST_RUN) $$netlists $$extra --out $(BIST_TEST)/$$damage > $(BIST_TEST)/$$damage.out 2>&1; then \
	    cat $(BIST_TEST)/$$damage.out; echo "BIST check passed damage $$damage"; exit 1; fi; \
	  grep -q "$$expected" $(BIST_TEST)/$$damage.out \
	    || { cat $(BIST_TEST)/$$damage.out; echo "damage $$damage failed for another reason"; exit 1; }; \
	  grep -E '^(PASS|FAIL)' $(BIST_TEST)/$$damage.out | cut -c 1-240 | sed "s/^/$$damage: /"; \
	done
	@grep -q '^PASS clean' $(BIST_TEST)/expect.out \
	  || { echo "expect: the clean run failed too"; exit 1; }
