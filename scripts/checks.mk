# Four-state and scan shift checks

PYTHON ?= python3
CHECKS_BUILD := build/checks
CHECKS_PLACED_ODB ?= build/channel/results/asap7/ssc_channel/base/3_place.odb
CHECKS_TOP_PLACED_ODB ?= build/top/results/asap7/ssc_top/base/3_place.odb

.PHONY: four-state four-state-bad scan-shift scan-shift-bad

# Control outputs of ssc_top stay known after reset (Icarus, about 30 s)
four-state:
	$(PYTHON) scripts/four_state_check.py --out $(CHECKS_BUILD)/four_state

# A register without its reset must be caught
four-state-bad:
	$(PYTHON) scripts/four_state_check.py --case tests/cases/four_state_lost_reset.json \
	  --out $(CHECKS_BUILD)/four_state_bad

# Every chain of the placed channel shifts a pattern through in its own length (Icarus, about 80 s)
scan-shift:
	$(PYTHON) scripts/scan_shift_check.py --odb $(CHECKS_PLACED_ODB) --out $(CHECKS_BUILD)/scan_shift

# A cut chain and a flop that does not shift must both be caught
scan-shift-bad:
	$(PYTHON) scripts/scan_shift_check.py --odb $(CHECKS_PLACED_ODB) --case tests/cases/scan_cut_link.json \
	  --out $(CHECKS_BUILD)/scan_shift_cut
	$(PYTHON) scripts/scan_shift_check.py --odb $(CHECKS_PLACED_ODB) --case tests/cases/scan_enable_lost.json \
	  --out $(CHECKS_BUILD)/scan_shift_enable

.PHONY: scan-shift-top scan-shift-top-bad

# Every spine chain of the placed top shifts through, with the partitions as stubs (Icarus, about 8 min)
scan-shift-top:
	$(PYTHON) scripts/scan_shift_check.py --level top --odb $(CHECKS_TOP_PLACED_ODB) --out $(CHECKS_BUILD)/scan_shift_top

# A cut spine chain, a spine flop that does not shift, and a partition cut off from its scan input
# or its receive clock must all be caught
scan-shift-top-bad:
	$(PYTHON) scripts/scan_shift_check.py --level top --odb $(CHECKS_TOP_PLACED_ODB) \
	  --case tests/cases/scan_top_cut_link.json --out $(CHECKS_BUILD)/scan_shift_top_cut
	$(PYTHON) scripts/scan_shift_check.py --level top --odb $(CHECKS_TOP_PLACED_ODB) \
	  --case tests/cases/scan_top_partition_link.json --out $(CHECKS_BUILD)/scan_shift_top_partition
	$(PYTHON) scripts/scan_shift_check.py --level top --odb $(CHECKS_TOP_PLACED_ODB) \
	  --case tests/cases/scan_top_partition_clock.json --out $(CHECKS_BUILD)/scan_shift_top_clock
	$(PYTHON) scripts/scan_shift_check.py --level top --odb $(CHECKS_TOP_PLACED_ODB) \
	  --case tests/cases/scan_top_enable_lost.json --out $(CHECKS_BUILD)/scan_shift_top_enable
