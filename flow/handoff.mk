# ============================================================================
# handoff.mk -- hand-off set and timing model check
# ============================================================================

HANDOFF     := build/handoff
COMPARE_DIR := build/compare
RUN         ?=

.PHONY: handoff compare-views integration-figures

# ---- Timing models against the block -----------------------------------------
# The block's own port timing on the final extraction first, then the late and
# early models as one cell of a top level; one corner a session on either side.
# The target fails where a model shows more than 1 ps of setup or hold slack
# that the block does not have.
compare-views:
	@mkdir -p $(COMPARE_DIR)
	@for corner in slow fast; do \
	  COMPARE_SIDE=block COMPARE_CORNER=$$corner COMPARE_OUT=$(COMPARE_DIR) \
	    $(OPENROAD) scripts/compare_views.tcl > $(COMPARE_DIR)/block_$$corner.log 2>&1 || \
	    { tail -n 20 $(COMPARE_DIR)/block_$$corner.log; echo "compare_views failed on the block at $$corner"; exit 1; }; \
	  COMPARE_SIDE=model COMPARE_CORNER=$$corner COMPARE_OUT=$(COMPARE_DIR) COMPARE_VIEWS=$(VIEWS) \
	    $(STA) scripts/compare_views.tcl > $(COMPARE_DIR)/model_$$corner.log 2>&1 || \
	    { tail -n 20 $(COMPARE_DIR)/model_$$corner.log; echo "compare_views failed on the model at $$corner"; exit 1; }; \
	  grep -E "^(Largest|MODEL HIDES|No port)" $(COMPARE_DIR)/compare_$$corner.txt; \
	done
	@if grep -q "^MODEL HIDES" $(COMPARE_DIR)/compare_slow.txt $(COMPARE_DIR)/compare_fast.txt; then \
	  echo "COMPARE VIEWS FAIL: a timing model hides setup or hold, see $(COMPARE_DIR)"; exit 1; \
	fi
	@echo "COMPARE VIEWS PASS: no model hides setup or hold by more than 1 ps"

# ---- Integration figures -----------------------------------------------------
# The tables of the integration notes, measured on a build's views and final
# extraction. FIGURES_FLOW and COMMIT name another build and its commit, which
# is then read as it is.
FIGURES_FLOW ?= $(BUILD)
COMMIT       ?=

integration-figures:
	@RUN=$(RUN) COMMIT=$(COMMIT) FLOW_DIR=$(FIGURES_FLOW) FIGURES_OUT=$(HANDOFF)/integration \
	  PYTHON_EXE=$(PYTHON_EXE) scripts/integration_figures.sh
	@cat $(HANDOFF)/integration/pins.rst $(HANDOFF)/integration/interface_timing.rst \
	  $(HANDOFF)/integration/clock_arrivals.rst

# ---- Hand-off set ------------------------------------------------------------
# Gathered from the views and the sign-off run as they stand, so nothing is
# rebuilt here; a missing input fails the target by name
handoff:
	@RUN=$(RUN) FLOW_DIR=$(BUILD) scripts/handoff.sh --check
	@$(MAKE) --no-print-directory compare-views
	@RUN=$(RUN) HANDOFF=$(HANDOFF) FLOW_DIR=$(BUILD) COMPARE_DIR=$(COMPARE_DIR) PYTHON_EXE=$(PYTHON_EXE) \
	  scripts/handoff.sh
