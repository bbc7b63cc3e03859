# Top level (ssc_top) and the partition views that it reads

include flow/views/views.mk

TOP_BUILD ?= build/top
TOP_CONFIG := flow/ssc_top/config.mk
TOP_WORK := $(abspath $(TOP_BUILD))
TOP_RESULTS := $(TOP_WORK)/results/asap7/ssc_top/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_BUDGET_VIEWS := $(TOP_BUILD)/budget_views

# The views stage can be pointed elsewhere, for example at an early partition database
TOP_VIEWS ?= $(VIEWS_BUILD)

# The spine's own sources. The partition comes from its Liberty view as a black box.
TOP_RTL := $(addprefix rtl/,ssc_pkg.sv ssc_clock_gate.sv ssc_sync.sv ssc_reset_sync.sv ssc_fabric_port.sv \
	ssc_request_xbar.sv ssc_response_xbar.sv ssc_ring_hub.sv ssc_top.sv)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_SETTINGS := VERILOG_FILES="$(abspath $(TOP_RTL))" DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_VIEWS=$(abspath $(TOP_VIEWS))
TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES) $(TOP_SETTINGS)

# Inputs of each stage. Views from the views stage count by that stage's hash, which is known before
# they are written, and views from elsewhere by their content.
TOP_OWN_VIEWS := $(filter $(VIEWS_BUILD),$(TOP_VIEWS))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,ssc_channel.lef ssc_channel_slow.lib ssc_channel_fast.lib)
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_CONFIG) flow/ssc_top/synth_keep.tcl constraints/ssc_top.func.sdc $(if $(TOP_OWN_VIEWS),,$(TOP_VIEW_FILES))
TOP_FLOORPLAN_INPUTS := flow/lib/floorplan.tcl flow/lib/scan.tcl \
	$(addprefix flow/ssc_top/,setup.tcl floorplan.tcl pins.tcl scan_replace.tcl bands.tcl pdn.tcl)
TOP_PLACE_INPUTS := flow/ssc_top/scan_stitch.tcl flow/ssc_top/scan.tcl flow/ssc_top/place_repair.tcl flow/ssc_top/bands_release.tcl

TOP_SYNTH_HASH := $(call content_hash,$(TOP_SYNTH_INPUTS),$(TOP_SETTINGS) $(if $(TOP_OWN_VIEWS),$(VIEWS_HASH)))
TOP_FLOORPLAN_HASH := $(call content_hash,$(TOP_FLOORPLAN_INPUTS),$(TOP_SYNTH_HASH))
TOP_PLACE_HASH := $(call content_hash,$(TOP_PLACE_INPUTS),$(TOP_FLOORPLAN_HASH))

TOP_SYNTH_STAMP := $(TOP_STAMPS)/synth-$(TOP_SYNTH_HASH)
TOP_FLOORPLAN_STAMP := $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_HASH)
TOP_PLACE_STAMP := $(TOP_STAMPS)/place-$(TOP_PLACE_HASH)

# Write a stamp that names its stage's inputs and their hashes
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@rm -f $(TOP_STAMPS)/$(1)-*
	@sha256sum $(sort $(2)) > $@
endef

# Time a stage into the run-time log
define top_timed
	@start=$$(date +%s); $(1); \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/run_times.txt
endef

.PHONY: top-synth top-floorplan top-place top-check top-report top-bumps top-clean

top-synth: $(TOP_SYNTH_STAMP)
top-floorplan: $(TOP_FLOORPLAN_STAMP)
top-place: $(TOP_PLACE_STAMP)

$(TOP_SYNTH_STAMP): | $(if $(TOP_OWN_VIEWS),$(VIEWS_STAMP))
	@test -f $(TOP_VIEWS)/ssc_channel_slow.lib || { echo "Top: no partition views in $(TOP_VIEWS)"; exit 1; }
	@echo "== top synthesis, partition views from $(TOP_VIEWS)"
	@mkdir -p $(TOP_BUILD)
	$(call top_timed,$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth,synthesis)
	$(TOP_ORFS) do-synth-report
	$(call top_stamp,synth,$(TOP_SYNTH_INPUTS))

