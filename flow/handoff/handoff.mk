# Hand-off views of both levels

HANDOFF_BUILD ?= build/handoff
HANDOFF_WORK := $(abspath $(HANDOFF_BUILD))
HANDOFF_CHANNEL_RESULTS ?= $(CHANNEL_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_VIEWS ?= $(VIEWS_BUILD)
HANDOFF_RCX_RULES := $(VIEWS_PLATFORM)/rcx_patterns.rules
# The kit's extraction rules hold a single model, so every corner is extracted with it
HANDOFF_RCX_MODEL := 0
HANDOFF_CORNERS := slow:SS typical:TT fast:FF

# Build the flow's own final databases and views first. Others, such as a kept run, are taken as they are.
HANDOFF_OWN_CHANNEL := $(filter $(CHANNEL_RESULTS),$(abspath $(HANDOFF_CHANNEL_RESULTS)))
HANDOFF_OWN_TOP := $(filter $(TOP_RESULTS),$(abspath $(HANDOFF_TOP_RESULTS)))
HANDOFF_OWN_VIEWS := $(filter $(abspath $(VIEWS_BUILD)),$(abspath $(HANDOFF_VIEWS)))

HANDOFF_CHANNEL := $(HANDOFF_BUILD)/ssc_channel
HANDOFF_TOP := $(HANDOFF_BUILD)/ssc_top
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs

HANDOFF_CHANNEL_FILES := $(addprefix $(HANDOFF_CHANNEL)/ssc_channel,.gds .lef .v .odb .func.sdc .shift.sdc \
	_slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/ssc_top,.gds .lef .v .odb .func.sdc .shift.sdc \
	_slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef)

# Run one hand-off step of a level in an openroad session of its own
define handoff_session
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	HANDOFF_ODB=$(abspath $(3)) HANDOFF_OUTPUT=$(abspath $(4)) $(6) \
	$(OPENROAD) -no_init -threads $(NUM_CORES) -exit $(5) > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/$(1)_$(2).log; echo "Handoff: $(1) $(2) failed"; exit 1; }; \
	grep "^Handoff:" $(HANDOFF_LOGS)/$(1)_$(2).log; \
	unmatched=$$(grep -c "\.spef line [0-9]*, .* not found" $(HANDOFF_LOGS)/$(1)_$(2).log || true); \
	test $$unmatched -eq 0 || echo "Handoff: $(1) $(2) found $$unmatched parasitic names that are not in the database"; \
	echo "Handoff: $(1) $(2) took $$(( $$(date +%s) - start )) s"
	@test -s $(4) || { echo "Handoff: $(4) is missing or empty"; exit 1; }
endef

# Extract one level's parasitics at every corner
define handoff_spef
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(1),spef_$(word 1,$(subst :, ,$(corner))),$(2),\
		$(3)/$(1)_$(word 1,$(subst :, ,$(corner))).spef,flow/handoff/spef.tcl,\
		HANDOFF_CORNER=$(word 1,$(subst :, ,$(corner))) HANDOFF_RCX_MODEL=$(HANDOFF_RCX_MODEL) HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES))
)
endef

# Write one level's constraints of both modes against its final layout at the slow corner
define handoff_sdc
	$(foreach mode,func shift,$(call handoff_session,$(1),sdc_$(mode),$(2),$(3)/$(1).$(mode).sdc,flow/handoff/sdc.tcl,\
		HANDOFF_SDC=$(abspath constraints/$(1).$(mode).sdc) HANDOFF_SPEF=$(abspath $(3)/$(1)_slow.spef) \
		HANDOFF_LIBERTY="$(call views_liberty,SS) $(4)")
)
endef

