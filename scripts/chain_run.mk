CHAIN_RUN_DIR ?= build/chain_run
CHAIN_RUN_DESIGN ?= designs/tsu.json
CHAIN_RUN_CELL_MODELS := $(CHAIN_RUN_DIR)/models/asap7_cells.v
CHAIN_RUN_MODELS := $(CHAIN_RUN_CELL_MODELS) scripts/scan_shift/clock_gate.v models/fakeram7_128x64.sv
CHAIN_RUN = $(PYTHON_EXE) scripts/chain_run/chain_run.py --design $(CHAIN_RUN_DESIGN) --threads $(NUM_THREADS) \
  $(addprefix --models ,$(CHAIN_RUN_MODELS))

.PHONY: chain-run test-chain-run

# CELL MODELS
# The clock gate and feedthrough wrappers instantiate kit cells.
$(CHAIN_RUN_CELL_MODELS): scripts/scan_shift/cell_models.tcl
	@mkdir -p $(dir $@)
	CELL_MODELS=$@ $(or $(YOSYS),yosys) -q -l $(dir $@)cell_models.log -c $<

# CHAIN RUN
# The bench on the RTL with the chain tap bound into every partition, once
# for each run of the design file.
chain-run: $(CHAIN_RUN_CELL_MODELS)
	$(CHAIN_RUN) --out $(CHAIN_RUN_DIR)

# CHECKS OF THE CHECK
# The chain run must fail on each damaged copy of the top's RTL, each time on
# the chain check named below, and on a build without the tap. The raised tie
# reaches no output of the unit, so only the chain checks can see it.
CHAIN_TEST := $(CHAIN_RUN_DIR)/test
CHAIN_TEST_PLUSARGS := +test=workload
CHAIN_DAMAGES := fill_swapped rbus_flipped tie_raised result_counted
chain_damage_fill_swapped := s/{fill_word\[6\], fill_word\[3\], fill_word\[0\]}/{fill_word[3], fill_word[6], fill_word[0]}/
chain_damage_rbus_flipped := s/rbus_entry\[3\] = read_bus;/rbus_entry[3] = read_bus ^ 512'h1;/
chain_damage_tie_raised := /tsu_bank u_bank7 (/,/);/s/\.bank_rdata_chain    ('0)/.bank_rdata_chain    ('1)/
chain_damage_line_fill_swapped := ^FAIL .*chain: fill_word\[63:0\] of u_bank3 is
chain_damage_line_rbus_flipped := ^FAIL .*chain: rbus_data of u_bank3 is
chain_damage_line_tie_raised := ^FAIL .*chain: bank_rdata_chain of u_bank7 is .* (tied to zero)
chain_damage_line_no_tap := ^FAIL .*chain checks off, the tap is not in the build; .*no chain count line

# The counter tap must see a result event counted on the edge after a
# RESULT_COUNT write of the event's own edge.
chain_damage_result_counted := s/ && !result_count_written//
chain_damage_line_result_counted := ^FAIL .*RESULT_COUNT is .* expected

test-chain-run: $(CHAIN_RUN_CELL_MODELS)
	rm -rf $(CHAIN_TEST)
	mkdir -p $(CHAIN_TEST)
	@for damage in $(CHAIN_DAMAGES) no_tap; do \
	  damaged=$(CHAIN_TEST)/$$damage; \
	  mkdir -p $$damaged/source/rtl; \
	  cp rtl/*.sv $$damaged/source/rtl/; \
	  tap=tb/tsu_chain_tap.sv; file=tsu.sv; plusargs="$(CHAIN_TEST_PLUSARGS)"; \
	  case $$damage in \
	    fill_swapped) edit="$(chain_damage_fill_swapped)"; expected="$(chain_damage_line_fill_swapped)";; \
	    rbus_flipped) edit="$(chain_damage_rbus_flipped)"; expected="$(chain_damage_line_rbus_flipped)";; \
	    tie_raised) edit="$(chain_damage_tie_raised)"; expected="$(chain_damage_line_tie_raised)";; \
	    result_counted) edit="$(chain_damage_result_counted)"; expected="$(chain_damage_line_result_counted)"; \
	      file=tsu_reg_core.sv; plusargs="+test=counter_write +seed=11";; \
	    no_tap) edit=""; expected="$(chain_damage_line_no_tap)"; tap=$$damaged/no_tap.sv; : > $$tap;; \
	  esac; \
	  if [ -n "$$edit" ]; then \
	    sed -i -e "$$edit" $$damaged/source/rtl/$$file || exit 1; \
	    diff rtl/$$file $$damaged/source/rtl/$$file | grep '^>' | sed "s/^/$$damage: /" | grep . \
	      || { echo "$$damage: the edit changed nothing"; exit 1; }; \
	  fi; \
	  if $(CHAIN_RUN) --source-root $$damaged/source --tap $$tap --plusargs "$$plusargs" \
	    --out $$damaged > $$damaged.out 2>&1; then \
	    cat $$damaged.out; echo "chain run passed damage $$damage"; exit 1; fi; \
	  grep -q "$$expected" $$damaged.out || { cat $$damaged.out; echo "damage $$damage failed for another reason"; exit 1; }; \
	  grep -E '^(FAIL|build|CHAIN RUN)' $$damaged.out | cut -c 1-240 | sed "s/^/$$damage: /"; \
	done
