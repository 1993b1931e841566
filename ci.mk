# CONTINUOUS INTEGRATION
# The README's test command. Every step runs even when an earlier one fails, each writes its
# log under build/ci, and the last line counts the steps that passed and failed.
# The top stops at placement, because its routing does not converge yet (23,696 router
# markers) and its final stage leaves 145 unread AXI inputs unconstrained; the bank runs
# through GDS.
CI_LOG := build/ci
CI_CORES := 8

.PHONY: ci
ci:
	@mkdir -p $(CI_LOG); rm -f $(CI_LOG)/results; \
	step() { name=$$1; shift; start=$$(date +%s); echo "== $$name"; \
	  if "$$@" > $(CI_LOG)/$$name.log 2>&1; then verdict=pass; else verdict=FAIL; tail -30 $(CI_LOG)/$$name.log; fi; \
	  tail -1 $(CI_LOG)/$$name.log; echo "$$verdict $$name ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_LOG)/results; }; \
	step bank_bench signoff run signoff/tlb_bank.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci_tlb_bank; \
	step top_bench signoff run signoff/tarpon_tlb.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci_tarpon_tlb; \
	step top_mutants signoff run signoff/tarpon_tlb.toml --only mutants -j $(CI_CORES) --out build/signoff/ci_mutants; \
	step bank_flow $(MAKE) --no-print-directory tlb_bank-gds; \
	step bank_flow_check $(FLOW_CHECK) tlb_bank $(BANK) signoff/pending; \
	step top_place $(MAKE) --no-print-directory bank-abstract tarpon_tlb-place; \
	step layout_checks $(MAKE) --no-print-directory checks; \
	step early $(MAKE) --no-print-directory early; \
	step bank_equivalence tools/equiv.sh tlb_bank $(BANK)/9_final.v $(SOURCES_tlb_bank); \
	passed=$$(grep -c '^pass' $(CI_LOG)/results); failed=$$(grep -c '^FAIL' $(CI_LOG)/results); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
