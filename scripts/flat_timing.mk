FLAT_DIR := build/flat_timing
FLAT_THREADS := 2
FLAT_STA = $(or $(STA),sta) -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_OPENROAD = $(or $(OPENROAD),openroad) -no_init -no_splash -exit -threads 1

.PHONY: flat-timing flat-timing-dev test-flat-timing

# INPUTS
# The top's netlist and SPEF default to the routed top and its sign-off run,
# the partition's to its hand-off netlist and its sign-off run. Each SPEF
# folder holds one file a corner (SS.spef, FF.spef).
FLAT_TOP_NETLIST ?= build/tsu/closed.v
FLAT_TOP_SPEF_DIR ?= build/signoff/tsu/parasitics
FLAT_BANK_NETLIST ?= build/tsu_bank/views/tsu_bank.v
FLAT_BANK_SPEF_DIR ?= build/signoff/tsu_bank/parasitics
FLAT_DEV_DATABASE ?= build/tsu/place.odb

# Loaded drivers that may lack parasitics in each SPEF's own wires
FLAT_ANNOTATION_LIMIT ?= 10

# One sta session for each mode and corner, one corner loaded in each
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF

# LIBERTY
# The ICG's clock arc carries the condition ENA | SE. OpenSTA drops that arc
# where case analysis holds SE at 1, as in scan shift, and leaves every
# register behind a gate untimed. The copies here lose the condition and
# nothing else.
FLAT_LIBERTY := $(FLAT_DIR)/liberty
FLAT_KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SEQ_LIBERTY := $(addprefix $(FLAT_LIBERTY)/,$(notdir \
  $(wildcard $(FLAT_KIT_LIBERTY)/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib $(FLAT_KIT_LIBERTY)/asap7sc7p5t_SEQ_*VT_FF_nldm_*.lib)))

$(FLAT_LIBERTY)/%.lib: $(FLAT_KIT_LIBERTY)/%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;s/^ *when : "(ENA) + (!ENA \* SE)";$$//;}' $< > $@.new
	@if cmp -s $< $@.new; then echo "no ICG clock arc condition found in $<"; rm $@.new; exit 1; fi
	mv $@.new $@

# SESSIONS
# $(1) run folder, $(2) top netlist, $(3) top SPEF folder (empty for the
# development run), $(4) ideal or propagated clocks. Every session runs
# before the rule fails; a session that ends without its verdict line has
# crashed.
define flat_run
	@mkdir -p $(FLAT_DIR)/$(1)
	@status=0; \
	rm -f $(FLAT_DIR)/$(1)/sessions.rpt; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; name=$${mode}_$$corner; \
	  echo "flat timing $(1): $$mode $$corner"; \
	  start=$$(date +%s); \
	  MODE=$$mode CORNER=$$corner SDC=constraints/tsu_$$mode.sdc CLOCKS=$(4) \
	    TOP_NETLIST=$(2) TOP_SPEF=$(if $(3),$(3)/$$corner.spef) DEVELOPMENT=$(if $(3),0,1) \
	    BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF_DIR)/$$corner.spef \
	    LIBERTY_DIR=$(FLAT_LIBERTY) ANNOTATION_LIMIT=$(FLAT_ANNOTATION_LIMIT) \
	    OUT_DIR=$(FLAT_DIR)/$(1)/$$name \
	    $(FLAT_STA) scripts/flat_timing/flat_timing.tcl > $(FLAT_DIR)/$(1)/$$name.log 2>&1 || status=1; \
	  verdict=$$(grep -h '^FLAT TIMING.* \(PASS\|FAIL\) ' $(FLAT_DIR)/$(1)/$$name/summary.rpt 2>/dev/null); \
	  if [ -z "$$verdict" ]; then \
	    tail -n 5 $(FLAT_DIR)/$(1)/$$name.log; \
	    verdict="FAIL crash: the $$mode $$corner session ended without a verdict"; status=1; \
	  fi; \
	  echo "$$verdict, $$(( $$(date +%s) - start )) s" | tee -a $(FLAT_DIR)/$(1)/sessions.rpt; \
	done; \
	for session in $(FLAT_SESSIONS); do \
	  name=$$(echo $$session | tr : _); \
	  echo; echo "== $$name"; grep -v '^FLAT TIMING' $(FLAT_DIR)/$(1)/$$name/summary.rpt 2>/dev/null; \
	done; \
	echo; cat $(FLAT_DIR)/$(1)/sessions.rpt; \
	exit $$status
endef

# SIGN-OFF RUN
# The routed top with its own SPEF and propagated clocks. A missing top SPEF
# fails every session.
flat-timing: $(FLAT_SEQ_LIBERTY)
	$(call flat_run,final,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_DIR),propagated)

# DEVELOPMENT RUN
# The placed top has no clock tree and no routing: its netlist is written
# from the database, its wires carry no parasitics and clocks stay ideal.
# The figures serve development only and are labelled so.
FLAT_DEV_NETLIST := $(FLAT_DIR)/dev/tsu.v

$(FLAT_DEV_NETLIST): $(FLAT_DEV_DATABASE) scripts/flat_timing/top_netlist.tcl
	@mkdir -p $(dir $@)
	DATABASE=$< NETLIST=$@ $(FLAT_OPENROAD) scripts/flat_timing/top_netlist.tcl > $(FLAT_DIR)/dev/top_netlist.log

