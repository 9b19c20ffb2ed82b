# DESTAGE_LANE

include flow/common/rules.mk
include flow/common/layout.mk

# The base is release 1.2's lane, built from its RTL to its routed database.
# The delivered lane is the base with the revision's metal-only change
# (flow/eco.mk).
LANE_BASE := $(BUILD)/base/destage_lane
LANE      := $(BUILD)/destage_lane
LANE_RTL ?= rtl/destage_lane.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/mbist_march.sv \
            rtl/sram_2p_512x32.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_2ff.sv
LANE_BASE_RTL = $(patsubst rtl/%,$(BASE_RTL)/%,$(LANE_RTL))
LANE_SDC ?= constraints/destage_lane.flow.sdc
LANE_VIEW_SDC ?= constraints/destage_lane.view.sdc
LANE_ENV  = SDC_FILE=$(LANE_SDC)

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-abstract lane-abstract-placed lane-picture \
        lane-check lane-check-faults

lane-synth:     $(LANE_BASE)/synth.v
lane-floorplan: $(LANE_BASE)/2_floorplan.odb
lane-gpl:       $(LANE_BASE)/3_1_gpl.odb
lane-place:     $(LANE_BASE)/placed.odb
lane-abstract:  $(LANE)/destage_lane_slow.lib $(LANE)/destage_lane_typ.lib $(LANE)/destage_lane_fast.lib \
                $(LANE)/destage_lane_slow.latency $(LANE)/destage_lane_typ.latency $(LANE)/destage_lane_fast.latency
lane-picture:   $(LANE_BASE)/placed.png

# SYNTHESIS
STAMP_lane_synth = $(LANE_BASE_RTL) $(LANE_SDC) flow/destage_lane/config.mk flow/common/synth.mk
$(BUILD)/stamps/lane_synth.sha: $(BASE_RTL)/ready
$(LANE_BASE)/synth.v: $(BUILD)/stamps/lane_synth.sha
	@mkdir -p $(LANE_BASE)/logs
	rm -rf $(LANE_BASE)/orfs
	cd $(ROOT) && $(SYNTH_ENV) /usr/bin/time -f "synth: %e s elapsed, %M kB" -o $(LANE_BASE)/logs/1_synth.time \
	  $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/destage_lane/config.mk WORK_HOME=$(ROOT)/$(LANE_BASE)/orfs \
	  VERILOG_FILES="$(abspath $(LANE_BASE_RTL))" SDC_FILE=$(abspath $(LANE_SDC)) \
	  $(ROOT)/$(LANE_BASE)/$(call ORFS_SYNTH_DIR,destage_lane)/1_2_yosys.v \
	  > $(LANE_BASE)/logs/1_synth.log 2>&1 || { tail -n 40 $(LANE_BASE)/logs/1_synth.log; exit 1; }
	cp $(LANE_BASE)/$(call ORFS_SYNTH_DIR,destage_lane)/1_2_yosys.v $@
	cp $(LANE_BASE)/orfs/reports/ihp-sg13g2/destage_lane/base/synth_stat.txt $(LANE_BASE)/synth_stat.txt
	@cat $(LANE_BASE)/logs/1_synth.time

# FLOORPLAN, MACROS AND PINS
STAMP_lane_floorplan = $(LANE_BASE)/synth.v $(LANE_SDC) $(SDC_FILES_destage_lane) flow/destage_lane/floorplan.tcl $(FLOW_TCL)
$(BUILD)/stamps/lane_floorplan.sha: $(LANE_BASE)/synth.v
$(LANE_BASE)/2_1_floorplan.odb: $(BUILD)/stamps/lane_floorplan.sha
	$(call run_stage,base/destage_lane,flow/destage_lane/floorplan.tcl,2_1_floorplan,$(LANE_ENV))

