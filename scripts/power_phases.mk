POWER_DIR := build/power_phases
POWER_THREADS ?= 3
# The statement of work sets its targets at the slow corner.
POWER_CORNER ?= SS
POWER_DESIGN ?= designs/tsu.json
POWER_WORKLOAD ?= +test=workload

# PARTITION INPUTS
POWER_BANK_NETLIST ?= build/tsu_bank/views/tsu_bank.v
POWER_BANK_SPEF ?= build/tsu_bank/views/tsu_bank.spef
POWER_BANK_SDC ?= constraints/tsu_bank_func.sdc

# TOP INPUTS
# The top's netlist and parasitics are written from its database: extracted
# from a routed one, estimated from placement for a placed one, which makes
# the run a development run.
POWER_TOP_DATABASE ?= build/tsu/closed.odb
POWER_TOP_SDC ?= constraints/tsu_func.sdc
POWER_UNIT_RUN := $(POWER_DIR)/unit_$(basename $(notdir $(POWER_TOP_DATABASE)))
POWER_TOP_NETLIST ?= $(POWER_UNIT_RUN)/views/tsu.v
POWER_TOP_SPEF ?= $(POWER_UNIT_RUN)/views/tsu.spef

# SIMULATION MODELS
# The feedthrough wrapper instantiates a kit buffer, so the RTL runs take
# the cell models as well.
POWER_CELL_MODELS := $(POWER_DIR)/models/asap7_cells.v
POWER_RTL_MODELS ?= $(POWER_CELL_MODELS) scripts/scan_shift/clock_gate.v models/fakeram7_128x64.sv
POWER_MODELS := $(POWER_RTL_MODELS)
POWER_RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))')
POWER_BENCH_FILES := $(shell $(PYTHON_EXE) -c \
  'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))')

POWER_BANKS := 0 1 2 3 4 5 6 7
POWER_BANK_RUN := $(POWER_DIR)/bank
POWER_BANK_ROOTS := $(foreach bank,$(POWER_BANKS),--root u_bank$(bank)=tsu_bank@tsu_tb.dut.u_bank$(bank))
POWER_SIMULATE_SCRIPTS := scripts/power_phases/simulate.py scripts/scan_shift/netlist.py
POWER_ACTIVITY_SCRIPTS := scripts/power_phases/activity.py scripts/scan_shift/netlist.py

POWER_SIMULATE = $(PYTHON_EXE) scripts/power_phases/simulate.py --design $(POWER_DESIGN) \
  --plusargs "$(POWER_WORKLOAD)" --threads $(POWER_THREADS)
POWER_ACTIVITY = $(PYTHON_EXE) scripts/power_phases/activity.py
POWER_PHASES = $(PYTHON_EXE) scripts/power_phases/phases.py --corner $(POWER_CORNER) --threads $(POWER_THREADS)
SRAM_ENABLES = $(PYTHON_EXE) scripts/sram_enables/sram_enables.py

.PHONY: power-phases-bank power-phases sram-enables test-power-phases test-sram-enables power-phases-inputs

# INPUT SNAPSHOTS
# A run copies the built files that it reads into its own folder and works
# on the copies, since the flow may rewrite them while the run goes on. The
# copies and their record are replaced only when a file's content or a make
# variable changes, so a run repeats on new inputs and never on a new date.
# Files that the flow builds are never prerequisites here, so these rules
# start no flow stage.
define power_snapshot
	@rm -rf $(1)/inputs.new
	@mkdir -p $(1)/inputs.new
	@$(foreach pair,$(2),cp $(word 2,$(subst :, ,$(pair))) $(1)/inputs.new/$(word 1,$(subst :, ,$(pair))) &&) true
	@printf '%s\n' $(3) $(foreach pair,$(2),"$(word 1,$(subst :, ,$(pair))) from $(word 2,$(subst :, ,$(pair)))") \
	  > $(1)/inputs.new/record.txt
	@cd $(1)/inputs.new && sha256sum $(foreach pair,$(2),$(word 1,$(subst :, ,$(pair)))) >> record.txt
	@if cmp -s $(1)/inputs.new/record.txt $(1)/inputs.txt; then rm -rf $(1)/inputs.new; \
	else rm -rf $(1)/inputs; mv $(1)/inputs.new $(1)/inputs; cp $(1)/inputs/record.txt $(1)/inputs.txt; \
	echo "new inputs: $(1)/inputs.txt"; fi
