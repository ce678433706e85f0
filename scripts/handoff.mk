HANDOFF := $(BUILD)/handoff
HANDOFF_SESSIONS := $(HANDOFF)/sessions
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift



HANDOFF_BANK_SOURCE ?= $(BANK)
HANDOFF_TOP_SOURCE ?= $(TOP)

.PHONY: handoff handoff-bank handoff-top

define handoff_copy
	@mkdir -p $(dir $@)
	cp $(1) $@
endef

# PARTITION
HANDOFF_BANK := $(HANDOFF)/tsu_bank
HANDOFF_BANK_RUN := $(HANDOFF_SESSIONS)/tsu_bank
HANDOFF_BANK_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/tsu_bank_$(corner).lib)
HANDOFF_BANK_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/tsu_bank_$(corner).spef)
HANDOFF_BANK_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BANK)/tsu_bank_$(mode).sdc)
HANDOFF_BANK_VIEWS := $(HANDOFF_BANK)/tsu_bank.gds $(HANDOFF_BANK)/tsu_bank.lef $(HANDOFF_BANK_LIBERTY) \
  $(HANDOFF_BANK)/tsu_bank.v $(HANDOFF_BANK_SPEF) $(HANDOFF_BANK_SDC)

# The partition's own view script, on the final database, in a folder of its
# own so that the top's views in $(VIEWS) stay as they are.
$(HANDOFF_BANK_RUN)/views.hash: $(HANDOFF_BANK_SOURCE)/final.odb FORCE
	@mkdir -p $(dir $@)
	$(call input_hash,$@,$< $(BANK_SDC) flow/tsu_bank/views.tcl flow/tsu_bank/view_checks.tcl flow/tsu_bank/clock_tree.tcl \
	  flow/common/extraction.tcl $(BANK_SETTINGS) flow/common/platform.tcl)

$(HANDOFF_BANK_RUN)/views.stamp: $(HANDOFF_BANK_RUN)/views.hash
	rm -f $@
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$(echo $$corner | tr a-z A-Z) DATABASE=$(HANDOFF_BANK_SOURCE)/final.odb CLOCK_TREE_BUILT=1 \
	    VIEWS_DIR=$(HANDOFF_BANK_RUN) SDC=$(BANK_SDC) \
	    $(OPENROAD_RUN) -log $(HANDOFF_BANK_RUN)/views_$$corner.log flow/tsu_bank/views.tcl || exit 1; \
	done
	cat $(addprefix $(HANDOFF_BANK_RUN)/tsu_bank_,$(addsuffix .rpt,$(HANDOFF_CORNERS)))
	touch $@

$(HANDOFF_BANK)/tsu_bank.gds: $(HANDOFF_BANK_SOURCE)/final.gds
	$(call handoff_copy,$<)

$(HANDOFF_BANK)/tsu_bank.v: $(HANDOFF_BANK_SOURCE)/final.v
	$(call handoff_copy,$<)

# The kit's extraction rules have one process corner, so the SPEF of every
# corner holds the same wires.
$(HANDOFF_BANK)/tsu_bank.lef $(HANDOFF_BANK_LIBERTY) $(HANDOFF_BANK_SPEF): $(HANDOFF_BANK_RUN)/views.stamp
	$(call handoff_copy,$(HANDOFF_BANK_RUN)/$(notdir $@))

$(HANDOFF_BANK_SDC): $(HANDOFF_BANK)/%: constraints/%
	$(call handoff_copy,$<)

handoff-bank: $(HANDOFF_BANK_VIEWS)

# TOP
HANDOFF_TOP := $(HANDOFF)/tsu
HANDOFF_TOP_RUN := $(HANDOFF_SESSIONS)/tsu
HANDOFF_TOP_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tsu_$(corner).lib)
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tsu_$(corner).spef)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/tsu_$(mode).sdc)
HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/tsu.gds $(HANDOFF_TOP)/tsu.lef $(HANDOFF_TOP_LIBERTY) \
  $(HANDOFF_TOP)/tsu.v $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_SDC)

# The copies are timed by the partition's hand-off Liberty, and their
# abstract in the database is held to its hand-off LEF.
$(HANDOFF_TOP_RUN)/views.hash: $(HANDOFF_TOP_SOURCE)/closed.odb $(HANDOFF_BANK)/tsu_bank.lef $(HANDOFF_BANK_LIBERTY) FORCE
	@mkdir -p $(dir $@)
	$(call input_hash,$@,$< $(HANDOFF_BANK)/tsu_bank.lef $(HANDOFF_BANK_LIBERTY) $(TOP_SDC) flow/tsu/handoff_views.tcl \
	  flow/common/extraction.tcl flow/common/platform.tcl)

$(HANDOFF_TOP_RUN)/views.stamp: $(HANDOFF_TOP_RUN)/views.hash
	rm -f $@
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$(echo $$corner | tr a-z A-Z) DATABASE=$(HANDOFF_TOP_SOURCE)/closed.odb BANK_VIEWS=$(HANDOFF_BANK) \
	    VIEWS_DIR=$(HANDOFF_TOP_RUN) SDC=$(TOP_SDC) NUM_THREADS=$(TOP_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit -log $(HANDOFF_TOP_RUN)/views_$$corner.log flow/tsu/handoff_views.tcl || exit 1; \
	done
	cat $(addprefix $(HANDOFF_TOP_RUN)/tsu_,$(addsuffix .rpt,$(HANDOFF_CORNERS)))
	touch $@

$(HANDOFF_TOP)/tsu.gds: $(HANDOFF_TOP_SOURCE)/closed.gds
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/tsu.v: $(HANDOFF_TOP_SOURCE)/closed.v
	$(call handoff_copy,$<)

# The abstract target and its notch check. The target takes the placed top
# unless TOP_ABSTRACT_SOURCE names another database, so the hand-off refuses
# an abstract of anything but the final one.
$(HANDOFF_TOP)/tsu.lef: $(TOP)/tsu.lef $(TOP)/r8.stamp
	@if [ "$(TOP_ABSTRACT_SOURCE)" != "$(HANDOFF_TOP_SOURCE)/closed.odb" ]; then \
	  echo "the abstract $< comes from $(TOP_ABSTRACT_SOURCE): set TOP_ABSTRACT_SOURCE=$(HANDOFF_TOP_SOURCE)/closed.odb"; \
	  exit 1; \
	fi
	$(call handoff_copy,$<)

$(HANDOFF_TOP_LIBERTY) $(HANDOFF_TOP_SPEF): $(HANDOFF_TOP_RUN)/views.stamp
	$(call handoff_copy,$(HANDOFF_TOP_RUN)/$(notdir $@))

$(HANDOFF_TOP_SDC): $(HANDOFF_TOP)/%: constraints/%
	$(call handoff_copy,$<)

handoff-top: $(HANDOFF_TOP_VIEWS)

handoff: handoff-bank handoff-top
