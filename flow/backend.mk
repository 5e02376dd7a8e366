# ============================================================================
# backend.mk -- clock tree, routing, final layout and hand-off views
# ============================================================================

ROUTE_THREADS ?= 14
KLAYOUT       := klayout
VIEWS         := $(BUILD)/views
export ROUTE_THREADS

# ---- Content stamps ----------------------------------------------------------
BACKEND_TCL  := $(FLOW_TCL) flow/backend.tcl
MODE_SDC_FILES := $(foreach mode,func mbist shift capture,constraints/$(mode).sdc)
CTS_INPUTS   := $(BUILD)/4_place.odb $(SDC_FILES) flow/cts.tcl flow/cts_repair.tcl $(BACKEND_TCL)
ROUTE_INPUTS := $(BUILD)/5_1_cts.odb $(SDC_FILES) $(MODE_SDC_FILES) flow/route.tcl $(BACKEND_TCL)
ECO_INPUTS   := $(BUILD)/5_2_route.odb $(SDC_FILES) $(MODE_SDC_FILES) flow/eco.tcl flow/eco_route.tcl flow/extract.tcl $(BACKEND_TCL)
FINAL_INPUTS := $(BUILD)/5_3_eco.odb $(SDC_FILES) flow/final.tcl flow/final_report.tcl flow/picture.tcl $(BACKEND_TCL)
VIEW_INPUTS  := $(BUILD)/6_final.odb $(wildcard constraints/*) flow/views.tcl flow/views_bound.tcl \
                flow/port_arcs.tcl $(BACKEND_TCL)

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	@scripts/stamp $@ $(CTS_INPUTS) -- $(SETTINGS)

$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	@scripts/stamp $@ $(ROUTE_INPUTS) -- $(SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/eco.sha: $(ECO_INPUTS) FORCE
	@scripts/stamp $@ $(ECO_INPUTS) -- $(SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	@scripts/stamp $@ $(FINAL_INPUTS) -- $(SETTINGS)

$(STAMPS)/views.sha: $(VIEW_INPUTS) FORCE
	@scripts/stamp $@ $(VIEW_INPUTS) -- $(SETTINGS)

# ---- Stages ------------------------------------------------------------------
# The tree, then repair in one session for each corner
$(BUILD)/5_1_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,5_1_cts,$(OPENROAD) flow/cts.tcl)
	$(call run_stage,5_1_cts_slow,env REPAIR_CORNER=slow $(OPENROAD) flow/cts_repair.tcl)
	$(call run_stage,5_1_cts_fast,env REPAIR_CORNER=fast $(OPENROAD) flow/cts_repair.tcl)

# Global route with slew and setup repair at the slow corner; hold repair at
# the fast corner in the implementation SDC, then in each sign-off mode's SDC,
# one session each; setup checked again, detailed route and fill
$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha
	$(call run_stage,5_2_route_global,env ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	$(call run_stage,5_2_route_hold_flow,env ROUTE_STEP=hold ROUTE_SDC=flow ROUTE_INPUT=$(BUILD)/5_2_route_global.odb ROUTE_OUTPUT=$(BUILD)/5_2_route_hold_flow.odb $(OPENROAD) flow/route.tcl)
	$(call run_stage,5_2_route_hold_func,env ROUTE_STEP=hold ROUTE_SDC=func ROUTE_INPUT=$(BUILD)/5_2_route_hold_flow.odb ROUTE_OUTPUT=$(BUILD)/5_2_route_hold_func.odb $(OPENROAD) flow/route.tcl)
	$(call run_stage,5_2_route_hold_mbist,env ROUTE_STEP=hold ROUTE_SDC=mbist ROUTE_INPUT=$(BUILD)/5_2_route_hold_func.odb ROUTE_OUTPUT=$(BUILD)/5_2_route_hold_mbist.odb $(OPENROAD) flow/route.tcl)
	$(call run_stage,5_2_route_hold_shift,env ROUTE_STEP=hold ROUTE_SDC=shift ROUTE_INPUT=$(BUILD)/5_2_route_hold_mbist.odb ROUTE_OUTPUT=$(BUILD)/5_2_route_hold_shift.odb $(OPENROAD) flow/route.tcl)
	$(call run_stage,5_2_route_hold_capture,env ROUTE_STEP=hold ROUTE_SDC=capture ROUTE_INPUT=$(BUILD)/5_2_route_hold_shift.odb ROUTE_OUTPUT=$(BUILD)/5_2_route_hold.odb $(OPENROAD) flow/route.tcl)
	$(call run_stage,5_2_route,env ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)

# Slow, then fast, each on the parasitics of the database before it. Each
# stage judges every sign-off mode in a session of its own and repairs and
# routes again only where a mode misses.
$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,5_3_extract_slow,env EXTRACT_DB=$(BUILD)/5_2_route.odb $(OPENROAD) flow/extract.tcl)
	$(call run_stage,5_3_eco_slow,env ECO_CORNER=slow $(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_3_extract_fast,env EXTRACT_DB=$(BUILD)/5_3_eco_slow.odb $(OPENROAD) flow/extract.tcl)
	$(call run_stage,5_3_eco_fast,env ECO_CORNER=fast $(OPENROAD) flow/eco.tcl)

$(BUILD)/6_final.odb: $(STAMPS)/final.sha
	$(call run_stage,6_final,$(OPENROAD) flow/final.tcl)
	$(call run_stage,6_final_slow,env REPORT_CORNER=slow $(OPENROAD) flow/final_report.tcl)
	$(call run_stage,6_final_fast,env REPORT_CORNER=fast $(OPENROAD) flow/final_report.tcl)

# The SRAM views have no layout, so their cells stay empty in the GDS
GDS_INPUTS := $(BUILD)/6_final.odb flow/stream_gds.py
KIT_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS    := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/6_final.gds: $(GDS_INPUTS)
	$(call run_stage,6_gds,$(KLAYOUT) -zz -r flow/stream_gds.py \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(BUILD)/6_final.def \
	  -rd lef_files="$(KIT_LEFS)" \
	  -rd gds_files="$(KIT_GDS)" \
	  -rd allow_empty="fake.*" \
	  -rd top=$(DESIGN_TOP) \
	  -rd out_file=$@)

$(VIEWS)/stamp: $(STAMPS)/views.sha $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	$(call run_stage,6_views_lef,env VIEW=lef $(OPENROAD) flow/views.tcl)
	$(call run_stage,6_views_slow,env VIEW=slow $(OPENROAD) flow/views.tcl)
	$(call run_stage,6_views_slow_bound,env VIEW=slow $(STA) flow/views_bound.tcl)
	$(call run_stage,6_views_fast,env VIEW=fast $(OPENROAD) flow/views.tcl)
	$(call run_stage,6_views_fast_bound,env VIEW=fast $(STA) flow/views_bound.tcl)
	$(call run_stage,6_views_sdc_func,env VIEW=func $(OPENROAD) flow/views.tcl)
	$(call run_stage,6_views_sdc_mbist,env VIEW=mbist $(OPENROAD) flow/views.tcl)
	$(call run_stage,6_views_sdc_shift,env VIEW=shift $(OPENROAD) flow/views.tcl)
	$(call run_stage,6_views_sdc_capture,env VIEW=capture $(OPENROAD) flow/views.tcl)
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef $(VIEWS)/
	@touch $@

.PHONY: cts route eco final views check-clock check-clock-fault check-clock-slew check-clock-slew-fault
cts:   $(BUILD)/5_1_cts.odb
route: $(BUILD)/5_2_route.odb
eco:   $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
views: $(VIEWS)/stamp

# ---- Clock tree check --------------------------------------------------------
CLOCK_CHECK := $(OPENROAD) scripts/check_clock_tree.tcl

check-clock: final
	CLOCK_DB=$(BUILD)/6_final.odb CHECK_CORNER=slow $(CLOCK_CHECK)
	CLOCK_DB=$(BUILD)/6_final.odb CHECK_CORNER=fast $(CLOCK_CHECK)

# A skew limit under what the tree can reach must fail the check
check-clock-fault: final
	@mkdir -p build/faults
	@if CLOCK_DB=$(BUILD)/6_final.odb CHECK_CORNER=slow MAX_SKEW_PS=5 \
	  $(CLOCK_CHECK) > build/faults/check_clock_tree.log 2>&1; then \
	  echo "check_clock_tree passed a 5 ps skew limit"; exit 1; \
	else \
	  grep -q "skew" build/faults/check_clock_tree.log && \
	  echo "check_clock_tree fails on a 5 ps skew limit, as it must"; \
	fi

# ---- Clock slew check --------------------------------------------------------
# Every clock pin in every sign-off mode, at each corner. The kit has one set
# of extraction rules, so TT reads the slow corner's SPEF. SLEW_FLOW names
# another build's final layout, which is then read as it is.
SLEW_FLOW        ?= $(BUILD)
SLEW_CORNERS     := SS:slow TT:slow FF:fast
SLEW_MODES       := func mbist shift capture
CLOCK_SLEW_CHECK := $(OPENROAD) scripts/check_clock_slew.tcl

check-clock-slew: $(if $(filter $(BUILD),$(SLEW_FLOW)),final)
	@mkdir -p build/clock_slew
	@for entry in $(SLEW_CORNERS); do for mode in $(SLEW_MODES); do echo $$entry:$$mode; done; done | \
	xargs -P 4 -I RUN sh -c '\
	  corner=$${1%%:*}; rest=$${1#*:}; spef=$(SLEW_FLOW)/6_final_$${rest%%:*}.spef; mode=$${rest#*:}; \
	  log=build/clock_slew/$${corner}_$$mode.txt; \
	  SLEW_DB=$(SLEW_FLOW)/6_final.odb SLEW_SPEF=$$spef SLEW_CORNER=$$corner THREADS=2 \
	    SLEW_SDC=constraints/$$mode.sdc $(CLOCK_SLEW_CHECK) > $$log 2>&1; status=$$?; \
	  grep -E "^CLOCK SLEW (PASS|FAIL)" $$log || \
	    { echo "check_clock_slew gave no verdict at $$corner in $$mode, see $$log"; exit 1; }; \
	  exit $$status' sh RUN

# The check must fail on the final layout with the second trunk buffer
# swapped for the kit's weakest buffer, and name that driver
SLEW_FAULT_DRIVER := core_clk_trunk_buffer2
SLEW_FAULT_CELL   := BUFx2_ASAP7_75t_SL

check-clock-slew-fault: $(if $(filter $(BUILD),$(SLEW_FLOW)),final)
	@mkdir -p build/faults
	SLEW_DB=$(SLEW_FLOW)/6_final.odb FAULT_DB=build/faults/weak_clock_driver.odb \
	  FAULT_DRIVER=$(SLEW_FAULT_DRIVER) FAULT_CELL=$(SLEW_FAULT_CELL) \
	  $(OPENROAD) tests/faults/weaken_clock_driver.tcl > build/faults/weak_clock_driver.log 2>&1
	@if SLEW_DB=build/faults/weak_clock_driver.odb SLEW_SPEF=$(SLEW_FLOW)/6_final_slow.spef \
	  SLEW_CORNER=SS SLEW_SDC=constraints/func.sdc $(CLOCK_SLEW_CHECK) \
	  > build/faults/check_clock_slew.log 2>&1; then \
	  echo "check_clock_slew passed a $(SLEW_FAULT_CELL) clock driver"; exit 1; \
	fi
	@grep -q "^CLOCK SLEW FAIL SS func: [0-9]* clock pin(s) over" build/faults/check_clock_slew.log && \
	  grep -Eq "^  [^ ]+ +[0-9.]+  $(SLEW_FAULT_DRIVER)[0-9]* " build/faults/check_clock_slew.log || \
	  { echo "check_clock_slew failed the weak driver without naming it"; exit 1; }
	@echo "check_clock_slew fails on a $(SLEW_FAULT_CELL) clock driver, as it must"
	@grep "^CLOCK SLEW FAIL" build/faults/check_clock_slew.log
