# Partition hand-off views

VIEWS_BUILD ?= build/views
VIEWS_STAGE ?= 6_final
VIEWS_ODB ?= $(CHANNEL_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_SPEF ?= $(if $(filter 6_final,$(VIEWS_STAGE)),$(CHANNEL_RESULTS)/6_final.spef)
VIEWS_CLOCK_TREE := $(if $(filter 4_cts 5_% 6_%,$(VIEWS_STAGE)),1,0)
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_WORK := $(abspath $(VIEWS_BUILD))

# Kit Liberty of one corner: every Vt of the cells, and the register file's only (typical) view
views_liberty = $(sort $(wildcard $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*)) \
	$(VIEWS_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

VIEWS_LEF := $(VIEWS_BUILD)/ssc_channel.lef
VIEWS_SLOW_LIB := $(VIEWS_BUILD)/ssc_channel_slow.lib
VIEWS_TYPICAL_LIB := $(VIEWS_BUILD)/ssc_channel_typical.lib
VIEWS_FAST_LIB := $(VIEWS_BUILD)/ssc_channel_fast.lib
VIEWS_SDC := $(VIEWS_BUILD)/ssc_channel.views.sdc

VIEWS_INPUTS := flow/views/views.tcl flow/views/views.mk constraints/ssc_channel.func.sdc $(wildcard $(VIEWS_ODB) $(VIEWS_SPEF))
VIEWS_HASH := $(call content_hash,$(VIEWS_INPUTS),$(VIEWS_STAGE) $(VIEWS_CLOCK_TREE))
VIEWS_STAMP := $(VIEWS_BUILD)/stamps/views-$(VIEWS_HASH)

# Run one view in a session of its own
define run_view
	@echo "== channel view $(1)"
	@start=$$(date +%s); \
	VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SPEF="$(if $(VIEWS_SPEF),$(abspath $(VIEWS_SPEF)))" \
	VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) VIEWS_VIEW=$(1) VIEWS_OUTPUT=$(VIEWS_WORK)/$(2) \
	VIEWS_LIBERTY="$(call views_liberty,$(3))" VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
	VIEWS_LAYER_RC=$(VIEWS_PLATFORM)/setRC.tcl \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/views/views.tcl 2>&1 | tee $(VIEWS_BUILD)/logs/$(1).log; \
	echo "Views: $(1) took $$(( $$(date +%s) - start )) s"
	@grep -q 'ssc_channel' $(VIEWS_BUILD)/$(2)
endef

.PHONY: views views-clean

views: $(VIEWS_STAMP)

# The channel stage that writes the database
VIEWS_SOURCE_STAMP := $(if $(filter 6_%,$(VIEWS_STAGE)),$(CHANNEL_FINAL_STAMP),$(if $(filter 5_%,$(VIEWS_STAGE)),$(CHANNEL_ROUTE_STAMP),$(if $(filter 4_%,$(VIEWS_STAGE)),$(CHANNEL_CTS_STAMP),$(CHANNEL_PLACE_STAMP))))

$(VIEWS_STAMP): | $(VIEWS_SOURCE_STAMP)
	@test -f $(VIEWS_ODB) || { echo "Views: no partition database $(VIEWS_ODB)"; exit 1; }
	@mkdir -p $(VIEWS_BUILD)/logs $(VIEWS_BUILD)/stamps
	@echo "== channel views from $(VIEWS_ODB)"

# Drop the input driver, which the model would count into every arc
	sed '/^[[:space:]]*set_driving_cell/d' constraints/ssc_channel.func.sdc > $(VIEWS_SDC)
	@! grep -n 'set_driving_cell\|set_drive ' $(VIEWS_SDC)

	$(call run_view,abstract,ssc_channel.lef)
	$(call run_view,slow,ssc_channel_slow.lib,SS)
	$(call run_view,typical,ssc_channel_typical.lib,TT)
	$(call run_view,fast,ssc_channel_fast.lib,FF)
	@rm -f $(VIEWS_BUILD)/stamps/views-*
	@sha256sum $(sort $(VIEWS_INPUTS)) > $@

views-clean:
	rm -rf $(VIEWS_BUILD)
