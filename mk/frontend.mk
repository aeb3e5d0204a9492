# ============================================================================
# mk/frontend.mk
# Cell library and front-end lint, synthesis checks and unit tests
# ============================================================================

FE_BUILD       := $(BUILD)/frontend
FE_TB          := tb/unit/frontend
FE_YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)

# Vendor primitives are read as library cells so that read_slang sees their
# parameters. A missing Yosys share folder makes every synthesis step fail.
FE_ECP5_LIB := --allow-lib-module-redef \
               -v $(FE_YOSYS_SHARE)/lattice/cells_sim_ecp5.v \
               -v $(FE_YOSYS_SHARE)/lattice/cells_bb_ecp5.v

FE_ASIC_CELLS  := $(shell cat rtl/cells/cells_asic.f)
FE_FPGA_CELLS  := $(shell cat fpga/cells/cells_fpga.f)
FE_SIM_CELLS   := $(shell cat fpga/cells/cells_sim.f)

FE_VERILATOR   := verilator --binary --timing -Wno-lint -Wno-style
FE_LINT        := verilator --lint-only -Wall --timing

.PHONY: frontend-lint frontend-cells-synth frontend-cells-plant frontend-tests frontend-plants

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
frontend-lint:
	@mkdir -p $(FE_BUILD)
	for f in $(FE_ASIC_CELLS) fpga/cells/clock_gate.sv fpga/cells/clock_divider.sv fpga/cells/sim/*.sv; do \
	    $(FE_LINT) $$f || exit 1; \
	done
	iverilog -g2012 -o $(FE_BUILD)/lint_asic.vvp $(FE_ASIC_CELLS)
	iverilog -g2012 -o $(FE_BUILD)/lint_sim.vvp $(FE_SIM_CELLS)
	@echo "frontend-lint: passed"

# ----------------------------------------------------------------------------
# Wrapper synthesis, one primitive each and no fabric latch
# ----------------------------------------------------------------------------
FE_CELL_CHECKS := \
    sram_dp_1024x18:DP16KD \
    sram_2p_512x36:DP16KD \
    io_ddr_in_x2:IDDRX2F \
    io_ddr_out:ODDRX1F \
    io_eclk_sync:ECLKSYNCB \
    io_clk_div2:CLKDIVF \
    pll_core:EHXPLLL

frontend-cells-synth:
	@mkdir -p $(FE_BUILD)/cells
	for check in $(FE_CELL_CHECKS); do \
	    cell=$${check%%:*}; prim=$${check##*:}; \
	    yosys -q -l $(FE_BUILD)/cells/$$cell.log \
	        -p "read_slang $(FE_ECP5_LIB) fpga/cells/$$cell.sv; synth_ecp5 -top $$cell -json $(FE_BUILD)/cells/$$cell.json; select -assert-count 1 t:$$prim; select -assert-none t:TRELLIS_FF" \
	        || exit 1; \
	done
	for cell in clock_gate clock_divider; do \
	    yosys -q -l $(FE_BUILD)/cells/$$cell.log \
	        -p "read_slang fpga/cells/$$cell.sv; synth_ecp5 -top $$cell -json $(FE_BUILD)/cells/$$cell.json" \
	        || exit 1; \
	done
	@echo "frontend-cells-synth: passed"

# The ASIC clock gate holds a latch, which the prototype check must refuse
frontend-cells-plant:
	@mkdir -p $(FE_BUILD)/cells
	if yosys -q -l $(FE_BUILD)/cells/plant_clock_gate.log \
	        -p "read_slang rtl/cells/clock_gate.sv; synth_ecp5 -top clock_gate"; then \
	    echo "frontend-cells-plant: latch gate was accepted"; exit 1; \
	fi
	@echo "frontend-cells-plant: latch gate refused as expected"

# ----------------------------------------------------------------------------
# Unit testbenches, Verilator and Icarus
# ----------------------------------------------------------------------------
# fe_unit_test name, top, sources, plusargs, fault plusargs
define fe_unit_test
$(FE_BUILD)/$(1)/vl/V$(2): $(3) | $(FE_BUILD)/$(1)
	$(FE_VERILATOR) --top-module $(2) -Mdir $(FE_BUILD)/$(1)/vl -o V$(2) $(3) > $(FE_BUILD)/$(1)/verilator.log 2>&1 || (cat $(FE_BUILD)/$(1)/verilator.log; exit 1)

$(FE_BUILD)/$(1)/iv.vvp: $(3) | $(FE_BUILD)/$(1)
	iverilog -g2012 -s $(2) -o $$@ $(3)

$(FE_BUILD)/$(1):
	mkdir -p $$@

.PHONY: frontend-$(1) frontend-$(1)-plant
frontend-$(1): $(FE_BUILD)/$(1)/vl/V$(2) $(FE_BUILD)/$(1)/iv.vvp
	$(FE_BUILD)/$(1)/vl/V$(2) $(4) > $(FE_BUILD)/$(1)/verilator_run.log 2>&1 || true
	grep -q '^PASS' $(FE_BUILD)/$(1)/verilator_run.log || (tail -20 $(FE_BUILD)/$(1)/verilator_run.log; exit 1)
	vvp -n $(FE_BUILD)/$(1)/iv.vvp $(4) > $(FE_BUILD)/$(1)/icarus_run.log 2>&1 || true
	grep -q '^PASS' $(FE_BUILD)/$(1)/icarus_run.log || (tail -20 $(FE_BUILD)/$(1)/icarus_run.log; exit 1)
	@echo "frontend-$(1): passed in Verilator and Icarus"

frontend-$(1)-plant: $(FE_BUILD)/$(1)/vl/V$(2)
	$(FE_BUILD)/$(1)/vl/V$(2) $(4) $(5) > $(FE_BUILD)/$(1)/plant_run.log 2>&1 || true
	grep -q '^FAIL' $(FE_BUILD)/$(1)/plant_run.log || (echo "frontend-$(1)-plant: planted fault not caught"; exit 1)
	@echo "frontend-$(1)-plant: planted fault caught"

frontend-tests: frontend-$(1)
frontend-plants: frontend-$(1)-plant
endef

$(eval $(call fe_unit_test,cells_asic,tb_cells,$(FE_TB)/tb_cells.sv $(FE_ASIC_CELLS),,+plant_fault))
$(eval $(call fe_unit_test,cells_proto,tb_cells,$(FE_TB)/tb_cells.sv fpga/cells/clock_gate.sv fpga/cells/clock_divider.sv rtl/cells/sram_dp_1024x18.sv rtl/cells/sram_2p_512x36.sv,,+plant_fault))

frontend-plants: frontend-cells-plant

TEST_TARGETS += frontend-lint frontend-cells-synth frontend-tests frontend-plants
