# Spreadwing-SSC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
PYTHON ?= python3

# Content hash of files and words, so that a stage reruns only when what it reads has changed
content_hash = $(shell { cat $(sort $(1)) /dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

.PHONY: help ci
help:
	@echo "Channel partition (ssc_channel), outputs in $(CHANNEL_BUILD):"
	@echo "  make channel-synth       synthesis and cell counts"
	@echo "  make channel-floorplan   size, pins, scan flops, macros, fences, power grid"
	@echo "  make channel-gpl         global placement, scan chains and the placement checks"
	@echo "  make channel-place       repair, detailed placement and the timing report"
	@echo "  make channel-check-test  shows that the checks fail on a bad layout and bad constraints"
	@echo "  make channel-cts channel-route channel-final   clock tree, routing and GDS"
	@echo "  make channel-clean       removes $(CHANNEL_BUILD)"
	@echo "Partition views (LEF and Liberty per corner): make views"
	@echo "Top level (ssc_top): make top-synth, top-floorplan, top-place, top-check, top-report, top-bumps"
	@echo "  make top-cts top-route top-final   top clock tree, routing and GDS (needs the channel's GDS)"
	@echo "  make top-budget-views top-budget-eco   the partition's budget views and the routed ECO against them (and top-budget-views-bad)"
	@echo "  make top-budget-registers-probe   the budget ECO's register pass on the partition's routed database (and -bad)"
	@echo "Flat timing, func and shift at SS and FF: make flat-timing (FLAT_REQUIRE_CLEAN=1 fails on violations),"
	@echo "  budget-check (port budgets of all four partitions), budget-check-bad, flat-summary-bad"
	@echo "Protocol models (outside CI): make model"
	@echo "Four-state reset check and channel scan shift check: make four-state scan-shift (and -bad)"
	@echo "Spine scan shift check of the placed top (outside CI, about 8 min): make scan-shift-top (and -bad)"
	@echo "Whole sign-off runs, channel then top: make signoff (or signoff-channel, signoff-top)"
	@echo "Figures the sign-off command does not give, and the cell accounting: make figures cell-accounting (and figures-bad)"
	@echo "Pin plan of both levels: make pin-plan PIN_PLAN_CHANNEL_RUN=N PIN_PLAN_TOP_RUN=N (and pin-plan-bad)"
	@echo "Hand-off views of both levels under build/handoff: make handoff (and handoff-bad)"
	@echo "Continuous integration: make ci"

# Continuous integration: the function checks at both levels, the channel through global placement
# with its checks, and the early sign-off runs of both levels
ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
# Channel partition
# ------------------------------------------------------------------------------

CHANNEL_BUILD ?= build/channel
CHANNEL_UNITS := ssc_clock_gate ssc_sync ssc_reset_sync ssc_ram_1r1w ssc_ram_2clk ssc_ingress ssc_scheduler \
	ssc_write_queue ssc_formatter ssc_read_fifo ssc_response ssc_trainer ssc_ring_node
CHANNEL_RTL ?= rtl/ssc_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(CHANNEL_UNITS))) rtl/ssc_channel.sv
CHANNEL_CONFIG := flow/ssc_channel/config.mk
CHANNEL_FUNC_SDC := constraints/ssc_channel.func.sdc
CHANNEL_SHIFT_SDC := constraints/ssc_channel.shift.sdc
CHANNEL_WORK := $(abspath $(CHANNEL_BUILD))
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/asap7/ssc_channel/base
CHANNEL_LOGS := $(CHANNEL_WORK)/logs/asap7/ssc_channel/base
CHANNEL_STAMPS := $(CHANNEL_BUILD)/stamps

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CHANNEL_SETTINGS := VERILOG_FILES="$(abspath $(CHANNEL_RTL))" DONT_USE_CELLS="$(CHANNEL_DONT_USE)"
CHANNEL_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(CHANNEL_CONFIG)) \
	WORK_HOME=$(CHANNEL_WORK) NUM_CORES=$(NUM_CORES) $(CHANNEL_SETTINGS)

