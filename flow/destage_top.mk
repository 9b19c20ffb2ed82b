# DESTAGE_TOP

include flow/common/rules.mk
include flow/common/layout.mk

# The base is release 1.2's top, built on the base lane's views; the
# delivered top is the base with the revision's metal-only change.
TOP_BASE := $(BUILD)/base/destage_top
TOP      := $(BUILD)/destage_top
TOP_RTL ?= $(sort rtl/destage_top.sv $(wildcard rtl/top_*.sv) rtl/metal_bit.sv rtl/destage_sorter.sv \
           $(wildcard rtl/sort_*.sv) rtl/sram_1p_256x48.sv rtl/sram_1p_256x32.sv $(LANE_RTL))
TOP_SDC ?= constraints/destage_top.flow.sdc
TOP_ENV  = SDC_FILE=$(TOP_SDC)
TOP_BASE_RTL = $(patsubst rtl/%,$(BASE_RTL)/%,$(TOP_RTL))

# The lane's views, from its routed database: the base lane's for the base
# top, the delivered lane's for the delivered top.
LANE_VIEWS = $(LANE)/destage_lane.lef $(LANE)/destage_lane_slow.lib $(LANE)/destage_lane_fast.lib \
             $(LANE)/destage_lane_slow.latency
LANE_BASE_VIEWS = $(patsubst $(LANE)/%,$(LANE_BASE)/%,$(LANE_VIEWS))

.PHONY: top-synth top-floorplan top-gpl top-place top-picture top-check

top-synth:     $(TOP_BASE)/synth.v
top-floorplan: $(TOP_BASE)/2_floorplan.odb
top-gpl:       $(TOP_BASE)/3_1_gpl.odb
top-place:     $(TOP_BASE)/placed.odb
top-picture:   $(TOP_BASE)/placed.png

# SYNTHESIS
# The lane is a black box here: only its ports are read.
STAMP_top_synth = $(TOP_BASE_RTL) $(TOP_SDC) flow/destage_top/config.mk flow/destage_top/canonicalize.tcl \
                  flow/common/synth.mk
$(BUILD)/stamps/top_synth.sha: $(BASE_RTL)/ready
$(TOP_BASE)/synth.v: $(BUILD)/stamps/top_synth.sha
	@mkdir -p $(TOP_BASE)/logs
	rm -rf $(TOP_BASE)/orfs
	cd $(ROOT) && $(SYNTH_ENV) /usr/bin/time -f "synth: %e s elapsed, %M kB" -o $(TOP_BASE)/logs/1_synth.time \
	  $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/destage_top/config.mk WORK_HOME=$(ROOT)/$(TOP_BASE)/orfs \
	  VERILOG_FILES="$(abspath $(TOP_BASE_RTL))" SDC_FILE=$(abspath $(TOP_SDC)) \
	  $(ROOT)/$(TOP_BASE)/$(call ORFS_SYNTH_DIR,destage_top)/1_2_yosys.v \
	  > $(TOP_BASE)/logs/1_synth.log 2>&1 || { tail -n 40 $(TOP_BASE)/logs/1_synth.log; exit 1; }
	cp $(TOP_BASE)/$(call ORFS_SYNTH_DIR,destage_top)/1_2_yosys.v $@
	cp $(TOP_BASE)/orfs/reports/ihp-sg13g2/destage_top/base/synth_stat.txt $(TOP_BASE)/synth_stat.txt
	@cat $(TOP_BASE)/logs/1_synth.time

# FLOORPLAN, MACROS AND PINS
STAMP_top_floorplan = $(TOP_BASE)/synth.v $(TOP_SDC) $(SDC_FILES_destage_top) $(LANE_BASE_VIEWS) flow/destage_top/floorplan.tcl $(FLOW_TCL)
$(BUILD)/stamps/top_floorplan.sha: $(TOP_BASE)/synth.v $(LANE_BASE_VIEWS)
$(TOP_BASE)/2_1_floorplan.odb: $(BUILD)/stamps/top_floorplan.sha
	$(call run_stage,base/destage_top,flow/destage_top/floorplan.tcl,2_1_floorplan,$(TOP_ENV))

# SCAN FLOPS
STAMP_top_scan = $(TOP_BASE)/2_1_floorplan.odb $(TOP_SDC) $(SDC_FILES_destage_top) flow/common/scan.tcl $(FLOW_TCL)
$(BUILD)/stamps/top_scan.sha: $(TOP_BASE)/2_1_floorplan.odb
$(TOP_BASE)/2_2_scan.odb: $(BUILD)/stamps/top_scan.sha
	$(call run_stage,base/destage_top,flow/common/scan.tcl,2_2_scan,$(TOP_ENV) STAGE_IN=2_1_floorplan STAGE_OUT=2_2_scan)

# POWER GRID
STAMP_top_pdn = $(TOP_BASE)/2_2_scan.odb $(TOP_SDC) $(SDC_FILES_destage_top) flow/destage_top/pdn.tcl $(FLOW_TCL)
$(BUILD)/stamps/top_pdn.sha: $(TOP_BASE)/2_2_scan.odb
$(TOP_BASE)/2_floorplan.odb: $(BUILD)/stamps/top_pdn.sha
	$(call run_stage,base/destage_top,flow/destage_top/pdn.tcl,2_3_pdn,$(TOP_ENV))

# GLOBAL PLACEMENT
STAMP_top_gpl = $(TOP_BASE)/2_floorplan.odb $(LANE_BASE_VIEWS) $(TOP_SDC) $(SDC_FILES_destage_top) flow/common/global_place.tcl $(FLOW_TCL)
$(BUILD)/stamps/top_gpl.sha: $(TOP_BASE)/2_floorplan.odb $(LANE_BASE_VIEWS)
$(TOP_BASE)/3_1_gpl.odb: $(BUILD)/stamps/top_gpl.sha
	$(call run_stage,base/destage_top,flow/common/global_place.tcl,3_1_gpl,$(TOP_ENV))

