# Flat timing of the assembled top, one corner per session

FLAT_BUILD ?= build/flat
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
STA ?= sta

# The kit's cells of one corner and the register file's only (typical) view, which the top SDC derates
flat_liberty = $(sort $(wildcard $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*)) \
	$(FLAT_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

define flat_corner
	@echo "== flat timing at $(1)"
	FLAT_CORNER=$(1) FLAT_LIBERTY="$(call flat_liberty,$(2))" \
	FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	FLAT_PARTITION_NETLIST=$(CHANNEL_RESULTS)/6_final.v FLAT_PARTITION_SPEF=$(CHANNEL_RESULTS)/6_final.spef \
	FLAT_SDC=$(abspath constraints/ssc_top.func.sdc) \
	$(STA) -no_init -threads $(NUM_CORES) -exit flow/flat/flat_timing.tcl > $(FLAT_BUILD)/flat_$(1).txt 2>&1
	@grep "^Flat:" $(FLAT_BUILD)/flat_$(1).txt
	@grep -q "^Flat: done" $(FLAT_BUILD)/flat_$(1).txt
endef

.PHONY: flat-timing
flat-timing: | $(TOP_FINAL_STAMP) $(CHANNEL_FINAL_STAMP)
	@mkdir -p $(FLAT_BUILD)
	$(call flat_corner,slow,SS)
	$(call flat_corner,fast,FF)
