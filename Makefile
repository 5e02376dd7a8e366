# ============================================================================
# Makefile -- Cleome-MVR implementation flow
# ============================================================================

DESIGN_TOP   ?= cleome_mvr
THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_SDC     ?= constraints/flow.sdc

BUILD   := build/flow
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps

# ---- Sources -----------------------------------------------------------------
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := \
  rtl/mvr_pkg.sv \
  rtl/mvr_clock_buffer.sv \
  rtl/mvr_clock_gate.sv \
  rtl/mvr_clock_mux.sv \
  rtl/mvr_synchronizer.sv \
  rtl/mvr_reset_synchronizer.sv \
  rtl/mvr_regfile_128x64.sv \
  rtl/mvr_ram_256x64.sv \
  rtl/mvr_source_intake.sv \
  rtl/mvr_window_intake.sv \
  rtl/mvr_vector_store.sv \
  rtl/mvr_candidate_builder.sv \
  rtl/mvr_distance_scaler.sv \
  rtl/mvr_region_sequencer.sv \
  rtl/mvr_sad_engine.sv \
  rtl/mvr_rate_unit.sv \
  rtl/mvr_apb_registers.sv \
  rtl/mvr_memory_bist.sv \
  rtl/mvr_shift_clock_divider.sv \
  rtl/cleome_mvr.sv
endif

# ---- Tool environment --------------------------------------------------------
export DESIGN_TOP PLATFORM_DIR THREADS FLOW_SDC RTL_FILES
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(REPORTS)

# ABC can hang with a long TMPDIR and no terminal type, as in CI
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS    := yosys
OPENROAD := openroad -no_init -exit
STA      := sta -no_init -threads $(THREADS) -exit

# $(call run_stage,NAME,COMMAND): log, time and, on failure, the log's tail
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "---- $(1)"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/run_times.txt; \
	else \
	  tail -n 40 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# ---- Content stamps ----------------------------------------------------------
# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone for a real change and never for a touched file.
FLOW_TCL := flow/config.tcl flow/common.tcl
SDC_FILES := $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)

SYNTH_INPUTS     := $(RTL_FILES) flow/synth.tcl flow/config.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(SDC_FILES) flow/floorplan.tcl $(FLOW_TCL)
SCAN_INPUTS      := $(BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_TCL)
PDN_INPUTS       := $(BUILD)/3_1_scan.odb flow/pdn.tcl $(FLOW_TCL)
GLOBAL_INPUTS    := $(BUILD)/3_2_pdn.odb $(SDC_FILES) flow/global_place.tcl $(FLOW_TCL)
CHAINS_INPUTS    := $(BUILD)/4_1_global_place.odb flow/scan_chains.tcl \
                    constraints/scan_port_groups.tcl $(FLOW_TCL)
PLACE_INPUTS     := $(BUILD)/4_2_scan_chains.odb $(SDC_FILES) constraints/func.sdc \
                    flow/place.tcl flow/picture.tcl flow/report_mode.tcl $(FLOW_TCL)

SETTINGS := DESIGN_TOP=$(DESIGN_TOP) PLATFORM_DIR=$(PLATFORM_DIR)

$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	@scripts/stamp $@ $(SYNTH_INPUTS) -- $(SETTINGS) RTL_FILES="$(RTL_FILES)"

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	@scripts/stamp $@ $(FLOORPLAN_INPUTS) -- $(SETTINGS)

$(STAMPS)/scan.sha: $(SCAN_INPUTS) FORCE
	@scripts/stamp $@ $(SCAN_INPUTS) -- $(SETTINGS)

$(STAMPS)/pdn.sha: $(PDN_INPUTS) FORCE
	@scripts/stamp $@ $(PDN_INPUTS) -- $(SETTINGS)

$(STAMPS)/global_place.sha: $(GLOBAL_INPUTS) FORCE
	@scripts/stamp $@ $(GLOBAL_INPUTS) -- $(SETTINGS)

$(STAMPS)/scan_chains.sha: $(CHAINS_INPUTS) FORCE
	@scripts/stamp $@ $(CHAINS_INPUTS) -- $(SETTINGS)

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	@scripts/stamp $@ $(PLACE_INPUTS) -- $(SETTINGS)

