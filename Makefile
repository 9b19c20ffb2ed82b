# Destage engine: RTL, bench, models and layout of destage_lane and destage_top.

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

KIT         := $(PDK_ROOT)/ihp-sg13g2
SRAM_VERILOG := $(KIT)/libs.ref/sg13g2_sram/verilog

.PHONY: all ci signoff own-checks clean FORCE

all: lane-gds lane-abstract top-gds handoff

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so that a
# fresh checkout, whose files all carry new dates, reruns nothing that is
# unchanged. A rule depends on $(BUILD)/stamps/NAME.sha and sets STAMP_NAME.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(STAMP_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:

# CONTINUOUS INTEGRATION
# Each signoff run gets its own folder, since a run empties it first. The four
# groups run side by side, each printing its output when it ends. Within a
# group the targets run one after another, since a check and its fault case
# can share a build folder.
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: ci ci-signoff ci-sweeps ci-bench ci-formal
ci:
	$(MAKE) -j4 -Otarget ci-signoff ci-sweeps ci-bench ci-formal

ci-signoff:
	signoff run signoff/destage_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top
	signoff run signoff/destage_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_lane
	$(MAKE) -j1 lane-place lane-abstract-placed lane-check lane-check-faults top-synth
	signoff run signoff/destage_lane.toml --early $(BUILD)/base/destage_lane/placed.odb --out $(SIGNOFF_OUT)/early_lane
	signoff run signoff/destage_top.toml --early $(BUILD)/base/destage_top/synth.v \
	  -D lane_views=$(BUILD)/base/destage_lane/placed_views --out $(SIGNOFF_OUT)/early_top

ci-sweeps:
	$(MAKE) -j1 depth-sweep depth-sweep-fault sparse-batches sparse-batches-fault

ci-bench:
	$(MAKE) -j1 xcheck xcheck-fault bench-fault mbist-port-b mbist-port-b-fault mbist-march mbist-march-fault \
	  strict-antenna-fault random-start random-start-fault

ci-formal:
	$(MAKE) -j1 mutant-proofs mutant-proofs-fault survivor-tests survivor-tests-fault

# SIGN-OFF
# Every level to GDS, the full sign-off of the lane and then the top, and the
# project's own checks. The lane's sign-off runs beside the top's flow, which
# reads only the lane's views and GDS. The own checks that read no sign-off
# report run beside both sign-off runs, and flat timing and the targets, which
# read them, run last. Each step runs even when one before it failed, and the
# target fails at the end if any did.
signoff: lane-gds lane-abstract
	@failed=""; mkdir -p $(SIGNOFF_OUT); \
	$(MAKE) --no-print-directory signoff-lane > $(SIGNOFF_OUT)/signoff-lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory top-gds || failed="$$failed top-gds"; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_LAYOUT)" > $(SIGNOFF_OUT)/own-checks.log 2>&1 & own=$$!; \
	wait $$lane || failed="$$failed signoff-lane"; \
	cat $(SIGNOFF_OUT)/signoff-lane.log; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	wait $$own || failed="$$failed own-checks"; \
	cat $(SIGNOFF_OUT)/own-checks.log; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS_SIGNOFF)" || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF STEPS PASSED"

# The project's own checks, each with the run on a bad input that must fail.
OWN_CHECKS := xcheck xcheck-fault scan-shift-lane scan-shift-lane-fault scan-shift scan-shift-fault \
              chain-lists chain-lists-fault mbist-netlist mbist-netlist-fault mbist-port-b mbist-port-b-fault mbist-march mbist-march-fault \
              flat-sta flat-sta-fault targets targets-fault strict-antenna strict-antenna-fault \
              sparse-batches sparse-batches-fault handoff handoff-check handoff-check-fault \
              clock-channels clock-channels-fault survivor-tests survivor-tests-fault \
              random-start random-start-fault eco-stop-fault
OWN_CHECKS_SIGNOFF := flat-sta flat-sta-fault targets targets-fault
OWN_CHECKS_LAYOUT  := $(filter-out $(OWN_CHECKS_SIGNOFF),$(OWN_CHECKS))
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

# RELEASE
# From a clean checkout at the release commit: 'make signoff' and then the
# release runs of both levels (scripts/release/run.sh; steps and times in
# build/release/steps.txt).
.PHONY: release
release:
	scripts/release/run.sh

.PHONY: signoff-lane signoff-top
signoff-lane:
	signoff run signoff/destage_lane.toml --out $(SIGNOFF_OUT)/destage_lane
signoff-top:
	signoff run signoff/destage_top.toml --out $(SIGNOFF_OUT)/destage_top

# WORST PATHS
# The worst setup and hold path of each mode of a release's sign-off runs, into
# runs/paths/, for example 'make worst-paths LANE_RUN=L32 TOP_RUN=T29'.
WORST_PATHS_LANE_DIR ?= $(SIGNOFF_OUT)/release_lane
WORST_PATHS_TOP_DIR  ?= $(SIGNOFF_OUT)/release_top
.PHONY: worst-paths
worst-paths:
	$(if $(and $(LANE_RUN),$(TOP_RUN)),,$(error worst-paths needs the run names, LANE_RUN and TOP_RUN))
	python3 scripts/records/worst_paths.py $(WORST_PATHS_LANE_DIR) destage_lane $(LANE_RUN) runs/paths
	python3 scripts/records/worst_paths.py $(WORST_PATHS_TOP_DIR) destage_top $(TOP_RUN) runs/paths

-include flow/*.mk
-include tb/bench.mk
-include model/model.mk
-include tb/xcheck/xcheck.mk
-include scripts/gatesim/gatesim.mk
-include scripts/own_checks.mk
-include scripts/strict_antenna/strict_antenna.mk
-include tests/formal/mutants/mutants.mk
-include tests/survivors.mk
-include tests/random_start.mk

clean:
	rm -rf $(BUILD)/*