endef

power-phases-inputs:

$(POWER_BANK_RUN)/inputs.txt: power-phases-inputs
	$(call power_snapshot,$(POWER_BANK_RUN),tsu_bank.v:$(POWER_BANK_NETLIST) tsu_bank.spef:$(POWER_BANK_SPEF),\
	  "workload $(POWER_WORKLOAD)")

$(POWER_UNIT_RUN)/database/inputs.txt: power-phases-inputs
	$(call power_snapshot,$(POWER_UNIT_RUN)/database,tsu.odb:$(POWER_TOP_DATABASE),)

$(POWER_UNIT_RUN)/inputs.txt: power-phases-inputs $(POWER_UNIT_RUN)/views/views.rpt
	$(call power_snapshot,$(POWER_UNIT_RUN),tsu.v:$(POWER_TOP_NETLIST) tsu.spef:$(POWER_TOP_SPEF) \
	  tsu_bank.v:$(POWER_BANK_NETLIST) tsu_bank.spef:$(POWER_BANK_SPEF),"workload $(POWER_WORKLOAD)")

BANK_NETLIST_COPY := $(POWER_BANK_RUN)/inputs/tsu_bank.v
BANK_SPEF_COPY := $(POWER_BANK_RUN)/inputs/tsu_bank.spef
UNIT_TOP_NETLIST_COPY := $(POWER_UNIT_RUN)/inputs/tsu.v
UNIT_TOP_SPEF_COPY := $(POWER_UNIT_RUN)/inputs/tsu.spef
UNIT_BANK_NETLIST_COPY := $(POWER_UNIT_RUN)/inputs/tsu_bank.v
UNIT_BANK_SPEF_COPY := $(POWER_UNIT_RUN)/inputs/tsu_bank.spef

# CELL MODELS
$(POWER_CELL_MODELS): scripts/scan_shift/cell_models.tcl
	@mkdir -p $(dir $@)
	CELL_MODELS=$@ $(or $(YOSYS),yosys) -q -l $(POWER_DIR)/models/cell_models.log -c $<

# REFERENCE RUN
# The workload on the RTL with the bench as it stands, untraced: the traced
# gate-level runs must print the same FIGURE lines.
$(POWER_DIR)/reference/simulate.rpt: $(POWER_DESIGN) $(POWER_RTL_FILES) $(POWER_BENCH_FILES) \
  $(POWER_RTL_MODELS) $(POWER_SIMULATE_SCRIPTS)
	$(POWER_SIMULATE) $(addprefix --models ,$(POWER_RTL_MODELS)) --out $(dir $@)

# PARTITIONS
# The top's RTL with the partition's final netlist in all eight instances.
$(POWER_BANK_RUN)/simulation/simulate.rpt: $(POWER_BANK_RUN)/inputs.txt $(POWER_DIR)/reference/simulate.rpt \
  $(POWER_RTL_FILES) $(POWER_BENCH_FILES) $(POWER_MODELS) $(POWER_SIMULATE_SCRIPTS)
	$(POWER_SIMULATE) --trace --netlist $(BANK_NETLIST_COPY) $(addprefix --models ,$(POWER_MODELS)) \
	  --reference $(POWER_DIR)/reference/run.log --out $(dir $@)

$(POWER_BANK_RUN)/activity/activity.json: $(POWER_BANK_RUN)/simulation/simulate.rpt $(POWER_ACTIVITY_SCRIPTS)
	$(POWER_ACTIVITY) --vcd $(POWER_BANK_RUN)/simulation/workload.vcd \
	  --windows $(POWER_BANK_RUN)/simulation/windows.json --netlist $(BANK_NETLIST_COPY) \
	  $(POWER_BANK_ROOTS) --out $(dir $@)

power-phases-bank: $(POWER_BANK_RUN)/activity/activity.json
	$(POWER_PHASES) --label "partitions: $(POWER_BANK_NETLIST) in the eight instances of the top's RTL" \
	  --inputs $(POWER_BANK_RUN)/inputs.txt --activity $< --simulation $(POWER_BANK_RUN)/simulation/simulate.rpt \
	  --netlist $(BANK_NETLIST_COPY) --top tsu_bank --sdc $(POWER_BANK_SDC) --spef .=$(BANK_SPEF_COPY) \
	  --out $(POWER_BANK_RUN)/power_$(POWER_CORNER)

