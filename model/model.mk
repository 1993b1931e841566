# PROTOCOL MODELS
# make model checks the Murphi models of the miss, fill and invalidation
# protocol. Every run must pass within five minutes, and every planted fault
# must be reported by the property it breaks.

model_saved_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_DIR := model/murphi
MODEL_THREADS ?= 2
MODEL_SECONDS := 300

# RUNS
# Each run names its model file, the errors it must give ("pass" for none) and
# the constants it overrides.
MODEL_RUNS := messages bank_invalidate bank_table bank_order bank_credit

MODEL_messages := messages pass
MODEL_bank_invalidate := bank_pipeline pass
MODEL_bank_table := bank_pipeline pass CLUSTERS=3 LOOKUPS=3 ELEMENTS=2 FILL_DEPTH=1 WARP=1 SOFTWARE=0 SM_STALLS=0
MODEL_bank_order := bank_pipeline pass CLUSTERS=1 FIRST_LEAF=3 PAGES=3 FULL=7 LOOKUPS=3 FILL_DEPTH=1 WARP=1 SOFTWARE=0 SM_STALLS=0 REACH_IDLE=1
MODEL_bank_credit := bank_pipeline pass CLUSTERS=2 PAGES=1 FULL=1 LOOKUPS=3 ENTRIES=1 ELEMENTS=1 FILL_DEPTH=1 QUEUE_DEPTH=4 SOFTWARE=0 SM_STALLS=0 FILLERS=1 REACH_IDLE=1

# PLANTED FAULTS
MODEL_FAULTS := messages_skip_drain messages_early_busy messages_old_only_busy \
  messages_skip_flush messages_skip_hold bank_withhold_valid bank_same_cycle_flag \
  bank_no_fill_credit bank_lowest_first

MODEL_messages_skip_drain := messages 'at the flush|stale' MUTATION=1
MODEL_messages_early_busy := messages 'old response|stale' MUTATION=2
MODEL_messages_old_only_busy := messages 'stale translation' MUTATION=3
MODEL_messages_skip_flush := messages 'stale' MUTATION=4
MODEL_messages_skip_hold := messages 'invalidating|stale' MUTATION=5
MODEL_bank_withhold_valid := bank_pipeline 'stale valid entry|no walk could read' MUTATION=1
MODEL_bank_same_cycle_flag := $(patsubst pass,'lookup queue overflow',$(MODEL_bank_credit)) MUTATION=2
MODEL_bank_no_fill_credit := $(patsubst pass,'fill dropped',$(MODEL_bank_table)) MUTATION=3
MODEL_bank_lowest_first := $(patsubst pass,'no request starves',$(MODEL_bank_order)) MUTATION=4

MODEL_RESULTS := $(foreach run,$(MODEL_RUNS) $(MODEL_FAULTS),$(MODEL_BUILD)/$(run).result)

.PHONY: model
model: $(MODEL_RESULTS)
	@printf '%-28s %12s %6s  %s\n' run states s result > $(MODEL_BUILD)/summary.txt
	@cat $(MODEL_RESULTS) >> $(MODEL_BUILD)/summary.txt
	@rumur --version | head -1 >> $(MODEL_BUILD)/summary.txt
	@cat $(MODEL_BUILD)/summary.txt

# Runs go one at a time because each takes MODEL_THREADS threads.
.NOTPARALLEL: model

$(MODEL_BUILD)/%.result: $(MODEL_DIR)/messages.m $(MODEL_DIR)/bank_pipeline.m \
    $(MODEL_DIR)/run_model.sh model/model.mk | $(MODEL_BUILD)/rumur.installed
	@MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) \
	  bash $(MODEL_DIR)/run_model.sh $(MODEL_BUILD) $* $(MODEL_$*)

# The checker comes from the distribution's rumur package.
$(MODEL_BUILD)/rumur.installed:
	@mkdir -p $(@D)
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@rumur --version > $@

.DEFAULT_GOAL := $(model_saved_goal)