# SCAN FLOPS
STAMP_lane_scan = $(LANE_BASE)/2_1_floorplan.odb $(LANE_SDC) $(SDC_FILES_destage_lane) flow/common/scan.tcl $(FLOW_TCL)
$(BUILD)/stamps/lane_scan.sha: $(LANE_BASE)/2_1_floorplan.odb
$(LANE_BASE)/2_2_scan.odb: $(BUILD)/stamps/lane_scan.sha
	$(call run_stage,base/destage_lane,flow/common/scan.tcl,2_2_scan,$(LANE_ENV) STAGE_IN=2_1_floorplan STAGE_OUT=2_2_scan)

# POWER GRID
STAMP_lane_pdn = $(LANE_BASE)/2_2_scan.odb $(LANE_SDC) $(SDC_FILES_destage_lane) flow/destage_lane/pdn.tcl $(FLOW_TCL)
$(BUILD)/stamps/lane_pdn.sha: $(LANE_BASE)/2_2_scan.odb
$(LANE_BASE)/2_floorplan.odb: $(BUILD)/stamps/lane_pdn.sha
	$(call run_stage,base/destage_lane,flow/destage_lane/pdn.tcl,2_3_pdn,$(LANE_ENV))

# GLOBAL PLACEMENT
STAMP_lane_gpl = $(LANE_BASE)/2_floorplan.odb $(LANE_SDC) $(SDC_FILES_destage_lane) flow/common/global_place.tcl $(FLOW_TCL)
$(BUILD)/stamps/lane_gpl.sha: $(LANE_BASE)/2_floorplan.odb
$(LANE_BASE)/3_1_gpl.odb: $(BUILD)/stamps/lane_gpl.sha
	$(call run_stage,base/destage_lane,flow/common/global_place.tcl,3_1_gpl,$(LANE_ENV))

# REPAIR AND DETAILED PLACEMENT
STAMP_lane_place = $(LANE_BASE)/3_1_gpl.odb $(LANE_SDC) $(SDC_FILES_destage_lane) flow/common/place.tcl $(FLOW_TCL)
$(BUILD)/stamps/lane_place.sha: $(LANE_BASE)/3_1_gpl.odb
$(LANE_BASE)/placed.odb: $(BUILD)/stamps/lane_place.sha
	$(call run_stage,base/destage_lane,flow/common/place.tcl,3_2_place,$(LANE_ENV))

# ABSTRACT, TIMING VIEWS AND CLOCK LATENCY
# From a routed lane with its extracted parasitics, one corner a session: the
# base's, which the base top is built on, and the delivered lane's. The slow
# session also writes the LEF. The latency is by the functional constraints
# that sign-off reads.
LANE_VIEW_SDC    ?= constraints/destage_lane.view.sdc
LANE_LATENCY_SDC ?= constraints/destage_lane.func.sdc

# $(call lane_views,PREFIX,FOLDER)
define lane_views
STAMP_$(1)_views = $$(BUILD)/$(2)/final.odb $$(BUILD)/$(2)/final.spef $$(LANE_VIEW_SDC) $$(SDC_FILES_destage_lane) \
                   flow/destage_lane/abstract.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(1)_views.sha: $$(BUILD)/$(2)/final.odb
$$(BUILD)/$(2)/destage_lane_%.lib: $$(BUILD)/stamps/$(1)_views.sha
	$$(call run_stage,$(2),flow/destage_lane/abstract.tcl,4_views_$$*,VIEW_SDC_FILE=$$(LANE_VIEW_SDC) CORNER=$$* VIEW_STAGE=final VIEW_DIR=$$(BUILD)/$(2))
$$(BUILD)/$(2)/destage_lane.lef: $$(BUILD)/$(2)/destage_lane_slow.lib

STAMP_$(1)_latency = $$(BUILD)/$(2)/final.odb $$(BUILD)/$(2)/final.spef $$(LANE_LATENCY_SDC) $$(SDC_FILES_destage_lane) \
                     flow/destage_lane/latency.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(1)_latency.sha: $$(BUILD)/$(2)/final.odb
