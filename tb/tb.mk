# TESTBENCH SOURCES
TB_BUILD := build/tb
TB_THREADS := 4
TB_TOP := tarpon_tb
TB_PERIOD_NS := 0.74074
TB_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/icg_cell.sv
TB_FILES := tb/tarpon_tb_pkg.sv tb/tarpon_axi_memory.sv tb/tarpon_tb.sv
TB_DEPENDS := $(TB_MODELS) $(TB_FILES) tb/tarpon_tb_runs.svh
TB_RTL ?= rtl/tarpon_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/bank/*.sv rtl/top/*.sv rtl/walker/*.sv rtl/control/*.sv)) \
          $(filter-out rtl/tarpon_pkg.sv,$(wildcard rtl/*.sv))
TB_TESTS := workload latency runs invalidate exhaust faults handshake reset_core reset_apb reset_both apb replacement
TB_RANDOM_STARTS := 1 2 3 4 5 6 7 8 9 10 11 12
FOUR_BANK_LOOKUPS := 2.6

# Verilator, as the sign-off bench builds it
TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               --top-module $(TB_TOP) -Itb -j $(TB_THREADS) --build-jobs $(TB_THREADS)

$(TB_BUILD)/eight/$(TB_TOP): $(TB_RTL) $(TB_DEPENDS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -Mdir $(@D) -o $(TB_TOP) $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

$(TB_BUILD)/four/$(TB_TOP): $(TB_RTL) $(TB_DEPENDS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) +define+TARPON_FOUR_BANKS -Mdir $(@D) -o $(TB_TOP) $(TB_RTL) $(TB_MODELS) $(TB_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# One log a run. A run passes only on a last line of BENCH PASS, not counting
# the simulator's own closing report and warnings.
define tb_run
	@mkdir -p $(TB_BUILD)/logs
	@start=$$(date +%s.%N); \
	  $(1) +test=$(2) +period_ns=$(TB_PERIOD_NS) < /dev/null > $(TB_BUILD)/logs/$(3).log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  grep '^FIGURE' $(TB_BUILD)/logs/$(3).log || true; \
	  last=$$(grep -v '^- \|^[a-z]*: warning' $(TB_BUILD)/logs/$(3).log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|BENCH ERROR' $(TB_BUILD)/logs/$(3).log; then \
	    echo "pass $(3) ($$seconds s)"; \
	  else \
	    grep -m 12 'BENCH ERROR\|BENCH FAIL\|Error\|^ERROR' $(TB_BUILD)/logs/$(3).log; \
	    echo "FAIL $(3) ($$seconds s, exit $$status)"; \
	    echo $(3) >> $(TB_BUILD)/failed; \
	  fi

endef

.PHONY: bench bench-four-banks bench-random-start refmodel

bench: $(TB_BUILD)/eight/$(TB_TOP)
	@rm -f $(TB_BUILD)/failed
	$(foreach test,$(TB_TESTS),$(call tb_run,$(TB_BUILD)/eight/$(TB_TOP),$(test),$(test)))
	@if [ -f $(TB_BUILD)/failed ]; then echo "$$(wc -l < $(TB_BUILD)/failed) of $(words $(TB_TESTS)) runs failed"; exit 1; fi
	@echo "$(words $(TB_TESTS)) passed, 0 failed"

bench-four-banks: $(TB_BUILD)/four/$(TB_TOP)
	@rm -f $(TB_BUILD)/failed
	$(call tb_run,$(TB_BUILD)/four/$(TB_TOP),workload,four_banks_workload)
	@if [ -f $(TB_BUILD)/failed ]; then exit 1; fi
	@awk '/^FIGURE hit_lookups_per_cycle/ { found = 1; if ($$3 < $(FOUR_BANK_LOOKUPS)) { print "four banks: " $$3 " lookups a cycle, below $(FOUR_BANK_LOOKUPS)"; exit 1 } } \
	  END { if (!found) { print "no throughput figure"; exit 1 } }' $(TB_BUILD)/logs/four_banks_workload.log
	@echo "1 passed, 0 failed"

# The reset runs from random register contents in the design, each start with its own bench seed.
TB_SIM_SOURCES = --top $(TB_TOP) -Itb $(TB_RTL) $(TB_MODELS) $(TB_FILES)
TB_RESET_TESTS := reset_core reset_apb reset_both

bench-random-start:
	@test -n "$(SIM_RUN)" -a -n "$(SIM_RANDOM_START)" || { echo "SIM_RUN and SIM_RANDOM_START are not set"; exit 1; }
	@rm -f $(TB_BUILD)/failed
	$(foreach start,$(TB_RANDOM_STARTS),$(foreach test,$(TB_RESET_TESTS),$(call tb_run,$(SIM_RUN) $(call SIM_RANDOM_START,$(start)) +seed=$(start) $(TB_SIM_SOURCES),$(test),random_start_$(start)_$(test))))
	@if [ -f $(TB_BUILD)/failed ]; then echo "$$(wc -l < $(TB_BUILD)/failed) of $(words $(foreach start,$(TB_RANDOM_STARTS),$(TB_RESET_TESTS))) runs failed"; exit 1; fi
	@echo "$(words $(foreach start,$(TB_RANDOM_STARTS),$(TB_RESET_TESTS))) passed, 0 failed"

refmodel:
	python3 model/tarpon_model.py
	python3 model/throughput.py
