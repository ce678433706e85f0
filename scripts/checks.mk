CHECKS_DIR := build/checks
CHECK_CELL_MODELS := $(CHECKS_DIR)/models/asap7_cells.v
CHECK_MODELS := $(CHECK_CELL_MODELS) scripts/scan_shift/clock_gate.v models/fakeram7_128x64.sv
CHECK_RUN_OPENROAD = $(or $(OPENROAD),openroad) -no_init -no_splash -exit -threads 1

.PHONY: scan-shift-bank four-state four-state-netlist test-scan-shift test-four-state

# CELL MODELS
$(CHECK_CELL_MODELS): scripts/scan_shift/cell_models.tcl
	@mkdir -p $(dir $@)
	CELL_MODELS=$@ $(or $(YOSYS),yosys) -q -l $(CHECKS_DIR)/models/cell_models.log -c $<

# SCAN SHIFT
# The partition netlist is written from SCAN_BANK_DATABASE, the routed
# database by default; the chain lengths that the flow declared at
# stitching are read from the global placement report.
SCAN_BANK_DATABASE ?= build/tsu_bank/final.odb
SCAN_BANK_NAME := tsu_bank_$(basename $(notdir $(SCAN_BANK_DATABASE)))
SCAN_BANK_NETLIST := $(CHECKS_DIR)/scan_shift/$(SCAN_BANK_NAME).v
SCAN_BANK_LENGTHS := build/tsu_bank/global_place.rpt
SCAN_SHIFT_BANK = $(PYTHON_EXE) scripts/scan_shift/scan_shift.py --top tsu_bank \
  $(addprefix --models ,$(CHECK_MODELS)) --clock clk --hold rst_n=1 --lengths $(SCAN_BANK_LENGTHS)

$(SCAN_BANK_NETLIST): $(SCAN_BANK_DATABASE) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ $(CHECK_RUN_OPENROAD) scripts/scan_shift/write_netlist.tcl > $(basename $@).log

scan-shift-bank: $(SCAN_BANK_NETLIST) $(CHECK_MODELS)
	$(SCAN_SHIFT_BANK) --netlist $< --out $(CHECKS_DIR)/scan_shift/$(SCAN_BANK_NAME)

# The check must fail on each damaged copy of the partition netlist, each
# for its own reason.
SCAN_DAMAGES := si_tied si_swapped se_tied
scan_damage_line_si_tied := ^FAIL chain 2 not found
scan_damage_line_si_swapped := ^FAIL 1 scan flops are on no chain
scan_damage_line_se_tied := ^FAIL chain 3 shift mismatch

test-scan-shift: $(SCAN_BANK_NETLIST) $(CHECK_MODELS)
	@for damage in $(SCAN_DAMAGES); do \
	  damaged=$(CHECKS_DIR)/scan_shift/damaged_$$damage; \
	  $(PYTHON_EXE) tests/cases/scan_shift/damage.py --netlist $< --top tsu_bank \
	    $(addprefix --models ,$(CHECK_MODELS)) --damage $$damage --out $$damaged.v || exit 1; \
	  if $(SCAN_SHIFT_BANK) --netlist $$damaged.v --out $$damaged > $$damaged.out 2>&1; then \
	    cat $$damaged.out; echo "scan shift passed damage $$damage"; exit 1; fi; \
	  case $$damage in \
	    si_tied) expected='$(scan_damage_line_si_tied)';; \
	    si_swapped) expected='$(scan_damage_line_si_swapped)';; \
	    se_tied) expected='$(scan_damage_line_se_tied)';; \
	  esac; \
	  grep -q "$$expected" $$damaged.out || { cat $$damaged.out; echo "damage $$damage failed for another reason"; exit 1; }; \
	  grep -E '^(shift chain [0-9]+: FAIL|FAIL )' $$damaged.out | sed "s/^/$$damage: /"; \
	done

# FOUR-STATE SIMULATION
FOUR_STATE = $(PYTHON_EXE) scripts/four_state/four_state.py --testbench scripts/four_state/tsu_four_state_tb.sv
FOUR_STATE_RTL_MODELS := $(CHECK_MODELS)
FOUR_STATE_TOP_NETLIST ?= build/tsu/synth.v

# The RTL instantiates kit cells too (the feedthrough buffers and the clock
# gates), so it takes the same models as the netlists.
four-state: $(CHECK_MODELS)
	$(FOUR_STATE) --design designs/tsu.json $(addprefix --models ,$(FOUR_STATE_RTL_MODELS)) \
	  --out $(CHECKS_DIR)/four_state/rtl

# The top netlist with the partition netlist of SCAN_BANK_DATABASE in every
# partition instance.
four-state-netlist: $(FOUR_STATE_TOP_NETLIST) $(SCAN_BANK_NETLIST) $(CHECK_MODELS)
	$(FOUR_STATE) --netlist $(FOUR_STATE_TOP_NETLIST) --netlist $(SCAN_BANK_NETLIST) \
	  $(addprefix --models ,$(CHECK_MODELS)) --out $(CHECKS_DIR)/four_state/netlist

# The check must fail on an RTL copy whose result pipeline loses the reset
# of its lane valid stages.
FOUR_STATE_BAD := $(CHECKS_DIR)/four_state/result_stage_valid_reset

test-four-state:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)/source
	cp -r rtl $(FOUR_STATE_BAD)/source/
	patch -s -p1 -d $(FOUR_STATE_BAD)/source < tests/cases/four_state/result_stage_valid_reset.patch
	@if $(FOUR_STATE) --design designs/tsu.json --source-root $(FOUR_STATE_BAD)/source \
	  $(addprefix --models ,$(FOUR_STATE_RTL_MODELS)) --out $(FOUR_STATE_BAD) > $(FOUR_STATE_BAD).out 2>&1; then \
	  cat $(FOUR_STATE_BAD).out; echo "four-state check passed the RTL without the reset"; exit 1; fi
	grep -m 1 '^FOUR_STATE X ' $(FOUR_STATE_BAD).out
	grep '^FAIL .* samples with an unknown control output' $(FOUR_STATE_BAD).out