$(TOP_FLOORPLAN_STAMP): | $(TOP_SYNTH_STAMP)
	@echo "== top floorplan"
	$(call top_timed,$(TOP_ORFS) do-floorplan,floorplan)
	$(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS))

$(TOP_PLACE_STAMP): | $(TOP_FLOORPLAN_STAMP)
	@echo "== top placement"
	$(call top_timed,$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global placement)
	$(call top_timed,$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,repair and detailed placement)
	$(call top_stamp,place,$(TOP_PLACE_INPUTS))

# Slow-corner Liberty of the kit's cells and the partition
TOP_SLOW_LIBERTY := $(sort $(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) $(TOP_VIEWS)/ssc_channel_slow.lib

# Hold the placed top to its constraints, macro sites and supplies
top-check: | $(TOP_PLACE_STAMP)
	@echo "== top placement checks"
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_SDC=constraints/ssc_top.func.sdc CHECK_LIBERTY="$(TOP_SLOW_LIBERTY)" \
	CHECK_LAYER_RC=$(VIEWS_PLATFORM)/setRC.tcl PROJECT_FLOW_LIB=$(abspath flow/lib) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/ssc_top/check_stage.tcl

# Time the placed top at the slow corner in a session of its own
top-report: | $(TOP_PLACE_STAMP)
	@echo "== top placement report"
	REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=constraints/ssc_top.func.sdc REPORT_LIBERTY="$(TOP_SLOW_LIBERTY)" \
	REPORT_LAYER_RC=$(VIEWS_PLATFORM)/setRC.tcl PROJECT_FLOW_LIB=$(abspath flow/lib) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/ssc_top/report.tcl 2>&1 | tee $(TOP_BUILD)/place_report.txt
	@grep -q '^Report: .* top cells' $(TOP_BUILD)/place_report.txt

# Feed points of the assumed bump array, for the power sources of the sign-off configuration
top-bumps: | $(TOP_FLOORPLAN_STAMP)
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUTPUT=$(TOP_BUILD)/power_sources.toml \
	TOP_BUMP_PITCH_UM=$$(sed -n 's/^export TOP_BUMP_PITCH_UM = //p' $(TOP_CONFIG)) \
	$(OPENROAD) -no_init -exit flow/ssc_top/bumps.tcl

top-clean:
	rm -rf $(TOP_BUILD)

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

# The partition's GDS for the merge. Its register files have no layout in the kit.
TOP_PARTITION_GDS ?= $(CHANNEL_RESULTS)/6_final.gds
TOP_BACKEND_SCRIPTS := flow/lib/clock.tcl flow/lib/clock_leaves.tcl flow/lib/scan.tcl \
	$(addprefix flow/ssc_top/,clock.tcl post_clock.tcl own_leaves.tcl balance.tcl route_limits.tcl route_release.tcl final_rc.tcl)
# Repairs keep 30% of the slew limit and 10% of the load limit in hand. Run 010 left 32 pins over the slew
# limit at SS with no margin, and run 015 46 pins with 20%.
# Setup repair removes no buffers: removal is the move that joins nets, and in run 020 it took nets of the
# placement's fanout limit to 40 to 63 pins.
TOP_BACKEND_SETTINGS := CTS_BUF_LIST=BUFx12f_ASAP7_75t_L HOLD_SLACK_MARGIN=10 SLEW_MARGIN=30 CAP_MARGIN=10 SKIP_BUFFER_REMOVAL=1 \
	ADDITIONAL_GDS=$(abspath $(TOP_PARTITION_GDS)) GDS_ALLOW_EMPTY=fakeregfile.*
TOP_BACKEND_ORFS := $(TOP_ORFS) $(TOP_BACKEND_SETTINGS)

# Budget views of the partition for the top's backend stages: the views with every pin budgeted from the
# mean arrival set to its budget, counted from the partition's mean register arrival at each corner
# (flow/ssc_top/budget_views.tcl). Sign-off, flat timing and the hand-off read the real views.
TOP_BUDGET_MARGINS := BUDGET_LATE_MARGIN=5 BUDGET_EARLY_MARGIN=5
TOP_BUDGET_INPUTS := flow/ssc_top/budget_views.tcl flow/flat/channel_budgets.tcl constraints/ssc_channel.func.sdc \
	$(if $(TOP_OWN_VIEWS),,$(TOP_VIEW_FILES) $(wildcard $(VIEWS_ODB) $(VIEWS_SPEF)))
TOP_BUDGET_HASH := $(call content_hash,$(TOP_BUDGET_INPUTS),$(TOP_BUDGET_MARGINS) $(if $(TOP_OWN_VIEWS),$(VIEWS_HASH)))
TOP_BUDGET_STAMP := $(TOP_BUDGET_VIEWS)/stamps/budget-$(TOP_BUDGET_HASH)

# One corner's budget view in a session of its own
define top_budget_view
	@echo "== partition budget view $(1)"
	BUDGET_ODB=$(abspath $(VIEWS_ODB)) BUDGET_SPEF=$(abspath $(VIEWS_SPEF)) BUDGET_LIBERTY="$(call views_liberty,$(2))" \
	BUDGET_SDC=$(abspath $(TOP_BUDGET_VIEWS))/ssc_channel.views.sdc BUDGET_CHANNEL_SDC=$(abspath constraints/ssc_channel.func.sdc) \
	BUDGET_LAYER_RC=$(VIEWS_PLATFORM)/setRC.tcl BUDGET_VIEW=$(abspath $(TOP_VIEWS))/ssc_channel_$(1).lib \
	BUDGET_OUTPUT=$(abspath $(TOP_BUDGET_VIEWS))/ssc_channel_$(1).lib BUDGET_CORNER=$(1) BUDGET_FLAT_LIB=$(abspath flow/flat) \
	BUDGET_EXCEPTIONS=$(3) $(TOP_BUDGET_MARGINS) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/ssc_top/budget_views.tcl > $(TOP_BUDGET_VIEWS)/logs/$(1).log 2>&1
	@grep "^Budget views:" $(TOP_BUDGET_VIEWS)/logs/$(1).log
	@grep -q "^Budget views: wrote" $(TOP_BUDGET_VIEWS)/logs/$(1).log
endef

.PHONY: top-budget-views
top-budget-views: $(TOP_BUDGET_STAMP)

$(TOP_BUDGET_STAMP): | $(if $(TOP_OWN_VIEWS),$(VIEWS_STAMP))
	@test -f $(VIEWS_ODB) -a -f $(VIEWS_SPEF) || { echo "Top: no partition database and parasitics for the budget views"; exit 1; }
	@mkdir -p $(TOP_BUDGET_VIEWS)/logs $(TOP_BUDGET_VIEWS)/stamps
	cp $(TOP_VIEWS)/ssc_channel.lef $(TOP_BUDGET_VIEWS)/ssc_channel.lef
	sed '/^[[:space:]]*set_driving_cell/d' constraints/ssc_channel.func.sdc > $(TOP_BUDGET_VIEWS)/ssc_channel.views.sdc
	$(call top_budget_view,slow,SS,$(abspath $(TOP_BUDGET_VIEWS))/budget_exceptions.tcl)
	$(call top_budget_view,fast,FF,)
	@rm -f $(TOP_BUDGET_VIEWS)/stamps/budget-*
	@sha256sum $(sort $(TOP_BUDGET_INPUTS)) > $@

# A port whose two budgets name two clocks must stop the budget views
.PHONY: top-budget-views-bad
top-budget-views-bad: | $(TOP_BUDGET_STAMP)
	@mkdir -p build/h_budget_views
	! BUDGET_ODB=$(abspath $(VIEWS_ODB)) BUDGET_SPEF=$(abspath $(VIEWS_SPEF)) BUDGET_LIBERTY="$(call views_liberty,SS)" \
	BUDGET_SDC=$(abspath $(TOP_BUDGET_VIEWS))/ssc_channel.views.sdc \
	BUDGET_CHANNEL_SDC=$(abspath tests/cases/budget_view_two_clocks.sdc) BUDGET_LAYER_RC=$(VIEWS_PLATFORM)/setRC.tcl \
	BUDGET_VIEW=$(abspath $(TOP_VIEWS))/ssc_channel_slow.lib BUDGET_OUTPUT=$(abspath build/h_budget_views)/ssc_channel_slow.lib \
	BUDGET_CORNER=slow BUDGET_FLAT_LIB=$(abspath flow/flat) BUDGET_EXCEPTIONS= $(TOP_BUDGET_MARGINS) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/ssc_top/budget_views.tcl > build/h_budget_views/bad.log 2>&1
	@grep -q "req_valid is budgeted on two clocks" build/h_budget_views/bad.log \
		|| { echo "budget views missed a port budgeted on two clocks"; exit 1; }
	@test ! -f build/h_budget_views/ssc_channel_slow.lib || { echo "budget views wrote a view from a bad input"; exit 1; }
	@echo "Budget views: the bad input was refused"

TOP_CTS_HASH := $(call content_hash,$(TOP_BACKEND_SCRIPTS),$(TOP_PLACE_HASH) $(TOP_BACKEND_SETTINGS))
TOP_ROUTE_HASH := $(call content_hash,flow/lib/eco.tcl flow/lib/eco_apply.tcl,$(TOP_CTS_HASH))
# The routed ECO against the port budgets reads the budget views (flow/ssc_top/budget_eco.tcl)
TOP_BUDGET_ECO_HASH := $(call content_hash,flow/ssc_top/budget_eco.tcl,$(TOP_ROUTE_HASH) $(TOP_BUDGET_HASH))
TOP_BUDGET_ECO_ORFS := $(subst TOP_VIEWS=$(abspath $(TOP_VIEWS)),TOP_VIEWS=$(abspath $(TOP_BUDGET_VIEWS)),$(TOP_ORFS)) \
	$(TOP_BACKEND_SETTINGS) TOP_BUDGET_EXCEPTIONS=$(abspath $(TOP_BUDGET_VIEWS))/budget_exceptions.tcl ECO_HOLD_MARGIN=5
TOP_FINAL_HASH := $(call content_hash,,$(TOP_BUDGET_ECO_HASH))
TOP_BUDGET_ECO_STAMP := $(TOP_STAMPS)/budget-eco-$(TOP_BUDGET_ECO_HASH)
TOP_CTS_STAMP := $(TOP_STAMPS)/cts-$(TOP_CTS_HASH)
TOP_ROUTE_STAMP := $(TOP_STAMPS)/route-$(TOP_ROUTE_HASH)
TOP_FINAL_STAMP := $(TOP_STAMPS)/final-$(TOP_FINAL_HASH)
TOP_LOGS := $(TOP_WORK)/logs/asap7/ssc_top/base

.PHONY: top-cts top-route top-final
top-cts: $(TOP_CTS_STAMP)
top-route: $(TOP_ROUTE_STAMP)
top-final: $(TOP_FINAL_STAMP)

$(TOP_CTS_STAMP): | $(TOP_PLACE_STAMP)
	@echo "== top clock tree and repair"
	$(call top_timed,$(TOP_BACKEND_ORFS) do-cts,clock tree)
	@grep -h "^Clock:\|^wns\|^tns" $(TOP_LOGS)/4_1_cts.log
	$(call top_stamp,cts,$(TOP_BACKEND_SCRIPTS))

$(TOP_ROUTE_STAMP): | $(TOP_CTS_STAMP)
	@echo "== top routing"
	$(call top_timed,$(TOP_BACKEND_ORFS) do-5_1_grt,global route)
	@grep -A9 "GRT-0096" $(TOP_LOGS)/5_1_grt.log | tail -8
	$(call top_timed,$(TOP_BACKEND_ORFS) do-5_2_route,detailed route)
	$(call top_timed,$(TOP_BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,filler cells)
	$(call top_timed,$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		ECO_HOLD_MARGIN=5 > /dev/null,routed ECO)
	@grep -h "^ECO" $(TOP_LOGS)/5_4_eco.log
	@grep -q "^ECO: done" $(TOP_LOGS)/5_4_eco.log
	$(call top_timed,$(TOP_BACKEND_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_apply.tcl) RUN_LOG_NAME_STEM=5_5_eco_apply \
		> /dev/null,ECO applied)
	@grep -q "^ECO: applied" $(TOP_LOGS)/5_5_eco_apply.log
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_5_eco.odb
	$(call top_stamp,route,$(TOP_BACKEND_SCRIPTS))

# The budget ECO starts from the routed ECO's database each time, and writes 5_route.odb
.PHONY: top-budget-eco
top-budget-eco: $(TOP_BUDGET_ECO_STAMP)
$(TOP_BUDGET_ECO_STAMP): | $(TOP_ROUTE_STAMP) $(TOP_BUDGET_STAMP)
	@echo "== top ECO against the port budgets"
	@test -f $(TOP_RESULTS)/5_5_eco.odb -a -f $(TOP_RESULTS)/5_4_eco.spef || { echo "Top: no routed ECO database"; exit 1; }
	rm -f $(TOP_RESULTS)/5_6_budget_registers.tcl
	$(call top_timed,$(TOP_BUDGET_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/ssc_top/budget_eco.tcl) RUN_LOG_NAME_STEM=5_6_budget_registers \
		BUDGET_ECO_PASS=registers > /dev/null,budget ECO register pass)
	@grep -h "^Budget ECO" $(TOP_LOGS)/5_6_budget_registers.log
	@grep -q "^Budget ECO: register pass done" $(TOP_LOGS)/5_6_budget_registers.log
	$(call top_timed,$(TOP_BUDGET_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/ssc_top/budget_eco.tcl) RUN_LOG_NAME_STEM=5_6_budget_eco \
		BUDGET_ECO_PASS=cells > /dev/null,budget ECO)
	@grep -h "^Budget ECO" $(TOP_LOGS)/5_6_budget_eco.log
	@grep -q "^Budget ECO: done" $(TOP_LOGS)/5_6_budget_eco.log
	$(call top_stamp,budget-eco,flow/ssc_top/budget_eco.tcl)

$(TOP_FINAL_STAMP): | $(TOP_BUDGET_ECO_STAMP)
	@echo "== top final database and GDS"
	@test -s $(TOP_PARTITION_GDS) || { echo "Top: no partition GDS $(TOP_PARTITION_GDS)"; exit 1; }
	$(call top_timed,$(TOP_BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final report)
	$(call top_timed,$(TOP_BACKEND_ORFS) do-gds,GDS)
	@test -s $(TOP_RESULTS)/6_final.gds || { echo "Top: no GDS written"; exit 1; }
	$(call top_stamp,final,$(TOP_BACKEND_SCRIPTS))

# ------------------------------------------------------------------------------
# Static drop with each partition's current spread along its supply pins
# ------------------------------------------------------------------------------

# The sign-off command draws a partition's whole current at the middle of each of its pin shapes (see
# flow/ssc_top/ir_spread.tcl). This analysis stands in for the top's ir check while that stays open.
# It reads the sign-off power check's per-instance power and the channel's sign-off power, so it runs
# after both sign-off runs.
TOP_IR_BUILD := $(TOP_BUILD)/ir_spread
TOP_IR_LIMIT_PCT := $(shell sed -n '/^\[limits\]/,/^\[/s/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/ssc_top.limits.toml)
top_ir_spread = IR_ODB=$(TOP_RESULTS)/6_final.odb IR_SOURCES=$(1) \
	IR_INSTANCES=build/signoff/ssc_top/power/instances.tsv \
	IR_PARTITION_MW=$$(python3 -c "import json; print(json.load(open('build/signoff/ssc_channel/report.json'))['figures']['power_mw'])") \
	IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl IR_LIMIT_PCT=$(TOP_IR_LIMIT_PCT) IR_SEGMENT_UM=2.7 IR_OUTPUT=$(abspath $(2)) \
	$(OPENROAD) -no_init -no_splash -threads 4 -exit flow/ssc_top/ir_spread.tcl > $(2)/ir_spread.log 2>&1

.PHONY: top-ir-spread top-ir-spread-bad
top-ir-spread: | $(TOP_FINAL_STAMP)
	@test -n "$(TOP_IR_LIMIT_PCT)" || { echo "Top: no ir_drop_pct in signoff/ssc_top.limits.toml"; exit 1; }
	@mkdir -p $(TOP_IR_BUILD)
	@status=0; $(call top_ir_spread,signoff/ssc_top.toml,$(TOP_IR_BUILD)) || status=1; \
	grep "^IR spread\|rror" $(TOP_IR_BUILD)/ir_spread.log; \
	test $$status = 0 && grep -q "^IR spread: PASS" $(TOP_IR_BUILD)/ir_spread.log

# One bump of each rail, in the die's corner, must fail the check
top-ir-spread-bad: | $(TOP_FINAL_STAMP)
	@mkdir -p build/h_ir
	! $(call top_ir_spread,tests/cases/ir_one_bump.toml,build/h_ir)
	@grep "^IR spread" build/h_ir/ir_spread.log
	@grep -q "^IR spread: FAIL" build/h_ir/ir_spread.log || { echo "the check did not fail on one bump"; exit 1; }
	@echo "the spread drop check failed on one bump a rail, as it should"

# The budget ECO's register pass, probed on the partition's routed database with core_clk tightened so
# that paths miss: it must find registers to swap, and its swaps, made before the parasitics are read,
# must leave the worst late path less late (tests/cases/budget_register_pass.tcl)
PROBE_BUILD ?= build/h_budget_registers
PROBE_PERIOD ?= 800
PROBE_STAGE_SCRIPT ?= flow/ssc_top/budget_eco.tcl
budget_probe = PROBE_ODB=$(CHANNEL_RESULTS)/6_final.odb PROBE_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
	PROBE_SDC=$(abspath $(CHANNEL_FUNC_SDC)) PROBE_LIBERTY="$(call channel_liberty,SS)" \
	PROBE_SCRIPT=$(abspath $(PROBE_STAGE_SCRIPT)) PROBE_SWAPS=$(abspath $(PROBE_BUILD))/swaps.tcl PROBE_STEP=$(1) \
	PROBE_PERIOD=$(PROBE_PERIOD) \
	$(OPENROAD) -no_init -no_splash -threads 2 -exit tests/cases/budget_register_pass.tcl > $(PROBE_BUILD)/$(1).log 2>&1
.PHONY: top-budget-registers-probe top-budget-registers-probe-bad
top-budget-registers-probe: | $(CHANNEL_FINAL_STAMP)
	@mkdir -p $(PROBE_BUILD)
	@rm -f $(PROBE_BUILD)/swaps.tcl
	$(call budget_probe,find)
	$(call budget_probe,apply)
	@grep -h "^Budget ECO" $(PROBE_BUILD)/find.log $(PROBE_BUILD)/apply.log
	@before=$$(sed -n 's/^Budget ECO before the register swaps: late WNS \(-*[0-9.]*\) ps.*/\1/p' $(PROBE_BUILD)/find.log); \
	after=$$(sed -n 's/^Budget ECO after the register swaps: late WNS \(-*[0-9.]*\) ps.*/\1/p' $(PROBE_BUILD)/apply.log); \
	swapped=$$(sed -n 's/^Budget ECO: \([0-9]*\) registers swapped before.*/\1/p' $(PROBE_BUILD)/apply.log); \
	test -n "$$before" -a -n "$$after" -a -n "$$swapped" || { echo "probe: a figure is missing"; exit 1; }; \
	test "$$swapped" -gt 0 || { echo "probe: no register swapped"; exit 1; }; \
	python3 -c "import sys; sys.exit(0 if $$after > $$before else 1)" || { echo "probe: late WNS $$before -> $$after ps, no gain"; exit 1; }; \
	echo "probe: $$swapped registers swapped, late WNS $$before -> $$after ps"

# A stage script without the register pass (the probe itself) must fail the probe
top-budget-registers-probe-bad: | $(CHANNEL_FINAL_STAMP)
	! $(MAKE) --no-print-directory top-budget-registers-probe PROBE_STAGE_SCRIPT=tests/cases/budget_register_pass.tcl \
		PROBE_BUILD=build/h_budget_registers_bad > build/h_budget_registers_bad.log 2>&1
	@grep -h "budget_register_pass.tcl:" build/h_budget_registers_bad/find.log
	@grep -q "block not found in the stage script" build/h_budget_registers_bad/find.log || { echo "the probe did not fail on a script without the pass"; exit 1; }
