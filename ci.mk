# CONTINUOUS INTEGRATION
# The README's test command. Two lanes run side by side: the sign-off command's bench,
# mutant and coverage checks on the RTL, and the layout flow of both levels through detailed
# routing and GDS with the checks on its results. Every step runs even when an earlier one
# fails, each writes its log under build/ci, and the last line counts the steps that passed
# and failed.
CI_LOG := build/ci
CI_CORES := 4
CI_THREADS := 8
comma := ,

.PHONY: ci ci-checks ci-layout
ci:
	@mkdir -p $(CI_LOG); rm -f $(CI_LOG)/results
	@$(MAKE) --no-print-directory ci-checks > $(CI_LOG)/checks.out 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOG)/layout.out 2>&1; wait $$checks; \
	cat $(CI_LOG)/checks.out $(CI_LOG)/layout.out; \
	passed=$$(grep -c '^pass' $(CI_LOG)/results); failed=$$(grep -c '^FAIL' $(CI_LOG)/results); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -gt 0

# $(call ci_step,NAME,COMMAND): runs one step, keeps its log and adds its verdict to the results.
define ci_step
	@start=$$(date +%s); echo "== $(1)"; \
	if $(2) > $(CI_LOG)/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; tail -30 $(CI_LOG)/$(1).log; fi; \
	tail -1 $(CI_LOG)/$(1).log; echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_LOG)/results
endef

ci-checks:
	$(call ci_step,bank_bench,signoff run signoff/tlb_bank.toml --only lock$(comma)design$(comma)bench -j $(CI_CORES) --out build/signoff/ci_tlb_bank)
	$(call ci_step,top_bench,signoff run signoff/tarpon_tlb.toml --only lock$(comma)design$(comma)bench -j $(CI_CORES) --out build/signoff/ci_tarpon_tlb)
	$(call ci_step,bank_coverage,signoff run signoff/tlb_bank.toml --only coverage -j $(CI_CORES) --out build/signoff/ci_bank_coverage)
	$(call ci_step,top_coverage,signoff run signoff/tarpon_tlb.toml --only coverage -j $(CI_CORES) --out build/signoff/ci_top_coverage)
	$(call ci_step,top_mutants,signoff run signoff/tarpon_tlb.toml --only mutants -j $(CI_CORES) --out build/signoff/ci_mutants)

ci-layout:
	$(call ci_step,bank_flow,$(MAKE) --no-print-directory THREADS=$(CI_THREADS) tlb_bank-gds)
	$(call ci_step,bank_flow_check,$(FLOW_CHECK) tlb_bank $(BANK) signoff/pending)
	$(call ci_step,top_flow,$(MAKE) --no-print-directory THREADS=$(CI_THREADS) tarpon_tlb-gds)
	$(call ci_step,top_flow_check,$(FLOW_CHECK) tarpon_tlb $(TOP) signoff/pending)
	$(call ci_step,layout_checks,$(MAKE) --no-print-directory THREADS=$(CI_THREADS) checks)
	$(call ci_step,early,$(MAKE) --no-print-directory THREADS=$(CI_THREADS) early)
	$(call ci_step,scan_shift,$(MAKE) --no-print-directory THREADS=$(CI_THREADS) scan-shift)
	$(call ci_step,unknown_start,$(MAKE) --no-print-directory unknown-start)
	$(call ci_step,bank_equivalence,$(MAKE) --no-print-directory equivalence-tlb_bank)
	$(call ci_step,top_equivalence,$(MAKE) --no-print-directory equivalence-tarpon_tlb)
