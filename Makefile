NUM_THREADS ?= 8
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

BUILD := build
BANK := $(BUILD)/tsu_bank
SYNTH_TOP := $(BUILD)/synth_tsu
TOP := $(BUILD)/tsu
VIEWS := $(BANK)/views

rtl_files = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
BANK_RTL_FILES ?= $(call rtl_files,tsu_bank)
TOP_RTL_FILES ?= $(call rtl_files,tsu)
FLOW_COMMON := flow/common/platform.tcl flow/common/open.tcl
BANK_SETTINGS := flow/tsu_bank/settings.tcl

BANK_SDC := constraints/tsu_bank_func.sdc

OPENROAD_RUN = NUM_THREADS=$(NUM_THREADS) $(OPENROAD) -no_init -no_splash -exit

.DELETE_ON_ERROR:
.PHONY: pictures all ci signoff signoff-bank synth-bank synth-top floorplan-bank pdn-bank gpl-bank place-bank \
  views-bank-placed cts-bank grt-bank drt-bank final-bank gds-bank views-bank \
  floorplan-top pdn-top place-top cts-top grt-top drt-top final-top closed-top gds-top r1-top r7-top test-r7-top abstract-top r8-top \
  check-floorplan test-check-floorplan test-global-place-checks clean clean-bank clean-synth-top clean-top FORCE

all: place-bank synth-top

ci:
	THREADS=$(NUM_THREADS) scripts/ci.sh

synth-bank: $(BANK)/synth.v
synth-top: $(TOP)/synth.v
floorplan-bank: $(BANK)/floorplan.odb
pdn-bank: $(BANK)/pdn.odb
gpl-bank: $(BANK)/global_place.odb
place-bank: $(BANK)/placed.odb
views-bank-placed: $(VIEWS)/placed.stamp
cts-bank: $(BANK)/cts.odb
grt-bank: $(BANK)/grt.odb
drt-bank: $(BANK)/drt.odb
final-bank: $(BANK)/final.odb
gds-bank: $(BANK)/final.gds
views-bank: $(VIEWS)/final.stamp

$(BANK) $(SYNTH_TOP) $(TOP):
	mkdir -p $@

# INPUT HASHES
# A stage depends on the hash of its inputs, which is rewritten only when the
# content changes, so a stage reruns on new content and never on a new date.
define input_hash
	@printf '%s\n' $(3) | sha256sum > $(1).new
	@sha256sum $(2) >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# SYNTHESIS
$(BANK)/synth.hash: FORCE | $(BANK)
	$(call input_hash,$@,$(BANK_RTL_FILES) flow/common/synth.tcl flow/common/platform.tcl,$(BANK_RTL_FILES))

$(BANK)/synth.v: $(BANK)/synth.hash
	TOP=tsu_bank OUT_DIR=$(BANK) NETLIST=$@ RTL_FILES="$(BANK_RTL_FILES)" \
	  $(YOSYS) -q -l $(BANK)/synth.log -c flow/common/synth.tcl
	cat $(BANK)/synth.rpt

$(SYNTH_TOP)/synth.hash: FORCE | $(SYNTH_TOP)
	$(call input_hash,$@,$(TOP_RTL_FILES) flow/common/synth.tcl flow/common/platform.tcl,$(TOP_RTL_FILES))

$(TOP)/synth.v: $(SYNTH_TOP)/synth.hash | $(TOP)
	TOP=tsu OUT_DIR=$(SYNTH_TOP) NETLIST=$@ RTL_FILES="$(TOP_RTL_FILES)" \
	  $(YOSYS) -q -l $(SYNTH_TOP)/synth.log -c flow/common/synth.tcl
	cat $(SYNTH_TOP)/synth.rpt

# PARTITION FLOORPLAN, GRID AND PLACEMENT
$(BANK)/floorplan.hash: $(BANK)/synth.v FORCE
	$(call input_hash,$@,$< flow/tsu_bank/floorplan.tcl $(BANK_SETTINGS) $(FLOW_COMMON))

$(BANK)/floorplan.odb: $(BANK)/floorplan.hash
	$(OPENROAD_RUN) -log $(BANK)/floorplan.log flow/tsu_bank/floorplan.tcl

