ifndef FLOW_COMMON_RULES
FLOW_COMMON_RULES := 1

ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD  = openroad -no_init -threads 4 -exit
FLOW_TCL := flow/common/procs.tcl flow/common/tracks.tcl
# A level's SDC sources the shared files beside it. Each level's stages hash
# only its own files and those they source, so that a constraint of the top
# does not send the lane through its flow again.
level_sdc_files = $(sort $(wildcard constraints/$(1).*.sdc) $(addprefix constraints/,$(shell \
  sed -n 's/^source \$$constraints\/\([A-Za-z0-9_]*\.sdc\).*/\1/p' $(wildcard constraints/$(1).*.sdc))))
SDC_FILES_destage_lane := $(call level_sdc_files,destage_lane)
SDC_FILES_destage_top  := $(call level_sdc_files,destage_top)
ORFS_SYNTH_DIR = orfs/results/ihp-sg13g2/$(1)/base

# Release 1.2's RTL, which the base layouts are built from (flow/base.mk).
BASE_RTL = $(BUILD)/base/rtl

# Yosys's abc hangs with an unset or dumb TERM and a long TMPDIR.
SYNTH_ENV = TMPDIR=/tmp TERM=xterm

# $(call run_stage,FOLDER,SCRIPT,LOG,ENV): one openroad session on the level
# that names the folder under build/ (destage_lane, base/destage_top), timed,
# with its log.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "openroad $(2) > $(BUILD)/$(1)/logs/$(3).log"
	@cd $(ROOT) && LEVEL=$(notdir $(1)) BUILD_DIR=$(BUILD)/$(1) $(4) \
	  /usr/bin/time -f "$(3): %e s elapsed, %M kB" -o $(BUILD)/$(1)/logs/$(3).time \
	  $(OPENROAD) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@cat $(BUILD)/$(1)/logs/$(3).time
endef

endif
