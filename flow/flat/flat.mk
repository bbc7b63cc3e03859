# Flat timing of the assembled top, one mode and corner per session

FLAT_BUILD ?= build/flat
FLAT_TOP_DIR ?= $(TOP_RESULTS)
FLAT_CHANNEL_DIR ?= $(CHANNEL_RESULTS)
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_REQUIRE_CLEAN ?= 0
FLAT_CHANNEL_FUNC_SDC ?= constraints/ssc_channel.func.sdc
FLAT_CHANNEL_SHIFT_SDC ?= constraints/ssc_channel.shift.sdc
STA ?= sta
TCLSH ?= tclsh

FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
FLAT_INPUTS := $(addprefix $(FLAT_TOP_DIR)/,6_final.v 6_final.spef 6_final.odb) \
	$(addprefix $(FLAT_CHANNEL_DIR)/,6_final.v 6_final.spef)
FLAT_TIMES := $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(subst -,_,$(session)).times.tsv)

# The kit's cells of one corner and the register file's only (typical) view, which both SDCs derate
flat_liberty = $(sort $(wildcard $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*)) \
	$(FLAT_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: flat-timing flat-summary-bad budget-check budget-check-bad $(addprefix flat-session-,$(FLAT_SESSIONS))

# Two sessions run at a time, each on NUM_CORES threads
flat-timing:
	@for file in $(FLAT_INPUTS); do test -s $$file || { echo "FAIL: flat timing input $$file is missing"; exit 1; }; done
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/*.log $(FLAT_BUILD)/*.times.tsv $(FLAT_BUILD)/*.txt
	FLAT_TOP_ODB=$(FLAT_TOP_DIR)/6_final.odb FLAT_ORIENTATION=$(FLAT_BUILD)/orientation.txt \
	$(OPENROAD) -no_init -no_splash -threads 1 -exit flow/flat/orientation.tcl > $(FLAT_BUILD)/orientation.log 2>&1
	@grep "^Flat:" $(FLAT_BUILD)/orientation.log
	-@$(MAKE) --no-print-directory -k -j 2 $(addprefix flat-session-,$(FLAT_SESSIONS))
	$(TCLSH) flow/flat/flat_summary.tcl --require-clean $(FLAT_REQUIRE_CLEAN) --output $(FLAT_BUILD)/summary.txt \
		$(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(subst -,_,$(session)).log)

$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@echo "== flat timing, $(call flat_mode,$*) mode at $(call flat_corner,$*)"
	@start=$$(date +%s); status=0; \
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	FLAT_LIBERTY="$(call flat_liberty,$(if $(filter slow,$(call flat_corner,$*)),SS,FF))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/6_final.spef \
	FLAT_PARTITION_NETLIST=$(FLAT_CHANNEL_DIR)/6_final.v FLAT_PARTITION_SPEF=$(FLAT_CHANNEL_DIR)/6_final.spef \
	FLAT_SDC=$(abspath constraints/ssc_top.$(call flat_mode,$*).sdc) \
	FLAT_CHANNEL_SDC=$(abspath constraints/ssc_channel.$(call flat_mode,$*).sdc) \
	FLAT_BUDGET_TIMES=$(FLAT_BUILD)/$(subst -,_,$*).times.tsv \
	$(STA) -no_init -threads $(NUM_CORES) -exit flow/flat/flat_timing.tcl > $(FLAT_BUILD)/$(subst -,_,$*).log 2>&1 \
		|| status=$$?; \
	echo "== flat timing, $(call flat_mode,$*) mode at $(call flat_corner,$*): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep "^Flat: \(figures\|worst\|FAIL\|partition pins\)" $(FLAT_BUILD)/$(subst -,_,$*).log || true; \
	exit $$status

# Every pin of every partition copy against its budget in the channel SDC, from the last flat timing
budget-check:
	$(TCLSH) flow/flat/budget_check.tcl --sdc func=$(FLAT_CHANNEL_FUNC_SDC) --sdc shift=$(FLAT_CHANNEL_SHIFT_SDC) \
		--orientation $(FLAT_BUILD)/orientation.txt --report $(FLAT_BUILD)/budget_outside.txt $(FLAT_TIMES) \
		| tee $(FLAT_BUILD)/budget.txt

# A transmit budget cut to 600 ps, which the top's PHY port paths can't meet, must fail the check.
# It reads the pin times of the last make flat-timing.
budget-check-bad:
	@mkdir -p build/h_flat
	! $(TCLSH) flow/flat/budget_check.tcl --sdc func=tests/cases/budget_tight_transmit.sdc \
		--sdc shift=$(FLAT_CHANNEL_SHIFT_SDC) --orientation $(FLAT_BUILD)/orientation.txt \
		--report build/h_flat/budget_bad_outside.txt $(FLAT_TIMES) > build/h_flat/budget_bad.txt 2>&1
	@grep -q "^FAIL: func: .* (phy_cmd_\*, phy_sb_\*, phy_wr_data\[255:0\]) are outside the budget" build/h_flat/budget_bad.txt \
		|| { echo "budget check missed the tightened transmit budget"; exit 1; }
	@$(TCLSH) flow/flat/budget_check.tcl --sdc func=$(FLAT_CHANNEL_FUNC_SDC) --sdc shift=$(FLAT_CHANNEL_SHIFT_SDC) \
		--orientation $(FLAT_BUILD)/orientation.txt $(FLAT_TIMES) > build/h_flat/budget_good.txt 2>&1 || true
	@! grep "^FAIL: func: .* (phy_cmd_\*, phy_sb_\*, phy_wr_data\[255:0\])" build/h_flat/budget_good.txt \
		|| { echo "the transmit pins fail with the partition's own budget too"; exit 1; }
	@grep "^FAIL: func: .* (phy_cmd_\*, phy_sb_\*, phy_wr_data\[255:0\])" build/h_flat/budget_bad.txt
	@echo "budget check caught the tightened transmit budget, which the partition's own budget passes"

# A session that stopped before its figures, beside three complete ones, must fail the summary
flat-summary-bad:
	@mkdir -p build/h_flat
	! $(TCLSH) flow/flat/flat_summary.tcl tests/cases/flat_session_crashed.log $(FLAT_BUILD)/func_fast.log \
		$(FLAT_BUILD)/shift_slow.log $(FLAT_BUILD)/shift_fast.log > build/h_flat/summary_bad.txt 2>&1
	@grep "^FAIL: .*did not finish" build/h_flat/summary_bad.txt
	@grep "^FAIL: func SS has no figures line" build/h_flat/summary_bad.txt
	@echo "flat summary caught the session that did not finish"