# Run one of the project's scripts in the flow's environment, with its log under the flow's logs
channel_run = $(CHANNEL_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null 2>&1

# Inputs of each stage
CHANNEL_SYNTH_INPUTS := $(CHANNEL_RTL) $(CHANNEL_CONFIG) $(CHANNEL_FUNC_SDC)
CHANNEL_FLOORPLAN_INPUTS := flow/lib/floorplan.tcl flow/lib/scan.tcl \
	$(addprefix flow/ssc_channel/,setup.tcl pins.tcl floorplan.tcl scan_replace.tcl pdn.tcl)
CHANNEL_GPL_INPUTS := flow/ssc_channel/scan_stitch.tcl flow/ssc_channel/fences.tcl
CHANNEL_CHECK_INPUTS := flow/lib/checks.tcl flow/ssc_channel/check_stage.tcl scripts/check_floorplan.py \
	$(CHANNEL_SHIFT_SDC)
CHANNEL_PLACE_INPUTS := flow/ssc_channel/repair.tcl flow/ssc_channel/report.tcl

CHANNEL_SYNTH_HASH := $(call content_hash,$(CHANNEL_SYNTH_INPUTS),$(CHANNEL_SETTINGS))
CHANNEL_FLOORPLAN_HASH := $(call content_hash,$(CHANNEL_FLOORPLAN_INPUTS),$(CHANNEL_SYNTH_HASH))
CHANNEL_GPL_HASH := $(call content_hash,$(CHANNEL_GPL_INPUTS),$(CHANNEL_FLOORPLAN_HASH))
CHANNEL_CHECK_HASH := $(call content_hash,$(CHANNEL_CHECK_INPUTS),$(CHANNEL_GPL_HASH))
CHANNEL_PLACE_HASH := $(call content_hash,$(CHANNEL_PLACE_INPUTS),$(CHANNEL_GPL_HASH))

CHANNEL_SYNTH_STAMP := $(CHANNEL_STAMPS)/synth-$(CHANNEL_SYNTH_HASH)
CHANNEL_FLOORPLAN_STAMP := $(CHANNEL_STAMPS)/floorplan-$(CHANNEL_FLOORPLAN_HASH)
CHANNEL_GPL_STAMP := $(CHANNEL_STAMPS)/gpl-$(CHANNEL_GPL_HASH)
CHANNEL_CHECK_STAMP := $(CHANNEL_STAMPS)/check-$(CHANNEL_CHECK_HASH)
CHANNEL_PLACE_STAMP := $(CHANNEL_STAMPS)/place-$(CHANNEL_PLACE_HASH)

# Record the stage's inputs and their hashes in its stamp, which replaces the stage's older stamps
define write_stamp
	@mkdir -p $(CHANNEL_STAMPS)
	@rm -f $(CHANNEL_STAMPS)/$(1)-*
	@sha256sum $(sort $(2)) > $@.tmp
	@mv $@.tmp $@
endef

.PHONY: channel-synth channel-floorplan channel-gpl channel-place channel-check-test channel-clean

channel-synth: $(CHANNEL_SYNTH_STAMP)
channel-floorplan: $(CHANNEL_FLOORPLAN_STAMP)
channel-gpl: $(CHANNEL_CHECK_STAMP)
channel-place: $(CHANNEL_PLACE_STAMP)

$(CHANNEL_SYNTH_STAMP):
	@echo "== channel synthesis of $(words $(CHANNEL_RTL)) files"
	@for file in $(CHANNEL_RTL); do test -f $$file || { echo "missing source $$file"; exit 1; }; done
	$(CHANNEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call channel_run,flow/ssc_channel/report.tcl,channel_synth_cells,REPORT_ODB=$(CHANNEL_RESULTS)/1_synth.odb REPORT_TIMING=0)
	@grep -A40 "^Cells:" $(CHANNEL_LOGS)/channel_synth_cells.log
	$(call write_stamp,synth,$(CHANNEL_SYNTH_INPUTS))

$(CHANNEL_FLOORPLAN_STAMP): | $(CHANNEL_SYNTH_STAMP)
	@echo "== channel floorplan"
	$(CHANNEL_ORFS) do-floorplan
	@grep -h "^Channel size\|^Edge\|^Scan flops" $(CHANNEL_LOGS)/2_*.log
	$(call write_stamp,floorplan,$(CHANNEL_FLOORPLAN_INPUTS))

$(CHANNEL_GPL_STAMP): | $(CHANNEL_FLOORPLAN_STAMP)
	@echo "== channel global placement"
	$(CHANNEL_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@grep -h "^Scan chain\|^Edge fences" $(CHANNEL_LOGS)/3_3_place_gp.log
	$(call write_stamp,gpl,$(CHANNEL_GPL_INPUTS))

# Hold the globally placed design to its constraints and to the floorplan and scan plan
$(CHANNEL_CHECK_STAMP): | $(CHANNEL_GPL_STAMP)
	@echo "== channel checks after global placement"
	$(call channel_run,flow/ssc_channel/check_stage.tcl,channel_check_func,CHECK_ODB=$(CHANNEL_RESULTS)/3_3_place_gp.odb \
		CHECK_SDC=$(abspath $(CHANNEL_FUNC_SDC)) CHECK_SETUP=1 CHECK_LEGAL=0) \
		|| { grep "^FAIL" $(CHANNEL_LOGS)/channel_check_func.log; exit 1; }
	@grep "^ok:\|passed" $(CHANNEL_LOGS)/channel_check_func.log
	$(call channel_run,flow/ssc_channel/check_stage.tcl,channel_check_shift,CHECK_ODB=$(CHANNEL_RESULTS)/3_3_place_gp.odb \
		CHECK_SDC=$(abspath $(CHANNEL_SHIFT_SDC)) CHECK_SETUP=0 CHECK_LEGAL=0) \
		|| { grep "^FAIL" $(CHANNEL_LOGS)/channel_check_shift.log; exit 1; }
	@grep "^ok:\|passed" $(CHANNEL_LOGS)/channel_check_shift.log
	$(PYTHON) scripts/check_floorplan.py --stage global --config $(CHANNEL_CONFIG) \
		--floorplan $(CHANNEL_RESULTS)/2_floorplan.odb --placed $(CHANNEL_RESULTS)/3_3_place_gp.odb
	$(call write_stamp,check,$(CHANNEL_CHECK_INPUTS))

$(CHANNEL_PLACE_STAMP): | $(CHANNEL_CHECK_STAMP)
	@echo "== channel repair and detailed placement"
	$(CHANNEL_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(PYTHON) scripts/check_floorplan.py --stage detailed --config $(CHANNEL_CONFIG) \
		--floorplan $(CHANNEL_RESULTS)/2_floorplan.odb --placed $(CHANNEL_RESULTS)/3_place.odb
	$(call channel_run,flow/ssc_channel/check_stage.tcl,channel_check_place,CHECK_ODB=$(CHANNEL_RESULTS)/3_place.odb \
		CHECK_SDC=$(abspath $(CHANNEL_FUNC_SDC)) CHECK_SETUP=1 CHECK_LEGAL=1) \
		|| { grep "^FAIL" $(CHANNEL_LOGS)/channel_check_place.log; exit 1; }
	$(call channel_run,flow/ssc_channel/report.tcl,channel_place_report,REPORT_ODB=$(CHANNEL_RESULTS)/3_place.odb REPORT_TIMING=1)
	@grep -A40 "^Cells:" $(CHANNEL_LOGS)/channel_place_report.log | grep -v "^Startpoint"
	$(call write_stamp,place,$(CHANNEL_PLACE_INPUTS))

# Show that the checks catch a turned and overlapping macro, macro pins under an M5 track or off the M4
# tracks, a pin on the wrong edge, a broken chain, a die off the height grid, too square and too large, an
# open supply pin, a constraint that names nothing and an unconstrained output
CHANNEL_BAD := $(CHANNEL_BUILD)/check_test
channel-check-test: | $(CHANNEL_CHECK_STAMP)
	@echo "== channel checks on a bad layout"
	@mkdir -p $(CHANNEL_BAD)
	$(OPENROAD) -python -exit -no_splash tests/cases/channel_bad_floorplan.py \
		$(CHANNEL_RESULTS)/3_3_place_gp.odb $(CHANNEL_BAD)/bad.odb > $(CHANNEL_BAD)/make_bad.log 2>&1
	! $(PYTHON) scripts/check_floorplan.py --stage global --config $(CHANNEL_CONFIG) \
		--floorplan $(CHANNEL_RESULTS)/2_floorplan.odb --placed $(CHANNEL_BAD)/bad.odb > $(CHANNEL_BAD)/floorplan.log 2>&1
	@for fault in "is turned" "overlaps" "u_write_queue/u_slice3/u_macro has a pin column" \
		"u_write_queue/u_slice2/u_macro has .* pins off the M4 tracks" "core_clk is not on the north edge" "chain 0 breaks" \
		"height .* is not a multiple of 2.16 um" "aspect ratio .* outside" "area .* over 10800"; do \
		grep -q "^FAIL.*$$fault" $(CHANNEL_BAD)/floorplan.log || { echo "floorplan check missed: $$fault"; exit 1; }; \
		echo "floorplan check caught: $$fault"; done
	! $(call channel_run,flow/ssc_channel/check_stage.tcl,channel_check_bad,CHECK_ODB=$(abspath $(CHANNEL_BAD))/bad.odb \
		CHECK_SDC=$(abspath tests/cases/channel_bad.sdc) CHECK_SETUP=1 CHECK_LEGAL=0)
	@for fault in "SDC.*req_mask.*not found" "unconstrained endpoints" "macro placement faults" "supply pins are not connected"; do \
		grep -q "^FAIL.*$$fault" $(CHANNEL_LOGS)/channel_check_bad.log || { echo "stage check missed: $$fault"; exit 1; }; \
		echo "stage check caught: $$fault"; done
	! $(PYTHON) scripts/check_floorplan.py --stage global --config $(CHANNEL_CONFIG) \
		--floorplan $(CHANNEL_BAD)/missing.odb --placed $(CHANNEL_BAD)/bad.odb > $(CHANNEL_BAD)/missing.log 2>&1
	@grep -q "^FAIL: input .* is missing" $(CHANNEL_BAD)/missing.log && echo "floorplan check caught: missing input"
	@echo "channel check test: 14 faults caught"

channel-clean:
	rm -rf $(CHANNEL_BUILD)

include flow/ssc_channel/backend.mk
include flow/ssc_top/ssc_top.mk
include flow/flat/flat.mk

# Whole sign-off runs, channel first, since the top's levels check reads the channel's run.
# The top is judged against the partition's views written from the final channel database. The top's
# spread drop check follows, since it reads both runs' power.
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-channel signoff-top views-final
signoff: signoff-channel signoff-top top-ir-spread flat-signoff

signoff-channel: | $(CHANNEL_FINAL_STAMP)
	signoff run signoff/ssc_channel.toml -j $(SIGNOFF_JOBS)

views-final:
	$(MAKE) --no-print-directory views VIEWS_STAGE=6_final

signoff-top: | $(TOP_FINAL_STAMP)
	$(MAKE) --no-print-directory views-final
	signoff run signoff/ssc_top.toml -j $(SIGNOFF_JOBS)

# Flat timing of both levels in every mode at SS and FF, held clean, and the port budgets of all four
# partition copies
.PHONY: flat-signoff
flat-signoff: | $(TOP_FINAL_STAMP) $(CHANNEL_FINAL_STAMP)
	status=0; $(MAKE) --no-print-directory flat-timing FLAT_REQUIRE_CLEAN=1 || status=1; \
	$(MAKE) --no-print-directory budget-check || status=1; exit $$status
include model/model.mk
include scripts/checks.mk
include scripts/figures.mk
include flow/handoff/handoff.mk
