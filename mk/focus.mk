# ============================================================================
# focus.mk
# Focus array lint and testbench targets
# ============================================================================

FOCUS_BUILD := $(BUILD)/focus
FOCUS_CELLS := rtl/cells/sram_dp_1024x18.sv rtl/cells/sram_2p_512x36.sv
FOCUS_RTL   := $(shell cat rtl/focus/focus.f)
FOCUS_TB    := tb/unit/focus/focus_array_tb.sv
FOCUS_MODEL := tb/unit/focus/focus_model_dpi.cpp model/src/stages.cpp
FOCUS_SIM   := $(FOCUS_BUILD)/obj/focus_array_tb
FOCUS_SEEDS := 1 2 3

.PHONY: focus-test focus-lint focus-icarus focus-sim focus-plant

TEST_TARGETS += focus-test

focus-test: focus-lint focus-icarus focus-sim focus-plant
	@echo "focus-test: passed"

# ============================================================================
# Lint
# ============================================================================

focus-lint:
	verilator --lint-only -Wall --top-module focus_array $(FOCUS_CELLS) $(FOCUS_RTL)

# ============================================================================
# Icarus: unit compile and a short four-state run
# ============================================================================

focus-icarus:
	mkdir -p $(FOCUS_BUILD)
	iverilog -g2012 -s focus_array -o $(FOCUS_BUILD)/focus_array.vvp $(FOCUS_CELLS) $(FOCUS_RTL)
	iverilog -g2012 -s focus_array_tb -o $(FOCUS_BUILD)/focus_array_tb.vvp \
	    $(FOCUS_CELLS) $(FOCUS_RTL) $(FOCUS_TB) 2> $(FOCUS_BUILD)/icarus_compile.log \
	    || { cat $(FOCUS_BUILD)/icarus_compile.log; exit 1; }
	vvp -n $(FOCUS_BUILD)/focus_array_tb.vvp +seed=7 +lines=5 +first=16 > $(FOCUS_BUILD)/icarus_run.log 2>&1 \
	    || { tail -20 $(FOCUS_BUILD)/icarus_run.log; exit 1; }
	grep -q "focus_array_tb: PASS" $(FOCUS_BUILD)/icarus_run.log
	@grep "focus_array_tb: seed" $(FOCUS_BUILD)/icarus_run.log

# ============================================================================
# Verilator testbench
# ============================================================================

# Expected pixels come from the model through DPI. Loops above four passes
# stay rolled, which keeps the testbench build short.
$(FOCUS_SIM): $(FOCUS_CELLS) $(FOCUS_RTL) $(FOCUS_TB) $(FOCUS_MODEL) model/include/mvbf/model.hpp
	mkdir -p $(FOCUS_BUILD)
	verilator --binary --timing -Wno-lint -Wno-style --unroll-count 4 --build-jobs 0 \
	    --timescale 1ns/1ps --top-module focus_array_tb -Mdir $(FOCUS_BUILD)/obj -o focus_array_tb \
	    +define+FOCUS_MODEL -CFLAGS -I$(CURDIR)/model/include \
	    $(FOCUS_CELLS) $(FOCUS_RTL) $(FOCUS_TB) $(addprefix $(CURDIR)/,$(FOCUS_MODEL)) \
	    > $(FOCUS_BUILD)/verilator_build.log 2>&1 \
	    || { tail -30 $(FOCUS_BUILD)/verilator_build.log; exit 1; }

focus-sim: $(FOCUS_SIM)
	for seed in $(FOCUS_SEEDS); do \
	    $(FOCUS_SIM) +seed=$$seed +lines=16 > $(FOCUS_BUILD)/sim_seed$$seed.log 2>&1 \
	        || { tail -20 $(FOCUS_BUILD)/sim_seed$$seed.log; exit 1; }; \
	    grep -q "focus_array_tb: PASS" $(FOCUS_BUILD)/sim_seed$$seed.log || exit 1; \
	    grep "focus_array_tb: s" $(FOCUS_BUILD)/sim_seed$$seed.log; \
	done

# The checker must reject a sample flipped in the DUT's copy only
focus-plant: $(FOCUS_SIM)
	@if $(FOCUS_SIM) +seed=1 +lines=1 +plant=1 > $(FOCUS_BUILD)/plant.log 2>&1; then \
	    echo "focus-plant: the checker passed a planted bad sample"; exit 1; \
	fi
	@grep -q "ERROR mismatch line 0 pixel 0 channel 0" $(FOCUS_BUILD)/plant.log \
	    || { echo "focus-plant: the planted run failed for another reason"; tail -20 $(FOCUS_BUILD)/plant.log; exit 1; }
	@echo "focus-plant: planted bad sample caught"