# ---- Stages ------------------------------------------------------------------
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_1_scan.odb: $(STAMPS)/scan.sha
	$(call run_stage,3_1_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/3_2_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,3_2_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/4_1_global_place.odb: $(STAMPS)/global_place.sha
	$(call run_stage,4_1_global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/4_2_scan_chains.odb: $(STAMPS)/scan_chains.sha
	$(call run_stage,4_2_scan_chains,$(OPENROAD) flow/scan_chains.tcl)

$(BUILD)/4_place.odb: $(STAMPS)/place.sha
	$(call run_stage,4_place,$(OPENROAD) flow/place.tcl)
	$(call run_stage,4_place_func,MODE=func $(OPENROAD) flow/report_mode.tcl)

.PHONY: synth floorplan scan pdn global_place scan_chains place ci-flow ci clean-flow FORCE
synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_floorplan.odb
scan:         $(BUILD)/3_1_scan.odb
pdn:          $(BUILD)/3_2_pdn.odb
global_place: $(BUILD)/4_1_global_place.odb
scan_chains:  $(BUILD)/4_2_scan_chains.odb
place:        $(BUILD)/4_place.odb

# ---- Scan checks -------------------------------------------------------------
SCAN_DB := $(BUILD)/4_2_scan_chains.odb

.PHONY: check-scan check-scan-fault check-scan-shift check-scan-shift-fault

check-scan: scan_chains
	SCAN_DB=$(SCAN_DB) $(OPENROAD) scripts/check_scan_chains.tcl

# The check must fail on a flop moved into another group's chain, on a chain
# cut open and on a port register traded into another group, each with its
# own message
SCAN_FAULTS := \
  'move:^FAIL  .* of chain 15 is not clocked by group 3$$' \
  'cut:^FAIL  chain 3 ends after 99 flops without reaching' \
  'swap:^FAIL  result_valid_reg .* of group 2 is clocked by shift_clk0$$'

check-scan-fault: scan_chains
	@mkdir -p build/faults
	@for case in $(SCAN_FAULTS); do \
	  fault=$${case%%:*}; message=$${case#*:}; \
	  SCAN_DB=$(SCAN_DB) FAULT=$$fault FAULT_DB=build/faults/scan_$$fault.odb \
	    $(OPENROAD) tests/scan/break_chain.tcl > build/faults/scan_$$fault.log 2>&1 || exit 1; \
	  if SCAN_DB=build/faults/scan_$$fault.odb $(OPENROAD) scripts/check_scan_chains.tcl \
	    > build/faults/check_scan_$$fault.log 2>&1; then \
	    echo "check_scan_chains passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -q "^SCAN CHAINS FAIL" build/faults/check_scan_$$fault.log || \
	    { echo "check_scan_chains gave no verdict on the $$fault fault"; exit 1; }; \
	  grep -Eq "$$message" build/faults/check_scan_$$fault.log || \
	    { echo "check_scan_chains failed the $$fault fault without its message"; exit 1; }; \
	  echo "check_scan_chains fails on the $$fault fault, as it must"; \
	  grep -E "$$message" build/faults/check_scan_$$fault.log | head -n 1; \
	done

check-scan-shift: scan_chains
	SCAN_DB=$(SCAN_DB) CHAIN_TABLE=$(BUILD)/scan_chains.txt OUT=$(BUILD)/scan_shift \
	  scripts/check_scan_shift.sh

# With shift_clk1 inverted at its buffer, group 1 passes test_se on after
# group 2's edge. The shift simulation must then fail in a chain of group 2 or 3,
# whose first shift becomes a capture.
SHIFT_FAULT_MESSAGE := ^ERROR run [0-9]+ chain (8|9|1[0-5]) shift [0-9]+:

check-scan-shift-fault: scan_chains
	@mkdir -p build/faults
	@SCAN_DB=$(SCAN_DB) FAULT_DB=build/faults/scan_shift_clk1.odb \
	  $(OPENROAD) tests/scan/invert_shift_clock.tcl > build/faults/scan_shift_clk1.log 2>&1 || \
	  { tail -n 20 build/faults/scan_shift_clk1.log; exit 1; }
	@if SCAN_DB=build/faults/scan_shift_clk1.odb CHAIN_TABLE=$(BUILD)/scan_chains.txt \
	  OUT=build/faults/scan_shift_clk1 scripts/check_scan_shift.sh \
	  > build/faults/check_scan_shift_clk1.log 2>&1; then \
	  echo "check_scan_shift passed with shift_clk1 inverted"; exit 1; \
	fi
	@grep -q "^SCAN SHIFT FAIL" build/faults/check_scan_shift_clk1.log || \
	  { echo "check_scan_shift gave no verdict with shift_clk1 inverted"; exit 1; }
	@grep -Eq '$(SHIFT_FAULT_MESSAGE)' build/faults/check_scan_shift_clk1.log || \
	  { echo "check_scan_shift failed with shift_clk1 inverted without its message"; exit 1; }
	@echo "check_scan_shift fails with shift_clk1 inverted, as it must"
	@grep -E '$(SHIFT_FAULT_MESSAGE)' build/faults/check_scan_shift_clk1.log | head -n 1
	@grep -E '^[0-9]+ bits compared' build/faults/check_scan_shift_clk1.log | head -n 1

# ---- Continuous integration --------------------------------------------------
ci-flow: global_place

# Function first, since it is the quickest to fail
ci: ci-function prove-test-phase prove-test-phase-fault ci-flow ci-early check-floorplan check-floorplan-fault \
    check-scan check-scan-fault

clean-flow:
	rm -rf $(BUILD)

FORCE:

include flow/signoff.mk
include flow/backend.mk
include flow/power.mk
include flow/handoff.mk
