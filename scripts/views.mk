# HAND-OFF VIEWS
# Each routed level's GDS, LEF, Liberty at three corners, netlist, parasitics and constraints,
# one folder a level, with the LEF and the Liberty checked against the routed layout.
VIEWS ?= build/views
VIEW_CORNERS := SS TT FF
SRAM_MASTERS := fakeram_256x64 fakeram7_128x64

comma := ,
define newline


endef

# Only the copies carry this note. The bank's views in its build folder stay as the abstract
# wrote them, because the top's layout reads them.
TYPICAL_SRAM_NOTE := Arcs through the SRAMs ($(subst $() ,$(comma) ,$(SRAM_MASTERS))) rest on their \
  typical-only timing view at every corner, derated by 10% in the constraints. Figures through them are estimates.

# A level rests on the typical view where its netlist places an SRAM or a hardened block.
typical_sram_level = $(shell grep -qE '^ *($(subst $() ,|,$(strip $(SRAM_MASTERS) $(BLACKBOXES_$(1))))) ' \
  $(FLOW)/$(1)/9_final.v && echo yes)

VIEW_CONDITIONS_SS := 0.63 V, 100 C
VIEW_CONDITIONS_TT := 0.70 V, 25 C
VIEW_CONDITIONS_FF := 0.77 V, 0 C
VIEW_GDS_NOTE_tarpon_tlb := $(newline)    It holds the bank's layout, whose other views are in ../tlb_bank.
VIEW_NETLIST_NOTE_tarpon_tlb := $(newline)    The banks are instances of tlb_bank, whose netlist and parasitics are in ../tlb_bank.

define view_lib_entry
$(1)_$(2).lib
    Timing view at $(2) ($(VIEW_CONDITIONS_$(2))) in the function mode, written from
    9_final.odb and 9_final.spef after the final stage ($(1)_$(2).lib).

endef

define view_typical_note

Caveat: the SRAMs have only a typical timing view, which every corner reads with a
10% derate. Each Liberty file here rests on it, so arcs through an SRAM are
estimates. The comment in each library header says so.
endef

define view_readme
$(1) hand-off views, copied by make views from the routed level in $(FLOW)/$(1).
Each entry gives the contents and the flow stage that wrote the file.

$(1).gds
    Layout streamed from 9_final.def with the kit's cell layouts, stage gds
    (9_final.gds).$(VIEW_GDS_NOTE_$(1))
$(1).lef
    Abstract with every pin and an obstruction on each routing layer in use,
    written from 9_final.odb after the final stage ($(1).lef).
$(subst $(newline) $(1)_,$(newline)$(1)_,$(foreach corner,$(VIEW_CORNERS),$(call view_lib_entry,$(1),$(corner))))$(1).v
    Routed netlist without taps and fillers, stage final (9_final.v).$(VIEW_NETLIST_NOTE_$(1))
$(1).spef
    Parasitics from the platform's single set of extraction rules, read at every
    corner, stage final (9_final.spef).
$(1)_func.sdc, $(1)_shift.sdc
    Constraints of the function and scan shift modes, from constraints/. They source
    the sign-off helper /opt/signoff/sdc.tcl for at_mean_arrival.
check.txt, check.log
    Result and session log of scripts/check_views.tcl, which holds the LEF and the
    Liberty files to 9_final.odb and the function mode constraints.
$(if $(call typical_sram_level,$(1)),$(view_typical_note))
endef

define view_rules
$(VIEWS)/$(1)/$(1).gds: $(FLOW)/$(1)/9_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1).lef: $(FLOW)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

# The note replaces the library's own comment, which the abstract leaves empty.
$(VIEWS)/$(1)/$(1)_%.lib: $(FLOW)/$(1)/$(1)_%.lib $(FLOW)/$(1)/9_final.odb
	@mkdir -p $$(@D)
	if [ -n "$$(call typical_sram_level,$(1))" ]; then \
	  sed -e '0,/^  comment : .*;$$$$/{/^  comment : .*;$$$$/d}' -e '/^library *(/a\  comment : "$$(TYPICAL_SRAM_NOTE)";' $$< > $$@.new \
	    && grep -q '^  comment : "Arcs through the SRAMs' $$@.new && mv $$@.new $$@; \
	else cp $$< $$@; fi

$(VIEWS)/$(1)/$(1).v: $(FLOW)/$(1)/9_final.odb
	@mkdir -p $$(@D)
	cp $(FLOW)/$(1)/9_final.v $$@
$(VIEWS)/$(1)/$(1).spef: $(FLOW)/$(1)/9_final.odb
	@mkdir -p $$(@D)
	cp $(FLOW)/$(1)/9_final.spef $$@
$(VIEWS)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/README.txt: export VIEW_README = $$(call view_readme,$(1))
$(VIEWS)/$(1)/README.txt: $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v .spef _func.sdc _shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib)
	printf '%s\n' "$$$$VIEW_README" > $$@

# The check runs again when a view, the routed database or the script changes. Its result
# file stays only when every check passed.
$(VIEWS)/$(1)/check.txt: $(VIEWS)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) \
  $(FLOW)/$(1)/9_final.odb scripts/check_views.tcl constraints/$(1)_func.sdc
	@LEVEL=$(1) FLOW_DIR=$(FLOW)/$(1) VIEW_DIR=$$(@D) $$(PNR_RUN) -log $$(@D)/check.log scripts/check_views.tcl \
	  | grep -E '^(PASS|FAIL) ' > $$@.new || { cat $$@.new; rm -f $$@.new; echo "FAIL $(1) views, see $$(@D)/check.log"; exit 1; }
	@mv $$@.new $$@

VIEW_FILES += $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v .spef _func.sdc _shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) $(VIEWS)/$(1)/README.txt $(VIEWS)/$(1)/check.txt
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

views: $(VIEW_FILES)
	@cat $(addsuffix /check.txt,$(addprefix $(VIEWS)/,$(LEVELS)))