# Write the top's Liberty at every corner, each with the partition's view of that corner
define handoff_top_liberty
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,ssc_top,$(word 1,$(subst :, ,$(corner))),\
		$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP)/ssc_top_$(word 1,$(subst :, ,$(corner))).lib,flow/handoff/top_view.tcl,\
		HANDOFF_VIEW=$(word 1,$(subst :, ,$(corner))) HANDOFF_SDC=$(HANDOFF_WORK)/work/ssc_top.views.sdc \
		HANDOFF_SPEF=$(HANDOFF_WORK)/ssc_top/ssc_top_$(word 1,$(subst :, ,$(corner))).spef \
		HANDOFF_LIBERTY="$(call views_liberty,$(word 2,$(subst :, ,$(corner)))) $(abspath $(HANDOFF_VIEWS))/ssc_channel_$(word 1,$(subst :, ,$(corner))).lib")
)
endef

.PHONY: handoff handoff-clean

handoff: | $(if $(HANDOFF_OWN_CHANNEL),$(CHANNEL_FINAL_STAMP)) $(if $(HANDOFF_OWN_TOP),$(TOP_FINAL_STAMP))
	@echo "== hand-off from $(HANDOFF_CHANNEL_RESULTS), $(HANDOFF_TOP_RESULTS) and $(HANDOFF_VIEWS)"
	@for file in $(addprefix $(HANDOFF_CHANNEL_RESULTS)/6_final,.odb .gds .v) \
		$(addprefix $(HANDOFF_TOP_RESULTS)/6_final,.odb .gds .v); do \
		test -s $$file || { echo "Handoff: final database file $$file is missing or empty"; exit 1; }; done
	$(if $(HANDOFF_OWN_VIEWS),$(MAKE) --no-print-directory views-final)

# Take the partition views only if their stamp names this very channel database
	@hash=$$(sha256sum $(HANDOFF_CHANNEL_RESULTS)/6_final.odb | cut -d' ' -f1); \
	grep -qs "^$$hash .*/6_final.odb$$" $(HANDOFF_VIEWS)/stamps/views-* \
		|| { echo "Handoff: the views in $(HANDOFF_VIEWS) were not written from $(HANDOFF_CHANNEL_RESULTS)/6_final.odb"; exit 1; }; \
	echo "Handoff: views in $(HANDOFF_VIEWS) written from the final channel database ($${hash:0:12})"
	rm -rf $(HANDOFF_CHANNEL) $(HANDOFF_TOP) $(HANDOFF_LOGS) $(HANDOFF_BUILD)/work $(HANDOFF_BUILD)/contents.sha256
	@mkdir -p $(HANDOFF_CHANNEL) $(HANDOFF_TOP) $(HANDOFF_LOGS) $(HANDOFF_BUILD)/work

# Partition: layout, netlist and database as the flow wrote them, and the views flow's abstract and Liberty
	cp $(HANDOFF_CHANNEL_RESULTS)/6_final.gds $(HANDOFF_CHANNEL)/ssc_channel.gds
	cp $(HANDOFF_CHANNEL_RESULTS)/6_final.v $(HANDOFF_CHANNEL)/ssc_channel.v
	cp $(HANDOFF_CHANNEL_RESULTS)/6_final.odb $(HANDOFF_CHANNEL)/ssc_channel.odb
	cp $(addprefix $(HANDOFF_VIEWS)/,ssc_channel.lef ssc_channel_slow.lib ssc_channel_typical.lib ssc_channel_fast.lib) \
		$(HANDOFF_CHANNEL)/
	$(call handoff_spef,ssc_channel,$(HANDOFF_CHANNEL_RESULTS)/6_final.odb,$(HANDOFF_CHANNEL))
	$(call handoff_sdc,ssc_channel,$(HANDOFF_CHANNEL_RESULTS)/6_final.odb,$(HANDOFF_CHANNEL))

# Top: layout, netlist and database, then its parasitics and constraints
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/ssc_top.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP)/ssc_top.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP)/ssc_top.odb
	$(call handoff_spef,ssc_top,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP))
	$(call handoff_sdc,ssc_top,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP),$(abspath $(HANDOFF_VIEWS))/ssc_channel_slow.lib)

