# Top level (ssc_top) and the partition views that it reads

include flow/views/views.mk

TOP_BUILD ?= build/top
TOP_CONFIG := flow/ssc_top/config.mk
TOP_WORK := $(abspath $(TOP_BUILD))
TOP_RESULTS := $(TOP_WORK)/results/asap7/ssc_top/base
TOP_STAMPS := $(TOP_BUILD)/stamps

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
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_CONFIG) constraints/ssc_top.func.sdc $(if $(TOP_OWN_VIEWS),,$(TOP_VIEW_FILES))
TOP_FLOORPLAN_INPUTS := flow/lib/floorplan.tcl flow/lib/scan.tcl \
	$(addprefix flow/ssc_top/,setup.tcl floorplan.tcl pins.tcl scan_replace.tcl pdn.tcl)
TOP_PLACE_INPUTS := flow/ssc_top/scan_stitch.tcl flow/ssc_top/scan.tcl flow/ssc_top/place_repair.tcl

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
	$(OPENROAD) -no_init -exit flow/ssc_top/bumps.tcl

top-clean:
	rm -rf $(TOP_BUILD)
