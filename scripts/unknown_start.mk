# UNKNOWN START SIMULATION
# Every register starts unknown and both resets run for the specification's minimum length. Each
# level runs on its routed netlist, with the cell models of the scan shift, and on its RTL.
UNKNOWN := build/unknown
UNKNOWN_TB := scripts/unknown_start_tb.sv
UNKNOWN_RTL_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/icg_cell.sv
UNKNOWN_NETLISTS_tlb_bank := $(BANK)/9_final.v
UNKNOWN_NETLISTS_tarpon_tlb := $(TOP)/9_final.v $(BANK)/9_final.v
UNKNOWN_DEFINES_tarpon_tlb := +define+TOP_LEVEL

# A run by hand can pass plusargs, such as +core_reset_ns=N for the length of rst_n at the top.
UNKNOWN_PLUSARGS :=

.PHONY: unknown-start unknown-start-rtl $(foreach level,$(LEVELS),unknown-start-$(level) unknown-start-$(level)-rtl)
unknown-start: $(foreach level,$(LEVELS),unknown-start-$(level) unknown-start-$(level)-rtl)
unknown-start-rtl: $(foreach level,$(LEVELS),unknown-start-$(level)-rtl)

# Two simulation threads are enough for a few hundred cycles. The setting is private, so the
# layout stages that these targets may wait for keep their own.
$(foreach level,$(LEVELS),unknown-start-$(level) unknown-start-$(level)-rtl): private THREADS := 2

# $(call unknown_start_run,FOLDER,DEFINES,FILES): a run passes only on its exit status and its
# own pass line.
define unknown_start_run
	@mkdir -p $(1)
	@start=$$$$(date +%s); \
	cd $(1) && $$(SIM_RUN) $$(SIM_NETLIST_OPTIONS) $(2) $$(SIM_TOP) unknown_start_tb $$(UNKNOWN_PLUSARGS) \
	  $$(addprefix $$(CURDIR)/,rtl/tarpon_pkg.sv $(UNKNOWN_TB) $(3)) > sim.log 2>&1; status=$$$$?; \
	grep -E "^(reset|output [^ ]*|note|checked):|is [01xz]+ (in|after) reset|UNKNOWN START|rror" sim.log | head -40; \
	grep -q "^UNKNOWN START PASS" sim.log || status=1; \
	echo "$(1): exit $$$$status, $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef

define unknown_start_rule
unknown-start-$(1): $(UNKNOWN_TB) $(SCAN)/cells.v $(FLOW)/$(1)/9_final.odb
	$(call unknown_start_run,$(UNKNOWN)/$(1),$(UNKNOWN_DEFINES_$(1)),$$(UNKNOWN_NETLISTS_$(1)) $(SRAM_MODELS) $(SCAN)/cells.v)

unknown-start-$(1)-rtl: $(UNKNOWN_TB) $(SOURCES_$(1)) $(UNKNOWN_RTL_MODELS)
	$(call unknown_start_run,$(UNKNOWN)/$(1)-rtl,$(UNKNOWN_DEFINES_$(1)),$(filter-out rtl/tarpon_pkg.sv,$(SOURCES_$(1))) $(UNKNOWN_RTL_MODELS))
endef
$(foreach level,$(LEVELS),$(eval $(call unknown_start_rule,$(level))))
