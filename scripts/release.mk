# SIGN-OFF OF THE WHOLE DESIGN
# Both levels to GDS, the sign-off command on each, then the project's own checks, each item
# with one line and its log under build/signoff_all. RELEASE_DRY=1 (make signoff-dry) leaves
# out the layouts and the sign-off runs, and reads the runs in build/signoff.
RELEASE := build/signoff_all
RELEASE_CORES := 4
RELEASE_DRY :=
RELEASE_BANK_RUN = $(if $(RELEASE_DRY),build/signoff/tlb_bank,$(RELEASE)/tlb_bank)
RELEASE_TOP_RUN = $(if $(RELEASE_DRY),build/signoff/tarpon_tlb,$(RELEASE)/tarpon_tlb)

OWN_ITEMS := flat_timing ir_sum scan_shift unknown_start four_banks random_start layout_checks \
  equivalence_tlb_bank equivalence_tarpon_tlb bank_utilization slvt_share channel_widths clock_levels
RELEASE_ITEMS = $(if $(RELEASE_DRY),,layouts signoff_tlb_bank signoff_tarpon_tlb) $(OWN_ITEMS)

# Once the layouts stand, no item may build them again, so that every item judges the layouts
# that were signed off.
KEEP_LAYOUTS := $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),-o $(FLOW)/$(level)/$(STAGE_FILE_$(stage)))) \
  $(addprefix -o ,$(LEVEL_VIEWS_tarpon_tlb))
ITEM_MAKE = $(MAKE) --no-print-directory -k $(KEEP_LAYOUTS)

.PHONY: signoff signoff-dry
signoff:
	@mkdir -p $(RELEASE)
	@rm -f $(RELEASE)/results $(RELEASE)/*.log
	@{ start=$$(date +%s); \
	  for item in $(RELEASE_ITEMS); do \
	    if grep -q '^FAIL layouts:' $(RELEASE)/results 2>/dev/null; then \
	      echo "FAIL $$item: not run, because the layouts did not build" | tee -a $(RELEASE)/results; continue; \
	    fi; \
	    $(MAKE) --no-print-directory RELEASE_DRY=$(RELEASE_DRY) release-$$item; \
	    grep -q "^[A-Z]* $$item:" $(RELEASE)/results 2>/dev/null \
	      || echo "FAIL $$item: the item gave no result" | tee -a $(RELEASE)/results; \
	  done; \
	  limited=$$(grep -l -E 'set_max_transition.*-clock_path' constraints/*.sdc | tr '\n' ' '); \
	  if [ -n "$$limited" ]; then \
	    echo "FAIL clock_slew: $${limited}limit the clock-path slew, and no item measures it" | tee -a $(RELEASE)/results; \
	  else \
	    echo "note: no SDC sets set_max_transition -clock_path, so no clock-tree slew is measured here"; \
	  fi; \
	  passed=$$(grep -c '^PASS' $(RELEASE)/results); failed=$$(grep -c '^FAIL' $(RELEASE)/results); \
	  echo "signoff: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s$(if $(RELEASE_DRY),$(DRY_NOTE))"; \
	  test $$failed -eq 0 -a $$passed -gt 0; } 2>&1 | tee $(RELEASE)/signoff.log

DRY_NOTE = , dry on the existing layouts and the runs in $(RELEASE_BANK_RUN) and $(RELEASE_TOP_RUN)

signoff-dry: RELEASE_DRY := 1
signoff-dry: signoff

# ONE ITEM
# The item's line comes from its figure command, which reads the log. An item that exits
# non-zero without a failing figure, or whose log gives none, fails with the last line that
# make did not write, or else with make's first error.
$(addprefix release-,layouts signoff_tlb_bank signoff_tarpon_tlb $(OWN_ITEMS)): release-%:
	@mkdir -p $(RELEASE); log=$(RELEASE)/$*.log; \
	( $(RUN_$*) ) > $$log 2>&1; status=$$?; \
	line=$$($(FIGURE_$*)); \
	case "$$line" in \
	  "FAIL "*) ;; \
	  "PASS "*) [ $$status -eq 0 ] || line="" ;; \
	  *) line="" ;; \
	esac; \
	if [ -z "$$line" ]; then \
	  last=$$(awk 'NF && !/^make/ { last = $$0 } / \*\*\* / && first == "" { first = $$0 } \
	    END { sub(/^make[^ ]* \*\*\* /, "", first); print substr(last != "" ? last : first, 1, 160) }' $$log); \
	  line="FAIL $${last:-no output in $$log}"; \
	fi; \
	echo "$${line%% *} $*: $${line#* }" | tee -a $(RELEASE)/results

# LAYOUTS
RUN_layouts = $(MAKE) --no-print-directory route
FIGURE_layouts = [ -s $(BANK)/9_final.gds ] && [ -s $(TOP)/9_final.gds ] \
  && echo "PASS both levels built to GDS, ECO rounds included"

# SIGN-OFF RUNS
# The bank first, because the top's levels check reads the bank's run, and never both at once,
# because one whole run can take most of the machine's memory.
# Each run records its figures in runs/signoff.csv, which the record check of the next run
# compares with; commit the file with the run's records.
RUN_signoff_tlb_bank = signoff run signoff/tlb_bank.toml --out $(RELEASE_BANK_RUN) -j $(RELEASE_CORES) --record
RUN_signoff_tarpon_tlb = signoff run signoff/tarpon_tlb.toml --out $(RELEASE_TOP_RUN) -j $(RELEASE_CORES) --record
FIGURE_signoff_tlb_bank = awk '/^SIGNOFF / { line = $$0 } \
  END { sub(/; not applicable:.*/, "", line); if (line != "") print (line ~ /^SIGNOFF PASS/ ? "PASS " : "FAIL ") line }' $$log
