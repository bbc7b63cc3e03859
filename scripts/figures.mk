# Measured figures that the sign-off command does not give

PYTHON ?= python3

# Results folders of the runs to measure, and the run names for the tables (for example
# FIGURES_CHANNEL_RUN="run 008")
FIGURES_CHANNEL ?= build/channel/results/asap7/ssc_channel/base
FIGURES_TOP ?= build/top/results/asap7/ssc_top/base
FIGURES_CHANNEL_RUN ?= $(FIGURES_CHANNEL)
FIGURES_TOP_RUN ?= $(FIGURES_TOP)
FIGURES_SIGNOFF ?= build/signoff
FIGURES_BUILD := build/figures
FIGURES_BAD := $(FIGURES_BUILD)/bad

# Targets of the specification
FIGURES_START_UTILIZATION := 0.54
FIGURES_SLVT_SHARE := 0.35
FIGURES_CHANNEL_UM := 10

FIGURES := figure-utilization-channel figure-utilization-top figure-slvt figure-channels \
	figure-power-channel figure-power-top cell-accounting

.PHONY: figures figures-bad $(FIGURES)

# Every figure of both levels, each one run even when another fails (about 1 minute)
figures:
	@failed=""; for figure in $(FIGURES); do \
		$(MAKE) --no-print-directory $$figure || failed="$$failed $$figure"; done; \
	if [ -n "$$failed" ]; then echo "figures failed:$$failed"; exit 1; fi; \
	echo "figures: all $(words $(FIGURES)) passed"

figure-utilization-channel:
	@mkdir -p $(FIGURES_BUILD)
	$(PYTHON) scripts/figure_utilization.py --level ssc_channel --target $(FIGURES_START_UTILIZATION) \
		--floorplan $(FIGURES_CHANNEL)/2_floorplan.odb --final $(FIGURES_CHANNEL)/6_final.odb \
		| tee $(FIGURES_BUILD)/utilization_channel.log

figure-utilization-top:
	@mkdir -p $(FIGURES_BUILD)
	$(PYTHON) scripts/figure_utilization.py --level ssc_top \
		--floorplan $(FIGURES_TOP)/2_floorplan.odb --final $(FIGURES_TOP)/6_final.odb \
		| tee $(FIGURES_BUILD)/utilization_top.log

figure-slvt:
	@mkdir -p $(FIGURES_BUILD)
	$(PYTHON) scripts/figure_slvt.py --limit $(FIGURES_SLVT_SHARE) \
		--channel $(FIGURES_CHANNEL)/6_final.odb --top $(FIGURES_TOP)/6_final.odb \
		| tee $(FIGURES_BUILD)/slvt.log

figure-channels:
	@mkdir -p $(FIGURES_BUILD)
	$(PYTHON) scripts/figure_channels.py --limit $(FIGURES_CHANNEL_UM) --final $(FIGURES_TOP)/6_final.odb \
		| tee $(FIGURES_BUILD)/channels.log

# Power is read from the level's last sign-off run, which must be of the same final database
figure-power-channel:
	@mkdir -p $(FIGURES_BUILD)
	$(PYTHON) scripts/figure_power.py --config signoff/ssc_channel.toml --reports $(FIGURES_SIGNOFF) \
		--final $(FIGURES_CHANNEL)/6_final.odb | tee $(FIGURES_BUILD)/power_channel.log

figure-power-top:
	@mkdir -p $(FIGURES_BUILD)
	$(PYTHON) scripts/figure_power.py --config signoff/ssc_top.toml --reports $(FIGURES_SIGNOFF) \
		--final $(FIGURES_TOP)/6_final.odb | tee $(FIGURES_BUILD)/power_top.log

cell-accounting:
	@mkdir -p $(FIGURES_BUILD)
	$(PYTHON) scripts/cell_accounting.py --channel $(FIGURES_CHANNEL) --top $(FIGURES_TOP) \
		--channel-run "$(FIGURES_CHANNEL_RUN)" --top-run "$(FIGURES_TOP_RUN)" \
		--out $(FIGURES_BUILD)/cell_accounting.rst | tee $(FIGURES_BUILD)/cell_accounting.log

