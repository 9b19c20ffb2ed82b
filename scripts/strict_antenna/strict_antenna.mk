# STRICT ANTENNA CHECK
# The kit's deck with a diode counted only from the layer where it joins the
# net, on the final GDS of each level. The top takes about 11 minutes and 2.6 GB.

STRICT_ANTENNA_DIR       ?= $(BUILD)/own_checks/strict_antenna
STRICT_ANTENNA_TOP_GDS   ?= $(BUILD)/destage_top/final.gds
STRICT_ANTENNA_LANE_GDS  ?= $(BUILD)/destage_lane/final.gds
STRICT_ANTENNA_FAULT_DIR ?= $(BUILD)/own_checks/strict_antenna_fault

.PHONY: strict-antenna strict-antenna-fault

# Both levels run even when the first fails, and the target fails if either does.
strict-antenna:
	cd $(ROOT) && status=0; \
	  scripts/strict_antenna/run.sh $(STRICT_ANTENNA_TOP_GDS) destage_top $(STRICT_ANTENNA_DIR)/destage_top || status=1; \
	  scripts/strict_antenna/run.sh $(STRICT_ANTENNA_LANE_GDS) destage_lane $(STRICT_ANTENNA_DIR)/destage_lane || status=1; \
	  exit $$status

# FAULT CASE
# The check must fail on Ant.b_Metal3 at an unprotected gate and at one whose
# diode joins only through Metal4, each under a 12 um Metal3 plate. It must pass
# the same plate with a diode on Metal1, a small plate and a ratio of 209.7.
# It must also stop on a missing GDS and on a report without its ratio field.
strict-antenna-fault:
	@rm -rf $(STRICT_ANTENNA_FAULT_DIR)
	@mkdir -p $(STRICT_ANTENNA_FAULT_DIR)
	cd $(ROOT) && $(PYTHON_EXE) tests/cases/strict_antenna_case.py fault $(STRICT_ANTENNA_FAULT_DIR)/fault.gds
	cd $(ROOT) && $(PYTHON_EXE) tests/cases/strict_antenna_case.py clean $(STRICT_ANTENNA_FAULT_DIR)/clean.gds

	cd $(ROOT) && scripts/strict_antenna/run.sh $(STRICT_ANTENNA_FAULT_DIR)/fault.gds strict_antenna_case \
	  $(STRICT_ANTENNA_FAULT_DIR)/fault; status=$$?; \
	  if (( status != 1 )); then echo "the check gave status $$status on the faulty case, not 1"; exit 1; fi
	@cd $(ROOT) && summary=$(STRICT_ANTENNA_FAULT_DIR)/fault/summary.txt; \
	  for cell in bad_gate late_diode_gate; do \
	    line=$$(grep -E "^OVER +Ant\.b_Metal3 +1114\.[0-9]+ +$$cell " $$summary); \
	    if [[ -z $$line ]]; then echo "Ant.b_Metal3 did not fail at 1114 in $$cell"; exit 1; fi; \
	    echo "$$line"; \
	  done; \
	  if grep -qE " diode_gate " $$summary; then echo "the gate with a diode on Metal1 was reported"; exit 1; fi

	cd $(ROOT) && scripts/strict_antenna/run.sh $(STRICT_ANTENNA_FAULT_DIR)/clean.gds strict_antenna_case \
	  $(STRICT_ANTENNA_FAULT_DIR)/clean || { echo "the check failed the clean case"; exit 1; }
	@cd $(ROOT) && summary=$(STRICT_ANTENNA_FAULT_DIR)/clean/summary.txt; \
	  line=$$(grep -E "^standing +Ant\.b_Metal3 +209\.[0-9]+ +standing_gate " $$summary); \
	  if [[ -z $$line ]]; then echo "the ratio of 209.7 was not listed as standing"; exit 1; fi; \
	  echo "$$line"

	cd $(ROOT) && scripts/strict_antenna/run.sh $(STRICT_ANTENNA_FAULT_DIR)/none.gds strict_antenna_case \
	  $(STRICT_ANTENNA_FAULT_DIR)/missing_gds; status=$$?; \
	  if (( status != 2 )); then echo "the check gave status $$status on a missing GDS, not 2"; exit 1; fi
	cd $(ROOT) && sed '/\[#sum_m1_m3\]/d' $(STRICT_ANTENNA_FAULT_DIR)/fault/antenna.lyrdb > $(STRICT_ANTENNA_FAULT_DIR)/damaged.lyrdb; \
	  $(PYTHON_EXE) scripts/strict_antenna/summarize.py $(STRICT_ANTENNA_FAULT_DIR)/damaged.lyrdb strict_antenna_case \
	  $(STRICT_ANTENNA_FAULT_DIR)/damaged_summary.txt; status=$$?; \
	  if (( status != 4 )) || ! grep -q "ratio field sum_m1_m3 is missing" $(STRICT_ANTENNA_FAULT_DIR)/damaged_summary.txt; then \
	    echo "the summary gave status $$status on a report without sum_m1_m3, not 4"; exit 1; fi
	@echo "the strict antenna check failed the faulty case on Ant.b_Metal3 and passed the clean one, as it must"