FIGURE_signoff_tarpon_tlb = $(FIGURE_signoff_tlb_bank)

# FLAT TIMING AND IR DROP
# Both read the parasitics and reports of the sign-off runs.
RUN_flat_timing = $(ITEM_MAKE) flat-timing LEVELS_OUT=$(RELEASE)/levels FLAT_BANK_RUN=$(RELEASE_BANK_RUN) \
  FLAT_TOP_RUN=$(RELEASE_TOP_RUN)
FIGURE_flat_timing = awk '$$2 ~ /^(SS|FF|TT)$$/ && $$3 ~ /^-?[0-9.]+$$/ { rows++; \
    if (rows == 1 || $$3 + 0 < setup) { setup = $$3 + 0; setup_at = $$1 " " $$2 } \
    if (rows == 1 || $$4 + 0 < hold) { hold = $$4 + 0; hold_at = $$1 " " $$2 } } \
  /^PASS flat timing/ { passed = 1 } \
  END { if (rows == $(words $(FLAT_MODES)) * $(words $(FLAT_CORNERS))) \
          printf "%s worst setup %.1f ps (%s), worst hold %.1f ps (%s), %d sessions\n", \
            passed ? "PASS" : "FAIL", setup, setup_at, hold, hold_at, rows }' $$log

RUN_ir_sum = $(ITEM_MAKE) ir-sum LEVELS_OUT=$(RELEASE)/levels IR_BANK_RUN=$(RELEASE_BANK_RUN) IR_TOP_RUN=$(RELEASE_TOP_RUN)
FIGURE_ir_sum = awk '/^(PASS|FAIL) [A-Z]+ +[0-9.]+ % \+/ { rails++; if ($$1 == "FAIL") failed = 1; \
    text = text (rails > 1 ? ", " : "") $$2 " " $$3 " + " $$6 " = " $$9 " %" } \
  /^FAIL / && !/ % \+ / { message = substr($$0, 6) } \
  END { if (rails == $(words $(IR_RAILS)) && message == "") \
          printf "%s bank + top per rail: %s (limit %s %%)\n", failed ? "FAIL" : "PASS", text, "$(IR_LIMIT_PCT)"; \
        else if (message != "") print "FAIL " message }' $$log

