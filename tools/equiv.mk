# EQUIVALENCE
# Each level's routed netlist against its RTL, scan held off. The targets prove the netlist
# that the flow left and start no layout run, so that CI does not rebuild a level whose flow
# step has already failed.
EQUIV_RUN := tools/equiv.sh

.PHONY: equivalence equivalence-tlb_bank equivalence-tarpon_tlb
equivalence: equivalence-tlb_bank equivalence-tarpon_tlb

equivalence-tlb_bank:
	$(EQUIV_RUN) tlb_bank $(BANK)/9_final.v $(SOURCES_tlb_bank)

equivalence-tarpon_tlb:
	$(EQUIV_RUN) tarpon_tlb $(TOP)/9_final.v $(SOURCES_tarpon_tlb)
