# Channel partition clock tree, routing and GDS

CHANNEL_BACKEND_SCRIPTS := flow/lib/clock.tcl flow/lib/clock_leaves.tcl flow/lib/scan.tcl $(addprefix flow/ssc_channel/,cts.tcl post_cts.tcl timing.tcl)
CHANNEL_CTS_TCL := $(abspath flow/ssc_channel/cts.tcl)
CHANNEL_POST_CTS_TCL := $(abspath flow/ssc_channel/post_cts.tcl)

# Hold is repaired to 15 ps above zero, because the flat top reads a partition's hold a few ps
# worse than the partition alone. The register files stay on the register tree (see cts.tcl).
# Slew and load are repaired with 20% and 10% to spare, so that the scan enable and test mode trees
# stay clear of the 320 ps limit once extracted (run 008 missed it by 0.15 ps on test_mode).
# -balance_levels is obsolete in this OpenROAD (CTS-0132) and has no effect; it stays only so that run
# 009's tree stage is rebuilt from the same settings.
CHANNEL_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L
CHANNEL_BACKEND_SETTINGS := SKIP_CTS_REPAIR_TIMING=1 PRE_CTS_TCL=$(CHANNEL_CTS_TCL) POST_CTS_TCL=$(CHANNEL_POST_CTS_TCL) \
	CTS_ARGS="$(CHANNEL_CTS_ARGS)" HOLD_SLACK_MARGIN=15 SLEW_MARGIN=20 CAP_MARGIN=10
CHANNEL_BACKEND_ORFS := $(CHANNEL_ORFS) $(CHANNEL_BACKEND_SETTINGS)

CHANNEL_CTS_HASH := $(call content_hash,$(CHANNEL_BACKEND_SCRIPTS),$(CHANNEL_PLACE_HASH) $(CHANNEL_BACKEND_SETTINGS))
CHANNEL_ROUTE_HASH := $(call content_hash,flow/lib/eco.tcl flow/lib/eco_apply.tcl,$(CHANNEL_CTS_HASH))
CHANNEL_FINAL_HASH := $(call content_hash,,$(CHANNEL_ROUTE_HASH))

CHANNEL_CTS_STAMP := $(CHANNEL_STAMPS)/cts-$(CHANNEL_CTS_HASH)
CHANNEL_ROUTE_STAMP := $(CHANNEL_STAMPS)/route-$(CHANNEL_ROUTE_HASH)
CHANNEL_FINAL_STAMP := $(CHANNEL_STAMPS)/final-$(CHANNEL_FINAL_HASH)

CHANNEL_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHANNEL_TIMES := $(CHANNEL_BUILD)/run_times.txt