# SIMULATIONS
RUN_scan_shift = $(ITEM_MAKE) scan-shift SCAN=$(RELEASE)/scan
FIGURE_scan_shift = awk '/^scan: / { levels++; chains += $$2; bits += $$7; unknown += $$10; wrong += $$12 } \
  /^SCAN PASS/ { passed++ } \
  END { if (levels) printf "%s %d chains at %d levels, %d bits checked, %d unknown, %d wrong\n", \
          passed == $(words $(LEVELS)) && levels == $(words $(LEVELS)) ? "PASS" : "FAIL", chains, levels, bits, unknown, wrong }' $$log

RUN_unknown_start = $(ITEM_MAKE) unknown-start SCAN=$(RELEASE)/scan UNKNOWN=$(RELEASE)/unknown
FIGURE_unknown_start = awk '/: exit [0-9]+, [0-9]+ s$$/ { runs++; if ($$3 == "0,") passed++ } \
  END { if (runs) printf "%s %d of %d runs pass (routed netlist and RTL of each level)\n", \
          passed == 2 * $(words $(LEVELS)) ? "PASS" : "FAIL", passed, 2 * $(words $(LEVELS)) }' $$log

# BENCH TARGETS
# Hitting lookups a cycle with four banks built in, and the reset runs from random register
# contents, on the RTL.
RUN_four_banks = $(ITEM_MAKE) bench-four-banks
FIGURE_four_banks = awk '/^FIGURE hit_lookups_per_cycle / { figure = $$3 } /^pass four_banks_workload / { passed = 1 } \
  END { if (figure != "") printf "%s %s hitting lookups a cycle at four banks (target %s)\n", \
          (passed && figure + 0 >= $(FOUR_BANK_LOOKUPS)) ? "PASS" : "FAIL", figure, "$(FOUR_BANK_LOOKUPS)" }' $$log

RUN_random_start = $(ITEM_MAKE) bench-random-start
FIGURE_random_start = awk '/^pass random_start_/ { passed++ } /^FAIL random_start_/ { failed++; names = names (failed > 1 ? ", " : "") $$2 } \
  END { if (passed + failed) printf "%s %d of %d reset runs from random starts pass (starts %s)%s\n", \
          failed || passed != $(words $(foreach start,$(TB_RANDOM_STARTS),$(TB_RESET_TESTS))) ? "FAIL" : "PASS", \
          passed, $(words $(foreach start,$(TB_RANDOM_STARTS),$(TB_RESET_TESTS))), \
          "$(firstword $(TB_RANDOM_STARTS)) to $(lastword $(TB_RANDOM_STARTS))", failed ? ", failed: " names : "" }' $$log

# LAYOUT CHECKS
# The placed levels against the floorplan and scan targets, as in CI.
RUN_layout_checks = $(ITEM_MAKE) checks
FIGURE_layout_checks = awk '/^PASS / { passed++ } /^FAIL / { failed++; names = names (failed > 1 ? ", " : "") $$2 } \
  /^Error/ { errors++ } \
  END { if (passed + failed) printf "%s %d of %d checks pass%s%s\n", failed || errors ? "FAIL" : "PASS", passed, \
          passed + failed, failed ? ", failed: " names : "", errors ? ", with errors" : "" }' $$log

# EQUIVALENCE
RUN_equivalence_tlb_bank = EQUIV_WORK=$(RELEASE)/equiv $(ITEM_MAKE) equivalence-tlb_bank
RUN_equivalence_tarpon_tlb = EQUIV_WORK=$(RELEASE)/equiv $(ITEM_MAKE) equivalence-tarpon_tlb
FIGURE_equivalence_tlb_bank = awk 'NF && !/^make/ { last = $$0 } END { if (last != "") print "PASS " substr(last, 1, 160) }' $$log
FIGURE_equivalence_tarpon_tlb = $(FIGURE_equivalence_tlb_bank)

# TARGETS ON THE ROUTED LEVELS
# The floorplan targets again, on each level's final layout.
RUN_bank_utilization = LEVEL=tlb_bank DEF=$(BANK)/9_final.def $(CHECK_RUN) scripts/utilization.tcl
FIGURE_bank_utilization = awk '$$2 == "utilization" { print $$1, substr($$0, index($$0, $$3)) }' $$log

