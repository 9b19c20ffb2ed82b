# BENCH
# Builds destage_tb with the RTL under Verilator and runs every plusargs set
# of the sign-off configuration. Logs go to build/bench/RUN.log.

BENCH_DIR   := $(BUILD)/bench
BENCH_FILES := model/destage_ref_pkg.sv tb/tb_env_pkg.sv tb/tb_axi_memory.sv tb/tb_flash_sink.sv \
               tb/tb_ready_driver.sv tb/tb_log_sink.sv tb/tb_tap_monitor.sv tb/destage_tb.sv
# The lane monitors check rules at the lanes' ports, where sign-off's bench may
# not reach, so every build of make's own adds them and sign-off's does not.
# The plusarg makes a run fail if they are missing.
BENCH_MONITORS     := tb/tb_lane_monitor.sv
BENCH_MONITOR_ARGS := +lane_monitors
BENCH_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_CELLS := $(wildcard tb/cells/*.v)
BENCH_SRAMS := $(foreach macro,1P_256x48 1P_256x32 2P_512x32,$(SRAM_VERILOG)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_FLAGS := --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
               --timescale 1ns/1ps -DFUNCTIONAL --top-module destage_tb
BENCH_PERIOD := +period_ns=8.333

# A run passes when it exits with status 0, its last line is BENCH PASS and
# it printed no error. The caller sets status; $(1) is the log.
bench_passed = [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" ] \
               && ! grep -qE 'BENCH FAIL|^%Error|Assertion failed' $(1)

# Copies the files $(2) into the folder $(1) and edits the copies with the
# sed script of the case in name. A script that changes nothing fails the
# case, which is then skipped.
edited_copy = mkdir -p $(1); \
              cp $(2) $(1)/; \
              before=$$(cat $(1)/*.sv | sha256sum); \
              sed -i -f tests/cases/$$name.sed $(1)/*.sv; \
              if [ "$$(cat $(1)/*.sv | sha256sum)" = "$$before" ]; then \
                echo "$$name: the sed script changed nothing"; failed=1; continue; \
              fi

# One word per run; commas separate its plusargs.
BENCH_RUNS := +test=workload \
              +test=backpressure,+seed=1 \
              +test=errors,+seed=2 \
              +test=descriptors,+seed=3 \
              +test=config,+seed=4 \
              +test=fault \
              +test=resets,+seed=5 \
              +test=crossing,+seed=6 \
              +test=tap \
              +test=mbist \
              +test=stall \
              +test=lanes,+seed=7 \
              +test=reset_release,+seed=8 \
              +test=reset_release,+seed=9,+tck_ns=200 \
              +test=reset_handshake,+seed=10 \
              +test=reset_handshake,+seed=11,+tck_ns=200 \
              +test=reset_wait,+seed=12 \
              +test=reset_wait,+seed=13,+tck_ns=200

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/destage_tb

$(BENCH_DIR)/obj/destage_tb: $(BENCH_FILES) $(BENCH_MONITORS) $(BENCH_RTL) $(BENCH_CELLS)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(abspath $(BENCH_DIR))/obj -o destage_tb \
	  $(addprefix $(ROOT)/,$(BENCH_FILES) $(BENCH_MONITORS) $(BENCH_RTL) $(BENCH_CELLS)) $(BENCH_SRAMS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/destage_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name="$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-')"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/destage_tb $$args $(BENCH_MONITOR_ARGS) $(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if $(call bench_passed,$(BENCH_DIR)/$$name.log); then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=1; \
	  fi; \
	  printf '%-28s %s %6.1f s  %s\n' "$$args" $$verdict $$seconds \
	    "$$(grep -E '^test |^FIGURE|^stall |^reset_release: tck [0-9]+ ns:|^reset_handshake: tck|^reset_wait: tck' $(BENCH_DIR)/$$name.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# BENCH FAULTS
# Each case edits a copy of the RTL with a sed script and must make one run
# fail with its own message: an early reset release, a flash stream that waits
# for tready, an idle cycle per segment, a read request one cycle later than
# the room rule allows, a BIST status that misses an abort after the top's
# engine has finished, a march without its reads in every engine, a BIST start
# that trst_n does not drop before the core samples it, a BIST start given in a
# core reset that the TAP keeps behind its own busy handshake, a waiting BIST
# start that the TAP sends while rst_n is low, descriptor reads ahead of waiting
# lane requests, and lane engines that keep done through a start in test mode.
# The last two only the lane monitors can see. Logs go to
# build/bench_fault/CASE.
# A case is NAME:RUN:MESSAGE, with commas between the run's plusargs and dots
# for the spaces of the message, which is a regular expression.
BENCH_FAULT_DIR   := $(BUILD)/bench_fault
BENCH_FAULT_CASES := bench_reset_release_early:+test=resets,+seed=5:after.reset:.rd_rready.1 \
                     bench_flash_valid_waits:+test=backpressure,+seed=1:destages.still.expected \
                     bench_flash_idle:+test=workload:idled.for \
                     bench_request_room_late:+test=stall:idled.for \
                     bench_mbist_late_abort:+test=mbist:past.the.top.engine:.MBIST_STATUS.fail.00000.aborted.0 \
                     bench_mbist_reads_skipped:+test=mbist:10220.cycles.after.the.start:.MBIST_STATUS.fail.00000.aborted.0.running.0.done.1 \
                     bench_trst_keeps_request:+test=crossing,+seed=6:expected.the.start.dropped \
                     bench_reset_handshake_kept:+test=reset_handshake,+seed=10:start.before.it.at.tck.40.ns:.MBIST_STATUS.fail.00000.aborted.0.running.1.done.0 \
                     bench_reset_wait_sent:+test=reset_wait,+seed=12:kept.behind.the.acknowledge.of.a.core.reset.at.tck.40.ns:.*lost.or.wrong \
                     bench_descriptor_reads_first:+test=lanes,+seed=7:goes.before.lane \
                     bench_lane_done_kept:+test=mbist:keeps.mbist_done.1.after.a.BIST.start.with.test_mode.set

.PHONY: bench-fault
bench-fault:
	@failed=0; \
	for entry in $(BENCH_FAULT_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; pattern=$${rest#*:}; \
	  dir=$(abspath $(BENCH_FAULT_DIR))/$$name; \
	  rm -rf $$dir; \
	  $(call edited_copy,$$dir/rtl,$(BENCH_RTL)); \
	  if ! verilator $(BENCH_FLAGS) --Mdir $$dir/obj -o destage_tb \
	       $(addprefix $(ROOT)/,$(BENCH_FILES) $(BENCH_MONITORS)) $$(for file in $(BENCH_RTL); do echo $$dir/rtl/$$(basename $$file); done) \
	       $(addprefix $(ROOT)/,$(BENCH_CELLS)) $(BENCH_SRAMS) > $$dir/build.log 2>&1; then \
	    echo "$$name: build failed, see $$dir/build.log"; failed=1; continue; \
	  fi; \
	  $$dir/obj/destage_tb $$(echo $$run | tr ',' ' ') $(BENCH_MONITOR_ARGS) $(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$dir/run.log && grep -q "^ERROR: .*$$pattern" $$dir/run.log; then \
	    echo "$$name: the bench failed on $$(echo $$run | tr ',' ' '), as it must"; \
	  else \
	    echo "$$name: the bench did not fail as it must, see $$dir/run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# FINDINGS ON RELEASE 1.2
# Builds the bench, lane monitors included, on release 1.2's RTL (make
# base-rtl) and runs each run that shows a finding of revision 1.3. Each run
# must fail with BENCH FAIL and an ERROR line; the target prints the first
# ERROR line of each, its count of ERROR lines and its summary lines, and
# fails if any run passes or fails otherwise. Given the present RTL
# (BENCH_BASE_RTL='$(BENCH_RTL)'), every run passes and so the target fails.
# Logs go to build/bench_base/RUN.log.
BENCH_BASE_DIR  ?= $(BUILD)/bench_base
BENCH_BASE_RTL  ?= $(patsubst rtl/%,$(BASE_RTL)/%,$(BENCH_RTL))
BENCH_BASE_RUNS := +test=config,+seed=4 \
                   +test=resets,+seed=5 \
                   +test=mbist \
                   +test=descriptors,+seed=3 \
                   +test=lanes,+seed=7 \
                   +test=tap \
                   +test=reset_release,+seed=8 \
                   +test=reset_release,+seed=9,+tck_ns=200 \
                   +test=reset_handshake,+seed=10 \
                   +test=reset_handshake,+seed=11,+tck_ns=200 \
                   +test=reset_wait,+seed=12 \
                   +test=reset_wait,+seed=13,+tck_ns=200

.PHONY: bench-base
bench-base: $(if $(filter $(BASE_RTL)/%,$(BENCH_BASE_RTL)),$(BASE_RTL)/ready)
	@mkdir -p $(BENCH_BASE_DIR)
	@verilator $(BENCH_FLAGS) --Mdir $(abspath $(BENCH_BASE_DIR))/obj -o destage_tb \
	  $(abspath $(BENCH_FILES) $(BENCH_MONITORS) $(BENCH_BASE_RTL) $(BENCH_CELLS)) $(BENCH_SRAMS) \
	  > $(BENCH_BASE_DIR)/build.log 2>&1 || { tail -40 $(BENCH_BASE_DIR)/build.log; exit 1; }
	@failed=0; \
	for run in $(BENCH_BASE_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  name="$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-')"; \
	  log=$(BENCH_BASE_DIR)/$$name.log; \
	  $(BENCH_BASE_DIR)/obj/destage_tb $$args $(BENCH_MONITOR_ARGS) $(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log && grep -q '^ERROR: ' $$log; then \
	    echo "$$args: fails, $$(grep -c '^ERROR: ' $$log) ERROR lines; first: $$(grep -m1 '^ERROR: ' $$log)"; \
	    grep -E '^reset_release: tck [0-9]+ ns:|^reset_handshake: tck|^reset_wait: tck' $$log | sed 's/^/  /'; \
	  else \
	    echo "$$args: did not fail with an ERROR line, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# PLANTED PORT-B FAULT
# The mbist run with a port-B address fault planted in lane 0's four parity
# RAMs, which only port B's pass can find. The kit's model cannot take the
# fault, so this build puts the bench's own model of the parity RAM in its
# place. It passes when MBIST reports done with exactly those four RAMs failed
# (fail 00078).
# Each fault case edits a copy of the RTL and of the model with a sed script
# and must make the run fail with its message: a model that never plants the
# fault, and an inverted port-B BIST write enable. With that enable each read
# of port B's pass writes the expected word, which the read then returns, so
# it hides every port-B fault and the mbist run on the kit's model passes.
# Logs go to build/mbist_port_b_fault/CASE.
MBIST_PORT_B_DIR   ?= $(BUILD)/mbist_port_b
MBIST_PORT_B_MODEL ?= tb/ram_2p_model.sv
MBIST_PORT_B_RTL   ?= $(BENCH_RTL)
MBIST_PORT_B_SRAMS := $(foreach macro,1P_256x48 1P_256x32,$(SRAM_VERILOG)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
                      $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MBIST_PORT_B_RUN   := +test=mbist +port_b_fault
MBIST_PORT_B_CASES := mbist_port_b_unplanted bench_port_b_write_inverted

.PHONY: mbist-port-b mbist-port-b-fault
$(MBIST_PORT_B_DIR)/obj/destage_tb: $(BENCH_FILES) $(BENCH_MONITORS) $(MBIST_PORT_B_RTL) $(BENCH_CELLS) $(MBIST_PORT_B_MODEL)
	@mkdir -p $(MBIST_PORT_B_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(abspath $(MBIST_PORT_B_DIR))/obj -o destage_tb \
	  $(abspath $(BENCH_FILES) $(BENCH_MONITORS) $(MBIST_PORT_B_RTL) $(BENCH_CELLS) $(MBIST_PORT_B_MODEL)) $(MBIST_PORT_B_SRAMS) \
	  > $(MBIST_PORT_B_DIR)/build.log 2>&1 || { tail -40 $(MBIST_PORT_B_DIR)/build.log; exit 1; }

mbist-port-b: $(MBIST_PORT_B_DIR)/obj/destage_tb
	@log=$(MBIST_PORT_B_DIR)/run.log; \
	$(MBIST_PORT_B_DIR)/obj/destage_tb $(MBIST_PORT_B_RUN) $(BENCH_MONITOR_ARGS) $(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	grep -E '^mbist: |^ERROR: |^test ' $$log; \
	if $(call bench_passed,$$log) \
	   && grep -q '^mbist: port-B faults planted in lane 0, MBIST_STATUS fail 00078 done 1$$' $$log; then \
	  echo "mbist-port-b: PASS"; \
	else \
	  echo "mbist-port-b: FAIL, see $$log"; exit 1; \
	fi

mbist-port-b-fault:
	@failed=0; \
	for name in $(MBIST_PORT_B_CASES); do \
	  dir=$(BUILD)/mbist_port_b_fault/$$name; \
	  rm -rf $$dir; \
	  $(call edited_copy,$$dir/src,$(MBIST_PORT_B_RTL) $(MBIST_PORT_B_MODEL)); \
	  rtl="$$(for file in $(MBIST_PORT_B_RTL); do printf '%s ' $$dir/src/$$(basename $$file); done)"; \
	  if $(MAKE) --no-print-directory mbist-port-b MBIST_PORT_B_DIR=$$dir \
	       MBIST_PORT_B_MODEL=$$dir/src/$(notdir $(MBIST_PORT_B_MODEL)) MBIST_PORT_B_RTL="$$rtl"; then \
	    echo "$$name: mbist-port-b passed, which it must not"; failed=1; \
	  elif grep -q '^ERROR: .*port-B faults in lane 0' $$dir/run.log 2>/dev/null; then \
	    echo "$$name: mbist-port-b failed, as it must"; \
	  else \
	    echo "$$name: mbist-port-b failed without its message, see $$dir"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# MARCH AT THE RAM PINS
# The mbist, crossing and tap runs with a monitor bound to each BIST port of
# the 19 RAM macros (tb/tb_march_monitor.sv), on the kit's models. A monitor
# checks every operation of a run against March C-, and the mbist run checks
# that its whole run made 10 operations per word on every port (5,120 on a
# parity RAM port, 2,560 on a RAM of the top). Sign-off's bench may not bind
# into the design, so only this build has the monitors.
# The fault cases give one lane's engine a march without its reads: lane 3,
# and lane 0, which is mutant 17 of sign-off's draw at the top (element_end
# inverted in the logic of u_lane0.u_mbist.second). The mbist run of make
# bench passes both, and this target must fail on each with its message in
# the mbist run, the only one that it makes.
# Logs go to build/mbist_march and build/mbist_march_fault.
MBIST_MARCH_DIR  ?= $(BUILD)/mbist_march
MBIST_MARCH_RTL  ?= $(BENCH_RTL)
MBIST_MARCH_RUNS ?= +test=mbist +test=crossing,+seed=6 +test=tap
MBIST_MARCH_CASES := mbist_march_lane_reads_skipped:3 mbist_march_lane0_mutant17:0

.PHONY: mbist-march mbist-march-fault
$(MBIST_MARCH_DIR)/obj/destage_tb: $(BENCH_FILES) $(BENCH_MONITORS) tb/tb_march_monitor.sv $(MBIST_MARCH_RTL) $(BENCH_CELLS)
	@mkdir -p $(MBIST_MARCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(abspath $(MBIST_MARCH_DIR))/obj -o destage_tb \
	  $(abspath $(BENCH_FILES) $(BENCH_MONITORS) tb/tb_march_monitor.sv $(MBIST_MARCH_RTL) $(BENCH_CELLS)) $(BENCH_SRAMS) \
	  > $(MBIST_MARCH_DIR)/build.log 2>&1 || { tail -40 $(MBIST_MARCH_DIR)/build.log; exit 1; }

mbist-march: $(MBIST_MARCH_DIR)/obj/destage_tb
	@failed=0; \
	for run in $(MBIST_MARCH_RUNS); do \
	  args="$$(echo $$run | tr ',' ' ')"; \
	  log=$(MBIST_MARCH_DIR)/$$(echo $$run | tr -d '+' | tr ',' '_' | tr '=' '-').log; \
	  $(MBIST_MARCH_DIR)/obj/destage_tb $$args +march $(BENCH_MONITOR_ARGS) $(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^ERROR: ' $$log | head -4; \
	  if $(call bench_passed,$$log); then \
	    echo "mbist-march: $$args PASS"; \
	  else \
	    echo "mbist-march: $$args FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

mbist-march-fault:
	@failed=0; \
	for entry in $(MBIST_MARCH_CASES); do \
	  name=$${entry%:*}; lane=$${entry#*:}; \
	  dir=$(BUILD)/mbist_march_fault/$$name; \
	  rm -rf $$dir; \
	  $(call edited_copy,$$dir/rtl,$(BENCH_RTL)); \
	  rtl="$$(for file in $(BENCH_RTL); do printf '%s ' $$dir/rtl/$$(basename $$file); done)"; \
	  if $(MAKE) --no-print-directory mbist-march MBIST_MARCH_DIR=$$dir MBIST_MARCH_RTL="$$rtl" \
	       MBIST_MARCH_RUNS=+test=mbist; then \
	    echo "$$name: mbist-march passed, which it must not"; failed=1; \
	  elif grep -q "^ERROR: .*march at lane $$lane parity RAM 0 port A: operation 512 is a write of 1s at word 0" $$dir/test-mbist.log; then \
	    echo "$$name: mbist-march failed, as it must"; \
	  else \
	    echo "$$name: mbist-march failed without its message, see $$dir"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# DEPTH SWEEP
# Finding R1: stripe_cycles stays 2560 at depths 8, 16 and 24. The second target
# must fail: two-beat bursts at depth 8 starve the flash stream.
.PHONY: depth-sweep depth-sweep-fault
depth-sweep:
	tests/depth_sweep.sh

depth-sweep-fault:
	@if SWEEP_DEPTHS=8 SWEEP_LATENCY=22 SWEEP_EDIT=tests/cases/two_beat_bursts.sed tests/depth_sweep.sh; then \
	  echo "the depth sweep passed two-beat bursts at depth 8"; exit 1; \
	else echo "the depth sweep failed on two-beat bursts at depth 8, as it must"; fi

# SPARSE BATCHES
# Finding C3: batches that hold few stripes, at depth 10. Each fault case must
# make the check fail on a run that idles: a descriptor window narrowed to the
# Q phase, which the workload and stall runs pass, and the miss at 10 stripes
# dropped from the misses file. Logs go to build/sparse_batches/CASE.log.
SPARSE_FAULT_CASES := SPARSE_EDIT=tests/cases/sparse_fetch_window_q_only.sed \
                      SPARSE_MISSES_EDIT=tests/cases/sparse_misses_unlisted.sed

.PHONY: sparse-batches sparse-batches-fault
sparse-batches:
	tests/sparse_batches.sh

sparse-batches-fault:
	@failed=0; mkdir -p $(BUILD)/sparse_batches; \
	for entry in $(SPARSE_FAULT_CASES); do \
	  name=$$(basename $${entry#*=} .sed); log=$(BUILD)/sparse_batches/$$name.log; \
	  if env $$entry tests/sparse_batches.sh > $$log 2>&1; then \
	    echo "$$name: the check passed, which it must not"; failed=1; \
	  elif grep -q 'FAIL: idles$$' $$log; then \
	    echo "$$name: the check failed on a run that idles, as it must"; \
	  else \
	    echo "$$name: the check failed without a run that idles, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