# Show that every figure script fails on a bad input: a file that is not a database, a partition mostly
# in SLVT, a channel 17 um wide with a cell in it, a failed and a cut-off power report, and a cell that
# no name rule knows (about 2 minutes)
figures-bad:
	@mkdir -p $(FIGURES_BAD)
	@echo "== utilization of a file that is not a database"
	! $(PYTHON) scripts/figure_utilization.py --level ssc_channel --target $(FIGURES_START_UTILIZATION) \
		--floorplan tests/cases/figures_not_a_database.odb --final $(FIGURES_CHANNEL)/6_final.odb \
		> $(FIGURES_BAD)/utilization.log 2>&1
	@grep "^FAIL: openroad could not read tests/cases/figures_not_a_database.odb" $(FIGURES_BAD)/utilization.log

	@echo "== SLVT share of a partition swapped to SLVT"
	$(OPENROAD) -python -no_init -no_splash -exit -threads 4 tests/cases/figures_slvt_swap.py \
		$(FIGURES_CHANNEL)/6_final.odb $(FIGURES_BAD)/slvt_channel.odb > $(FIGURES_BAD)/slvt_make.log 2>&1
	! $(PYTHON) scripts/figure_slvt.py --limit $(FIGURES_SLVT_SHARE) \
		--channel $(FIGURES_BAD)/slvt_channel.odb --top $(FIGURES_TOP)/6_final.odb > $(FIGURES_BAD)/slvt.log 2>&1
	@grep "^FAIL: ssc_channel, one copy: SLVT is" $(FIGURES_BAD)/slvt.log
	@grep "^FAIL: block, 4 partitions and top: SLVT is" $(FIGURES_BAD)/slvt.log

	@echo "== channel widths of a top with its east partitions moved out"
	$(OPENROAD) -python -no_init -no_splash -exit -threads 4 tests/cases/figures_wide_channel.py \
		$(FIGURES_TOP)/6_final.odb $(FIGURES_BAD)/wide_channel.odb > $(FIGURES_BAD)/channels_make.log 2>&1
	! $(PYTHON) scripts/figure_channels.py --limit $(FIGURES_CHANNEL_UM) --final $(FIGURES_BAD)/wide_channel.odb \
		> $(FIGURES_BAD)/channels.log 2>&1
	@grep "^FAIL: the channel between u_ch0 and u_ch1 is 17.184 um wide" $(FIGURES_BAD)/channels.log
	@grep "^FAIL: the channel between u_ch2 and u_ch3 holds 1 cell," $(FIGURES_BAD)/channels.log

	@echo "== power from a run whose power check failed, and from a cut-off report"
	! $(PYTHON) scripts/figure_power.py --config signoff/ssc_top.toml --report tests/cases/figures_power_failed.json \
		--final $(FIGURES_TOP)/6_final.odb > $(FIGURES_BAD)/power_failed.log 2>&1
	@grep "^FAIL: ssc_top: the power check (error) gave no power_mw figure" $(FIGURES_BAD)/power_failed.log
	! $(PYTHON) scripts/figure_power.py --config signoff/ssc_channel.toml --report tests/cases/figures_power_cut.json \
		--final $(FIGURES_CHANNEL)/6_final.odb > $(FIGURES_BAD)/power_cut.log 2>&1
	@grep "^FAIL: cannot parse tests/cases/figures_power_cut.json" $(FIGURES_BAD)/power_cut.log

	@echo "== cell accounting with a buffer of no known name"
	@mkdir -p $(FIGURES_BAD)/unknown_cell
	@for stage in 1_synth 4_cts 6_final; do \
		ln -sf $(abspath $(FIGURES_CHANNEL))/$$stage.odb $(FIGURES_BAD)/unknown_cell/; done
	$(OPENROAD) -python -no_init -no_splash -exit -threads 4 tests/cases/figures_unknown_cell.py \
		$(FIGURES_CHANNEL)/3_place.odb $(FIGURES_BAD)/unknown_cell/3_place.odb > $(FIGURES_BAD)/accounting_make.log 2>&1
	! $(PYTHON) scripts/cell_accounting.py --channel $(FIGURES_BAD)/unknown_cell --top $(FIGURES_TOP) \
		--out $(FIGURES_BAD)/cell_accounting.rst > $(FIGURES_BAD)/accounting.log 2>&1
	@grep "^FAIL: ssc_channel placed: 1 cell of no known kind, for example spare_buffer" $(FIGURES_BAD)/accounting.log
	@echo "figures-bad: every figure script failed on its bad input"
