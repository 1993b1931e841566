# ACROSS BOTH LEVELS
# Flat timing of the top with every bank's netlist and parasitics, and the static IR drop of
# both levels summed per rail. Both write under build/levels.
LEVELS_OUT := build/levels
LEVELS_THREADS := 2

.PHONY: flat-timing ir-sum

# FLAT TIMING INPUTS
# By default the final netlists and parasitics of the flow. FLAT_BANK_RUN and FLAT_TOP_RUN
# name a sign-off run's output folder instead, whose parasitics come one file a corner.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_BANK_RUN ?=
FLAT_TOP_RUN ?=
FLAT_BANK_NETLIST ?= $(if $(FLAT_BANK_RUN),$(FLAT_BANK_RUN)/layout/final.v,$(BANK)/9_final.v)
FLAT_TOP_NETLIST ?= $(if $(FLAT_TOP_RUN),$(FLAT_TOP_RUN)/layout/final.v,$(TOP)/9_final.v)
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_BANK_SPEF_$(corner) ?= \
  $(if $(FLAT_BANK_RUN),$(FLAT_BANK_RUN)/parasitics/$(corner).spef,$(BANK)/9_final.spef)))
$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_TOP_SPEF_$(corner) ?= \
  $(if $(FLAT_TOP_RUN),$(FLAT_TOP_RUN)/parasitics/$(corner).spef,$(TOP)/9_final.spef)))

# FLAT TIMING SESSIONS
# One session of the router's tool for each mode and corner, with one corner's libraries
# loaded. A session runs again when its inputs' contents or names change.
FLAT := $(LEVELS_OUT)/flat
define flat_session
$(FLAT)/$(1)_$(2)/inputs.sum: scripts/flat_timing.tcl flow/settings/kit.tcl constraints/tarpon_tlb_$(1).sdc \
  $(FLAT_BANK_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_BANK_SPEF_$(2)) $(FLAT_TOP_SPEF_$(2)) FORCE
	$$(refresh_sum)
$(FLAT)/$(1)_$(2)/figures.txt: THREADS := $(LEVELS_THREADS)
$(FLAT)/$(1)_$(2)/figures.txt: $(FLAT)/$(1)_$(2)/inputs.sum
	@rm -f $$@
	MODE=$(1) CORNER=$(2) SDC=constraints/tarpon_tlb_$(1).sdc REPORTS=$$(@D) \
	  BANK_NETLIST=$(FLAT_BANK_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  BANK_SPEF=$(FLAT_BANK_SPEF_$(2)) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	  $$(PNR_RUN) -log $$(@D)/session.log scripts/flat_timing.tcl > /dev/null \
	  || { tail -15 $$(@D)/session.log; rm -f $$@; exit 1; }
FLAT_FIGURES += $(FLAT)/$(1)_$(2)/figures.txt
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# The sessions run one after the other, so that the target keeps to its threads under make -j.
.NOTPARALLEL: flat-timing

# Every figure is a slack in ps, and a negative one fails the target once all are printed.
flat-timing: $(FLAT_FIGURES)
	@awk 'function row() { \
	        printf "%-6s %-6s %8s %8s %10s %10s %10s %10s %8s\n", value["mode"], value["corner"], value["setup_ps"], \
	          value["hold_ps"], value["into_bank_setup_ps"], value["into_bank_hold_ps"], value["from_bank_setup_ps"], \
	          value["from_bank_hold_ps"], value["seconds"]; \
	        for (name in value) if (name ~ /_ps$$/ && value[name] < 0) failed = 1; \
	        delete value } \
	      BEGIN { printf "%-6s %-6s %8s %8s %10s %10s %10s %10s %8s\n", "mode", "corner", "setup", "hold", \
	              "into_bank", "into_bank", "from_bank", "from_bank", "seconds"; \
	              printf "%-6s %-6s %8s %8s %10s %10s %10s %10s %8s\n", "", "", "ps", "ps", "setup", "hold", "setup", "hold", "" } \
	      FNR == 1 && NR > 1 { row() } \
	      { value[$$1] = $$2 } \
	      END { row(); print (failed ? "FAIL flat timing: negative slack" : "PASS flat timing"); exit failed }' \
	  $^ | tee $(FLAT)/summary.txt

# IR DROP OVER BOTH LEVELS
# Each level's sign-off run folder; the sum per rail is held to the specification's 3%.
IR_BANK_RUN ?= build/signoff/tlb_bank
IR_TOP_RUN ?= build/signoff/tarpon_tlb
IR_LIMIT_PCT := 3
IR_RAILS := VDD VSS

ir-sum:
	@mkdir -p $(LEVELS_OUT)
	tclsh scripts/ir_sum.tcl $(IR_BANK_RUN) $(IR_TOP_RUN) $(IR_LIMIT_PCT) "$(IR_RAILS)" | tee $(LEVELS_OUT)/ir_sum.txt
