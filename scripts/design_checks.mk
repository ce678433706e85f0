DESIGN_CHECKS_DIR := build/design_checks
DESIGN_CHECKS_BANK_DATABASE ?= build/tsu_bank/final.odb
DESIGN_CHECKS_TOP_DATABASE ?= build/tsu/closed.odb
DESIGN_CHECKS_BANK_LEF ?= build/tsu_bank/views/tsu_bank.lef
DESIGN_CHECKS_RUN = $(or $(OPENROAD),openroad) -no_init -no_splash -exit -threads 1

.PHONY: design-checks-bank design-checks-top test-design-checks

# RUN
# $(1) variables and script, $(2) report. The session's log goes beside the
# report, and the report is printed. A run fails unless the session ends well
# and the report's last line is a pass.
define run_design_checks
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@status=0; $(1) > $(basename $(2)).log 2>&1 || status=1; \
	  if [ -f $(2) ]; then cat $(2); fi; \
	  if ! tail -n 1 $(2) 2>/dev/null | grep -q '^[a-z]*_design_checks PASS$$'; then \
	    tail -n 1 $(2) 2>/dev/null | grep -q '^[a-z]*_design_checks FAIL' \
	      || echo "design_checks FAIL no verdict in $(2), see $(basename $(2)).log"; \
	    status=1; \
	  fi; \
	  exit $$status
endef

design_checks_bank = DATABASE=$(1) REPORT=$(2) $(DESIGN_CHECKS_RUN) scripts/design_checks/bank.tcl
design_checks_top = DATABASE=$(1) PARTITION_REPORT=$(2) REPORT=$(3) BANK_LEF=$(DESIGN_CHECKS_BANK_LEF) \
  $(DESIGN_CHECKS_RUN) scripts/design_checks/top.tcl

# PARTITION AND TOP
DESIGN_CHECKS_BANK_REPORT := $(DESIGN_CHECKS_DIR)/tsu_bank/design_checks.rpt
DESIGN_CHECKS_TOP_REPORT := $(DESIGN_CHECKS_DIR)/tsu/design_checks.rpt
DESIGN_CHECKS_PARTITION_REPORT := $(DESIGN_CHECKS_DIR)/tsu/partition.rpt

design-checks-bank:
	$(call run_design_checks,$(call design_checks_bank,$(DESIGN_CHECKS_BANK_DATABASE),$(DESIGN_CHECKS_BANK_REPORT)),$(DESIGN_CHECKS_BANK_REPORT))

# The whole unit counts each partition from a report of its own run here.
# Its verdict belongs to design-checks-bank; an unreadable report fails the
# unit's figures.
design-checks-top:
	@mkdir -p $(dir $(DESIGN_CHECKS_PARTITION_REPORT))
	@rm -f $(DESIGN_CHECKS_PARTITION_REPORT)
	@$(call design_checks_bank,$(DESIGN_CHECKS_BANK_DATABASE),$(DESIGN_CHECKS_PARTITION_REPORT)) \
	  > $(basename $(DESIGN_CHECKS_PARTITION_REPORT)).log 2>&1; \
	  echo "partition $(DESIGN_CHECKS_BANK_DATABASE): $$(tail -n 1 $(DESIGN_CHECKS_PARTITION_REPORT) 2>/dev/null)"
	$(call run_design_checks,$(call design_checks_top,$(DESIGN_CHECKS_TOP_DATABASE),$(DESIGN_CHECKS_PARTITION_REPORT),$(DESIGN_CHECKS_TOP_REPORT)),$(DESIGN_CHECKS_TOP_REPORT))

# TESTS
# Each damaged copy must fail its own figures and leave every other figure
# as it is on the undamaged database, where those figures must pass. The
# partition's damage is done to its placed database, on which every figure
# passes. A missing database and an unreadable partition report must fail
# too.
DESIGN_CHECKS_TEST := $(DESIGN_CHECKS_DIR)/test
DESIGN_CHECKS_TEST_BANK_DATABASE ?= build/tsu_bank/placed.odb
DESIGN_CHECKS_BANK_DAMAGES := utilization slvt gating
DESIGN_CHECKS_TOP_DAMAGES := channel_rows column_channel row_channel
design_checks_figures_utilization := bank_utilization_pct
design_checks_figures_slvt := bank_slvt_pct
design_checks_figures_gating := bank_gated_flops_pct
design_checks_figures_channel_rows := top_utilization_pct
design_checks_figures_column_channel := top_channel_column_um
design_checks_figures_row_channel := top_channel_row_um
design_checks_figures_partition_report := unit_slvt_pct unit_gated_flops_pct

# $(1) case, $(2) undamaged report, $(3) damaged report, $(4) the figures
# that must turn from a pass to a fail
define expect_design_checks_failure
	@for key in $(4); do \
	  grep -q "^$$key [^ ]* [^ ]* PASS" $(2) || { echo "$(1): $$key does not pass undamaged"; exit 1; }; \
	done
	@awk -v keys="$(4)" 'BEGIN {split(keys, list, " "); for (i in list) failing[list[i]] = 1} \
	  $$4 ~ /^(PASS|FAIL)$$/ {print $$1, ($$1 in failing ? "FAIL" : $$4)}' $(2) > $(3).expected
	@awk '$$4 ~ /^(PASS|FAIL)$$/ {print $$1, $$4}' $(3) | diff $(3).expected - \
	  || { cat $(3); echo "$(1) failed for another reason"; exit 1; }
	@grep $(foreach key,$(4),-e '^$(key) ') $(3) | sed 's/^/$(1): /'