# $(call each_level,SCRIPT): a layout check on every routed level, each output after its level's name.
each_level = status=0; for level in $(LEVELS); do echo "level $$level"; \
  LEVEL=$$level DEF=$(FLOW)/$$level/9_final.def $(CHECK_RUN) $(1) || status=1; done; exit $$status

RUN_slvt_share = $(call each_level,scripts/slvt_share.tcl)
FIGURE_slvt_share = awk '/^level / { level = $$2 } \
  $$2 == "slvt_share" { count++; if ($$1 != "PASS") failed = 1; match($$0, /[0-9.]+%/); \
    text = text (count > 1 ? ", " : "") level " " substr($$0, RSTART, RLENGTH); \
    if (match($$0, /\(limit [0-9.]+%\)/)) limit = substr($$0, RSTART, RLENGTH) } \
  END { if (count == $(words $(LEVELS))) printf "%s %s %s\n", failed ? "FAIL" : "PASS", text, limit }' $$log

RUN_channel_widths = $(call each_level,scripts/channel_widths.tcl)
FIGURE_channel_widths = awk '$$2 == "channel" || $$2 == "channels" { count++; if ($$1 != "PASS") failed++; \
    if ($$3 + 0 > widest) widest = $$3 + 0; cells += $$5; \
    if (match($$0, /\(limit [0-9.]+ um\)/)) limit = substr($$0, RSTART, RLENGTH) } \
  END { if (count) printf "%s %d channels, widest %.2f um, %d cells in them, %d failed %s\n", \
          failed ? "FAIL" : "PASS", count, widest, cells, failed, limit }' $$log

# CLOCK ACROSS BOTH LEVELS
# The arrival of clk at every register of the top and of each bank copy, flat, from the
# sign-off runs' netlists and parasitics. Every register must lie within 5% of the period
# (37.0 ps) of the common mean, at each corner.
CLOCK := $(RELEASE)/clock
CLOCK_CORNERS := SS FF
CLOCK_LIMIT_PS := 37.0

release-clock_levels: THREADS := $(LEVELS_THREADS)
RUN_clock_levels = status=0; for corner in $(CLOCK_CORNERS); do rm -rf $(CLOCK)/$$corner; mkdir -p $(CLOCK)/$$corner; \
  CORNER=$$corner LIMIT_PS=$(CLOCK_LIMIT_PS) REPORTS=$(CLOCK)/$$corner SDC=constraints/tarpon_tlb_func.sdc \
  BANK_NETLIST=$(RELEASE_BANK_RUN)/layout/final.v TOP_NETLIST=$(RELEASE_TOP_RUN)/layout/final.v \
  BANK_SPEF=$(RELEASE_BANK_RUN)/parasitics/$$corner.spef TOP_SPEF=$(RELEASE_TOP_RUN)/parasitics/$$corner.spef \
  $(PNR_RUN) -log $(CLOCK)/$$corner/session.log scripts/clock_levels.tcl > /dev/null \
  || { grep -m 1 "ERROR" $(CLOCK)/$$corner/session.log || tail -3 $(CLOCK)/$$corner/session.log; status=1; }; done; \
  grep -h "^figure" $(foreach corner,$(CLOCK_CORNERS),$(CLOCK)/$(corner)/session.log); exit $$status
FIGURE_clock_levels = cat $(foreach corner,$(CLOCK_CORNERS),$(CLOCK)/$(corner)/figures.txt) 2>/dev/null | \
  awk '{ value[$$1] = $$2 } \
    $$1 == "verdict" { corners++; if ($$2 != "PASS") failed = 1; \
      text = text (corners > 1 ? "; " : "") sprintf("%s insertion %s ps, spread %s ps (-%s/+%s about the mean), banks %s to %s ps from their pins", \
        value["corner"], value["mean_ps"], value["spread_ps"], value["below_mean_ps"], value["above_mean_ps"], \
        value["bank_insertion_min_ps"], value["bank_insertion_max_ps"]) } \
    END { if (corners == $(words $(CLOCK_CORNERS))) printf "%s %s; limit %s ps from the mean\n", \
            failed ? "FAIL" : "PASS", text, value["limit_ps"] }'
