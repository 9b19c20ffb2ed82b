# OWN SIGN-OFF SCRIPTS
# Flat timing and the targets that the sign-off command does not measure. They
# read what the flow and the sign-off runs left behind and start neither, so no
# target here has a file prerequisite. Every input can be pointed elsewhere.

OWN_CHECKS_DIR ?= $(BUILD)/own_checks

LANE_SIGNOFF_DIR ?= $(BUILD)/signoff/destage_lane
TOP_SIGNOFF_DIR  ?= $(BUILD)/signoff/destage_top
FLAT_STA_ENV = FLAT_STA_LANE_DIR=$(LANE_SIGNOFF_DIR) FLAT_STA_TOP_DIR=$(TOP_SIGNOFF_DIR)

TARGETS_LANE_DB     ?= $(BUILD)/destage_lane/final.odb
TARGETS_TOP_DB      ?= $(BUILD)/destage_top/final.odb
TARGETS_LANE_CHAINS ?= $(BUILD)/destage_lane/final_chains.txt
TARGETS_TOP_CHAINS  ?= $(BUILD)/destage_top/final_chains.txt
TARGETS_ENV = TARGETS_LANE_DB=$(TARGETS_LANE_DB) TARGETS_TOP_DB=$(TARGETS_TOP_DB) \
              TARGETS_LANE_CHAINS=$(TARGETS_LANE_CHAINS) TARGETS_TOP_CHAINS=$(TARGETS_TOP_CHAINS) \
              TARGETS_LANE_SIGNOFF=$(LANE_SIGNOFF_DIR) TARGETS_TOP_SIGNOFF=$(TOP_SIGNOFF_DIR)

.PHONY: flat-sta flat-sta-fault targets targets-fault

# FLAT TIMING
# Eight sta sessions, two at a time; FLAT_STA_JOBS raises that where memory allows.
flat-sta:
	cd $(ROOT) && $(FLAT_STA_ENV) FLAT_STA_OUT=$(OWN_CHECKS_DIR)/flat_sta scripts/flat_sta/run.sh

# Flat timing must fail with the core clock tightened, with nets missing from
# the lane's SPEF and with one lane's clock made late (tests/cases).
flat-sta-fault:
	cd $(ROOT) && $(FLAT_STA_ENV) FLAT_STA_FAULT_OUT=$(OWN_CHECKS_DIR)/flat_sta_fault scripts/flat_sta/faults.sh

# PHYSICAL TARGETS
targets:
	@mkdir -p $(OWN_CHECKS_DIR)
	cd $(ROOT) && $(TARGETS_ENV) openroad -no_init -threads 4 -exit scripts/targets/targets.tcl 2>&1 \
	  | tee $(OWN_CHECKS_DIR)/targets.log | grep -E "^(PASS|FAIL|N/A|TARGETS)"; \
	  exit $${PIPESTATUS[0]}

# The targets check must fail on copies of the final inputs with faults planted
# by tests/cases/targets_faults.tcl.
targets-fault:
	cd $(ROOT) && $(TARGETS_ENV) TARGETS_FAULT_OUT=$(OWN_CHECKS_DIR)/targets_fault scripts/targets/faults.sh

# HAND-OFF VIEWS
# Each level's LEF placed in a chip of its own and its Liberty timed in a
# wrapper, against its netlist and SPEF under the same constraints.
HANDOFF_CHECK_ENV = HANDOFF_LANE_DIR=$(BUILD)/destage_lane HANDOFF_TOP_DIR=$(BUILD)/destage_top

.PHONY: handoff-check handoff-check-fault
handoff-check: lane-abstract top-views
	cd $(ROOT) && $(HANDOFF_CHECK_ENV) HANDOFF_OUT=$(OWN_CHECKS_DIR)/handoff_check scripts/handoff/check.sh

# The check must fail on a lane view whose lane_ready arc is 1 ns late at the
# slow corner (tests/cases/handoff_wrong_view.awk).
handoff-check-fault:
	cd $(ROOT) && $(HANDOFF_CHECK_ENV) HANDOFF_FAULT_OUT=$(OWN_CHECKS_DIR)/handoff_check_fault scripts/handoff/fault.sh

# CLOCK NETS AND RAM CHANNELS
# Every clock net of the routed lane, traced for a cell in a RAM channel with
# a pin elsewhere, and for a wire over a channel or around the stack's end.
CLOCK_CHANNELS_DIR ?= $(BUILD)/clock_channels
CLOCK_CHANNELS_DB  ?= $(BUILD)/destage_lane/final.odb
CLOCK_CHANNELS_RUN = CLOCK_CHANNELS_DB=$(CLOCK_CHANNELS_DB) openroad -no_init -threads 4 -exit scripts/clock_channels/trace.tcl

.PHONY: clock-channels clock-channels-fault
clock-channels:
	@mkdir -p $(CLOCK_CHANNELS_DIR)
	cd $(ROOT) && CLOCK_CHANNELS_OUT=$(CLOCK_CHANNELS_DIR)/trace.txt $(CLOCK_CHANNELS_RUN) \
	  > $(CLOCK_CHANNELS_DIR)/trace.log 2>&1; status=$$?; \
	  grep -E "^(CROSSING|LISTED|THROUGH|AROUND|UNROUTED|CLOCK CHANNELS|Error)" $(CLOCK_CHANNELS_DIR)/trace.log; \
	  exit $$status

# The trace must fail on a leaf buffer of the register tree moved into a
# channel, a clock wire over the stack and one around its end, all planted in
# memory by tests/cases/clock_channels_faults.tcl.
clock-channels-fault:
	@mkdir -p $(CLOCK_CHANNELS_DIR)
	cd $(ROOT) && log=$(CLOCK_CHANNELS_DIR)/fault.log; \
	  CLOCK_CHANNELS_FAULT=tests/cases/clock_channels_faults.tcl CLOCK_CHANNELS_OUT=$(CLOCK_CHANNELS_DIR)/fault.txt \
	  $(CLOCK_CHANNELS_RUN) > $$log 2>&1; status=$$?; \
	  buffer=$$(sed -n 's/^fault: clock buffer \([^ ]*\) moved .*/\1/p' $$log); \
	  missed=0; \
	  if (( status != 1 )); then echo "the trace gave status $$status on the faults, not 1"; missed=1; fi; \
	  for named in CROSSING THROUGH AROUND; do \
	    case $$named in \
	      CROSSING) line=$$(grep "^CROSSING " $$log | grep -F " cell $$buffer (" | head -n 1) ;; \
	      THROUGH) line=$$(grep "^THROUGH net clock_fault_across: " $$log | head -n 1) ;; \
	      AROUND) line=$$(grep "^AROUND net clock_fault_around: " $$log | head -n 1) ;; \
	    esac; \
	    if [[ -z $$buffer || -z $$line ]]; then echo "not caught: $$named"; missed=1; else echo "caught: $$line"; fi; \
	  done; \
	  if (( missed )); then echo "CLOCK CHANNELS FAULT CASE FAILED (see $$log)"; exit 1; fi; \
	  echo "CLOCK CHANNELS FAULT CASE PASSED: the moved buffer and both wires were caught"
