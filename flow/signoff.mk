# ============================================================================
# signoff.mk -- sign-off runs and the project's own checks
# ============================================================================

SIGNOFF_CONFIG := signoff/cleome_mvr.toml
SIGNOFF        := signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

.PHONY: ci-function ci-early check-floorplan check-floorplan-fault

# ---- Function ----------------------------------------------------------------
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# ---- Constraints and taps on the placed design -------------------------------
ci-early: global_place
	$(SIGNOFF) --early $(BUILD)/4_1_global_place.odb --out build/signoff/ci_early

# ---- Floorplan and scan targets ----------------------------------------------
check-floorplan: global_place
	FLOORPLAN_REPORT=$(REPORTS)/floorplan.txt PLACED_DB=$(BUILD)/4_1_global_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one port moved to the wrong side
check-floorplan-fault: global_place
	@mkdir -p build/faults
	PLACED_DB=$(BUILD)/4_1_global_place.odb FAULT_DB=build/faults/wrong_pin.odb \
	  $(OPENROAD) tests/faults/move_result_pin.tcl > build/faults/wrong_pin.log 2>&1
	@if FLOORPLAN_REPORT=$(REPORTS)/floorplan.txt PLACED_DB=build/faults/wrong_pin.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > build/faults/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a database with a misplaced pin"; exit 1; \
	else \
	  grep -q "pin result_valid on the" build/faults/check_floorplan.log && \
	  echo "check_floorplan fails on a misplaced pin, as it must"; \
	fi

# ---- Cells of the layout -----------------------------------------------------
.PHONY: check-cells check-cells-fault
check-cells: $(BUILD)/6_final.odb
	CELLS_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_cells.tcl

# The check must fail when the SLVT limit is below the design's share
check-cells-fault: place
	@mkdir -p build/faults
	@if CELLS_DB=$(BUILD)/4_place.odb SLVT_LIMIT=0.5 $(OPENROAD) scripts/check_cells.tcl \
	  > build/faults/check_cells.log 2>&1; then \
	  echo "check_cells passed an SLVT limit of 0.5%"; exit 1; \
	else \
	  grep -q "SLVT share over its limit" build/faults/check_cells.log && \
	  echo "check_cells fails on an SLVT share over its limit, as it must"; \
	fi

# ---- Detailed placement against the floorplan --------------------------------
.PHONY: check-floorplan-placed
check-floorplan-placed: place
	FLOORPLAN_REPORT=$(REPORTS)/floorplan.txt PLACED_DB=$(BUILD)/4_place.odb PLACED_STAGE=detailed \
	  $(OPENROAD) scripts/check_floorplan.tcl

# ---- Four-state reset simulation ---------------------------------------------
.PHONY: check-fourstate check-fourstate-fault
check-fourstate: synth
	NETLIST=$(BUILD)/1_synth.v scripts/check_fourstate.sh

check-fourstate-fault: synth
	NETLIST=$(BUILD)/1_synth.v scripts/check_fourstate.sh --fault

# ---- Proof of the test_phase multicycle path --------------------------------
# k-induction on the shift clock divider built from the kit's cells; the fault
# makes the phase register toggle one edge early and must fail the proof on
# an assertion, not on an error
.PHONY: prove-test-phase prove-test-phase-fault
prove-test-phase:
	OUT=build/proof/test_phase scripts/prove_test_phase.sh

prove-test-phase-fault:
	@mkdir -p build/faults
	@if OUT=build/proof/test_phase_fault scripts/prove_test_phase.sh --fault \
	  > build/faults/prove_test_phase.log 2>&1; then \
	  cat build/faults/prove_test_phase.log; \
	  echo "the test_phase proof passed a phase register that toggles early"; exit 1; \
	fi
	@grep -q "^test_phase prove FAIL" build/faults/prove_test_phase.log && \
	  grep -q "Assert failed" build/faults/prove_test_phase.log || \
	  { cat build/faults/prove_test_phase.log; \
	    echo "the test_phase proof failed the fault without a failed assertion"; exit 1; }
	@echo "the test_phase proof fails on a phase register that toggles early, as it must"
	@grep "Assert failed" build/faults/prove_test_phase.log | head -n 1

# ---- Worst paths -------------------------------------------------------------
# Ten worst setup paths at SS and hold paths at FF of each mode, on the final
# extraction, four sessions at a time
WORST_PATHS := $(REPORTS)/worst_paths
PATH_RUNS   := $(foreach mode,func mbist shift capture,$(mode):slow $(mode):fast)

.PHONY: worst-paths
worst-paths: $(BUILD)/6_final.odb
	@mkdir -p $(WORST_PATHS)
	@echo $(PATH_RUNS) | tr ' ' '\n' | xargs -P 4 -I RUN sh -c '\
	  mode=$${1%%:*}; corner=$${1##*:}; \
	  if PATHS_DB=$(BUILD)/6_final.odb PATHS_CORNER=$$corner PATHS_MODE=$$mode \
	    PATHS_OUT=$(WORST_PATHS)/$${mode}_$$corner.txt THREADS=2 \
	    $(OPENROAD) scripts/report_worst_paths.tcl > $(WORST_PATHS)/$${mode}_$$corner.log 2>&1; then \
	    echo "worst paths of $$mode at $$corner in $(WORST_PATHS)/$${mode}_$$corner.txt"; \
	  else \
	    tail -n 5 $(WORST_PATHS)/$${mode}_$$corner.log; \
	    echo "worst paths of $$mode at $$corner failed"; exit 1; \
	  fi' sh RUN

# ---- Release -----------------------------------------------------------------
# Every stage to the hand-off views, the whole sign-off run, then each of the
# project's own checks; every one runs, and any failure fails the target. The
# sign-off run compares its figures with runs/signoff.csv. After a change that
# moves them, 'make record' writes them there instead, and the file is then
# committed.
OWN_CHECKS := check-floorplan-placed check-floorplan-fault check-scan check-scan-fault \
              check-scan-shift check-scan-shift-fault \
              check-clock check-clock-fault check-clock-slew check-clock-slew-fault \
              check-cells check-cells-fault \
              check-fourstate check-fourstate-fault check-ir-shift check-ir-shift-fault ir-maps \
              worst-paths
SIGNOFF_RECORD ?=

.PHONY: signoff record
signoff: views
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff/cleome_mvr || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

record:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record
