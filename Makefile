-include model/model.mk
-include tb/tb.mk
include tools/tools.mk
include tools/sim.mk
include tools/hooks.mk
include tools/equiv.mk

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

.PHONY: all place route views bank-abstract checks early ci-flow FORCE route-probe-tlb_bank route-probe-tarpon_tlb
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
	RTL_FILES="$(SOURCES_$*)" SDC_FILE=constraints/$*_func.sdc BLACKBOXES="$(BLACKBOXES_$*)" \
	  BOX_LIBS="$(BOX_LIBS_$*)" $(SYNTH_RUN) $* $(@D) > $(@D)/logs/synth.log 2>&1 \
	  || { tail -20 $(@D)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(@D)/logs/synth.log

# The top sees each bank as a black box with the routed bank's timing view. These are set by
# level, not on the target, because a target's variables would pass on to the bank's own
# synthesis, which the top's waits for.
BLACKBOXES_tarpon_tlb := tlb_bank
BOX_LIBS_tarpon_tlb := $(BANK)/tlb_bank_SS.lib
$(TOP)/sums/synth: $(BANK)/tlb_bank_SS.lib

# LAYOUT STAGES
# $(call layout_stage,SCRIPT[,VARIABLES]): one session of the router's tool on one stage script. The wall
# time of each stage goes into logs/times.txt.
STAGE_TAG = $(if $(2),:$(lastword $(subst =, ,$(2))))
define layout_stage
@mkdir -p $(@D)/logs
@start=$$(date +%s); \
$(2) LEVEL=$* FLOW_DIR=$(@D) $(PNR_RUN) -log $(@D)/logs/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -30 $(@D)/logs/$(1).log; exit 1; }; \
sed -i '/^$(1)$(STAGE_TAG) /d' $(@D)/logs/times.txt 2>/dev/null; echo "$(1)$(STAGE_TAG) $$(( $$(date +%s) - start ))" >> $(@D)/logs/times.txt
endef

LEVEL_FILES = flow/settings/$*.tcl constraints/$*_func.sdc $(FLOW_COMMON) $(LEVEL_VIEWS_$*)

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

$(FLOW)/%/sums/global_place: $(FLOW)/%/4_scan.odb flow/global_place.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/5_1_global.odb: $(FLOW)/%/sums/global_place
	$(call layout_stage,global_place)

# The chains are stitched by location once the flops have their global places.
$(FLOW)/%/sums/stitch: $(FLOW)/%/5_1_global.odb flow/stitch.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/5_2_stitch.odb: $(FLOW)/%/sums/stitch
	$(call layout_stage,stitch)

$(FLOW)/%/sums/place: $(FLOW)/%/5_2_stitch.odb flow/place.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/5_place.odb: $(FLOW)/%/sums/place
	$(call layout_stage,place)

$(FLOW)/%/sums/cts: $(FLOW)/%/5_place.odb flow/cts.tcl flow/cts/%.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/6_cts.odb: $(FLOW)/%/sums/cts
	$(call layout_stage,cts)

$(FLOW)/%/sums/global_route: $(FLOW)/%/6_cts.odb flow/global_route.tcl flow/hold.tcl $$(LEVEL_FILES) $$(wildcard $(PNR_HOOKS)/$$*_global_route.tcl) FORCE
	$(refresh_sum)
$(FLOW)/%/7_groute.odb: $(FLOW)/%/sums/global_route
	$(call layout_stage,global_route)

$(FLOW)/%/sums/route: $(FLOW)/%/7_groute.odb flow/route.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/8_route.odb: $(FLOW)/%/sums/route
	$(call layout_stage,route)

# The routed level is extracted in one session and repaired, where it misses, in the next; a
# second round takes what the first one's new cells and wires left, and a last one mends only
# the hold and slew misses that the second round's routing left.
$(FLOW)/%/sums/eco: $(FLOW)/%/8_route.odb flow/extract.tcl flow/eco.tcl flow/hold.tcl $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/8_1_eco.odb: $(FLOW)/%/sums/eco
	$(call layout_stage,extract,STAGE=8_route)
	$(call layout_stage,eco,STAGE=8_route)
	$(call layout_stage,extract,STAGE=8_1_eco)
	$(call layout_stage,eco,STAGE=8_1_eco)
	$(call layout_stage,extract,STAGE=8_1_eco)
	$(call layout_stage,eco,STAGE=8_1_eco ROUND=last)

$(FLOW)/%/sums/final: $(FLOW)/%/8_1_eco.odb flow/final.tcl constraints/%_shift.sdc $$(LEVEL_FILES) FORCE
	$(refresh_sum)
$(FLOW)/%/9_final.odb: $(FLOW)/%/sums/final
	$(call layout_stage,final)