# WHOLE UNIT
# The top's netlist with the partition's netlist in every instance, each
# copy with the partition's parasitics under its own path.
$(POWER_UNIT_RUN)/views/views.rpt: $(POWER_UNIT_RUN)/database/inputs.txt scripts/power_phases/top_views.tcl
	@mkdir -p $(dir $@)
	DATABASE=$(POWER_UNIT_RUN)/database/inputs/tsu.odb SOURCE=$(POWER_TOP_DATABASE) \
	  NETLIST=$(dir $@)tsu.v SPEF=$(dir $@)tsu.spef REPORT=$@ THREADS=$(POWER_THREADS) \
	  $(or $(OPENROAD),openroad) -no_init -no_splash -exit -threads $(POWER_THREADS) \
	  scripts/power_phases/top_views.tcl > $(dir $@)views.log 2>&1 || { tail -20 $(dir $@)views.log; exit 1; }

$(POWER_UNIT_RUN)/views/tsu.v $(POWER_UNIT_RUN)/views/tsu.spef: $(POWER_UNIT_RUN)/views/views.rpt

$(POWER_UNIT_RUN)/simulation/simulate.rpt: $(POWER_UNIT_RUN)/inputs.txt $(POWER_DIR)/reference/simulate.rpt \
  $(POWER_BENCH_FILES) $(POWER_MODELS) $(POWER_SIMULATE_SCRIPTS)
	$(POWER_SIMULATE) --trace --netlist $(UNIT_TOP_NETLIST_COPY) --netlist $(UNIT_BANK_NETLIST_COPY) \
	  $(addprefix --models ,$(POWER_MODELS)) --reference $(POWER_DIR)/reference/run.log --out $(dir $@)

$(POWER_UNIT_RUN)/activity/activity.json: $(POWER_UNIT_RUN)/simulation/simulate.rpt $(POWER_ACTIVITY_SCRIPTS)
	$(POWER_ACTIVITY) --vcd $(POWER_UNIT_RUN)/simulation/workload.vcd \
	  --windows $(POWER_UNIT_RUN)/simulation/windows.json --netlist $(UNIT_TOP_NETLIST_COPY) \
	  --netlist $(UNIT_BANK_NETLIST_COPY) --root unit=tsu@tsu_tb.dut --out $(dir $@)

power-phases: $(POWER_UNIT_RUN)/activity/activity.json
	$(POWER_PHASES) --label "whole unit: the top from $(POWER_TOP_DATABASE) with $(POWER_BANK_NETLIST) in every partition" \
	  --top-views $(POWER_UNIT_RUN)/views/views.rpt --inputs $(POWER_UNIT_RUN)/inputs.txt \
	  --activity $< --simulation $(POWER_UNIT_RUN)/simulation/simulate.rpt \
	  --netlist $(UNIT_TOP_NETLIST_COPY) --netlist $(UNIT_BANK_NETLIST_COPY) --top tsu --sdc $(POWER_TOP_SDC) \
	  --spef .=$(UNIT_TOP_SPEF_COPY) $(foreach bank,$(POWER_BANKS),--spef u_bank$(bank)=$(UNIT_BANK_SPEF_COPY)) \
	  --breakdown $(foreach bank,$(POWER_BANKS),u_bank$(bank)) --out $(POWER_UNIT_RUN)/power_$(POWER_CORNER)

# SRAM ENABLES
# From the partitions' gate-level workload run by default, or from the whole
# unit's with SRAM_ENABLES_RUN=$(POWER_UNIT_RUN)/simulation.
SRAM_ENABLES_RUN ?= $(POWER_BANK_RUN)/simulation

sram-enables: $(SRAM_ENABLES_RUN)/simulate.rpt
	$(SRAM_ENABLES) --vcd $(SRAM_ENABLES_RUN)/workload.vcd --windows $(SRAM_ENABLES_RUN)/windows.json \
	  --label "workload run in $(SRAM_ENABLES_RUN)" --out $(POWER_DIR)/sram_enables

# CHECKS OF THE CHECKS
# The phase check must fail on the partitions' own dump with every clock
# gate held open through the idle window, and again through the half-rate
# window, on parasitics cut off halfway through, and on missing parasitics.
POWER_TEST := $(POWER_DIR)/test_power_phases
POWER_TEST_PHASES = $(POWER_PHASES) --simulation $(POWER_BANK_RUN)/simulation/simulate.rpt \
  --netlist $(BANK_NETLIST_COPY) --top tsu_bank --sdc $(POWER_BANK_SDC)