# REPAIR AND DETAILED PLACEMENT
STAMP_top_place = $(TOP_BASE)/3_1_gpl.odb $(LANE_BASE_VIEWS) $(TOP_SDC) $(SDC_FILES_destage_top) flow/common/place.tcl $(FLOW_TCL)
$(BUILD)/stamps/top_place.sha: $(TOP_BASE)/3_1_gpl.odb $(LANE_BASE_VIEWS)
$(TOP_BASE)/placed.odb: $(BUILD)/stamps/top_place.sha
	$(call run_stage,base/destage_top,flow/common/place.tcl,3_2_place,$(TOP_ENV))

# SCAN STITCHING TO GDS
# The top's chains run on into the lanes' chains, so stitching reads the
# lane's chain list.
TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
           $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
           $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(LANE_BASE)/destage_lane.lef
TOP_GDS  = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
           $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds \
           $(KIT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(LANE_BASE)/final.gds
# The RAMs' clock taps are chosen in the top's tree stage alone.
# The tree stage also reads the lane's slow latency, by which it sizes the
# chain at the clock port.
CTS_TCL_destage_top := flow/destage_top/ram_clocks.tcl $(LANE_BASE)/destage_lane_slow.latency
# Every stage after the floorplan reads the lane's views: the placement and
# repair stages its Liberty and LEF, the tree stage and the first ECO round its
# latency.
BLOCK_VIEWS_destage_top = $(LANE_BASE_VIEWS)
$(eval $(call layout_stages,destage_top,base-top,$(TOP_BASE),$(TOP_ENV),$(TOP_SDC),$(LANE_BASE)/scan_chains.txt,$(TOP_LEFS),$(TOP_GDS)))

# LAYOUT PICTURE
STAMP_top_picture = $(TOP_BASE)/placed.odb flow/common/picture.tcl flow/common/picture.py $(FLOW_TCL)
$(BUILD)/stamps/top_picture.sha: $(TOP_BASE)/placed.odb
$(TOP_BASE)/placed.png: $(BUILD)/stamps/top_picture.sha
	cd $(ROOT) && LEVEL=destage_top BUILD_DIR=$(TOP_BASE) $(OPENROAD) flow/common/picture.tcl > $(TOP_BASE)/logs/picture.log 2>&1
	cd $(ROOT) && $(PYTHON_EXE) flow/common/picture.py $(TOP_BASE)/placed.boxes $@ 480

# FLOORPLAN CHECK
# The top's utilization counts the placed lane's cells and RAMs four times.
top-check: $(TOP_BASE)/placed.odb $(LANE_BASE)/placed.odb
	cd $(ROOT) && LEVEL=destage_top CHECK_DB=$(TOP_BASE)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(TOP_BASE)/logs/check_floorplan.log | grep -E "^(PASS|FAIL|FLOORPLAN)"; \
	  exit $${PIPESTATUS[0]}

# TIMING VIEWS AND ABSTRACT OF THE TOP
# One corner a session; the slow session also writes the LEF. A second
# session of the corner, in sta, times the top with the lanes' netlists and
# puts the clock insertion through the lanes into the view's clock tree paths
# (flow/destage_top/tree_paths.tcl).
TOP_VIEW_SDC ?= constraints/destage_top.view.sdc
LANE_FINAL_TIMING = $(LANE)/final.v $(LANE)/final.spef $(LANE)/final_slow.spef $(LANE)/final_fast.spef
STAMP_top_views = $(TOP)/final.odb $(TOP)/final.spef $(LANE_VIEWS) $(LANE)/destage_lane_typ.lib $(TOP_VIEW_SDC) \
                  $(SDC_FILES_destage_top) flow/destage_top/views.tcl flow/destage_top/tree_paths.tcl $(FLOW_TCL) \
                  $(LANE_FINAL_TIMING)
$(BUILD)/stamps/top_views.sha: $(TOP)/final.odb $(LANE_VIEWS) $(LANE)/destage_lane_typ.lib $(LANE_FINAL_TIMING)
$(TOP)/destage_top_%.lib: $(BUILD)/stamps/top_views.sha
	$(call run_stage,destage_top,flow/destage_top/views.tcl,7_views_$*,VIEW_SDC_FILE=$(TOP_VIEW_SDC) CORNER=$* VIEW_DIR=$(TOP))
	@echo "sta flow/destage_top/tree_paths.tcl > $(TOP)/logs/7_tree_paths_$*.log"
	@cd $(ROOT) && CORNER=$* BUILD_DIR=$(TOP) LANE_DIR=$(LANE) VIEW_DIR=$(TOP) VIEW_SDC_FILE=$(TOP_VIEW_SDC) \
	  /usr/bin/time -f "7_tree_paths_$*: %e s elapsed, %M kB" -o $(TOP)/logs/7_tree_paths_$*.time \
	  sta -no_init -exit flow/destage_top/tree_paths.tcl > $(TOP)/logs/7_tree_paths_$*.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/7_tree_paths_$*.log; exit 1; }
	@grep "^tree_paths" $(TOP)/logs/7_tree_paths_$*.log
$(TOP)/destage_top.lef: $(TOP)/destage_top_slow.lib
.PHONY: top-views
top-views: $(TOP)/destage_top_slow.lib $(TOP)/destage_top_typ.lib $(TOP)/destage_top_fast.lib
