# RANDOM START STATE
# The bench's runs (bench.plusargs of design.json) on the RTL from random
# power-up states, from one build with Verilator's random initial values, each
# run under every seed. Where a reset synchronizer starts at 0, its domain's
# reset is low from power-up and never falls, so a register behind a clock
# gate whose enable has no reset term sees no edge and keeps its power-up
# state. The bench's zero start hides that. A run passes as it does in make
# bench.
# The fault case takes the reset term out of the lane request's step gate in
# a copy of the RTL, and the check must fail on a lane that reads a wrong
# segment address. Logs go to build/random_start/seed-SEED_RUN.log and
# build/random_start_fault/CASE.

RANDOM_START_DIR   ?= $(BUILD)/random_start
RANDOM_START_RTL   ?= $(BENCH_RTL)
RANDOM_START_FLAGS := $(BENCH_FLAGS) --x-initial unique
# A domain's reset never falls only where its reset synchronizer and
# test_mode both start at 0. These seeds start the top's domain that way three
# times and each lane's at least twice, in Verilator 5.046.
RANDOM_START_SEEDS := 23 32 37 38 43
RANDOM_START_RUNS  := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
RANDOM_START_FAULT := random_start_gate_reset

.PHONY: random-start random-start-fault

$(RANDOM_START_DIR)/obj/destage_tb: $(BENCH_FILES) $(BENCH_MONITORS) $(RANDOM_START_RTL) $(BENCH_CELLS)
	@mkdir -p $(RANDOM_START_DIR)
	verilator $(RANDOM_START_FLAGS) --Mdir $(abspath $(RANDOM_START_DIR))/obj -o destage_tb \
	  $(abspath $(BENCH_FILES) $(BENCH_MONITORS) $(RANDOM_START_RTL) $(BENCH_CELLS)) $(BENCH_SRAMS) \
	  > $(RANDOM_START_DIR)/build.log 2>&1 || { tail -40 $(RANDOM_START_DIR)/build.log; exit 1; }

random-start: $(RANDOM_START_DIR)/obj/destage_tb
	@failed=0; SECONDS=0; \
	if [ -z "$(RANDOM_START_RUNS)" ]; then \
	  echo "random-start: no runs under bench.plusargs in design.json"; exit 1; \
	fi; \
	for seed in $(RANDOM_START_SEEDS); do \
	  passed=0; count=0; \
	  for run in $(RANDOM_START_RUNS); do \
	    args="$$(echo $$run | tr ',' ' ')"; \
	    log=$(RANDOM_START_DIR)/seed-$${seed}_$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-').log; \
	    $(RANDOM_START_DIR)/obj/destage_tb $$args $(BENCH_MONITOR_ARGS) $(BENCH_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed \
	      > $$log 2>&1; \
	    status=$$?; \
	    count=$$((count + 1)); \
	    if $(call bench_passed,$$log); then \
	      passed=$$((passed + 1)); \
	    else \
	      echo "random-start: seed $$seed $$args FAIL, see $$log"; \
	      grep -E '^ERROR: |^%Error|Assertion failed' $$log | head -1; \
	      failed=1; \
	    fi; \
	  done; \
	  echo "random-start: seed $$seed, $$passed of $$count runs passed"; \
	done; \
	echo "random-start: runs took $$SECONDS s"; \
	exit $$failed

random-start-fault:
	@name=$(RANDOM_START_FAULT); \
	dir=$(BUILD)/random_start_fault/$$name; \
	rm -rf $$dir; mkdir -p $$dir/rtl; \
	cp $(BENCH_RTL) $$dir/rtl/; \
	before=$$(cat $$dir/rtl/*.sv | sha256sum); \
	sed -i -f tests/cases/$$name.sed $$dir/rtl/*.sv; \
	if [ "$$(cat $$dir/rtl/*.sv | sha256sum)" = "$$before" ]; then \
	  echo "$$name: the sed script changed nothing"; exit 1; \
	fi; \
	rtl="$$(for file in $(BENCH_RTL); do printf '%s ' $$dir/rtl/$$(basename $$file); done)"; \
	if $(MAKE) --no-print-directory random-start RANDOM_START_DIR=$$dir RANDOM_START_RTL="$$rtl"; then \
	  echo "$$name: random-start passed, which it must not"; exit 1; \
	elif grep -qE '^ERROR: .*lane [0-3] reads [0-9a-f]+, expected [0-9a-f]+' $$dir/seed-*.log; then \
	  echo "$$name: random-start failed on a lane that reads a wrong segment address, as it must"; \
	else \
	  echo "$$name: random-start failed without a wrong segment address, see $$dir"; exit 1; \
	fi