# Top abstract and Liberty, as the views flow writes the partition's. The input driver is dropped
# from the constraints, because the model would count it into every arc.
	$(call handoff_session,ssc_top,abstract,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(HANDOFF_TOP)/ssc_top.lef,flow/handoff/top_view.tcl,\
		HANDOFF_VIEW=abstract)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/ssc_top.func.sdc > $(HANDOFF_BUILD)/work/ssc_top.views.sdc
	@! grep -n 'set_driving_cell\|set_drive ' $(HANDOFF_BUILD)/work/ssc_top.views.sdc
	$(call handoff_top_liberty)

# List what was written, and fail on any view that is missing or empty
	@missing=0; for file in $(HANDOFF_CHANNEL_FILES) $(HANDOFF_TOP_FILES); do \
		test -s $$file || { echo "Handoff: $$file is missing or empty"; missing=$$((missing + 1)); }; done; \
	test $$missing -eq 0 || { echo "Handoff: $$missing views missing"; exit 1; }
	@cd $(HANDOFF_BUILD) && sha256sum $(patsubst $(HANDOFF_BUILD)/%,%,$(HANDOFF_CHANNEL_FILES) $(HANDOFF_TOP_FILES)) > contents.sha256
	@echo "Handoff: wrote these files under $(HANDOFF_BUILD) (bytes, sha256 in contents.sha256)"
	@cd $(HANDOFF_BUILD) && stat -c '%12s  %n' $(patsubst $(HANDOFF_BUILD)/%,%,$(HANDOFF_CHANNEL_FILES) $(HANDOFF_TOP_FILES))

handoff-clean:
	rm -rf $(HANDOFF_BUILD)

