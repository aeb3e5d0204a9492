# ============================================================================
# mk/solve.mk
# Solve unit lint, program check and tests
# ============================================================================

SOLVE_BUILD   := $(BUILD)/solve
SOLVE_TB      := tb/unit/solve
SOLVE_RTL     := $(shell cat rtl/solve/solve.f)
SOLVE_SOURCES := rtl/cells/sram_2p_512x36.sv $(SOLVE_RTL)
SOLVE_LIST    := $(subst $(eval) ,;,$(abspath $(SOLVE_SOURCES)))
SOLVE_SEED    ?= 1
SOLVE_SEEDS   ?= 1 2 3

.PHONY: solve-test solve-lint solve-program solve-sim solve-plant solve-xcheck

# ----------------------------------------------------------------------------
# Lint, Verilator and Icarus
# ----------------------------------------------------------------------------
solve-lint:
	@mkdir -p $(SOLVE_BUILD)
	verilator --lint-only -Wall --top-module solve_unit $(SOLVE_SOURCES)
	iverilog -g2012 -s solve_unit -o $(SOLVE_BUILD)/solve_unit.vvp $(SOLVE_SOURCES) 2> $(SOLVE_BUILD)/iverilog.log \
	    || (cat $(SOLVE_BUILD)/iverilog.log; exit 1)
	@echo "solve-lint: passed"

# ----------------------------------------------------------------------------
# Generated program and tables
# ----------------------------------------------------------------------------
# A copy with one program word changed must be refused
solve-program:
	@mkdir -p $(SOLVE_BUILD)
	python3 rtl/solve/gen_program.py --check
	sed 's/7.d0: begin w.src = 3.d3;/7'"'"'d0: begin w.src = 3'"'"'d4;/' rtl/solve/solve_pkg.sv > $(SOLVE_BUILD)/solve_pkg_planted.sv
	@if python3 rtl/solve/gen_program.py --check --package $(SOLVE_BUILD)/solve_pkg_planted.sv > $(SOLVE_BUILD)/program_plant.txt; then \
	    echo "solve-program: changed program word was accepted"; exit 1; \
	fi
	@grep -q "out of date" $(SOLVE_BUILD)/program_plant.txt
	@echo "solve-program: files up to date, changed word refused"

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# The Verilator output is rebuilt from scratch, because a changed file split
# has left stale objects in an incremental build
SOLVE_EXE := $(SOLVE_BUILD)/tb/solve_unit_tb

$(SOLVE_EXE): $(SOLVE_SOURCES) $(SOLVE_TB)/solve_unit_tb.cpp $(SOLVE_TB)/solve_registers.h \
              $(SOLVE_TB)/CMakeLists.txt $(wildcard model/src/*.cpp) model/include/mvbf/model.hpp
	@rm -rf $(SOLVE_BUILD)/tb
	@mkdir -p $(SOLVE_BUILD)/tb
	VERILATOR_ROOT=$$(verilator --getenv VERILATOR_ROOT) \
	    cmake -S $(SOLVE_TB) -B $(SOLVE_BUILD)/tb -DSOLVE_SOURCES="$(SOLVE_LIST)" > $(SOLVE_BUILD)/cmake.log
	cmake --build $(SOLVE_BUILD)/tb -j 8 > $(SOLVE_BUILD)/build.log 2>&1 || (tail -30 $(SOLVE_BUILD)/build.log; exit 1)

solve-sim: $(SOLVE_EXE)
	@for seed in $(SOLVE_SEEDS); do \
	    $(SOLVE_EXE) +seed=$$seed > $(SOLVE_BUILD)/sim_seed$$seed.log 2>&1; \
	    grep -E "^(seed|pixels|latency|sustained|line)" $(SOLVE_BUILD)/sim_seed$$seed.log; \
	    grep -q '^PASS' $(SOLVE_BUILD)/sim_seed$$seed.log || { tail -20 $(SOLVE_BUILD)/sim_seed$$seed.log; exit 1; }; \
	done
	@echo "solve-sim: passed"

# A2(0, 1) of pixel 7 is moved by half of A2(0, 0) on the DUT's input only,
# then the pixel number of the same result is raised by one
solve-plant: $(SOLVE_EXE)
	$(SOLVE_EXE) +seed=$(SOLVE_SEED) +rate=100 +plant > $(SOLVE_BUILD)/plant.log 2>&1 || true
	@grep -q '^FAIL' $(SOLVE_BUILD)/plant.log || (echo "solve-plant: planted bad input not caught"; exit 1)
	@grep -q '^mismatch pixel 7 ' $(SOLVE_BUILD)/plant.log || (echo "solve-plant: wrong pixel reported"; exit 1)
	@echo "solve-plant: planted bad input caught"
	$(SOLVE_EXE) +seed=$(SOLVE_SEED) +rate=100 +plant_pixel > $(SOLVE_BUILD)/plant_pixel.log 2>&1 || true
	@grep -q 'rb_pixel 8 does not match queued pixel 7' $(SOLVE_BUILD)/plant_pixel.log \
	    || (echo "solve-plant: planted pixel number not caught"; exit 1)
	@echo "solve-plant: planted pixel number caught"

# ----------------------------------------------------------------------------
# Icarus four-state run, with reset and without it
# ----------------------------------------------------------------------------
solve-xcheck:
	@mkdir -p $(SOLVE_BUILD)
	iverilog -g2012 -s solve_x_check -o $(SOLVE_BUILD)/xcheck.vvp $(SOLVE_SOURCES) $(SOLVE_TB)/solve_x_check.sv \
	    2> $(SOLVE_BUILD)/xcheck_build.log || (cat $(SOLVE_BUILD)/xcheck_build.log; exit 1)
	vvp -n $(SOLVE_BUILD)/xcheck.vvp > $(SOLVE_BUILD)/xcheck.log
	@grep -q '^PASS' $(SOLVE_BUILD)/xcheck.log || (cat $(SOLVE_BUILD)/xcheck.log; exit 1)
	vvp -n $(SOLVE_BUILD)/xcheck.vvp +noreset > $(SOLVE_BUILD)/xcheck_noreset.log
	@grep -q '^FAIL' $(SOLVE_BUILD)/xcheck_noreset.log || (echo "solve-xcheck: unknowns without reset not seen"; exit 1)
	@echo "solve-xcheck: controls known after reset, unknown without it"

solve-test: solve-lint solve-program solve-sim solve-plant solve-xcheck

TEST_TARGETS += solve-test