# GDS
# The platform's layer map, the kit's cell layouts, and at the top the bank's own GDS. The
# SRAMs have no layout. KLayout takes a relative LEF path from the DEF's folder, so every path
# it gets is absolute.
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_128x64.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
BLOCK_GDS_tlb_bank :=
BLOCK_GDS_tarpon_tlb := $(BANK)/9_final.gds
BLOCK_LEFS_tarpon_tlb := $(BANK)/tlb_bank.lef

$(FLOW)/%/sums/gds: $(FLOW)/%/9_final.odb flow/stream.py $$(BLOCK_GDS_$$*) $$(BLOCK_LEFS_$$*) FORCE
	$(refresh_sum)
$(FLOW)/%/9_final.gds: $(FLOW)/%/sums/gds
	@start=$$(date +%s); \
	$(STREAM_RUN) flow/stream.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(@D)/9_final.def \
	  -rd top=$* -rd lefs="$(STREAM_LEFS) $(abspath $(BLOCK_LEFS_$*))" -rd cell_gds="$(CELL_GDS)" \
	  -rd block_gds="$(abspath $(BLOCK_GDS_$*))" -rd empty_cells='fakeram.*' -rd out=$@ > $(@D)/logs/stream.log 2>&1 \
	  || { tail -20 $(@D)/logs/stream.log; rm -f $@; exit 1; }; \
	sed -i '/^stream /d' $(@D)/logs/times.txt; echo "stream $$(( $$(date +%s) - start ))" >> $(@D)/logs/times.txt

# The top reads the bank's abstract from its floorplan on; its synthesis, placement and timing
# read the bank's views.
LEVEL_VIEWS_tarpon_tlb := $(BANK)/tlb_bank.lef $(BANK)/tlb_bank_SS.lib $(BANK)/tlb_bank_TT.lib $(BANK)/tlb_bank_FF.lib

# ABSTRACTS
# Written from each routed level with its extracted parasitics: the LEF (at the bank, with the
# pin order that the top owns) and each timing view in a session of its own corner. The top
# reads the bank's.
define abstract_rules
$(FLOW)/$(1)/sums/abstract_lef: $(FLOW)/$(1)/9_final.odb flow/abstract.tcl $(FLOW_COMMON) flow/settings/$(1).tcl FORCE
	$$(refresh_sum)
$(FLOW)/$(1)/$(1).lef: $(FLOW)/$(1)/sums/abstract_lef
	LEVEL=$(1) FLOW_DIR=$(FLOW)/$(1) VIEW=lef $$(PNR_RUN) -log $(FLOW)/$(1)/logs/abstract_lef.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(FLOW)/$(1)/logs/abstract_lef.log; exit 1; }
$(FLOW)/$(1)/sums/abstract_%: $(FLOW)/$(1)/9_final.odb flow/abstract.tcl constraints/$(1)_func.sdc $(FLOW_COMMON) flow/settings/$(1).tcl FORCE
	$$(refresh_sum)
$(FLOW)/$(1)/$(1)_%.lib: $(FLOW)/$(1)/sums/abstract_%
	LEVEL=$(1) FLOW_DIR=$(FLOW)/$(1) VIEW=lib CORNER=$$* $$(PNR_RUN) -log $(FLOW)/$(1)/logs/abstract_$$*.log flow/abstract.tcl > /dev/null \
	  || { tail -20 $(FLOW)/$(1)/logs/abstract_$$*.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# TARGETS
STAGES := synth floorplan grid scan global stitch place cts groute route eco final gds
STAGE_FILE_synth := 1_synth.v
STAGE_FILE_floorplan := 2_floorplan.odb
STAGE_FILE_grid := 3_grid.odb
STAGE_FILE_scan := 4_scan.odb
STAGE_FILE_global := 5_1_global.odb
STAGE_FILE_stitch := 5_2_stitch.odb
STAGE_FILE_place := 5_place.odb
STAGE_FILE_cts := 6_cts.odb
STAGE_FILE_groute := 7_groute.odb
STAGE_FILE_route := 8_route.odb
STAGE_FILE_eco := 8_1_eco.odb
STAGE_FILE_final := 9_final.odb
STAGE_FILE_gds := 9_final.gds
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage)))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(level)-$(stage): $(FLOW)/$(level)/$(STAGE_FILE_$(stage)))))

place: tlb_bank-place tarpon_tlb-place
route: tlb_bank-gds tarpon_tlb-gds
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
$(addprefix route-probe-,$(LEVELS)): route-probe-%: $(FLOW)/%/5_place.odb
	LEVEL=$* FLOW_DIR=$(FLOW)/$* $(PNR_RUN) -log $(FLOW)/$*/logs/route_probe.log flow/route_probe.tcl > /dev/null \
	  || { tail -8 $(FLOW)/$*/logs/route_probe.log; exit 1; }