# Show that the hand-off stops on a missing final database and on views written from another
# database, before it writes any view. The bad inputs are stand-in files made here.
HANDOFF_BAD := $(HANDOFF_BUILD)/bad
HANDOFF_BAD_RUN = $(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(HANDOFF_BAD)/out HANDOFF_VIEWS=$(HANDOFF_BAD)/views

.PHONY: handoff-bad
handoff-bad:
	@echo "== hand-off on bad inputs"
	rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/empty $(HANDOFF_BAD)/channel $(HANDOFF_BAD)/top $(HANDOFF_BAD)/views/stamps
	! $(HANDOFF_BAD_RUN) HANDOFF_CHANNEL_RESULTS=$(HANDOFF_BAD)/empty HANDOFF_TOP_RESULTS=$(HANDOFF_BAD)/empty \
		> $(HANDOFF_BAD)/missing.log 2>&1
	@grep -q "^Handoff: final database file .*/empty/6_final.odb is missing" $(HANDOFF_BAD)/missing.log
	@echo "hand-off caught: missing final database"
	@for file in 6_final.odb 6_final.gds 6_final.v; do echo "stand-in" > $(HANDOFF_BAD)/channel/$$file; \
		echo "stand-in" > $(HANDOFF_BAD)/top/$$file; done
	@echo "$$(echo other | sha256sum | cut -d' ' -f1)  build/channel/6_final.odb" > $(HANDOFF_BAD)/views/stamps/views-other
	! $(HANDOFF_BAD_RUN) HANDOFF_CHANNEL_RESULTS=$(HANDOFF_BAD)/channel HANDOFF_TOP_RESULTS=$(HANDOFF_BAD)/top \
		> $(HANDOFF_BAD)/views.log 2>&1
	@grep -q "^Handoff: the views in .* were not written from" $(HANDOFF_BAD)/views.log
	@echo "hand-off caught: views from another channel database"
	@test ! -e $(HANDOFF_BAD)/out || { echo "hand-off wrote into $(HANDOFF_BAD)/out from bad inputs"; exit 1; }
	@echo "hand-off check test: 2 faults caught, nothing written"

# ------------------------------------------------------------------------------
# Pin plan of both levels, written into doc/pin_plan.rst from the final databases
# ------------------------------------------------------------------------------

PIN_PLAN_CHANNEL_ODB ?= $(CHANNEL_RESULTS)/6_final.odb
PIN_PLAN_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PIN_PLAN_OUTPUT ?= doc/pin_plan.rst
PIN_PLAN_BUILD := build/pinplan
PIN_PLAN_ARGS = --channel-sdc constraints/ssc_channel.func.sdc --top-sdc constraints/ssc_top.func.sdc

.PHONY: pin-plan pin-plan-bad

# The document names the runs that made the databases, which the build does not record
pin-plan:
	@test -n "$(PIN_PLAN_CHANNEL_RUN)" -a -n "$(PIN_PLAN_TOP_RUN)" || { echo "Pin plan: name the runs that made the \
	databases, for example make pin-plan PIN_PLAN_CHANNEL_RUN=009 PIN_PLAN_TOP_RUN=010"; exit 1; }
	@mkdir -p $(PIN_PLAN_BUILD)
	$(PYTHON) scripts/pin_plan.py --channel-odb $(PIN_PLAN_CHANNEL_ODB) --top-odb $(PIN_PLAN_TOP_ODB) $(PIN_PLAN_ARGS) \
		--channel-run $(PIN_PLAN_CHANNEL_RUN) --top-run $(PIN_PLAN_TOP_RUN) --output $(PIN_PLAN_OUTPUT) 2>&1 \
		| grep -v "^\[WARNING ORD-0039\]" | tee $(PIN_PLAN_BUILD)/pin_plan.log

# Show that the pin plan refuses a pin off the edge, a port without a budget, a budget that the
# constraints no longer set and a missing database, and writes nothing then
pin-plan-bad:
	@echo "== pin plan on bad inputs"
	@mkdir -p $(PIN_PLAN_BUILD)
	@rm -f $(PIN_PLAN_BUILD)/bad.rst
	$(OPENROAD) -python -exit -no_splash tests/cases/pinplan_bad_pins.py $(PIN_PLAN_CHANNEL_ODB) \
		$(PIN_PLAN_BUILD)/bad.odb > $(PIN_PLAN_BUILD)/make_bad.log 2>&1
	sed 's/-max 730 /-max 700 /' constraints/ssc_channel.func.sdc > $(PIN_PLAN_BUILD)/bad_channel.sdc
	@! grep -q -- '-max 730 ' $(PIN_PLAN_BUILD)/bad_channel.sdc
	! $(PYTHON) scripts/pin_plan.py --channel-odb $(PIN_PLAN_BUILD)/bad.odb --top-odb $(PIN_PLAN_TOP_ODB) \
		--channel-sdc $(PIN_PLAN_BUILD)/bad_channel.sdc --top-sdc constraints/ssc_top.func.sdc \
		--channel-run bad --top-run bad --output $(PIN_PLAN_BUILD)/bad.rst > $(PIN_PLAN_BUILD)/bad.log 2>&1
	@for fault in "channel pin req_valid is on no edge" "channel port spare_probe (in) has no budget" \
		"channel budget .*max 730 ps is not in"; do \
		grep -q "^FAIL: $$fault" $(PIN_PLAN_BUILD)/bad.log || { echo "pin plan missed: $$fault"; exit 1; }; \
		echo "pin plan caught: $$fault"; done
	! $(PYTHON) scripts/pin_plan.py --channel-odb $(PIN_PLAN_BUILD)/missing.odb --top-odb $(PIN_PLAN_TOP_ODB) \
		$(PIN_PLAN_ARGS) --channel-run bad --top-run bad --output $(PIN_PLAN_BUILD)/bad.rst > $(PIN_PLAN_BUILD)/missing.log 2>&1
	@grep -q "^FAIL: input .*missing.odb is missing" $(PIN_PLAN_BUILD)/missing.log && echo "pin plan caught: missing database"
	@test ! -e $(PIN_PLAN_BUILD)/bad.rst || { echo "pin plan wrote $(PIN_PLAN_BUILD)/bad.rst from bad inputs"; exit 1; }
	@echo "pin plan check test: 4 faults caught, nothing written"