power_test_line_idle := ^FAIL idle standard-cell power is
power_test_line_halfload := ^FAIL halfload standard-cell power is

test-power-phases: $(POWER_BANK_RUN)/activity/activity.json
	rm -rf $(POWER_TEST)
	mkdir -p $(POWER_TEST)
	@for phase in idle halfload; do \
	  $(PYTHON_EXE) tests/cases/power_phases/open_clock_gates.py --vcd $(POWER_BANK_RUN)/simulation/workload.vcd \
	    --windows $(POWER_BANK_RUN)/simulation/windows.json --phase $$phase --netlist $(BANK_NETLIST_COPY) \
	    --out $(POWER_TEST)/open_$$phase.vcd || exit 1; \
	  $(POWER_ACTIVITY) --vcd $(POWER_TEST)/open_$$phase.vcd --windows $(POWER_BANK_RUN)/simulation/windows.json \
	    --netlist $(BANK_NETLIST_COPY) $(POWER_BANK_ROOTS) --out $(POWER_TEST)/activity_$$phase \
	    > $(POWER_TEST)/activity_$$phase.out || { cat $(POWER_TEST)/activity_$$phase.out; exit 1; }; \
	  rm $(POWER_TEST)/open_$$phase.vcd; \
	  if $(POWER_TEST_PHASES) --label "partitions with every clock gate held open in the $$phase window" \
	    --activity $(POWER_TEST)/activity_$$phase/activity.json --spef .=$(BANK_SPEF_COPY) \
	    --out $(POWER_TEST)/power_$$phase > $(POWER_TEST)/open_$$phase.out 2>&1; then \
	    cat $(POWER_TEST)/open_$$phase.out; echo "phase check passed open clock gates in the $$phase window"; exit 1; fi; \
	  case $$phase in \
	    idle) expected='$(power_test_line_idle)';; \
	    halfload) expected='$(power_test_line_halfload)';; \
	  esac; \
	  grep "$$expected" $(POWER_TEST)/open_$$phase.out | sed "s/^/$$phase gates open: /" | grep . \
	    || { cat $(POWER_TEST)/open_$$phase.out; exit 1; }; \
	  grep "^$$phase / fullload" $(POWER_TEST)/open_$$phase.out | sed "s/^/$$phase gates open: /"; \
	done
	awk -v half=$$(( $$(wc -l < $(BANK_SPEF_COPY)) / 2 )) 'NR > half && /^\*D_NET/ {exit} {print}' \
	  $(BANK_SPEF_COPY) > $(POWER_TEST)/truncated.spef
	@if $(POWER_TEST_PHASES) --label "partitions with the first half of their parasitics" \
	  --activity $(POWER_BANK_RUN)/activity/activity.json --spef .=$(POWER_TEST)/truncated.spef \
	  --out $(POWER_TEST)/truncated > $(POWER_TEST)/truncated.out 2>&1; then \
	  cat $(POWER_TEST)/truncated.out; echo "phase check passed truncated parasitics"; exit 1; fi
	grep -m 1 '^FAIL cannot run: .* drivers without parasitics' $(POWER_TEST)/truncated.out
	@if $(POWER_TEST_PHASES) --label "partitions without parasitics" \
	  --activity $(POWER_BANK_RUN)/activity/activity.json --spef .=$(POWER_TEST)/missing.spef \
	  --out $(POWER_TEST)/missing > $(POWER_TEST)/missing.out 2>&1; then \
	  cat $(POWER_TEST)/missing.out; echo "phase check passed without parasitics"; exit 1; fi
	grep '^FAIL cannot run: missing file' $(POWER_TEST)/missing.out

# The enable check must pass on the RTL, in the workload and in the runs
# with merged writes, BIST and mid-traffic resets, and fail on each RTL copy
# whose odd SRAMs are enabled without an access, and on a missing dump. The
# bench may stop a patched run early; its dump is judged as far as it goes.
SRAM_TEST := $(POWER_DIR)/test_sram_enables
SRAM_PATCHES := idle_sram_enable idle_sram_clock
SRAM_RTL_RUNS := partial_write bist core_reset
sram_plusargs_partial_write := +test=partial_write +seed=10
sram_plusargs_bist := +test=bist +seed=6
sram_plusargs_core_reset := +test=core_reset +seed=8
SRAM_VIOLATION := (enable cycles without|access cycles without|accesses with the wrong|SRAM clock pulses without)
SRAM_SIMULATE_RTL = $(PYTHON_EXE) scripts/power_phases/simulate.py --design $(POWER_DESIGN) --threads $(POWER_THREADS) \
  --trace $(addprefix --models ,$(POWER_RTL_MODELS))