endef

# $(1) case, $(2) check command, $(3) damaged report
define expect_design_checks_exit
	@rm -f $(3)
	@if $(2) > $(basename $(3)).log 2>&1; then cat $(3); echo "$(1): the check passed"; exit 1; fi
endef

define test_bank_damage
	DAMAGE=$(1) DATABASE=$(DESIGN_CHECKS_TEST_BANK_DATABASE) DAMAGED=$(DESIGN_CHECKS_TEST)/$(1).odb \
	  $(DESIGN_CHECKS_RUN) tests/cases/design_checks/damage.tcl > $(DESIGN_CHECKS_TEST)/$(1)_damage.log 2>&1 \
	  || { tail -n 1 $(DESIGN_CHECKS_TEST)/$(1)_damage.log; exit 1; }
	$(call expect_design_checks_exit,$(1),$(call design_checks_bank,$(DESIGN_CHECKS_TEST)/$(1).odb,$(DESIGN_CHECKS_TEST)/$(1).rpt),$(DESIGN_CHECKS_TEST)/$(1).rpt)
	$(call expect_design_checks_failure,$(1),$(DESIGN_CHECKS_TEST)/bank.rpt,$(DESIGN_CHECKS_TEST)/$(1).rpt,$(design_checks_figures_$(1)))

endef

define test_top_damage
	DAMAGE=$(1) DATABASE=$(DESIGN_CHECKS_TOP_DATABASE) BANK_LEF=$(DESIGN_CHECKS_BANK_LEF) DAMAGED=$(DESIGN_CHECKS_TEST)/$(1).odb \
	  $(DESIGN_CHECKS_RUN) tests/cases/design_checks/damage.tcl > $(DESIGN_CHECKS_TEST)/$(1)_damage.log 2>&1 \
	  || { tail -n 1 $(DESIGN_CHECKS_TEST)/$(1)_damage.log; exit 1; }
	$(call expect_design_checks_exit,$(1),$(call design_checks_top,$(DESIGN_CHECKS_TEST)/$(1).odb,$(DESIGN_CHECKS_TEST)/partition.rpt,$(DESIGN_CHECKS_TEST)/$(1).rpt),$(DESIGN_CHECKS_TEST)/$(1).rpt)
	$(call expect_design_checks_failure,$(1),$(DESIGN_CHECKS_TEST)/top.rpt,$(DESIGN_CHECKS_TEST)/$(1).rpt,$(design_checks_figures_$(1)))

endef

test-design-checks:
	rm -rf $(DESIGN_CHECKS_TEST)
	mkdir -p $(DESIGN_CHECKS_TEST)
	$(call design_checks_bank,$(DESIGN_CHECKS_TEST_BANK_DATABASE),$(DESIGN_CHECKS_TEST)/bank.rpt) > $(DESIGN_CHECKS_TEST)/bank.log 2>&1; \
	  tail -n 1 $(DESIGN_CHECKS_TEST)/bank.rpt
	$(call design_checks_bank,$(DESIGN_CHECKS_BANK_DATABASE),$(DESIGN_CHECKS_TEST)/partition.rpt) > $(DESIGN_CHECKS_TEST)/partition.log 2>&1; \
	  tail -n 1 $(DESIGN_CHECKS_TEST)/partition.rpt
	$(call design_checks_top,$(DESIGN_CHECKS_TOP_DATABASE),$(DESIGN_CHECKS_TEST)/partition.rpt,$(DESIGN_CHECKS_TEST)/top.rpt) > $(DESIGN_CHECKS_TEST)/top.log 2>&1; \
	  tail -n 1 $(DESIGN_CHECKS_TEST)/top.rpt
	$(foreach damage,$(DESIGN_CHECKS_BANK_DAMAGES),$(call test_bank_damage,$(damage)))
	$(foreach damage,$(DESIGN_CHECKS_TOP_DAMAGES),$(call test_top_damage,$(damage)))
	$(call expect_design_checks_exit,missing_database,$(call design_checks_bank,$(DESIGN_CHECKS_TEST)/missing.odb,$(DESIGN_CHECKS_TEST)/missing_database.rpt),$(DESIGN_CHECKS_TEST)/missing_database.rpt)
	@grep '^bank_design_checks FAIL could not run: .*missing.odb is missing' $(DESIGN_CHECKS_TEST)/missing_database.rpt \
	  > $(DESIGN_CHECKS_TEST)/missing_database.line
	@sed 's/^/missing_database: /' $(DESIGN_CHECKS_TEST)/missing_database.line
	grep -v '^bank_gated_flops_pct ' $(DESIGN_CHECKS_TEST)/partition.rpt \
	  | sed 's/ cells=[0-9]*/ cells=unknown/' > $(DESIGN_CHECKS_TEST)/partition_unread.rpt
	$(call expect_design_checks_exit,partition_report,$(call design_checks_top,$(DESIGN_CHECKS_TOP_DATABASE),$(DESIGN_CHECKS_TEST)/partition_unread.rpt,$(DESIGN_CHECKS_TEST)/partition_report.rpt),$(DESIGN_CHECKS_TEST)/partition_report.rpt)
	$(call expect_design_checks_failure,partition_report,$(DESIGN_CHECKS_TEST)/top.rpt,$(DESIGN_CHECKS_TEST)/partition_report.rpt,$(design_checks_figures_partition_report))
