ifndef FLOW_COMMON_LAYOUT
FLOW_COMMON_LAYOUT := 1

KLAYOUT_ENV = QT_QPA_PLATFORM=offscreen

# $(call layout_stages,LEVEL,PREFIX,DIR,ENV,SDC,EXTRA_STITCH_INPUTS,LEFS,GDS)
# Scan stitching, clock tree, spare cells, global and detailed route, final database and
# GDS of one level, each stage restarting from the saved database of the
# one before. BLOCK_VIEWS_LEVEL names the hard blocks' views that the level's
# stages read, so that a new view reruns them even where the floorplan that
# it gives stays byte for byte the same.
define layout_stages
.PHONY: $(2)-stitch $(2)-cts $(2)-spares $(2)-groute $(2)-route $(2)-eco $(2)-eco2 $(2)-eco3 $(2)-final $(2)-gds
$(2)-stitch: $(3)/3_3_stitch.odb
$(2)-cts:    $(3)/4_cts.odb
$(2)-spares: $(3)/4_spares.odb
$(2)-groute: $(3)/5_1_groute.odb
$(2)-route:  $(3)/5_2_route.odb
$(2)-eco:    $(3)/5_3_eco.odb
$(2)-eco2:   $(3)/5_4_eco.odb
$(2)-eco3:   $(3)/5_5_eco.odb
$(2)-final:  $(3)/final.odb
$(2)-gds:    $(3)/final.gds

# SCAN STITCHING
STAMP_$(2)_stitch = $(3)/placed.odb $(6) $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/stitch.tcl flow/common/scan_order.py $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_stitch.sha: $(3)/placed.odb $(6) $$(BLOCK_VIEWS_$(1))
$(3)/3_3_stitch.odb: $$(BUILD)/stamps/$(2)_stitch.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/stitch.tcl,3_3_stitch,$(4))
$(3)/scan_chains.txt: $(3)/3_3_stitch.odb

# CLOCK TREE AND REPAIR
STAMP_$(2)_cts = $(3)/3_3_stitch.odb $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/cts.tcl flow/common/channels.tcl $$(CTS_TCL_$(1)) $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_cts.sha: $(3)/3_3_stitch.odb $$(BLOCK_VIEWS_$(1))
$(3)/4_cts.odb: $$(BUILD)/stamps/$(2)_cts.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/cts.tcl,4_cts,$(4))

# SPARE CELLS
STAMP_$(2)_spares = $(3)/4_cts.odb $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/spares.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_spares.sha: $(3)/4_cts.odb $$(BLOCK_VIEWS_$(1))
$(3)/4_spares.odb: $$(BUILD)/stamps/$(2)_spares.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/spares.tcl,4_spares,$(4))

.PHONY: $(2)-spares-picture
$(2)-spares-picture: $(3)/spares.png
$(3)/spares.png: $(3)/4_spares.odb flow/common/picture.tcl flow/common/picture.py
	cd $$(ROOT) && LEVEL=$(1) BUILD_DIR=$(3) PICTURE_STAGE=4_spares $$(OPENROAD) flow/common/picture.tcl > $(3)/logs/spares_picture.log 2>&1
	cd $$(ROOT) && $$(PYTHON_EXE) flow/common/picture.py $(3)/4_spares.boxes $$@ 600

# GLOBAL ROUTE, REPAIR AND ANTENNAS
STAMP_$(2)_groute = $(3)/4_spares.odb $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/route_global.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_groute.sha: $(3)/4_spares.odb $$(BLOCK_VIEWS_$(1))
$(3)/5_1_groute.odb: $$(BUILD)/stamps/$(2)_groute.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/route_global.tcl,5_1_groute,$(4))

# FILL AND DETAILED ROUTE
STAMP_$(2)_route = $(3)/5_1_groute.odb $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/route_detail.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_route.sha: $(3)/5_1_groute.odb $$(BLOCK_VIEWS_$(1))
$(3)/5_2_route.odb: $$(BUILD)/stamps/$(2)_route.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/route_detail.tcl,5_2_route,$(4))

