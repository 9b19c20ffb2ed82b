# METAL-ONLY ECO
# The base's folders are only read. They are no make prerequisites, so that a
# rehearsal never rebuilds them, and their content is hashed into the stamps.

include flow/common/rules.mk

.PHONY: eco-rehearsal eco-lane eco-top eco-stop-fault eco-signoff-lane eco-signoff-top

ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_REACH   := 150
# In the top a new pin more than 50 um from its base net takes that net through
# a spare buffer beside it, against the antenna rule. The lane needs none.
ECO_RECEIVER_destage_top := 50
ECO_CHECKS  := frozen,equiv,structure,timing,placement,routing,antenna,drc,lvs

# $(call eco_stage,DIR,LEVEL,SCRIPT,LOG,ENV,LANE_VIEWS): one openroad session
# on an ECO's folder, timed, with its log; LANE_VIEWS is the folder of the
# lane's views that the top reads.
define eco_stage
	@mkdir -p $(1)/logs
	@echo "openroad $(3) > $(1)/logs/$(4).log"
	@cd $(ROOT) && LEVEL=$(2) BUILD_DIR=$(1) ECO_LANE_VIEWS=$(6) $(5) \
	  /usr/bin/time -f "$(4): %e s elapsed, %M kB" -o $(1)/logs/$(4).time \
	  $(OPENROAD) $(3) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -n 40 $(1)/logs/$(4).log; exit 1; }
	@cat $(1)/logs/$(4).time
endef

# $(call eco_match,DIR,OPERATIONS): the two netlists compared, and the
# patch mapped onto the spares; stops with 'ECO STOP:' and the reason.
eco_match = $(PYTHON_EXE) scripts/eco/match.py --base $(1)/base.dump --new $(1)/synth.dump \
  --liberty $(ECO_LIBERTY) --work $(1) --hold scan_en=0 --skip-port 'scan_out*' --reach $(ECO_REACH) \
  --receiver-distance $(or $(ECO_RECEIVER_$(notdir $(1))),0) \
  --operations $(2) --report $(1)/eco_report.txt