test-sram-enables: $(POWER_DIR)/reference/simulate.rpt
	rm -rf $(SRAM_TEST)
	mkdir -p $(SRAM_TEST)
	$(POWER_SIMULATE) --trace $(addprefix --models ,$(POWER_RTL_MODELS)) \
	  --reference $(POWER_DIR)/reference/run.log --out $(SRAM_TEST)/workload > $(SRAM_TEST)/workload.out
	$(SRAM_ENABLES) --vcd $(SRAM_TEST)/workload/workload.vcd --windows $(SRAM_TEST)/workload/windows.json \
	  --label "RTL, $(POWER_WORKLOAD)" --out $(SRAM_TEST)/workload > $(SRAM_TEST)/workload.check \
	  || { cat $(SRAM_TEST)/workload.check; exit 1; }
	@grep '^16 SRAMs' $(SRAM_TEST)/workload.check | sed 's/^/workload: /'
	@for run in $(SRAM_RTL_RUNS); do \
	  case $$run in \
	    partial_write) plusargs='$(sram_plusargs_partial_write)';; \
	    bist) plusargs='$(sram_plusargs_bist)';; \
	    core_reset) plusargs='$(sram_plusargs_core_reset)';; \
	  esac; \
	  $(SRAM_SIMULATE_RTL) --plusargs "$$plusargs" --out $(SRAM_TEST)/$$run > $(SRAM_TEST)/$$run.out \
	    || { cat $(SRAM_TEST)/$$run.out; exit 1; }; \
	  $(SRAM_ENABLES) --vcd $(SRAM_TEST)/$$run/workload.vcd --label "RTL, $$plusargs" --out $(SRAM_TEST)/$$run \
	    > $(SRAM_TEST)/$$run.check || { cat $(SRAM_TEST)/$$run.check; exit 1; }; \
	  grep '^16 SRAMs' $(SRAM_TEST)/$$run.check | sed "s/^/$$run: /"; \
	done
	@for patch in $(SRAM_PATCHES); do \
	  mkdir -p $(SRAM_TEST)/$$patch/source; \
	  cp -r rtl $(SRAM_TEST)/$$patch/source/; \
	  patch -s -p1 -d $(SRAM_TEST)/$$patch/source < tests/cases/power_phases/$$patch.patch || exit 1; \
	  $(SRAM_SIMULATE_RTL) --plusargs "$(POWER_WORKLOAD)" --source-root $(SRAM_TEST)/$$patch/source \
	    --out $(SRAM_TEST)/$$patch > $(SRAM_TEST)/$$patch.out; \
	  test -s $(SRAM_TEST)/$$patch/workload.vcd || { cat $(SRAM_TEST)/$$patch.out; echo "$$patch: no dump"; exit 1; }; \
	  if $(SRAM_ENABLES) --vcd $(SRAM_TEST)/$$patch/workload.vcd --label "RTL with $$patch.patch" \
	    --out $(SRAM_TEST)/$$patch > $(SRAM_TEST)/$$patch.check 2>&1; then \
	    cat $(SRAM_TEST)/$$patch.check; echo "SRAM enable check passed $$patch"; exit 1; fi; \
	  grep -E '^FAIL bank [0-9] parity 1: [0-9]+ enable cycles without an access' $(SRAM_TEST)/$$patch.check \
	    | head -1 | sed "s/^/$$patch: /" | grep . || { cat $(SRAM_TEST)/$$patch.check; exit 1; }; \
	  if grep -E '^FAIL bank [0-9] parity 0: [0-9]+ $(SRAM_VIOLATION)' $(SRAM_TEST)/$$patch.check; then \
	    echo "$$patch: an even SRAM failed too"; exit 1; fi; \
	done
	@if $(SRAM_ENABLES) --vcd $(SRAM_TEST)/missing.vcd --label "missing dump" --out $(SRAM_TEST)/missing \
	  > $(SRAM_TEST)/missing.out 2>&1; then cat $(SRAM_TEST)/missing.out; exit 1; fi
	grep '^FAIL cannot run: missing file' $(SRAM_TEST)/missing.out
