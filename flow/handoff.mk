# HAND-OFF
# The views that chip integration takes, for the lane and the top, from the
# routed databases: GDS, LEF, Liberty at three corners, the netlist, SPEF at
# three corners and each mode's constraints as resolved at the slow corner.
HANDOFF := $(BUILD)/handoff
MODES   := func shift capture mbist

.PHONY: handoff
handoff: $(foreach level,destage_lane destage_top,$(foreach mode,$(MODES),$(HANDOFF)/$(level)/$(level).$(mode).sdc)) \
         lane-gds lane-abstract top-gds top-views
	@mkdir -p $(HANDOFF)/destage_lane $(HANDOFF)/destage_top
	for level in destage_lane destage_top; do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_slow.lib $(BUILD)/$$level/$${level}_typ.lib \
	     $(BUILD)/$$level/$${level}_fast.lib $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $(BUILD)/$$level/final_slow.spef $(HANDOFF)/$$level/$${level}_slow.spef; \
	  cp $(BUILD)/$$level/final_fast.spef $(HANDOFF)/$$level/$${level}_fast.spef; \
	  cp $(BUILD)/$$level/final_chains.txt $(HANDOFF)/$$level/$${level}_chains.txt; \
	done
	cp $(BUILD)/destage_lane/destage_lane_slow.latency $(BUILD)/destage_lane/destage_lane_typ.latency \
	   $(BUILD)/destage_lane/destage_lane_fast.latency $(HANDOFF)/destage_lane/
	@ls -l $(HANDOFF)/destage_lane $(HANDOFF)/destage_top

$(HANDOFF)/destage_lane/destage_lane.%.sdc: $(BUILD)/destage_lane/final.odb constraints/destage_lane.%.sdc $(SDC_FILES_destage_lane)
	@mkdir -p $(dir $@)
	$(call run_stage,destage_lane,flow/common/handoff_sdc.tcl,8_sdc_$*,MODE_SDC_FILE=constraints/destage_lane.$*.sdc SDC_OUT=$(abspath $@))

$(HANDOFF)/destage_top/destage_top.%.sdc: $(BUILD)/destage_top/final.odb constraints/destage_top.%.sdc $(SDC_FILES_destage_top) \
                                          $(BUILD)/destage_lane/destage_lane_slow.lib
	@mkdir -p $(dir $@)
	$(call run_stage,destage_top,flow/common/handoff_sdc.tcl,8_sdc_$*,MODE_SDC_FILE=constraints/destage_top.$*.sdc SDC_OUT=$(abspath $@))