# $(call metal_eco,NAME,DIR,LEVEL,BASE,PATCH,RTL,CONFIG,SDC,LEFS,GDS,BASE_VIEWS,SOURCE,LANE_VIEWS)
# Synthesis of the changed RTL (the files RTL, named as in rtl/, taken from the
# folder SOURCE and changed by PATCH if one is given), the two netlists'
# listings, the matcher's operations, the edit and incremental route of the
# base database, and the final stage and GDS of the level.
define metal_eco
# CHANGED RTL AND ITS SYNTHESIS
STAMP_$(1)_synth = $(patsubst rtl/%,$(12)/%,$(6)) $(5) $(7) $(8) flow/common/synth.mk
$$(BUILD)/stamps/$(1)_synth.sha: $(filter $(BASE_RTL)/ready,$(12)/ready)
$(2)/synth.v: $$(BUILD)/stamps/$(1)_synth.sha
	rm -rf $(2)/rtl $(2)/orfs
	mkdir -p $(2)/rtl $(2)/logs
	cp $(12)/*.sv $(2)/rtl/
	$(if $(5),patch -p1 -d $(2) < $(5) > $(2)/logs/0_patch.log || { cat $(2)/logs/0_patch.log; exit 1; })
	cd $$(ROOT) && $$(SYNTH_ENV) /usr/bin/time -f "synth: %e s elapsed, %M kB" -o $(2)/logs/1_synth.time \
	  $$(ORFS) DESIGN_CONFIG=$$(ROOT)/$(firstword $(7)) WORK_HOME=$$(abspath $(2))/orfs \
	  VERILOG_FILES="$$(abspath $$(patsubst rtl/%,$(2)/rtl/%,$(6)))" SDC_FILE=$$(abspath $(8)) \
	  $$(abspath $(2))/$$(call ORFS_SYNTH_DIR,$(3))/1_2_yosys.v \
	  > $(2)/logs/1_synth.log 2>&1 || { tail -n 40 $(2)/logs/1_synth.log; exit 1; }
	cp $(2)/$$(call ORFS_SYNTH_DIR,$(3))/1_2_yosys.v $$@
	@cat $(2)/logs/1_synth.time

# LISTINGS
STAMP_$(1)_base = $(4)/final.odb $(11) flow/eco/dump.tcl $$(FLOW_TCL)
$(2)/base.dump: $$(BUILD)/stamps/$(1)_base.sha
	$$(call eco_stage,$(2),$(3),flow/eco/dump.tcl,2_dump_base,SDC_FILE=$(8) ECO_SOURCE=$(4)/final.odb ECO_DUMP=$$@,$(13))

STAMP_$(1)_new = $(2)/synth.v $(11) flow/eco/dump.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(1)_new.sha: $(2)/synth.v
$(2)/synth.dump: $$(BUILD)/stamps/$(1)_new.sha
	$$(call eco_stage,$(2),$(3),flow/eco/dump.tcl,2_dump_synth,SDC_FILE=$(8) ECO_SOURCE=$(2)/synth.v ECO_DUMP=$$@,$(13))

# MATCH
STAMP_$(1)_match = $(2)/base.dump $(2)/synth.dump scripts/eco/match.py $(ECO_LIBERTY)
$$(BUILD)/stamps/$(1)_match.sha: $(2)/base.dump $(2)/synth.dump
$(2)/eco_operations.tcl: $$(BUILD)/stamps/$(1)_match.sha
	$$(call eco_match,$(2),$$@.new) > $(2)/logs/3_match.log 2>&1 || { cat $(2)/logs/3_match.log; exit 1; }
	mv $$@.new $$@
	@grep -E "^(endpoints|new cone|rewired|patch|mapping|  )" $(2)/logs/3_match.log

# EDIT AND INCREMENTAL ROUTE
STAMP_$(1)_edit = $(2)/eco_operations.tcl $(4)/final.odb $(4)/final_chains.txt $(11) $(8) $$(SDC_FILES_$(3)) \
                  flow/eco/metal_eco.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(1)_edit.sha: $(2)/eco_operations.tcl
$(2)/5_5_eco.odb: $$(BUILD)/stamps/$(1)_edit.sha
	cp $(4)/final_chains.txt $(2)/scan_chains.txt
	$$(call eco_stage,$(2),$(3),flow/eco/metal_eco.tcl,5_eco,SDC_FILE=$(8) ECO_BASE_ODB=$(4)/final.odb ECO_OPERATIONS=$(2)/eco_operations.tcl,$(13))
	@grep "^ECO: [0-9]* nets rerouted" $(2)/logs/5_eco.log

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
STAMP_$(1)_final = $(2)/5_5_eco.odb $(8) $$(SDC_FILES_$(3)) flow/eco/final.tcl flow/common/final.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(1)_final.sha: $(2)/5_5_eco.odb
$(2)/final.odb: $$(BUILD)/stamps/$(1)_final.sha
	$$(call eco_stage,$(2),$(3),flow/eco/final.tcl,6_final,SDC_FILE=$(8),$(13))

STAMP_$(1)_gds = $(2)/final.odb $(9) $(10) flow/common/gds.py
$$(BUILD)/stamps/$(1)_gds.sha: $(2)/final.odb
$(2)/final.gds: $$(BUILD)/stamps/$(1)_gds.sha
	cd $$(ROOT) && $$(KLAYOUT_ENV) DESIGN=$(3) BUILD_DIR=$(2) LEF_FILES="$$(abspath $(9))" GDS_FILES="$$(abspath $(10))" \
	  /usr/bin/time -f "gds: %e s elapsed, %M kB" -o $(2)/logs/6_gds.time \
	  $$(PYTHON_EXE) flow/common/gds.py > $(2)/logs/6_gds.log 2>&1 || { tail -20 $(2)/logs/6_gds.log; exit 1; }
	@cat $(2)/logs/6_gds.time
endef

# REVISION 1.3
# rtl/ as it stands, on the base's layouts: the lane, and then the top on the
# delivered lane's views and GDS. These are the delivered levels, so the base
# stages are their prerequisites.
$(eval $(call metal_eco,rev_lane,$(LANE),destage_lane,$(LANE_BASE),,$(LANE_RTL),\
  flow/destage_lane/config.mk,$(LANE_SDC),$(LANE_LEFS),$(LANE_GDS),,rtl,))
$(BUILD)/stamps/rev_lane_base.sha: $(LANE_BASE)/final.odb
$(BUILD)/stamps/rev_lane_edit.sha: $(LANE_BASE)/final.odb $(LANE_BASE)/final_chains.txt

TOP_REV_LEFS = $(patsubst $(LANE_BASE)/%,$(LANE)/%,$(TOP_LEFS))
TOP_REV_GDS  = $(patsubst $(LANE_BASE)/%,$(LANE)/%,$(TOP_GDS))
$(eval $(call metal_eco,rev_top,$(TOP),destage_top,$(TOP_BASE),,$(TOP_RTL),\
  flow/destage_top/config.mk flow/destage_top/canonicalize.tcl,$(TOP_SDC),$(TOP_REV_LEFS),$(TOP_REV_GDS),\
  $(LANE_VIEWS) $(LANE)/final.gds,rtl,$(LANE)))
$(BUILD)/stamps/rev_top_base.sha: $(TOP_BASE)/final.odb $(LANE_VIEWS) $(LANE)/final.gds
$(BUILD)/stamps/rev_top_edit.sha: $(TOP_BASE)/final.odb $(TOP_BASE)/final_chains.txt $(LANE_VIEWS) $(LANE)/final.gds

.PHONY: lane-gds top-gds lane-final-picture top-final-picture
lane-gds: $(LANE)/final.gds
top-gds:  $(TOP)/final.gds
lane-final-picture: $(LANE)/final.png
top-final-picture:  $(TOP)/final.png
$(LANE)/final.png $(TOP)/final.png: %/final.png: %/final.gds flow/common/gds_picture.py
	cd $(ROOT) && $(KLAYOUT_ENV) $(PYTHON_EXE) flow/common/gds_picture.py $< $@ 1000 \
	  > $*/logs/6_picture.log 2>&1 || { tail -20 $*/logs/6_picture.log; exit 1; }

