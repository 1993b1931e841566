-include model/model.mk
-include tb/tb.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

FLOW := build/flow
BANK := $(FLOW)/tlb_bank
TOP := $(FLOW)/tarpon_tlb
LEVELS := tlb_bank tarpon_tlb

# RTL
# The top reads every file under rtl/, the package first; the bank reads its own part.
RTL_FILES := rtl/tarpon_pkg.sv $(filter-out rtl/tarpon_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/*/*.sv rtl/*/*/*.sv)))
SOURCES_tarpon_tlb := $(RTL_FILES)
SOURCES_tlb_bank := rtl/tarpon_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/bank/*.sv)) rtl/tlb_bank.sv

.PHONY: all place bank-abstract checks early FORCE route-probe-tlb_bank route-probe-tarpon_tlb
.SECONDARY:
all: place

# CONTENT SUMS
# A stage runs again when the contents of its inputs change, not their dates: the sum file
# is rewritten only when the sum differs, and the stage depends on the sum file alone.
define refresh_sum
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D)/$(@F) changed"; fi
endef

FLOW_COMMON := flow/load.tcl flow/settings/kit.tcl $(TOOL_FILES)

# SYNTHESIS
.SECONDEXPANSION:
$(FLOW)/%/sums/synth: $$(SOURCES_$$*) constraints/%_func.sdc flow/settings/kit.tcl $(TOOL_FILES) FORCE
	$(refresh_sum)

$(FLOW)/%/1_synth.v: $(FLOW)/%/sums/synth
	@mkdir -p $(@D)/logs
	RTL_FILES="$(SOURCES_$*)" SDC_FILE=constraints/$*_func.sdc BLACKBOXES="$(BLACKBOXES)" \
	  BOX_LIBS="$(BOX_LIBS)" $(SYNTH_RUN) $* $(@D) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(@D)/logs/synth.log

# The top sees each bank as a black box with the placed bank's timing view.
$(TOP)/1_synth.v: BLACKBOXES := tlb_bank
$(TOP)/1_synth.v: BOX_LIBS := $(BANK)/tlb_bank_SS.lib
$(TOP)/sums/synth: $(BANK)/tlb_bank_SS.lib

# LAYOUT STAGES
# $(call layout_stage,SCRIPT): one session of the router's tool on one stage script.
define layout_stage
@mkdir -p $(@D)/logs
LEVEL=$* FLOW_DIR=$(@D) $(PNR_RUN) -log $(@D)/logs/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -30 $(@D)/logs/$(1).log; exit 1; }
endef

LEVEL_FILES = flow/settings/$*.tcl constraints/$*_func.sdc $(FLOW_COMMON)

$(FLOW)/%/sums/floorplan: $(FLOW)/%/1_synth.v flow/floorplan.tcl flow/floorplan/%.tcl flow/pins.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/2_floorplan.odb: $(FLOW)/%/sums/floorplan
	$(call layout_stage,floorplan)

$(FLOW)/%/sums/grid: $(FLOW)/%/2_floorplan.odb flow/grid.tcl flow/grid/%.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/3_grid.odb: $(FLOW)/%/sums/grid
	$(call layout_stage,grid)

$(FLOW)/%/sums/scan: $(FLOW)/%/3_grid.odb flow/scan.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/4_scan.odb: $(FLOW)/%/sums/scan
	$(call layout_stage,scan)

$(FLOW)/%/sums/place: $(FLOW)/%/4_scan.odb flow/place.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/5_place.odb: $(FLOW)/%/sums/place
	$(call layout_stage,place)

# The top reads the bank's abstract from its floorplan on, and its timing view when placed.
$(TOP)/sums/floorplan: $(BANK)/tlb_bank.lef
$(TOP)/sums/place: $(BANK)/tlb_bank_SS.lib

# BANK ABSTRACT
# The LEF follows the bank's pins and grid; each timing view is written in a session of its own
# corner, from the placed bank.
$(BANK)/sums/abstract_lef: $(BANK)/3_grid.odb flow/abstract.tcl $(FLOW_COMMON) flow/settings/tlb_bank.tcl FORCE
	$(refresh_sum)
$(BANK)/tlb_bank.lef: $(BANK)/sums/abstract_lef
	@mkdir -p $(@D)/logs
	LEVEL=tlb_bank FLOW_DIR=$(BANK) VIEW=lef FROM_STAGE=3_grid $(PNR_RUN) -log $(BANK)/logs/abstract_lef.log flow/abstract.tcl > /dev/null

$(BANK)/sums/abstract_%: $(BANK)/5_place.odb flow/abstract.tcl constraints/tlb_bank_func.sdc $(FLOW_COMMON) flow/settings/tlb_bank.tcl FORCE
	$(refresh_sum)
$(BANK)/tlb_bank_%.lib: $(BANK)/sums/abstract_%
	@mkdir -p $(@D)/logs
	LEVEL=tlb_bank FLOW_DIR=$(BANK) VIEW=lib CORNER=$* FROM_STAGE=5_place $(PNR_RUN) -log $(BANK)/logs/abstract_$*.log flow/abstract.tcl > /dev/null

# TARGETS
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-grid $(level)-scan $(level)-place)
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(FLOW)/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(FLOW)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grid: $(FLOW)/$(level)/3_grid.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan: $(FLOW)/$(level)/4_scan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(FLOW)/$(level)/5_place.odb))

place: tlb_bank-place tarpon_tlb-place
bank-abstract: $(BANK)/tlb_bank.lef $(BANK)/tlb_bank_SS.lib $(BANK)/tlb_bank_TT.lib $(BANK)/tlb_bank_FF.lib

# LAYOUT CHECKS
# The project's own checks of the placed levels against the specification's targets. Every
# check runs, and make fails if any of them failed.
CHECKS_tlb_bank := utilization slvt_share channel_widths floorplan_check
CHECKS_tarpon_tlb := slvt_share channel_widths floorplan_check

checks: check-tlb_bank check-tarpon_tlb
check-%: $(FLOW)/%/5_place.odb
	@status=0; for check in $(CHECKS_$*); do \
	  LEVEL=$* DEF=$(FLOW)/$*/5_place.def $(CHECK_RUN) scripts/$$check.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|note|Error)' || status=1; \
	done; exit $$status

# ROUTE PROBE
# A global route of each placed level; it fails where the wires can't fit.
route-probe-%: $(FLOW)/%/5_place.odb
	LEVEL=$* FLOW_DIR=$(FLOW)/$* $(PNR_RUN) -log $(FLOW)/$*/logs/route_probe.log flow/route_probe.tcl > /dev/null \
	  || { tail -8 $(FLOW)/$*/logs/route_probe.log; exit 1; }

# EARLY SIGN-OFF
# Constraints and taps of each placed level, in every mode and corner.
early: $(BANK)/5_place.odb $(TOP)/5_place.odb bank-abstract
	signoff run signoff/tlb_bank.toml --early $(BANK)/5_place.def
	signoff run signoff/tarpon_tlb.toml --early $(TOP)/5_place.def

# PICTURE
# Drawn large enough to show the standard cells, then scaled down for the documents.
doc/layout_top.png: $(TOP)/5_place.odb flow/picture.tcl
	LEVEL=tarpon_tlb PICTURE_DEF=$(TOP)/5_place.def PICTURE=$(TOP)/layout_top.png $(VIEW_RUN) flow/picture.tcl \
	  > $(TOP)/logs/picture.log 2>&1
	magick $(TOP)/layout_top.png -resize 700x -colors 32 $@

FORCE:
