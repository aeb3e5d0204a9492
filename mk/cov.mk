# ============================================================================
# mk/cov.mk
# Covariance and projection lint, schedule proof, tests and timing
# ============================================================================

COV_BUILD   := $(BUILD)/cov
COV_TB      := tb/unit/cov
COV_RTL     := $(shell cat rtl/cov/cov.f)
COV_SOURCES := rtl/cells/sram_2p_512x36.sv $(COV_RTL)
COV_LIST    := $(subst $(eval) ,;,$(abspath $(COV_SOURCES)))
COV_SEED    ?= 1
COV_PIXELS  ?= 400

.PHONY: cov-test cov-lint cov-schedule cov-sim cov-plant cov-plant-window cov-known cov-ooc cov-growth

# ----------------------------------------------------------------------------
# Lint, Verilator and Icarus
# ----------------------------------------------------------------------------
cov-lint:
	@mkdir -p $(COV_BUILD)
	verilator --lint-only -Wall --top-module cov_proj $(COV_SOURCES)
	iverilog -g2012 -s cov_proj -o $(COV_BUILD)/cov_proj.vvp $(COV_SOURCES)
	@echo "cov-lint: passed"

# ----------------------------------------------------------------------------
# Tile read schedule, proof and planted conflict
# ----------------------------------------------------------------------------
cov-schedule:
	@mkdir -p $(COV_BUILD)
	python3 rtl/cov/gen_read_schedule.py --check
	@if python3 rtl/cov/gen_read_schedule.py --plant > $(COV_BUILD)/schedule_plant.txt; then \
	    echo "cov-schedule: planted conflict was accepted"; exit 1; \
	fi
	@grep -q "read twice" $(COV_BUILD)/schedule_plant.txt
	@echo "cov-schedule: proof passes, planted conflict refused"

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
COV_EXE := $(COV_BUILD)/tb/cov_proj_tb

$(COV_EXE): $(COV_SOURCES) $(COV_TB)/cov_proj_tb.cpp $(COV_TB)/CMakeLists.txt model/src/stages.cpp model/include/mvbf/model.hpp
	@mkdir -p $(COV_BUILD)/tb
	VERILATOR_ROOT=$$(verilator --getenv VERILATOR_ROOT) \
	    cmake -S $(COV_TB) -B $(COV_BUILD)/tb -DCOV_SOURCES="$(COV_LIST)" > $(COV_BUILD)/cmake.log
	cmake --build $(COV_BUILD)/tb -j 8 > $(COV_BUILD)/build.log 2>&1 || (tail -30 $(COV_BUILD)/build.log; exit 1)

cov-sim: $(COV_EXE)
	$(COV_EXE) +seed=$(COV_SEED) +pixels=$(COV_PIXELS) > $(COV_BUILD)/sim.log 2>&1 || true
	@grep -E "^(basis|reset|axial|sustained|latency)" $(COV_BUILD)/sim.log
	@grep -q '^PASS' $(COV_BUILD)/sim.log || (tail -20 $(COV_BUILD)/sim.log; exit 1)
	@echo "cov-sim: passed"

# Bit 14 of one input flipped on pixel 7 must be reported
cov-plant: $(COV_EXE)
	$(COV_EXE) +seed=$(COV_SEED) +pixels=40 +plant > $(COV_BUILD)/plant.log 2>&1 || true
	@grep -q '^FAIL' $(COV_BUILD)/plant.log || (echo "cov-plant: planted bad input not caught"; exit 1)
	@echo "cov-plant: planted bad input caught"
	$(COV_EXE) +seed=$(COV_SEED) +pixels=40 +plant_axial > $(COV_BUILD)/plant_axial.log 2>&1 || true
	@grep -q '^axial.*[1-9][0-9]* errors' $(COV_BUILD)/plant_axial.log && grep -q '^FAIL' $(COV_BUILD)/plant_axial.log \
	    || (echo "cov-plant: reference without axial averaging not caught"; exit 1)
	@echo "cov-plant: reference without axial averaging caught"
	$(MAKE) --no-print-directory cov-plant-window

# Stream B of engines 1 to 3 moved to the start of the pass must meet the
# assertion on the window in which held_read and tile_write change
COV_PLANT_RTL := $(COV_BUILD)/plant_window/rtl
COV_PLANT_SOURCES := rtl/cells/sram_2p_512x36.sv $(addprefix $(COV_PLANT_RTL)/,$(notdir $(COV_RTL)))