# Kit Liberty of one corner, every Vt, and the register file's view
channel_liberty = $(sort $(wildcard $(CHANNEL_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*)) \
	$(CHANNEL_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# Time a database at one corner in a session of its own, with the SPEF named in the fifth argument
# (the final one by default). The routed database is timed on the routed ECO's SPEF, which eco.tcl
# extracts from the same wires (its changes are Vt swaps on unchanged footprints): timing.tcl's own
# extraction branch leaves the timer without wire parasitics, because this OpenROAD's timer reads an
# extraction only through write_spef and read_spef (runs 040 and 042 read hold -30.8 ps at FF that
# way, +9.7 and +11.9 ps from a SPEF). timing.tcl stays as it is, since it is in the tree stage's hash.
define channel_timing
	@echo "== channel timing of $(notdir $(1)) at $(2)"
	TIMING_ODB=$(1) TIMING_CORNER=$(2) TIMING_LIBERTY="$(call channel_liberty,$(3))" TIMING_PARASITICS=$(4) \
	TIMING_SDC=$(abspath $(CHANNEL_FUNC_SDC)) TIMING_LAYER_RC=$(CHANNEL_PLATFORM)/setRC.tcl \
	TIMING_RCX_RULES=$(CHANNEL_PLATFORM)/rcx_patterns.rules \
	TIMING_SPEF=$(if $(5),$(5),$(CHANNEL_RESULTS)/6_final.spef) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/ssc_channel/timing.tcl 2>&1 \
		| tee $(CHANNEL_BUILD)/timing_$(basename $(notdir $(1)))_$(2).txt | grep "^Timing"
	@grep -q "^Timing: done" $(CHANNEL_BUILD)/timing_$(basename $(notdir $(1)))_$(2).txt
endef

# Run a flow step and log how long it took
define channel_timed
	@start=$$(date +%s); $(1); \
	echo "$(2) $$(( $$(date +%s) - start )) s at $(NUM_CORES) threads" | tee -a $(CHANNEL_TIMES)
endef

.PHONY: channel-cts channel-route channel-final

channel-cts: $(CHANNEL_CTS_STAMP)
channel-route: $(CHANNEL_ROUTE_STAMP)
channel-final: $(CHANNEL_FINAL_STAMP)

$(CHANNEL_CTS_STAMP): | $(CHANNEL_PLACE_STAMP)
	@echo "== channel clock tree and repair"
	$(call channel_timed,$(CHANNEL_BACKEND_ORFS) do-cts,clock tree)
	@grep -h "^Clock:" $(CHANNEL_LOGS)/4_1_cts.log
	$(call channel_timing,$(CHANNEL_RESULTS)/4_cts.odb,slow,SS,placement)
	$(call channel_timing,$(CHANNEL_RESULTS)/4_cts.odb,fast,FF,placement)
	$(call write_stamp,cts,$(CHANNEL_BACKEND_SCRIPTS))

# Global route with repair, detailed route and filler cells, then the ECO on the routed database: the last
# setup, slew and load misses at the extracted wires, mended by threshold swaps that keep every footprint
$(CHANNEL_ROUTE_STAMP): | $(CHANNEL_CTS_STAMP)
	@echo "== channel routing"
	$(call channel_timed,$(CHANNEL_BACKEND_ORFS) do-5_1_grt,global route)
	@grep -A9 "GRT-0096" $(CHANNEL_LOGS)/5_1_grt.log | tail -8
	$(call channel_timed,$(CHANNEL_BACKEND_ORFS) do-5_2_route,detailed route)
	$(call channel_timed,$(CHANNEL_BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc,filler cells)
	$(call channel_timed,$(CHANNEL_BACKEND_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		ECO_HOLD_MARGIN=5 > /dev/null,routed ECO)
	@grep -h "^ECO" $(CHANNEL_LOGS)/5_4_eco.log
	@grep -q "^ECO: done" $(CHANNEL_LOGS)/5_4_eco.log
	$(call channel_timed,$(CHANNEL_BACKEND_ORFS) run RUN_SCRIPT=$(abspath flow/lib/eco_apply.tcl) RUN_LOG_NAME_STEM=5_5_eco_apply \
		> /dev/null,ECO applied)
	@grep -q "^ECO: applied" $(CHANNEL_LOGS)/5_5_eco_apply.log
	$(call channel_timing,$(CHANNEL_RESULTS)/5_route.odb,slow,SS,spef,$(CHANNEL_RESULTS)/5_4_eco.spef)
	$(call channel_timing,$(CHANNEL_RESULTS)/5_route.odb,fast,FF,spef,$(CHANNEL_RESULTS)/5_4_eco.spef)
	$(call write_stamp,route,$(CHANNEL_BACKEND_SCRIPTS))

# Metal fill, the final database, netlist and parasitics, then the GDS
$(CHANNEL_FINAL_STAMP): | $(CHANNEL_ROUTE_STAMP)
	@echo "== channel final database and GDS"
	$(call channel_timed,$(CHANNEL_BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final report)
	$(call channel_timed,$(CHANNEL_BACKEND_ORFS) do-gds,GDS)
	@test -s $(CHANNEL_RESULTS)/6_final.gds || { echo "Channel: no GDS written"; exit 1; }
	$(call channel_timing,$(CHANNEL_RESULTS)/6_final.odb,slow,SS,spef)
	$(call channel_timing,$(CHANNEL_RESULTS)/6_final.odb,fast,FF,spef)
	$(call write_stamp,final,$(CHANNEL_BACKEND_SCRIPTS))

# Each clock's arrival at its registers and the hold cell count, at SS and FF, on the tree and the
# final database
define channel_clocks
	@TIMING_ODB=$(CHANNEL_RESULTS)/$(1).odb TIMING_CORNER=$(2) TIMING_LIBERTY="$(call channel_liberty,$(3))" \
	TIMING_PARASITICS=$(4) TIMING_SDC=$(abspath $(CHANNEL_FUNC_SDC)) TIMING_LAYER_RC=$(CHANNEL_PLATFORM)/setRC.tcl \
	TIMING_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/ssc_channel/clock_report.tcl 2>&1 \
		| tee $(CHANNEL_BUILD)/clocks_$(1)_$(2).txt | grep "^Clocks"
	@grep -q "^Clocks: done" $(CHANNEL_BUILD)/clocks_$(1)_$(2).txt
endef

.PHONY: channel-clock-report
channel-clock-report: | $(CHANNEL_FINAL_STAMP)
	$(call channel_clocks,4_cts,slow,SS,placement)
	$(call channel_clocks,4_cts,fast,FF,placement)
	$(call channel_clocks,6_final,slow,SS,spef)
	$(call channel_clocks,6_final,fast,FF,spef)