# EARLY SIGN-OFF
# Constraints and taps of each placed level, in every mode and corner.
early: $(BANK)/5_place.odb $(TOP)/5_place.odb bank-abstract
	signoff run signoff/tlb_bank.toml --early $(BANK)/5_place.def
	signoff run signoff/tarpon_tlb.toml --early $(TOP)/5_place.def

# PICTURE
# Drawn large enough to show the standard cells, then scaled down for the documents.
doc/layout_top.png: $(TOP)/9_final.odb flow/picture.tcl
	LEVEL=tarpon_tlb PICTURE_DEF=$(TOP)/9_final.def PICTURE=$(TOP)/layout_top.png $(VIEW_RUN) flow/picture.tcl \
	  > $(TOP)/logs/picture.log 2>&1
	magick $(TOP)/layout_top.png -resize 700x -colors 32 $@

FORCE:

# SCAN SHIFT SIMULATION
# A pattern through every chain of each routed netlist at the tester's 4 ns, with the kit's
# cell models renamed for the two Vt flavours in use.
SCAN := build/scan
CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
SCAN_NETLISTS_tlb_bank := $(BANK)/9_final.v
SCAN_NETLISTS_tarpon_tlb := $(TOP)/9_final.v $(BANK)/9_final.v
SCAN_DEFINES_tarpon_tlb := +define+TOP_LEVEL

.PHONY: scan-shift scan-shift-tlb_bank scan-shift-tarpon_tlb
scan-shift: scan-shift-tlb_bank scan-shift-tarpon_tlb

$(SCAN)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS); done > $@

# Chain lengths: at the top, the top's own flops and those of the bank chain that each passes.
$(SCAN)/%/chains.svh: $(FLOW)/%/scan_chains.txt $(BANK)/scan_chains.txt
	@mkdir -p $(@D)
	awk 'FNR == 1 { file++; next } file == 1 { bank[$$1] = $$3; next } \
	     { length_of[$$1] = $$3 + ($$4 == "-" ? 0 : bank[$$5]); count++ } \
	     END { printf "localparam int CHAINS = %d;\nlocalparam int CHAIN_LENGTH [CHAINS] = \047{", count; \
	           for (chain = 0; chain < count; chain++) printf "%s%d", chain ? ", " : "", length_of[chain]; print "};" }' \
	  $(BANK)/scan_chains.txt $< > $@

define scan_shift_rule
scan-shift-$(1): $(SCAN)/$(1)/chains.svh $(SCAN)/cells.v $(FLOW)/$(1)/9_final.odb
	cd $(SCAN)/$(1) && $$(SIM_RUN) $$(SIM_NETLIST_OPTIONS) $(SCAN_DEFINES_$(1)) +incdir+. $$(SIM_TOP) scan_shift_tb \
	  $$(addprefix $$(CURDIR)/,scripts/scan_shift_tb.sv $(SCAN_NETLISTS_$(1)) $(SRAM_MODELS) $(SCAN)/cells.v) \
	  > sim.log 2>&1; status=$$$$?; grep -E "^chain|^scan:|SCAN|rror" sim.log | head -20; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))

include scripts/unknown_start.mk
include scripts/levels.mk
include scripts/release.mk
include scripts/views.mk

# BUMPS
# The top's supply feed points for sign-off's IR drop, from its bump plan.
signoff/tarpon_tlb.power.toml: scripts/bump_sources.py
	{ echo "# Generated by scripts/bump_sources.py; do not edit."; python3 $<; } > $@

# CI FLOW
# Every level at full size through routing and GDS, as far as it goes; then each level's final
# figures against signoff/pending, the scan shift simulation, the project's layout checks, and
# early sign-off on each placed DEF. Every part runs, and the target fails if any part failed. The wall time of each
# stage is printed at the end.
ci-flow:
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k tlb_bank-gds tarpon_tlb-gds || status=1; \
	for level in $(LEVELS); do $(FLOW_CHECK) $$level $(FLOW)/$$level signoff/pending || status=1; done; \
	$(MAKE) --no-print-directory -k scan-shift || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	for level in $(LEVELS); do \
	  if [ -f $(FLOW)/$$level/5_place.def ]; then \
	    signoff run signoff/$$level.toml --early $(FLOW)/$$level/5_place.def -j $(THREADS) > $(FLOW)/$$level/logs/early.log 2>&1 \
	      || { tail -25 $(FLOW)/$$level/logs/early.log; status=1; }; \
	    tail -1 $(FLOW)/$$level/logs/early.log; \
	  else echo "FAIL $$level was not placed"; status=1; fi; \
	done; \
	for level in $(LEVELS); do echo "$$level stage seconds: $$(tr '\n' ' ' < $(FLOW)/$$level/logs/times.txt)"; done; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"; exit $$status
include ci.mk