# REHEARSALS ON RELEASE 1.2
# Each rehearsal patches release 1.2's RTL and changes the base's layouts in a
# folder of its own. The base's folders are only read here.

# LANE: P AND Q CARRY THEIR STRIPE'S READ ERROR
ECO_LANE := $(BUILD)/eco_lane
ECO_LANE_PATCH ?= tests/cases/eco/lane_parity_error.patch
$(eval $(call metal_eco,eco_lane,$(ECO_LANE),destage_lane,$(LANE_BASE),$(ECO_LANE_PATCH),$(LANE_RTL),\
  flow/destage_lane/config.mk,$(LANE_SDC),$(LANE_LEFS),$(LANE_GDS),,$(BASE_RTL),$(LANE_BASE)))

# TOP: IDCODE VERSION 2
# The top reads the base lane's views and GDS.
ECO_TOP := $(BUILD)/eco_top
ECO_TOP_PATCH ?= tests/cases/eco/top_idcode_version.patch
$(eval $(call metal_eco,eco_top,$(ECO_TOP),destage_top,$(TOP_BASE),$(ECO_TOP_PATCH),$(TOP_RTL),\
  flow/destage_top/config.mk flow/destage_top/canonicalize.tcl,$(TOP_SDC),$(TOP_LEFS),$(TOP_GDS),\
  $(LANE_BASE_VIEWS) $(LANE_BASE)/final.gds,$(BASE_RTL),$(LANE_BASE)))

# STOP CASE
# A change that needs more flops than the spares in reach hold (a 32-bit
# register in the lane): the stage must stop with its reason and place
# nothing.
ECO_STOP := $(BUILD)/eco_stop
$(eval $(call metal_eco,eco_stop,$(ECO_STOP),destage_lane,$(LANE_BASE),tests/cases/eco/lane_error_crc.patch,$(LANE_RTL),\
  flow/destage_lane/config.mk,$(LANE_SDC),$(LANE_LEFS),$(LANE_GDS),,$(BASE_RTL),$(LANE_BASE)))
$(BUILD)/stamps/eco_stop_base.sha: $(LANE_BASE)/final.odb

eco-stop-fault: $(ECO_STOP)/base.dump $(ECO_STOP)/synth.dump scripts/eco/match.py
	@if $(call eco_match,$(ECO_STOP),$(ECO_STOP)/eco_operations.tcl) > $(ECO_STOP)/logs/3_match.log 2>&1; then \
	  echo "the ECO stage made a change that no spare in reach can serve"; exit 1; fi
	@grep "^ECO STOP: " $(ECO_STOP)/logs/3_match.log \
	  || { tail -n 20 $(ECO_STOP)/logs/3_match.log; echo "the ECO stage failed without its stop message"; exit 1; }
	@echo "the ECO stage stopped on the change that it cannot make, as it must"

# BUILDS AND SIGN-OFF
eco-lane: $(ECO_LANE)/final.gds
eco-top:  $(ECO_TOP)/final.gds

eco-signoff-lane: $(ECO_LANE)/final.gds
	signoff run signoff/eco_lane.toml -D base=$(LANE_BASE) --only $(ECO_CHECKS) --out $(SIGNOFF_OUT)/eco_lane

# The top's LVS takes the lane's inside as clean from release 1.2's own
# sign-off of the base lane, whose report ECO_LANE_REPORT names.
ECO_LANE_REPORT ?= $(BUILD)/base/signoff/destage_lane/report.json
eco-signoff-top: $(ECO_TOP)/final.gds
	signoff run signoff/eco_top.toml -D base=$(TOP_BASE) -D lane_views=$(LANE_BASE) -D lane_report=$(ECO_LANE_REPORT) \
	  --only $(ECO_CHECKS) --out $(SIGNOFF_OUT)/eco_top

# With -j2 the lane's and the top's rehearsals run side by side.
eco-rehearsal: eco-stop-fault eco-signoff-lane eco-signoff-top