cov-plant-window:
	@mkdir -p $(COV_PLANT_RTL)
	cp $(COV_RTL) $(COV_PLANT_RTL)/
	sed -i 's/B_START = ENGINE == 0 ? 24 : 26;/B_START = ENGINE == 0 ? 24 : 0;/' $(COV_PLANT_RTL)/cov_engine.sv
	grep -q "B_START = ENGINE == 0 ? 24 : 0;" $(COV_PLANT_RTL)/cov_engine.sv
	$(MAKE) --no-print-directory cov-sim COV_BUILD=$(COV_BUILD)/plant_window/build \
	    COV_SOURCES="$(COV_PLANT_SOURCES)" COV_PIXELS=40 > $(COV_BUILD)/plant_window.log 2>&1 || true
	@grep -q "held access at pass cycle" $(COV_BUILD)/plant_window/build/sim.log \
	    || (echo "cov-plant: stream moved into the flag window not caught"; exit 1)
	@echo "cov-plant: stream moved into the flag window caught"

# ----------------------------------------------------------------------------
# Four-state run in Icarus, no unknown control output after reset
# ----------------------------------------------------------------------------
$(COV_BUILD)/known.vvp: $(COV_SOURCES) $(COV_TB)/cov_proj_known_tb.sv
	@mkdir -p $(COV_BUILD)
	iverilog -g2012 -s cov_proj_known_tb -o $@ $(COV_SOURCES) $(COV_TB)/cov_proj_known_tb.sv

# An unknown input hold flag for one cycle must be reported
cov-known: $(COV_BUILD)/known.vvp
	vvp -n $< > $(COV_BUILD)/known.log 2>&1 || true
	@grep -q '^PASS' $(COV_BUILD)/known.log || (tail -5 $(COV_BUILD)/known.log; exit 1)
	vvp -n $< +plant > $(COV_BUILD)/known_plant.log 2>&1 || true
	@grep -q '^FAIL' $(COV_BUILD)/known_plant.log || (echo "cov-known: planted unknown flag not caught"; exit 1)
	@echo "cov-known: passed, planted unknown flag caught"

cov-test: cov-lint cov-schedule cov-sim cov-plant cov-known

TEST_TARGETS += cov-test

# ----------------------------------------------------------------------------
# Out-of-context timing, whole unit and one engine and one cell alone
# ----------------------------------------------------------------------------
COV_OOC_MHZ  := 67
COV_OOC_TOPS := cov_proj cov_engine cov_proj_cell

cov-ooc:
	for top in $(COV_OOC_TOPS); do \
	    $(MAKE) --no-print-directory ooc FLOW_BUILD=$(COV_BUILD)/flow UNIT=$$top FREQ=$(COV_OOC_MHZ) || exit 1; \
	done

RELEASE_TARGETS += cov-ooc

# ----------------------------------------------------------------------------
# Engine growth against release 1.0, engines 0 and 1 alone
# ----------------------------------------------------------------------------
COV_GROWTH  := $(COV_BUILD)/growth
COV_RELEASE := c811910
COV_ENGINE  := cov_stream.sv cov_normalize.sv cov_engine.sv

# The engine number is the default of the copied source, and a copy whose
# default was not found stops the target.
cov-growth:
	@rm -rf $(COV_GROWTH)
	for version in release current; do for engine in 0 1; do \
	    dir=$(COV_GROWTH)/$$version-$$engine; mkdir -p $$dir; \
	    for file in $(COV_ENGINE); do \
	        if [ $$version = release ]; then git show $(COV_RELEASE):rtl/cov/$$file > $$dir/$$file || exit 1; \
	        else cp rtl/cov/$$file $$dir/$$file; fi; \
	    done; \
	    sed -i "s/parameter int ENGINE = 0/parameter int ENGINE = $$engine/" $$dir/cov_engine.sv; \
	    grep -q "parameter int ENGINE = $$engine\b" $$dir/cov_engine.sv || exit 1; \
	    echo $(abspath fpga/cells/sram_2p_512x36.sv) $(addprefix $(abspath $(COV_GROWTH))/$$version-$$engine/,$(COV_ENGINE)) \
	        | tr ' ' '\n' > $$dir/sources.f; \
	    FLOW_TOP=cov_engine FLOW_OUTPUT=$$dir/cov_engine FLOW_SOURCES=$$dir/sources.f \
	        yosys -q -l $$dir/synth.log -c flow/synth.tcl > /dev/null || exit 1; \
	done; done
	python3 flow/cov_growth.py self-test
	python3 flow/cov_growth.py report --build $(COV_GROWTH) | tee $(COV_GROWTH)/report.txt

RELEASE_TARGETS += cov-growth