$(BANK)/pdn.hash: $(BANK)/floorplan.odb FORCE
	$(call input_hash,$@,$< flow/tsu_bank/pdn.tcl $(BANK_SETTINGS) $(FLOW_COMMON))

$(BANK)/pdn.odb: $(BANK)/pdn.hash
	$(OPENROAD_RUN) -log $(BANK)/pdn.log flow/tsu_bank/pdn.tcl

$(BANK)/global_place.hash: $(BANK)/pdn.odb $(BANK_SDC) FORCE
	$(call input_hash,$@,$< $(BANK_SDC) flow/tsu_bank/global_place.tcl flow/tsu_bank/feedthroughs.tcl flow/common/scan.tcl $(BANK_SETTINGS) $(FLOW_COMMON))

$(BANK)/global_place.odb: $(BANK)/global_place.hash
	SDC=$(BANK_SDC) $(OPENROAD_RUN) -log $(BANK)/global_place.log flow/tsu_bank/global_place.tcl

$(BANK)/placed.hash: $(BANK)/global_place.odb FORCE
	$(call input_hash,$@,$< $(BANK_SDC) flow/tsu_bank/place.tcl $(BANK_SETTINGS) $(FLOW_COMMON))

$(BANK)/placed.odb: $(BANK)/placed.hash
	SDC=$(BANK_SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) -log $(BANK)/place.log flow/tsu_bank/place.tcl

# PARTITION CLOCK TREE, ROUTING AND FILL
BANK_TIMING := flow/common/corners.tcl flow/tsu_bank/clock_tree.tcl flow/tsu_bank/timing_report.tcl

$(BANK)/cts.hash: $(BANK)/placed.odb FORCE
	$(call input_hash,$@,$< $(BANK_SDC) flow/tsu_bank/cts.tcl $(BANK_TIMING) $(BANK_SETTINGS) flow/common/platform.tcl)

$(BANK)/cts.odb: $(BANK)/cts.hash
	SDC=$(BANK_SDC) $(OPENROAD_RUN) -log $(BANK)/cts.log flow/tsu_bank/cts.tcl
	cat $(BANK)/cts.rpt

$(BANK)/grt.hash: $(BANK)/cts.odb FORCE
	$(call input_hash,$@,$< $(BANK_SDC) flow/tsu_bank/grt.tcl $(BANK_TIMING) $(BANK_SETTINGS) flow/common/platform.tcl)

$(BANK)/grt.odb: $(BANK)/grt.hash
	SDC=$(BANK_SDC) $(OPENROAD_RUN) -log $(BANK)/grt.log flow/tsu_bank/grt.tcl
	cat $(BANK)/grt.rpt

$(BANK)/drt.hash: $(BANK)/grt.odb FORCE
	$(call input_hash,$@,$< flow/tsu_bank/drt.tcl $(BANK_SETTINGS) flow/common/platform.tcl)

$(BANK)/drt.odb: $(BANK)/drt.hash
	$(OPENROAD_RUN) -log $(BANK)/drt.log flow/tsu_bank/drt.tcl

$(BANK)/filled.hash: $(BANK)/drt.odb FORCE
	$(call input_hash,$@,$< flow/tsu_bank/finish.tcl $(BANK_SETTINGS) flow/common/platform.tcl)

$(BANK)/filled.odb: $(BANK)/filled.hash
	$(OPENROAD_RUN) -log $(BANK)/finish.log flow/tsu_bank/finish.tcl
	cat $(BANK)/finish.rpt

# ECO
# Same-footprint threshold swaps on the routed, filled database for the last
# slew, setup and hold misses, after an extraction in a session of its own.
$(BANK)/final.hash: $(BANK)/filled.odb FORCE
	$(call input_hash,$@,$< $(BANK_SDC) flow/tsu_bank/eco.tcl flow/tsu_bank/clock_tree.tcl flow/common/extraction.tcl \
	  flow/common/corners.tcl $(BANK_SETTINGS) flow/common/platform.tcl)

$(BANK)/final.odb: $(BANK)/final.hash
	SDC=$(BANK_SDC) ECO_STEP=extract $(OPENROAD_RUN) -log $(BANK)/eco_extract.log flow/tsu_bank/eco.tcl
	SDC=$(BANK_SDC) $(OPENROAD_RUN) -log $(BANK)/eco.log flow/tsu_bank/eco.tcl
	cat $(BANK)/eco.rpt | head -6

