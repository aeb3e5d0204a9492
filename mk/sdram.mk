# ============================================================================
# mk/sdram.mk
# SDRAM domain lint, IOLOGIC pack check and timing
# ============================================================================

SDRAM_BUILD := $(BUILD)/sdram
SDRAM_RTL   := $(sort $(wildcard fpga/sdram/*.sv)) rtl/frontend/fe_sync.sv rtl/frontend/reset_synchronizer.sv
SDRAM_CASE  := tests/cases/flow/sdram_pack_case.sv
SDRAM_LINT  := verilator --lint-only -Wall --timescale 1ns/1ps

.PHONY: sdram-lint sdram-pack sdram-pack-plant sdram-ooc

sdram-lint:
	$(SDRAM_LINT) --top-module sdram_system $(SDRAM_RTL) fpga/cells/sim/io_ddr_out.sv
	$(SDRAM_LINT) --top-module sdram_system_ooc $(SDRAM_RTL) fpga/cells/sim/io_ddr_out.sv

# ----------------------------------------------------------------------------
# IOLOGIC pack
# ----------------------------------------------------------------------------

# sdram_system is packed on the SDRAM pins of the pin plan, and the packed
# netlist must hold the registers that flow/io_registers.tsv lists for them.
# sdram_pack folder, phy source
define sdram_pack
	@mkdir -p $(SDRAM_BUILD)/$(1)
	grep '"sdram_' fpga/constraints/pins.lpf > $(SDRAM_BUILD)/$(1)/pins.lpf
	grep '^sdram_' flow/io_registers.tsv > $(SDRAM_BUILD)/$(1)/io_registers.tsv
	printf '%s\n' fpga/cells/io_ddr_out.sv $(filter-out fpga/sdram/sdram_phy.sv,$(SDRAM_RTL)) $(2) $(SDRAM_CASE) \
	    > $(SDRAM_BUILD)/$(1)/sources.f
	FLOW_TOP=sdram_pack_case FLOW_OUTPUT=$(SDRAM_BUILD)/$(1)/sdram_pack_case FLOW_SOURCES=$(SDRAM_BUILD)/$(1)/sources.f \
	    yosys -q -l $(SDRAM_BUILD)/$(1)/synth.log -c flow/synth.tcl > /dev/null
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(SDRAM_BUILD)/$(1)/sdram_pack_case.json \
	    --lpf $(SDRAM_BUILD)/$(1)/pins.lpf --lpf-allow-unconstrained --pack-only \
	    --write $(SDRAM_BUILD)/$(1)/packed.json --log $(SDRAM_BUILD)/$(1)/pack.log > /dev/null 2>&1
endef

sdram-pack:
	$(call sdram_pack,pack,fpga/sdram/sdram_phy.sv)
	python3 flow/check_io_registers.py $(SDRAM_BUILD)/pack/packed.json --table $(SDRAM_BUILD)/pack/io_registers.tsv

# A read capture flop without syn_useioff is left in the fabric by nextpnr
# with no error, so the check must find it.
sdram-pack-plant:
	@mkdir -p $(SDRAM_BUILD)/plant
	sed 's/(\* syn_useioff = IO_CELLS, ioff_dir = "input" \*) always_ff/always_ff/' fpga/sdram/sdram_phy.sv > $(SDRAM_BUILD)/plant/sdram_phy.sv
	! cmp -s fpga/sdram/sdram_phy.sv $(SDRAM_BUILD)/plant/sdram_phy.sv
	$(call sdram_pack,plant,$(SDRAM_BUILD)/plant/sdram_phy.sv)
	! python3 flow/check_io_registers.py $(SDRAM_BUILD)/plant/packed.json --table $(SDRAM_BUILD)/plant/io_registers.tsv \
	    > $(SDRAM_BUILD)/plant/check.txt
	cat $(SDRAM_BUILD)/plant/check.txt
	grep -q "sdram_dq\[0\]: input has no IOLOGIC" $(SDRAM_BUILD)/plant/check.txt
	@echo "sdram-pack-plant: a read capture flop left in the fabric fails the check"

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

# nextpnr cannot pack IOLOGIC out of context, so the variant without I/O
# cells is timed, a third above clk_sdram.
sdram-ooc:
	$(MAKE) --no-print-directory ooc FLOW_BUILD=$(SDRAM_BUILD)/flow UNIT=sdram_system_ooc FREQ=178

RELEASE_TARGETS += sdram-lint sdram-pack sdram-pack-plant sdram-ooc