# ECO ON THE ROUTED DATABASE
# Repair at sign-off's corners on the extracted wires, and the detailed route
# of the nets that it touched.
STAMP_$(2)_eco = $(3)/5_2_route.odb $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/eco.tcl flow/common/eco_extract.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_eco.sha: $(3)/5_2_route.odb $$(BLOCK_VIEWS_$(1))
$(3)/5_3_eco.odb: $$(BUILD)/stamps/$(2)_eco.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/eco_extract.tcl,5_3_extract,$(4) ECO_IN=5_2_route)
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/eco.tcl,5_3_eco,$(4) ECO_IN=5_2_route ECO_OUT=5_3_eco ECO_ROUND=1)

# Later rounds on the extraction of the round before, each saving its input
# unchanged when nothing is left to mend.
STAMP_$(2)_eco2 = $(3)/5_3_eco.odb $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/eco.tcl flow/common/eco_extract.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_eco2.sha: $(3)/5_3_eco.odb $$(BLOCK_VIEWS_$(1))
$(3)/5_4_eco.odb: $$(BUILD)/stamps/$(2)_eco2.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/eco_extract.tcl,5_4_extract,$(4) ECO_IN=5_3_eco)
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/eco.tcl,5_4_eco,$(4) ECO_IN=5_3_eco ECO_OUT=5_4_eco ECO_ROUND=2)

STAMP_$(2)_eco3 = $(3)/5_4_eco.odb $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/eco.tcl flow/common/eco_extract.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_eco3.sha: $(3)/5_4_eco.odb $$(BLOCK_VIEWS_$(1))
$(3)/5_5_eco.odb: $$(BUILD)/stamps/$(2)_eco3.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/eco_extract.tcl,5_5_extract,$(4) ECO_IN=5_4_eco)
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/eco.tcl,5_5_eco,$(4) ECO_IN=5_4_eco ECO_OUT=5_5_eco ECO_ROUND=3)

# FINAL DATABASE, NETLIST AND PARASITICS
STAMP_$(2)_final = $(3)/5_5_eco.odb $(5) $$(BLOCK_VIEWS_$(1)) $$(SDC_FILES_$(1)) flow/common/final.tcl $$(FLOW_TCL)
$$(BUILD)/stamps/$(2)_final.sha: $(3)/5_5_eco.odb $$(BLOCK_VIEWS_$(1))
$(3)/final.odb: $$(BUILD)/stamps/$(2)_final.sha
	$$(call run_stage,$(patsubst $(BUILD)/%,%,$(3)),flow/common/final.tcl,6_final,$(4))
$(3)/final.def $(3)/final.v $(3)/final.spef $(3)/final_slow.spef $(3)/final_fast.spef $(3)/final_chains.txt: $(3)/final.odb

# GDS
STAMP_$(2)_gds = $(3)/final.odb $(7) $(8) flow/common/gds.py
$$(BUILD)/stamps/$(2)_gds.sha: $(3)/final.odb $(7) $(8)
$(3)/final.gds: $$(BUILD)/stamps/$(2)_gds.sha
	cd $$(ROOT) && $$(KLAYOUT_ENV) DESIGN=$(1) BUILD_DIR=$(3) LEF_FILES="$$(abspath $(7))" GDS_FILES="$$(abspath $(8))" \
	  /usr/bin/time -f "gds: %e s elapsed, %M kB" -o $(3)/logs/6_gds.time \
	  $$(PYTHON_EXE) flow/common/gds.py > $(3)/logs/6_gds.log 2>&1 || { tail -20 $(3)/logs/6_gds.log; exit 1; }
	@cat $(3)/logs/6_gds.time

# PICTURE OF THE GDS
.PHONY: $(2)-final-picture
$(2)-final-picture: $(3)/final.png
$(3)/final.png: $(3)/final.gds flow/common/gds_picture.py
	cd $$(ROOT) && $$(KLAYOUT_ENV) $$(PYTHON_EXE) flow/common/gds_picture.py $(3)/final.gds $$@ 1000 \
	  > $(3)/logs/6_picture.log 2>&1 || { tail -20 $(3)/logs/6_picture.log; exit 1; }
endef

endif
