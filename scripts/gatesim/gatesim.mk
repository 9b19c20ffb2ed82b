# GATE-LEVEL SIMULATION
# GATESIM_STAGE=stitched or synth runs on an earlier netlist of the flow.

GATESIM         := $(BUILD)/gatesim
GATESIM_DIR     := scripts/gatesim
GATESIM_STAGE   ?= final
GATESIM_LANE_V  ?= $(BUILD)/destage_lane/$(GATESIM_STAGE).v
GATESIM_TOP_V   ?= $(BUILD)/destage_top/$(GATESIM_STAGE).v
GATESIM_LANE_CHAINS ?= $(BUILD)/destage_lane/scan_chains.txt
GATESIM_TOP_CHAINS  ?= $(BUILD)/destage_top/scan_chains.txt
GATESIM_LANE_FINAL_CHAINS ?= $(BUILD)/destage_lane/final_chains.txt
GATESIM_TOP_FINAL_CHAINS  ?= $(BUILD)/destage_top/final_chains.txt

GATESIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_LIBERTY := $(GATESIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATESIM_SRAMS   := $(foreach macro,1P_256x48 1P_256x32 2P_512x32,\
                     $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
                   $(wildcard $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_*core_behavioral_bm_bist*.v)
GATESIM_MODELS  := $(BUILD)/gatesim/cells
GATESIM_CELLS   := $(GATESIM_MODELS)/sg13g2_stdcell.v tb/cells/sg13g2_slgcp_1.v
GATESIM_FLAGS   := --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps -DFUNCTIONAL -I$(GATESIM_DIR)
GATESIM_FAULT_EDIT ?= tests/cases/gatesim_scan_swap.sed
GATESIM_MASTER_EDIT ?= tests/cases/chains_resized_master.sed

# Fault runs of the BIST: one parity RAM of lane 2 and sort RAM B, each with
# one output bit stuck.
GATESIM_MBIST_RUNS := clean lane2_ram1:12:0 sort_b:1:1

.PHONY: scan-shift scan-shift-lane scan-shift-fault scan-shift-lane-fault chain-lists chain-lists-fault \
        mbist-netlist mbist-netlist-fault

# CELL MODELS
# Models come from the Liberty functions. The kit's clock gate has no function
# there, so it comes from the bench's own model.
$(GATESIM_MODELS)/sg13g2_stdcell.v: $(GATESIM_LIBERTY)
	@mkdir -p $(dir $@)
	yosys -q -l $(GATESIM_MODELS)/yosys.log \
	  -p "read_liberty -ignore_miss_func $(GATESIM_LIBERTY); write_verilog -noattr $@.new"
	mv $@.new $@

# SIMULATION COPIES OF THE NETLISTS
GATESIM_SIM_LANE := $(GATESIM)/netlists/destage_lane.v
GATESIM_SIM_TOP  := $(GATESIM)/netlists/destage_top.v

$(GATESIM_SIM_LANE): $(GATESIM_LANE_V) $(GATESIM_DIR)/rename_cells.py
	@mkdir -p $(dir $@)
	python3 $(GATESIM_DIR)/rename_cells.py $(GATESIM_LANE_V) $@

$(GATESIM_SIM_TOP): $(GATESIM_TOP_V) $(GATESIM_DIR)/rename_cells.py
	@mkdir -p $(dir $@)
	python3 $(GATESIM_DIR)/rename_cells.py $(GATESIM_TOP_V) $@

# CHAIN TABLES AND LISTS
# The shift tables need the stitching order only, which the stitching lists
# give. The test house lists carry the final masters, from the final stage's
# lists, and every master must match the netlist.
$(GATESIM)/lane/chains.txt: $(GATESIM_LANE_CHAINS) $(GATESIM_DIR)/chains.py
	@mkdir -p $(dir $@)
	python3 $(GATESIM_DIR)/chains.py table $@ $(GATESIM_LANE_CHAINS)

$(GATESIM)/top/chains.txt: $(GATESIM_LANE_CHAINS) $(GATESIM_TOP_CHAINS) $(GATESIM_DIR)/chains.py
	@mkdir -p $(dir $@)
	python3 $(GATESIM_DIR)/chains.py table $@ $(GATESIM_LANE_CHAINS) $(GATESIM_TOP_CHAINS)

chain-lists: $(GATESIM_LANE_FINAL_CHAINS) $(GATESIM_TOP_FINAL_CHAINS) $(GATESIM_LANE_V) $(GATESIM_TOP_V)
	@mkdir -p $(GATESIM)/chains
	python3 $(GATESIM_DIR)/chains.py lists $(GATESIM)/chains $(GATESIM_LIBERTY) \
	  $(GATESIM_LANE_FINAL_CHAINS) $(GATESIM_LANE_V) $(GATESIM_TOP_FINAL_CHAINS) $(GATESIM_TOP_V)

# The lists must not pass a lane netlist whose stitching differs from them,
# nor a list with a master that the netlist does not have.
$(GATESIM)/fault/lane_chains.txt: $(GATESIM_LANE_FINAL_CHAINS) $(GATESIM_MASTER_EDIT)
	@mkdir -p $(dir $@)
	sed -f $(GATESIM_MASTER_EDIT) $(GATESIM_LANE_FINAL_CHAINS) > $@
	@if cmp -s $(GATESIM_LANE_FINAL_CHAINS) $@; then echo "$(GATESIM_MASTER_EDIT) left the list unchanged"; exit 1; fi

# $(1) names the fault run, $(2) says what is wrong, $(3) and $(4) are the
# lane list and netlist, and $(5) is the fault line that must show.
define chain_lists_fault_run
	@mkdir -p $(GATESIM)/fault/$(1)
	@if python3 $(GATESIM_DIR)/chains.py lists $(GATESIM)/fault/$(1) $(GATESIM_LIBERTY) \
	  $(3) $(4) > $(GATESIM)/fault/$(1).log 2>&1; then \
	  echo "chain-lists passed $(2)"; exit 1; fi
	@grep -E '^chain|differ from the chain lists' $(GATESIM)/fault/$(1).log || true
	@grep -q '$(5)' $(GATESIM)/fault/$(1).log || { \
	  echo "chain-lists did not reach its verdict on $(2):"; tail -20 $(GATESIM)/fault/$(1).log; exit 1; }
	@echo "chain-lists failed on $(2), as it must"
endef

chain-lists-fault: $(GATESIM)/fault/destage_lane.v $(GATESIM)/fault/lane_chains.txt $(GATESIM_LANE_FINAL_CHAINS) $(GATESIM_LANE_V)
	$(call chain_lists_fault_run,chains_broken,a netlist with a broken chain,$(GATESIM_LANE_FINAL_CHAINS),$(GATESIM)/fault/destage_lane.v,is fed from)
	$(call chain_lists_fault_run,chains_resized,a list with a resized master,$(GATESIM)/fault/lane_chains.txt,$(GATESIM_LANE_V),listed as)

# SCAN SHIFT
# One bench for both levels. The lane alone takes test_mode as a port; the
# top sets it through the TAP.
$(GATESIM)/lane/obj/scan_tb: $(GATESIM_DIR)/scan_tb.sv $(GATESIM_DIR)/tap_tasks.svh $(GATESIM_SIM_LANE) \
                             $(GATESIM_CELLS) $(GATESIM_SRAMS)
	@mkdir -p $(dir $@)
	verilator $(GATESIM_FLAGS) -DLANE_ONLY --top-module scan_tb --Mdir $(dir $@) -o scan_tb \
	  $(GATESIM_DIR)/scan_tb.sv $(GATESIM_SIM_LANE) $(GATESIM_CELLS) $(GATESIM_SRAMS) \
	  > $(GATESIM)/lane/build.log 2>&1 || { tail -40 $(GATESIM)/lane/build.log; exit 1; }

$(GATESIM)/top/obj/scan_tb: $(GATESIM_DIR)/scan_tb.sv $(GATESIM_DIR)/tap_tasks.svh $(GATESIM_DIR)/top_ports.svh \
                            $(GATESIM_SIM_LANE) $(GATESIM_SIM_TOP) $(GATESIM_CELLS) $(GATESIM_SRAMS)
	@mkdir -p $(dir $@)
	verilator $(GATESIM_FLAGS) --top-module scan_tb --Mdir $(dir $@) -o scan_tb \
	  $(GATESIM_DIR)/scan_tb.sv $(GATESIM_SIM_TOP) $(GATESIM_SIM_LANE) $(GATESIM_CELLS) $(GATESIM_SRAMS) \
	  > $(GATESIM)/top/build.log 2>&1 || { tail -40 $(GATESIM)/top/build.log; exit 1; }

scan-shift-lane: $(GATESIM)/lane/obj/scan_tb $(GATESIM)/lane/chains.txt
	$(GATESIM)/lane/obj/scan_tb +chains=$(GATESIM)/lane/chains.txt > $(GATESIM)/lane/scan.log 2>&1; \
	  status=$$?; grep -E '^(chain|SCAN|ERROR)' $(GATESIM)/lane/scan.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(GATESIM)/lane/scan.log | tail -1)" = "SCAN PASS" ]

scan-shift: $(GATESIM)/top/obj/scan_tb $(GATESIM)/top/chains.txt
	$(GATESIM)/top/obj/scan_tb +chains=$(GATESIM)/top/chains.txt > $(GATESIM)/top/scan.log 2>&1; \
	  status=$$?; grep -E '^(chain|SCAN|ERROR)' $(GATESIM)/top/scan.log; \
	  [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(GATESIM)/top/scan.log | tail -1)" = "SCAN PASS" ]

# SCAN SHIFT ON A BROKEN CHAIN
# The edit swaps the scan data of two flops in the lane netlist. The run must
# end in SCAN FAIL; a build error or an unchanged netlist does not count.
$(GATESIM)/fault/destage_lane.v: $(GATESIM_LANE_V) $(GATESIM_FAULT_EDIT)
	@mkdir -p $(dir $@)
	sed -z -f $(GATESIM_FAULT_EDIT) $(GATESIM_LANE_V) > $@
	@if cmp -s $(GATESIM_LANE_V) $@; then echo "$(GATESIM_FAULT_EDIT) left the netlist unchanged"; exit 1; fi

# $(1) is the passing target that is run on the broken lane netlist.
define gatesim_fault_run
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GATESIM=$(GATESIM)/fault GATESIM_LANE_V=$(GATESIM)/fault/destage_lane.v $(1) \
	  > $(GATESIM)/fault/$(1).log 2>&1; \
	  status=$$?; grep -E '^chain .* FAIL|^SCAN' $(GATESIM)/fault/$(1).log; \
	  if [ $$status -eq 0 ]; then echo "$(1) passed a netlist with a broken chain"; exit 1; fi; \
	  if ! grep -qx 'SCAN FAIL' $(GATESIM)/fault/$(1).log; then \
	    echo "$(1) did not reach its verdict:"; tail -20 $(GATESIM)/fault/$(1).log; exit 1; fi
	@echo "$(1) failed on the broken chain, as it must"
endef

scan-shift-fault: $(GATESIM)/fault/destage_lane.v
	$(call gatesim_fault_run,scan-shift)

scan-shift-lane-fault: $(GATESIM)/fault/destage_lane.v
	$(call gatesim_fault_run,scan-shift-lane)

# MEMORY BIST
$(GATESIM)/mbist/ram_faults.svh: $(GATESIM_SIM_LANE) $(GATESIM_SIM_TOP) $(GATESIM_DIR)/ram_faults.py
	@mkdir -p $(dir $@)
	python3 $(GATESIM_DIR)/ram_faults.py $(GATESIM_SIM_LANE) $(GATESIM_SIM_TOP) $@

$(GATESIM)/mbist/obj/mbist_tb: $(GATESIM_DIR)/mbist_tb.sv $(GATESIM_DIR)/tap_tasks.svh $(GATESIM_DIR)/top_ports.svh \
                               $(GATESIM)/mbist/ram_faults.svh $(GATESIM_SIM_LANE) $(GATESIM_SIM_TOP) \
                               $(GATESIM_CELLS) $(GATESIM_SRAMS)
	@mkdir -p $(dir $@)
	verilator $(GATESIM_FLAGS) -I$(GATESIM)/mbist --top-module mbist_tb --Mdir $(dir $@) -o mbist_tb \
	  $(GATESIM_DIR)/mbist_tb.sv $(GATESIM_SIM_TOP) $(GATESIM_SIM_LANE) $(GATESIM_CELLS) $(GATESIM_SRAMS) \
	  > $(GATESIM)/mbist/build.log 2>&1 || { tail -40 $(GATESIM)/mbist/build.log; exit 1; }

# A run passes when it ends in MBIST PASS, which a fault run reaches only
# with exactly its own macro's fail bit set.
mbist-netlist: $(GATESIM)/mbist/obj/mbist_tb
	@failed=0; \
	for run in $(GATESIM_MBIST_RUNS); do \
	  IFS=: read -r name macro value <<< "$$run"; \
	  args=""; [ -n "$$macro" ] && args="+fault_macro=$$macro +fault_value=$$value"; \
	  $(GATESIM)/mbist/obj/mbist_tb $$args > $(GATESIM)/mbist/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(GATESIM)/mbist/$$name.log | tail -1)" = "MBIST PASS" ]; then \
	    verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-12s %s  %s\n' $$name $$verdict \
	    "$$(grep -E '^(status|FIGURE|ERROR)' $(GATESIM)/mbist/$$name.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# The checks must fail when a RAM fault is present but not expected.
mbist-netlist-fault: $(GATESIM)/mbist/obj/mbist_tb
	$(GATESIM)/mbist/obj/mbist_tb +fault_macro=12 +fault_value=0 +fault_unexpected \
	  > $(GATESIM)/mbist/unexpected.log 2>&1; \
	  status=$$?; grep -E '^(status|ERROR)' $(GATESIM)/mbist/unexpected.log; \
	  if [ $$status -eq 0 ]; then echo "mbist-netlist passed an unexpected RAM fault"; exit 1; fi; \
	  if ! grep -q '^ERROR fail bits' $(GATESIM)/mbist/unexpected.log; then \
	    echo "mbist-netlist did not reach its verdict:"; tail -20 $(GATESIM)/mbist/unexpected.log; exit 1; fi
	@echo "mbist-netlist failed on the unexpected RAM fault, as it must"