$(BANK)/final.def $(BANK)/final.v: $(BANK)/final.odb

# The SRAM has no layout in the kit and stays an empty cell. The stream
# follows the database, since make does not see the DEF that the finish
# stage rewrites beside it.
$(BANK)/final.gds: $(BANK)/final.odb flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py $(BANK)/final.def $@ tsu_bank 'fakeram7_.*' > $(BANK)/stream.log
	cat $(BANK)/stream.log

# PARTITION VIEWS
# LEF, netlist and a Liberty model for each corner, each corner in a session
# of its own. The early views come from the placed database, the hand-off
# views from the final one; a stamp tells which database the views in the
# folder came from.
VIEW_CORNERS := SS TT FF

define write_views
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/*.stamp
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner DATABASE=$(1) CLOCK_TREE_BUILT=$(2) VIEWS_DIR=$(VIEWS) SDC=$(BANK_SDC) \
	    $(OPENROAD_RUN) -log $(VIEWS)/views_$$corner.log flow/tsu_bank/views.tcl || exit 1; \
	done
	cat $(VIEWS)/tsu_bank_*.rpt
endef

$(VIEWS)/placed.hash: $(BANK)/placed.odb FORCE
	@mkdir -p $(VIEWS)
	$(call input_hash,$@,$< $(BANK_SDC) flow/tsu_bank/views.tcl flow/tsu_bank/view_checks.tcl flow/tsu_bank/clock_tree.tcl flow/common/extraction.tcl $(BANK_SETTINGS) flow/common/platform.tcl)

$(VIEWS)/placed.stamp: $(VIEWS)/placed.hash
	$(call write_views,$(BANK)/placed.odb,0)
	touch $@

$(VIEWS)/final.hash: $(BANK)/final.odb FORCE
	@mkdir -p $(VIEWS)
	$(call input_hash,$@,$< $(BANK_SDC) flow/tsu_bank/views.tcl flow/tsu_bank/view_checks.tcl flow/tsu_bank/clock_tree.tcl flow/common/extraction.tcl $(BANK_SETTINGS) flow/common/platform.tcl)

$(VIEWS)/final.stamp: $(VIEWS)/final.hash
	$(call write_views,$(BANK)/final.odb,1)
	touch $@

# TOP FLOORPLAN, GRID AND PLACEMENT
# The top reads the partition views named by TOP_VIEWS, by default the ones
# that the partition rules write. Thread counts are fixed so that runs repeat.
TOP_THREADS := 6
TOP_VIEWS ?= $(VIEWS)
TOP_SDC := constraints/tsu_func.sdc
TOP_SETUP := flow/tsu/setup.tcl flow/tsu/inputs.tcl flow/tsu/geometry.tcl $(FLOW_COMMON)
TOP_RUN = NUM_THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP) BANK_LEF=$(TOP_VIEWS)/tsu_bank.lef \
  BANK_LIB_SS=$(TOP_VIEWS)/tsu_bank_ss.lib QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -exit

# The top's stages read the partition's views: when they are the flow's own,
# the views are brought up to date before any stage hashes them, so that a
# change of the view scripts alone reaches the top.
ifeq ($(TOP_VIEWS),$(VIEWS))
$(TOP)/floorplan.hash $(TOP)/place.hash $(TOP)/cts.hash $(TOP)/grt.hash $(TOP)/final.hash $(TOP)/r1.hash: $(VIEWS)/final.stamp
endif

floorplan-top: $(TOP)/floorplan.odb
pdn-top: $(TOP)/pdn.odb
place-top: $(TOP)/place.odb
r1-top: $(TOP)/r1.stamp
r7-top: $(TOP)/ir.stamp
abstract-top: $(TOP)/tsu.lef
r8-top: $(TOP)/r8.stamp

$(TOP)/floorplan.hash: $(TOP)/synth.v FORCE
	$(call input_hash,$@,$< $(TOP_VIEWS)/tsu_bank.lef flow/tsu/floorplan.tcl $(TOP_SETUP))

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(TOP_RUN) -log $(TOP)/floorplan.log flow/tsu/floorplan.tcl
	cat $(TOP)/floorplan.rpt

$(TOP)/pdn.hash: $(TOP)/floorplan.odb FORCE
	$(call input_hash,$@,$< flow/tsu/pdn.tcl $(TOP_SETUP))

$(TOP)/pdn.odb: $(TOP)/pdn.hash
	$(TOP_RUN) -log $(TOP)/pdn.log flow/tsu/pdn.tcl
	cat $(TOP)/pdn.rpt

$(TOP)/place.hash: $(TOP)/pdn.odb FORCE
	$(call input_hash,$@,$< $(TOP_VIEWS)/tsu_bank_ss.lib $(TOP_SDC) flow/tsu/place.tcl flow/tsu/padding.tcl flow/common/scan.tcl $(TOP_SETUP))

$(TOP)/place.odb: $(TOP)/place.hash
	SDC=$(TOP_SDC) $(TOP_RUN) -log $(TOP)/place.log flow/tsu/place.tcl
	cat $(TOP)/place.rpt

# TOP CLOCK TREE, ROUTING AND STREAM
# Stages with both corners read the partition's slow and fast views.
TOP_TIMING := flow/tsu/corners.tcl flow/tsu/inputs.tcl flow/common/corners.tcl flow/tsu/clock_balance.tcl flow/tsu/clock_trunk.tcl \
  flow/tsu_bank/clock_tree.tcl flow/tsu_bank/timing_report.tcl

cts-top: $(TOP)/cts.odb
grt-top: $(TOP)/grt.odb
drt-top: $(TOP)/drt.odb
final-top: $(TOP)/final.odb
closed-top: $(TOP)/closed.odb
gds-top: $(TOP)/closed.gds

$(TOP)/cts.hash: $(TOP)/place.odb FORCE
	$(call input_hash,$@,$< $(TOP_VIEWS)/tsu_bank_ss.lib $(TOP_VIEWS)/tsu_bank_ff.lib $(TOP_SDC) flow/tsu/cts.tcl flow/tsu/padding.tcl $(TOP_TIMING) $(TOP_SETUP))

$(TOP)/cts.odb: $(TOP)/cts.hash
	SDC=$(TOP_SDC) BANK_LIB_FF=$(TOP_VIEWS)/tsu_bank_ff.lib $(TOP_RUN) -log $(TOP)/cts.log flow/tsu/cts.tcl
	cat $(TOP)/cts.rpt

$(TOP)/grt.hash: $(TOP)/cts.odb FORCE
	$(call input_hash,$@,$< $(TOP_VIEWS)/tsu_bank_ss.lib $(TOP_VIEWS)/tsu_bank_ff.lib $(TOP_SDC) flow/tsu/grt.tcl flow/tsu/crossing.tcl flow/tsu/padding.tcl $(TOP_TIMING) $(TOP_SETUP))

$(TOP)/grt.odb: $(TOP)/grt.hash
	SDC=$(TOP_SDC) BANK_LIB_FF=$(TOP_VIEWS)/tsu_bank_ff.lib $(TOP_RUN) -log $(TOP)/grt.log flow/tsu/grt.tcl
	cat $(TOP)/grt.rpt

$(TOP)/drt.hash: $(TOP)/grt.odb FORCE
	$(call input_hash,$@,$< flow/tsu/drt.tcl flow/tsu/inputs.tcl flow/common/platform.tcl)

# Detailed routing and the ECO stage, whose route takes most of its time,
# use most of the machine, at a thread count of their own that their
# prerequisites do not inherit.
TOP_ROUTE_THREADS := 14
$(TOP)/drt.odb: private TOP_THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/drt.odb: $(TOP)/drt.hash
	$(TOP_RUN) -log $(TOP)/drt.log flow/tsu/drt.tcl

$(TOP)/filled.hash: $(TOP)/drt.odb FORCE
	$(call input_hash,$@,$< flow/tsu/finish.tcl flow/tsu/inputs.tcl flow/common/platform.tcl)

$(TOP)/filled.odb: $(TOP)/filled.hash
	$(TOP_RUN) -log $(TOP)/finish.log flow/tsu/finish.tcl
	cat $(TOP)/finish.rpt

# ECO
# As in the partition, the last slew, setup and hold misses are taken by
# threshold swaps that change no wire.
$(TOP)/final.hash: $(TOP)/filled.odb FORCE
	$(call input_hash,$@,$< $(TOP_VIEWS)/tsu_bank_ss.lib $(TOP_VIEWS)/tsu_bank_ff.lib $(TOP_SDC) flow/tsu/eco.tcl \
	  flow/common/eco_swaps.tcl flow/tsu/eco_repairs.tcl flow/common/extraction.tcl $(TOP_TIMING) $(TOP_SETUP))

$(TOP)/final.odb: private TOP_THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/final.odb: $(TOP)/final.hash
	SDC=$(TOP_SDC) BANK_LIB_FF=$(TOP_VIEWS)/tsu_bank_ff.lib ECO_STEP=extract $(TOP_RUN) -log $(TOP)/eco_extract.log flow/tsu/eco.tcl
	SDC=$(TOP_SDC) BANK_LIB_FF=$(TOP_VIEWS)/tsu_bank_ff.lib $(TOP_RUN) -log $(TOP)/eco.log flow/tsu/eco.tcl
	cat $(TOP)/eco.rpt | head -12

$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb

# CLOSING STAGE
# The misses that the ECO stage leaves, taken on its routed database by
# rules of their own (see flow/tsu/close.tcl): the closed database is the
# one that sign-off reads.
$(TOP)/closed.hash: $(TOP)/final.odb FORCE
	$(call input_hash,$@,$< $(TOP)/eco_drc.rpt $(TOP_VIEWS)/tsu_bank_ss.lib $(TOP_VIEWS)/tsu_bank_ff.lib $(TOP_SDC) \
	  flow/tsu/close.tcl flow/tsu/eco_repairs.tcl flow/common/eco_swaps.tcl flow/common/extraction.tcl $(TOP_TIMING) $(TOP_SETUP))

$(TOP)/closed.odb: private TOP_THREADS := $(TOP_ROUTE_THREADS)
$(TOP)/closed.odb: $(TOP)/closed.hash
	SDC=$(TOP_SDC) BANK_LIB_FF=$(TOP_VIEWS)/tsu_bank_ff.lib CLOSE_STEP=extract $(TOP_RUN) -log $(TOP)/close_extract.log flow/tsu/close.tcl
	SDC=$(TOP_SDC) BANK_LIB_FF=$(TOP_VIEWS)/tsu_bank_ff.lib $(TOP_RUN) -log $(TOP)/close.log flow/tsu/close.tcl
	head -16 $(TOP)/close.rpt

$(TOP)/closed.def $(TOP)/closed.v: $(TOP)/closed.odb

# The partitions come from their own stream; the SRAMs stay empty cells.
$(TOP)/closed.gds: $(TOP)/closed.odb $(BANK)/final.gds flow/common/stream.py
	$(PYTHON_EXE) flow/common/stream.py $(TOP)/closed.def $@ tsu 'fakeram7_.*' \
	  --block tsu_bank $(TOP_VIEWS)/tsu_bank.lef $(BANK)/final.gds > $(TOP)/stream.log
	cat $(TOP)/stream.log

# TOP FLOORPLAN CHECKS
# R1 (global route and tracks at each cut) and R7 (static drop of the top
# grid) fail their rule when the floorplan misses its limit. The stamp is
# written only on a pass; the databases and reports stay for inspection.
$(TOP)/r1.hash: $(TOP)/place.odb FORCE
	$(call input_hash,$@,$< $(TOP_VIEWS)/tsu_bank_ss.lib $(TOP_SDC) flow/tsu/grt_check.tcl $(TOP_SETUP))

# Rip-up rounds are bounded, so that a floorplan that cannot be routed still
# gives its table (about 15 minutes at 10 rounds).
R1_ROUNDS := 10

$(TOP)/r1.stamp: $(TOP)/r1.hash
	SDC=$(TOP_SDC) CONGESTION_ROUNDS=$(R1_ROUNDS) $(TOP_RUN) -log $(TOP)/r1.log flow/tsu/grt_check.tcl || { cat $(TOP)/r1.rpt; exit 1; }
	cat $(TOP)/r1.rpt
	touch $@

$(TOP)/ir.hash: $(TOP)/place.odb FORCE
	$(call input_hash,$@,$< $(BANK)/place.rpt flow/tsu/ir_estimate.tcl $(TOP_SETUP))

$(TOP)/ir.stamp: $(TOP)/ir.hash
	$(TOP_RUN) -log $(TOP)/ir.log flow/tsu/ir_estimate.tcl || { cat $(TOP)/ir.rpt; exit 1; }
	cat $(TOP)/ir.rpt
	touch $@

# The estimate must fail on the placed top with its M8 mesh thinned to one
# strap of each net in eight.
test-r7-top: $(TOP)/place.odb
	mkdir -p $(TOP)/sparse_mesh
	DATABASE=$< DAMAGED=$(TOP)/sparse_mesh/place.odb $(OPENROAD_RUN) tests/cases/ir_estimate/sparse_mesh.tcl
	@if NUM_THREADS=$(TOP_THREADS) BUILD_DIR=$(TOP)/sparse_mesh $(OPENROAD) -no_init -no_splash -exit \
	  -log $(TOP)/sparse_mesh/ir.log flow/tsu/ir_estimate.tcl > /dev/null 2>&1; then \
	  cat $(TOP)/sparse_mesh/ir.rpt; echo "drop estimate passed a thinned mesh"; exit 1; fi
	grep '^verdict FAIL' $(TOP)/sparse_mesh/ir.rpt

# TOP ABSTRACT
# Until the top is routed, the abstract comes from its placement.
TOP_ABSTRACT_SOURCE ?= $(TOP)/place.odb

$(TOP)/abstract.hash: $(TOP_ABSTRACT_SOURCE) FORCE
	$(call input_hash,$@,$< flow/tsu/abstract.tcl $(TOP_SETUP))

$(TOP)/tsu.lef $(TOP)/tsu_stock.lef &: $(TOP)/abstract.hash
	ABSTRACT_DATABASE=$(TOP_ABSTRACT_SOURCE) $(TOP_RUN) -log $(TOP)/abstract.log flow/tsu/abstract.tcl

# The check must pass on the abstract cut back to the L and fail on the stock
# one, which blocks the notch.
TOP_CHECK_RUN = NUM_THREADS=$(TOP_THREADS) $(OPENROAD) -no_init -no_splash -exit

$(TOP)/r8.stamp: $(TOP)/tsu.lef $(TOP)/tsu_stock.lef $(TOP)/floorplan.odb flow/tsu/lef_notch_check.tcl
	UNIT_LEF=$(TOP)/tsu.lef BUILD_DIR=$(TOP) $(TOP_CHECK_RUN) flow/tsu/lef_notch_check.tcl > $(TOP)/r8.log
	cat $(TOP)/r8.log
	@if UNIT_LEF=$(TOP)/tsu_stock.lef BUILD_DIR=$(TOP) $(TOP_CHECK_RUN) flow/tsu/lef_notch_check.tcl \
	  > $(TOP)/r8_stock.log 2>&1; then \
	  cat $(TOP)/r8_stock.log; echo "notch check passed the stock abstract"; exit 1; fi
	grep 'overlaps [1-9]' $(TOP)/r8_stock.log
	touch $@

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(BANK)/placed.odb
	DATABASE=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must fail on a placed database with one re-driven pin moved off
# its partner's coordinate.
test-check-floorplan: $(BANK)/placed.odb
	DATABASE=$< DAMAGED=$(BANK)/damaged_pin.odb $(OPENROAD_RUN) tests/cases/check_floorplan/move_pin.tcl
	@if DATABASE=$(BANK)/damaged_pin.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(BANK)/damaged_pin.check; then \
	  cat $(BANK)/damaged_pin.check; echo "check passed a damaged database"; exit 1; fi
	grep '^FAIL pins' $(BANK)/damaged_pin.check

# Global placement must fail on an SDC that names a port the partition lacks,
# and its checks on each kind of damage to the placed partition.
GPL_DAMAGES := unconstrained outside orientation overlap supply

test-global-place-checks: $(BANK)/pdn.odb $(BANK)/global_place.odb
	@if SDC=tests/cases/global_place/unmatched_port.sdc STAGE_OUT=$(BANK)/unmatched_port \
	  $(OPENROAD_RUN) -log $(BANK)/unmatched_port.log flow/tsu_bank/global_place.tcl > /dev/null; then \
	  echo "global placement passed an SDC with an unmatched port"; exit 1; fi
	grep '^sdc_unmatched_objects [1-9]' $(BANK)/unmatched_port.rpt
	DAMAGE=none SDC=$(BANK_SDC) $(OPENROAD_RUN) tests/cases/global_place/check_damaged.tcl > $(BANK)/damage_none.log
	@for damage in $(GPL_DAMAGES); do \
	  if DAMAGE=$$damage SDC=$(BANK_SDC) $(OPENROAD_RUN) tests/cases/global_place/check_damaged.tcl \
	    > $(BANK)/damage_$$damage.log 2>&1; then \
	    echo "global placement checks passed damage $$damage"; exit 1; fi; \
	  grep -E '^(unconstrained_endpoints|illegal_macros|unconnected_supply_pins) [1-9]' $(BANK)/damage_$$damage.log \
	    | sed "s/^/$$damage: /"; \
	done

# CLEAN
clean-bank:
	rm -rf $(BANK)

clean-synth-top:
	rm -rf $(SYNTH_TOP) $(TOP)/synth.v

# The top's netlist stays: clean-synth-top removes it.
clean-top:
	find $(TOP) -mindepth 1 -maxdepth 1 ! -name synth.v -exec rm -rf {} +

clean: clean-bank clean-synth-top clean-top
include scripts/checks.mk
include scripts/scan_shift_top.mk
include scripts/design_checks.mk
include scripts/flat_timing.mk
include scripts/power_phases.mk
include scripts/bist_final.mk

# SIGN-OFF OF THE PARTITION
# The partition from RTL to GDS, the sign-off command on it and the
# project's own simulations, all run before the target fails on any of them.
# The top's routing stages are not written yet.
signoff-bank: $(BANK)/final.gds $(VIEWS)/final.stamp
	status=0; \
	signoff run signoff/tsu_bank.toml -j $(NUM_THREADS) --out build/signoff/tsu_bank || status=1; \
	$(MAKE) -k scan-shift-bank four-state four-state-netlist design-checks-bank || status=1; \
	exit $$status

# The whole unit: the partition first, since the top's run reads its verdict,
# then the top and the checks that need both levels' final netlists and the
# parasitics that sign-off extracted.
SIGNOFF_TOP_JOBS := 14

signoff: signoff-bank $(TOP)/closed.gds
	status=0; \
	signoff run signoff/tsu.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/tsu || status=1; \
	$(MAKE) -k scan-shift-top design-checks-top flat-timing power-phases sram-enables || status=1; \
	$(MAKE) four-state-netlist FOUR_STATE_TOP_NETLIST=$(SCAN_TOP_NETLIST) || status=1; \
	exit $$status

# PICTURES FOR THE RUN RECORDS
# Written from the routed partition and top, then made smaller for the
# repository by ImageMagick.
pictures: $(BANK)/final.odb $(TOP)/closed.odb
	DATABASE=$(BANK)/final.odb PICTURE=$(BANK)/final.png RESOLUTION=0.06 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(BANK)/picture.log 2>&1
	convert $(BANK)/final.png -resize 700x -colors 64 runs/partition_routed.png
	DATABASE=$(TOP)/closed.odb PICTURE=$(TOP)/closed.png RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1
	convert $(TOP)/closed.png -resize 700x -colors 64 runs/top_routed.png

# The top band's spine end after global route, cells only (runs/top_closure.rst:
# run 10). BAND_DATABASE names another run's global route database.
BAND_DATABASE ?= $(TOP)/grt.odb
BAND_PICTURE ?= runs/top_band_run10.png
band-picture: $(BAND_DATABASE)
	DATABASE=$(BAND_DATABASE) PICTURE=$(TOP)/band.png RESOLUTION=0.06 AREA="140 270 262 319.4" CELLS_ONLY=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(TOP)/band_picture.log 2>&1
	convert $(TOP)/band.png -resize 900x -colors 32 $(BAND_PICTURE)

include scripts/chain_run.mk
include scripts/handoff.mk