flat-timing-dev: $(FLAT_SEQ_LIBERTY) $(FLAT_DEV_NETLIST)
	$(call flat_run,dev,$(FLAT_DEV_NETLIST),,ideal)

# TESTS
# Each bad input must fail one functional session at the slow corner for
# its own reason and for no other: a top netlist in which one copy names a
# module that does not exist, a partition SPEF cut to its first hundred
# nets, a partition SPEF whose chain-end net names a cell pin that is not on it,
# one whose chain-end net names an input port, and a sign-off run whose top
# SPEF is missing. Every case runs before the rule fails.
FLAT_TEST := $(FLAT_DIR)/test
FLAT_TEST_TOP_NETLIST ?= $(FLAT_DEV_NETLIST)
FLAT_TEST_CASES := unresolved_copy truncated_spef missing_top_spef misplaced_port foreign_port

flat_test_unresolved_copy = TOP_NETLIST=$(FLAT_TEST)/unresolved_copy.v TOP_SPEF= DEVELOPMENT=1 \
  BANK_SPEF=$(FLAT_BANK_SPEF_DIR)/SS.spef
flat_test_truncated_spef = TOP_NETLIST=$(FLAT_TEST_TOP_NETLIST) TOP_SPEF= DEVELOPMENT=1 \
  BANK_SPEF=$(FLAT_TEST)/truncated_bank.spef
flat_test_misplaced_port = TOP_NETLIST=$(FLAT_TEST_TOP_NETLIST) TOP_SPEF= DEVELOPMENT=1 \
  BANK_SPEF=$(FLAT_TEST)/misplaced_port.spef
flat_test_foreign_port = TOP_NETLIST=$(FLAT_TEST_TOP_NETLIST) TOP_SPEF= DEVELOPMENT=1 \
  BANK_SPEF=$(FLAT_TEST)/foreign_port.spef
flat_test_missing_top_spef = TOP_NETLIST=$(FLAT_TEST_TOP_NETLIST) TOP_SPEF=$(FLAT_TEST)/missing/SS.spef DEVELOPMENT=0 \
  BANK_SPEF=$(FLAT_BANK_SPEF_DIR)/SS.spef
flat_test_reason_unresolved_copy := unresolved
flat_test_reason_truncated_spef := annotation
flat_test_reason_misplaced_port := parasitics
flat_test_reason_foreign_port := parasitics
flat_test_reason_missing_top_spef := input

test-flat-timing: $(FLAT_SEQ_LIBERTY) $(FLAT_TEST_TOP_NETLIST)
	@mkdir -p $(FLAT_TEST)
	sed -f tests/cases/flat_timing/unresolved_copy.sed $(FLAT_TEST_TOP_NETLIST) > $(FLAT_TEST)/unresolved_copy.v
	awk -f tests/cases/flat_timing/truncated_spef.awk $(FLAT_BANK_SPEF_DIR)/SS.spef > $(FLAT_TEST)/truncated_bank.spef
	awk -f tests/cases/flat_timing/misplaced_port.awk $(FLAT_BANK_SPEF_DIR)/SS.spef > $(FLAT_TEST)/misplaced_port.spef
	@if cmp -s $(FLAT_BANK_SPEF_DIR)/SS.spef $(FLAT_TEST)/misplaced_port.spef; then echo "no scan_en_thru driver in the partition SPEF"; exit 1; fi
	awk -f tests/cases/flat_timing/foreign_port.awk $(FLAT_BANK_SPEF_DIR)/SS.spef > $(FLAT_TEST)/foreign_port.spef
	@if cmp -s $(FLAT_BANK_SPEF_DIR)/SS.spef $(FLAT_TEST)/foreign_port.spef; then echo "no scan_en_thru node in the partition SPEF"; exit 1; fi
	@status=0; \
	$(foreach case,$(FLAT_TEST_CASES), \
	  echo "bad input $(case)"; \
	  if MODE=func CORNER=SS SDC=constraints/tsu_func.sdc CLOCKS=ideal $(flat_test_$(case)) \
	    BANK_NETLIST=$(FLAT_BANK_NETLIST) LIBERTY_DIR=$(FLAT_LIBERTY) ANNOTATION_LIMIT=$(FLAT_ANNOTATION_LIMIT) \
	    OUT_DIR=$(FLAT_TEST)/$(case) $(FLAT_STA) scripts/flat_timing/flat_timing.tcl > $(FLAT_TEST)/$(case).log 2>&1; then \
	    tail -n 20 $(FLAT_TEST)/$(case).log; echo "flat timing passed bad input $(case)"; status=1; \
	  elif ! grep -q '^FLAT TIMING.* FAIL func SS ($(flat_test_reason_$(case)))$$' $(FLAT_TEST)/$(case)/summary.rpt; then \
	    tail -n 20 $(FLAT_TEST)/$(case).log; echo "bad input $(case) failed for another reason"; status=1; \
	  else \
	    grep '^FAIL ' $(FLAT_TEST)/$(case)/summary.rpt | head -n 3 | sed 's/^/  /'; \
	  fi;) \
	exit $$status
