.PHONY: scan-shift-top test-scan-shift-top

# SCAN SHIFT OF THE TOP
# The top netlist is written from SCAN_TOP_DATABASE and every partition
# instance takes the netlist written from SCAN_TOP_BANK_DATABASE. Chains 0 to
# 3 run through the top's own flops and then chain i of each partition, so
# each expected length is the top's declared length plus eight times the
# partition's. Chain 4 holds the reg_clk flops alone. Both clocks shift
# together, in Verilator.
SCAN_TOP_DIR := $(CHECKS_DIR)/scan_shift_top
SCAN_TOP_DATABASE ?= build/tsu/closed.odb
SCAN_TOP_LENGTHS ?= build/tsu/place.rpt
SCAN_TOP_BANK_DATABASE ?= build/tsu_bank/final.odb
SCAN_TOP_BANK_LENGTHS ?= build/tsu_bank/global_place.rpt
SCAN_TOP_JOBS ?= 2
SCAN_TOP_NAME := tsu_$(basename $(notdir $(SCAN_TOP_DATABASE)))
SCAN_TOP_NETLIST := $(SCAN_TOP_DIR)/$(SCAN_TOP_NAME).v
SCAN_TOP_BANK_NETLIST := $(SCAN_TOP_DIR)/tsu_bank_$(basename $(notdir $(SCAN_TOP_BANK_DATABASE))).v
SCAN_SHIFT_TOP = $(PYTHON_EXE) scripts/scan_shift/scan_shift.py --top tsu \
  $(addprefix --models ,$(CHECK_MODELS)) --clock clk --clock reg_clk --hold rst_n=1 --hold reg_rst_n=1 \
  --lengths $(SCAN_TOP_LENGTHS) --partition tsu_bank=$(SCAN_TOP_BANK_LENGTHS) \
  --simulator verilator --jobs $(SCAN_TOP_JOBS) --timeout 3600

$(SCAN_TOP_NETLIST): $(SCAN_TOP_DATABASE) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ $(CHECK_RUN_OPENROAD) scripts/scan_shift/write_netlist.tcl > $(basename $@).log

$(SCAN_TOP_BANK_NETLIST): $(SCAN_TOP_BANK_DATABASE) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ $(CHECK_RUN_OPENROAD) scripts/scan_shift/write_netlist.tcl > $(basename $@).log

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_BANK_NETLIST) $(CHECK_MODELS)
	$(SCAN_SHIFT_TOP) --netlist $< --netlist $(SCAN_TOP_BANK_NETLIST) --out $(SCAN_TOP_DIR)/$(SCAN_TOP_NAME)

# The check must fail on a copy of the top netlist in which the middle one of
# the top's own flops on chain 3 has its scan enable tied low, and for that
# reason alone.
SCAN_TOP_DAMAGED := $(SCAN_TOP_DIR)/damaged_$(SCAN_TOP_NAME)_se_tied

test-scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_BANK_NETLIST) $(CHECK_MODELS)
	$(PYTHON_EXE) tests/cases/scan_shift/damage.py --netlist $< --netlist $(SCAN_TOP_BANK_NETLIST) --top tsu \
	  $(addprefix --models ,$(CHECK_MODELS)) --damage se_tied --out $(SCAN_TOP_DAMAGED).v
	@if $(SCAN_SHIFT_TOP) --netlist $(SCAN_TOP_DAMAGED).v --netlist $(SCAN_TOP_BANK_NETLIST) \
	  --out $(SCAN_TOP_DAMAGED) > $(SCAN_TOP_DAMAGED).out 2>&1; then \
	  cat $(SCAN_TOP_DAMAGED).out; echo "scan shift passed the damaged top"; exit 1; fi
	@test "$$(grep '^FAIL ' $(SCAN_TOP_DAMAGED).out)" = "FAIL chain 3 shift mismatch" || { \
	  cat $(SCAN_TOP_DAMAGED).out; echo "the damaged top failed for another reason"; exit 1; }
	grep -E '^(shift chain [0-9]+: |FAIL )' $(SCAN_TOP_DAMAGED).out