$$(BUILD)/$(2)/destage_lane_%.latency: $$(BUILD)/stamps/$(1)_latency.sha
	$$(call run_stage,$(2),flow/destage_lane/latency.tcl,4_latency_$$*,LATENCY_SDC_FILE=$$(LANE_LATENCY_SDC) CORNER=$$*)
	@test -s $$@
endef
$(eval $(call lane_views,lane,base/destage_lane))
$(eval $(call lane_views,rev_lane,destage_lane))

# Views of the placed lane, for the early runs of the top in CI.
LANE_PLACED_VIEWS := $(LANE_BASE)/placed_views
STAMP_lane_placed_views = $(LANE_BASE)/placed.odb $(LANE_VIEW_SDC) $(SDC_FILES_destage_lane) flow/destage_lane/abstract.tcl $(FLOW_TCL)
$(BUILD)/stamps/lane_placed_views.sha: $(LANE_BASE)/placed.odb
$(LANE_PLACED_VIEWS)/destage_lane_%.lib: $(BUILD)/stamps/lane_placed_views.sha
	@mkdir -p $(LANE_PLACED_VIEWS)
	$(call run_stage,base/destage_lane,flow/destage_lane/abstract.tcl,4_placed_views_$*,VIEW_SDC_FILE=$(LANE_VIEW_SDC) CORNER=$* VIEW_STAGE=placed VIEW_DIR=$(LANE_PLACED_VIEWS))
$(LANE_PLACED_VIEWS)/destage_lane.lef: $(LANE_PLACED_VIEWS)/destage_lane_slow.lib
lane-abstract-placed: $(LANE_PLACED_VIEWS)/destage_lane_slow.lib $(LANE_PLACED_VIEWS)/destage_lane_typ.lib \
                      $(LANE_PLACED_VIEWS)/destage_lane_fast.lib

# SCAN STITCHING TO GDS
LANE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
LANE_GDS  = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
            $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
$(eval $(call layout_stages,destage_lane,base-lane,$(LANE_BASE),$(LANE_ENV),$(LANE_SDC),,$(LANE_LEFS),$(LANE_GDS)))

# LAYOUT PICTURE
STAMP_lane_picture = $(LANE_BASE)/placed.odb flow/common/picture.tcl flow/common/picture.py $(FLOW_TCL)
$(BUILD)/stamps/lane_picture.sha: $(LANE_BASE)/placed.odb
$(LANE_BASE)/placed.png: $(BUILD)/stamps/lane_picture.sha
	cd $(ROOT) && LEVEL=destage_lane BUILD_DIR=$(LANE_BASE) $(OPENROAD) flow/common/picture.tcl > $(LANE_BASE)/logs/picture.log 2>&1
	cd $(ROOT) && $(PYTHON_EXE) flow/common/picture.py $(LANE_BASE)/placed.boxes $@ 480

# FLOORPLAN CHECK
lane-check: $(LANE_BASE)/placed.odb
	cd $(ROOT) && LEVEL=destage_lane CHECK_DB=$(LANE_BASE)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LANE_BASE)/logs/check_floorplan.log | grep -E "^(PASS|FAIL|FLOORPLAN)"; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a lane with known faults (tests/cases).
lane-check-faults: $(LANE_BASE)/placed.odb
	cd $(ROOT) && LEVEL=destage_lane BUILD_DIR=$(LANE_BASE) $(OPENROAD) tests/cases/lane_floorplan_faults.tcl \
	  > $(LANE_BASE)/logs/floorplan_faults.log 2>&1
	cd $(ROOT) && if LEVEL=destage_lane CHECK_DB=$(LANE_BASE)/placed_with_faults.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LANE_BASE)/logs/check_floorplan_faults.log 2>&1; \
	  then echo "the floorplan check passed a lane with faults"; exit 1; fi
	@grep -E "^(PASS|FAIL|FLOORPLAN)" $(LANE_BASE)/logs/check_floorplan_faults.log
	@echo "the floorplan check failed on the faulty lane, as it must"
