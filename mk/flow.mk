# ============================================================================
# flow.mk
# Synthesis, packing, netlist checks and place and route
# ============================================================================

FLOW_BUILD  := $(BUILD)/flow
FLOW_TOP    := mvbf_top
FLOW_DEVICE := --85k --package CABGA554 --speed 8
FLOW_LPF    := fpga/constraints/pins.lpf fpga/constraints/clocks.lpf
FLOW_CASES  := tests/cases/flow

FLOW_NETLIST := $(FLOW_BUILD)/$(FLOW_TOP).json
FLOW_PACKED  := $(FLOW_BUILD)/$(FLOW_TOP)_packed.json

.PHONY: synth pack check-clocks check-ports check-lpf check-sync check-clocks-selftest check-lpf-selftest
.PHONY: check-ports-selftest check-sync-selftest timing-checks-selftest primitives-test
.PHONY: check-io-registers check-io-registers-selftest check-floorplan check-floorplan-selftest placement-png-selftest
.PHONY: check-pll-phase check-pll-phase-selftest check-resets check-resets-selftest \
        check-logic-depth check-logic-depth-selftest \
        pnr-limit-selftest global-networks-selftest
.PHONY: ooc pnr netlist-sim netlist-sim-x mutants mutants-draw flow-force

# ============================================================================
# Synthesis
# ============================================================================

# Every SystemVerilog file under rtl/ and fpga/ is read, with the cell folders
# replaced by the prototype wrapper list. The stamp holds a hash of the inputs,
# so synthesis reruns when their content changes and not when their dates do.
$(FLOW_BUILD)/sources.stamp: flow-force
	@mkdir -p $(FLOW_BUILD)
	python3 flow/sources.py --list fpga/cells/cells_fpga.f \
	    --scan rtl --scan fpga --exclude rtl/cells --exclude fpga/cells \
	    --require fpga/$(FLOW_TOP).sv --stamp-input flow/synth.tcl --stamp-input flow/crossings.tsv \
	    --sources $(FLOW_BUILD)/sources.f --stamp $@

$(FLOW_NETLIST): $(FLOW_BUILD)/sources.stamp
	@start=$$(date +%s); \
	FLOW_TOP=$(FLOW_TOP) FLOW_OUTPUT=$(FLOW_BUILD)/$(FLOW_TOP) FLOW_SOURCES=$(FLOW_BUILD)/sources.f \
	    FLOW_CROSSINGS=flow/crossings.tsv yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl || exit 1; \
	echo "synthesis took $$(( $$(date +%s) - start )) s" > $(FLOW_BUILD)/synth.time
	@cat $(FLOW_BUILD)/synth.time

$(FLOW_BUILD)/utilization.txt: $(FLOW_NETLIST) flow/utilization.py
	python3 flow/utilization.py $(FLOW_BUILD)/$(FLOW_TOP).stat --top $(FLOW_TOP) --estimate > $@.tmp \
	    || (cat $@.tmp; rm -f $@.tmp; exit 1)
	mv $@.tmp $@

synth: $(FLOW_BUILD)/utilization.txt
	@cat $<

# ============================================================================
# Packing
# ============================================================================

$(FLOW_BUILD)/pack.log: $(FLOW_NETLIST) $(FLOW_LPF)
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) $(addprefix --lpf ,$(FLOW_LPF)) \
	    --pack-only --write $(FLOW_PACKED) --log $@.tmp > /dev/null 2>&1 || (grep -E "ERROR|Warning" $@.tmp; exit 1)
	mv $@.tmp $@

pack: $(FLOW_BUILD)/pack.log
	@sed -n '/Device utilisation/,/^$$/p' $<

# ============================================================================
# Netlist checks
# ============================================================================

check-clocks: $(FLOW_NETLIST)
	python3 flow/check_clocks.py $< --top $(FLOW_TOP) > $(FLOW_BUILD)/check_clocks.txt; \
	    status=$$?; cat $(FLOW_BUILD)/check_clocks.txt; exit $$status

check-ports: $(FLOW_NETLIST)
	python3 flow/check_ports.py $< > $(FLOW_BUILD)/check_ports.txt; \
	    status=$$?; cat $(FLOW_BUILD)/check_ports.txt; exit $$status

check-lpf: $(FLOW_NETLIST) $(FLOW_LPF)
	python3 flow/check_lpf.py --netlist $< $(addprefix --lpf ,$(FLOW_LPF)) \
	    --banks flow/banks.tsv --vccio flow/vccio.tsv --clocks flow/clocks.tsv > $(FLOW_BUILD)/check_lpf.txt; \
	    status=$$?; cat $(FLOW_BUILD)/check_lpf.txt; exit $$status

# The registers of every port in flow/io_registers.tsv must have been packed
# into the IOLOGIC of its pin
check-io-registers: $(FLOW_BUILD)/pack.log flow/io_registers.tsv
	python3 flow/check_io_registers.py $(FLOW_PACKED) --table flow/io_registers.tsv \
	    > $(FLOW_BUILD)/check_io_registers.txt; status=$$?; cat $(FLOW_BUILD)/check_io_registers.txt; exit $$status

# The PHASESTEP, PHASEDIR and PHASELOADREG pins of the PLL must come from the
# phase stepper's flops, the first two with SDRAM_PHASE in their cone,
# PHASESEL must select CLKOS3, and CLKOS3 must clock only the DDR cell of
# sdram_clk
check-pll-phase: $(FLOW_NETLIST)
	python3 flow/check_pll_phase.py $< --top $(FLOW_TOP) > $(FLOW_BUILD)/check_pll_phase.txt; \
	    status=$$?; cat $(FLOW_BUILD)/check_pll_phase.txt; exit $$status

# Every group of flow/floorplan.tsv must match block RAMs of the packed design
# and find enough sites in its rectangle. The hook stops nextpnr before
# placement.
check-floorplan: $(FLOW_NETLIST) $(FLOW_LPF) flow/floorplan.py flow/floorplan.tsv
	FLOORPLAN=flow/floorplan.tsv FLOORPLAN_CHECK_ONLY=1 nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) \
	    $(addprefix --lpf ,$(FLOW_LPF)) --pre-place flow/floorplan.py > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep "^floorplan:" $(FLOW_BUILD)/check_floorplan.log; \
	    test $$status -eq 0 && grep -q "^floorplan: PASS" $(FLOW_BUILD)/check_floorplan.log

# Every synchronizer stage of flow/synchronizers.tsv is checked in its
# module, synthesized alone.
FLOW_SYNC         := $(FLOW_BUILD)/sync
FLOW_SYNC_MODULES  = $(sort $(shell grep -v '^\#' flow/synchronizers.tsv | awk 'NF {print $$1}'))

check-sync:
	@mkdir -p $(FLOW_SYNC)
	python3 flow/sources.py --list fpga/cells/cells_fpga.f \
	    --scan rtl --scan fpga --exclude rtl/cells --exclude fpga/cells \
	    --sources $(FLOW_SYNC)/sources.f --stamp $(FLOW_SYNC)/sources.stamp
	for module in $(FLOW_SYNC_MODULES); do \
	    FLOW_TOP=$$module FLOW_OUTPUT=$(FLOW_SYNC)/$$module FLOW_SOURCES=$(FLOW_SYNC)/sources.f \
	        yosys -q -l $(FLOW_SYNC)/$$module.log -c flow/synth.tcl > /dev/null || exit 1; \
	done
	python3 flow/check_sync.py --table flow/synchronizers.tsv --netlists $(FLOW_SYNC) \
	    > $(FLOW_BUILD)/check_sync.txt; status=$$?; cat $(FLOW_BUILD)/check_sync.txt; exit $$status

# No flop takes an asynchronous reset from another clock unless the table of
# foreign resets lists it, and no flop with an asynchronous reset reaches a
# flop of another clock except at a destination of a crossing row.
check-resets: $(FLOW_NETLIST) flow/check_resets.py flow/foreign_resets.tsv flow/crossings.tsv
	python3 flow/check_resets.py --netlist $(FLOW_NETLIST) --resets flow/foreign_resets.tsv \
	    --crossings flow/crossings.tsv > $(FLOW_BUILD)/check_resets.txt; status=$$?; \
	    cat $(FLOW_BUILD)/check_resets.txt; exit $$status

# ----------------------------------------------------------------------------
# Self tests
# ----------------------------------------------------------------------------

FLOW_SELFTEST := $(FLOW_BUILD)/selftest

# flow_case_synth top, source, crossing table
define flow_case_synth
$(FLOW_SELFTEST)/$(1).json: $(2) $(3) flow/synth.tcl
	@mkdir -p $(FLOW_SELFTEST)
	echo $(2) > $(FLOW_SELFTEST)/$(1).f
	FLOW_TOP=$(1) FLOW_OUTPUT=$(FLOW_SELFTEST)/$(1) FLOW_SOURCES=$(FLOW_SELFTEST)/$(1).f \
	    $(if $(3),FLOW_CROSSINGS=$(3)) yosys -q -l $(FLOW_SELFTEST)/$(1).log -c flow/synth.tcl > /dev/null
endef

$(eval $(call flow_case_synth,clock_case_clean,$(FLOW_CASES)/clock_cases.sv))
$(eval $(call flow_case_synth,clock_case_gated,$(FLOW_CASES)/clock_cases.sv))
$(eval $(call flow_case_synth,clock_case_divided,$(FLOW_CASES)/clock_cases.sv))
$(eval $(call flow_case_synth,clock_case_buffered,$(FLOW_CASES)/clock_cases.sv))
$(eval $(call flow_case_synth,global_case_seven,$(FLOW_CASES)/global_case.sv))
$(eval $(call flow_case_synth,global_case_eight,$(FLOW_CASES)/global_case.sv))
$(eval $(call flow_case_synth,lpf_case,$(FLOW_CASES)/lpf_case.sv))
$(eval $(call flow_case_synth,port_case_driven,$(FLOW_CASES)/port_case.sv))
$(eval $(call flow_case_synth,port_case_released,$(FLOW_CASES)/port_case.sv))
$(eval $(call flow_case_synth,crossing_case,$(FLOW_CASES)/crossing_case.sv,$(FLOW_CASES)/crossing_case.tsv))
$(eval $(call flow_case_synth,crossing_case_extra,$(FLOW_CASES)/crossing_case.sv,$(FLOW_CASES)/crossing_case.tsv))
$(eval $(call flow_case_synth,hold_case,$(FLOW_CASES)/hold_case.sv))
$(eval $(call flow_case_synth,floorplan_case,$(FLOW_CASES)/floorplan_case.sv))

check-clocks-selftest: $(addprefix $(FLOW_SELFTEST)/,clock_case_clean.json clock_case_gated.json clock_case_divided.json \
                       clock_case_buffered.json)
	python3 flow/check_clocks.py $(FLOW_SELFTEST)/clock_case_clean.json > $(FLOW_SELFTEST)/clean.txt \
	    || (cat $(FLOW_SELFTEST)/clean.txt; echo "check-clocks-selftest: legal clocks refused"; exit 1)
	grep -q "reset network reset_buffer" $(FLOW_SELFTEST)/clean.txt
	for case in gated divided buffered; do \
	    if python3 flow/check_clocks.py $(FLOW_SELFTEST)/clock_case_$$case.json > $(FLOW_SELFTEST)/$$case.txt; then \
	        echo "check-clocks-selftest: $$case clock accepted"; exit 1; \
	    fi; \
	    grep -q "driven by fabric" $(FLOW_SELFTEST)/$$case.txt || exit 1; \
	done
	@echo "check-clocks-selftest: legal clocks and a reset network pass, LUT-gated, flop-divided and buffered gated clocks fail"

# nextpnr-ecp5 promotes the eight clocks of the second case first, and then
# leaves the reset buffer off every network without an error
global-networks-selftest: $(FLOW_SELFTEST)/global_case_seven.json $(FLOW_SELFTEST)/global_case_eight.json
	for case in seven eight; do \
	    nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_SELFTEST)/global_case_$$case.json --placer static --freq 100 --seed 1 \
	        --write $(FLOW_SELFTEST)/global_case_$${case}_routed.json --log $(FLOW_SELFTEST)/global_case_$$case.log \
	        > /dev/null 2>&1 || exit 1; \
	done
	python3 flow/check_globals.py $(FLOW_SELFTEST)/global_case_seven_routed.json $(FLOW_SELFTEST)/global_case_seven.log
	! python3 flow/check_globals.py $(FLOW_SELFTEST)/global_case_eight_routed.json $(FLOW_SELFTEST)/global_case_eight.log \
	    > $(FLOW_SELFTEST)/global_case_eight.txt
	grep -q "are on no primary network" $(FLOW_SELFTEST)/global_case_eight.txt
	@echo "global-networks-selftest: a reset on a logic network passes, a reset left off every network fails"

# flow_lpf_fault name, sed edit that plants the fault in the complete file
define flow_lpf_fault
	sed -e '$(2)' $(FLOW_CASES)/lpf_case_good.lpf > $(FLOW_SELFTEST)/lpf_$(1).lpf
	! cmp -s $(FLOW_CASES)/lpf_case_good.lpf $(FLOW_SELFTEST)/lpf_$(1).lpf
	! python3 flow/check_lpf.py --netlist $(FLOW_SELFTEST)/lpf_case.json \
	    --lpf $(FLOW_SELFTEST)/lpf_$(1).lpf --banks $(FLOW_CASES)/lpf_case_banks.tsv --vccio $(FLOW_CASES)/lpf_case_vccio.tsv \
	    --clocks $(FLOW_CASES)/lpf_case_clocks.tsv > $(FLOW_SELFTEST)/lpf_$(1).txt
	grep -q FAIL $(FLOW_SELFTEST)/lpf_$(1).txt

endef

check-lpf-selftest: $(FLOW_SELFTEST)/lpf_case.json
	python3 flow/check_lpf.py --netlist $< --lpf $(FLOW_CASES)/lpf_case_good.lpf \
	    --banks $(FLOW_CASES)/lpf_case_banks.tsv --vccio $(FLOW_CASES)/lpf_case_vccio.tsv --clocks $(FLOW_CASES)/lpf_case_clocks.tsv \
	    > $(FLOW_SELFTEST)/lpf_good.txt || (cat $(FLOW_SELFTEST)/lpf_good.txt; exit 1)
	$(call flow_lpf_fault,no_locate,/LOCATE COMP "ready"/d)
	$(call flow_lpf_fault,no_io_type,/IOBUF  PORT "data\[1\]"/d)
	$(call flow_lpf_fault,wrong_bank,s/SITE "B11"/SITE "H2"/)
	$(call flow_lpf_fault,wrong_standard,s/"link_out" IO_TYPE=LVDS/"link_out" IO_TYPE=LVCMOS33/)
	$(call flow_lpf_fault,terminated_single_ended,s/"link_in"  IO_TYPE=LVDS /"link_in"  IO_TYPE=LVCMOS25 /)
	$(call flow_lpf_fault,no_frequency,/^FREQUENCY/d)
	$(call flow_lpf_fault,stale_port,s/"ready"/"ready_n"/g)
	$(call flow_lpf_fault,unknown_statement,s/^FREQUENCY PORT/FREQ PORT/)
	@echo "check-lpf-selftest: complete file passes, 8 planted faults fail"

# An output released with a constant Z reaches the netlist as X and must fail
check-ports-selftest: $(FLOW_SELFTEST)/port_case_driven.json $(FLOW_SELFTEST)/port_case_released.json
	python3 flow/check_ports.py $(FLOW_SELFTEST)/port_case_driven.json > $(FLOW_SELFTEST)/ports_driven.txt \
	    || (cat $(FLOW_SELFTEST)/ports_driven.txt; exit 1)
	! python3 flow/check_ports.py $(FLOW_SELFTEST)/port_case_released.json > $(FLOW_SELFTEST)/ports_released.txt
	grep -q "driven by an undefined value" $(FLOW_SELFTEST)/ports_released.txt
	@echo "check-ports-selftest: driven outputs pass, a Z-released output fails"

# A synchronizer whose second stage is bypassed must fail the stage check, and
# so must a capture flop read past its synchronizer
check-sync-selftest:
	@mkdir -p $(FLOW_SELFTEST)/sync_good $(FLOW_SELFTEST)/sync_bad $(FLOW_SELFTEST)/sync_capture
	echo $(FLOW_CASES)/sync_case.sv > $(FLOW_SELFTEST)/sync_good/sources.f
	sed -e 's/q     <= meta;/q     <= d;/' $(FLOW_CASES)/sync_case.sv > $(FLOW_SELFTEST)/sync_bad/sync_case.sv
	! cmp -s $(FLOW_CASES)/sync_case.sv $(FLOW_SELFTEST)/sync_bad/sync_case.sv
	echo $(FLOW_SELFTEST)/sync_bad/sync_case.sv > $(FLOW_SELFTEST)/sync_bad/sources.f
	sed -e 's/lost      <= lost_meta;/lost      <= lost_capture;/' $(FLOW_CASES)/sync_case.sv \
	    > $(FLOW_SELFTEST)/sync_capture/sync_case.sv
	! cmp -s $(FLOW_CASES)/sync_case.sv $(FLOW_SELFTEST)/sync_capture/sync_case.sv
	echo $(FLOW_SELFTEST)/sync_capture/sync_case.sv > $(FLOW_SELFTEST)/sync_capture/sources.f
	for case in good bad capture; do \
	    FLOW_TOP=sync_case FLOW_OUTPUT=$(FLOW_SELFTEST)/sync_$$case/sync_case \
	        FLOW_SOURCES=$(FLOW_SELFTEST)/sync_$$case/sources.f \
	        yosys -q -l $(FLOW_SELFTEST)/sync_$$case/synth.log -c flow/synth.tcl > /dev/null || exit 1; \
	done
	python3 flow/check_sync.py --table $(FLOW_CASES)/sync_case.tsv --netlists $(FLOW_SELFTEST)/sync_good \
	    > $(FLOW_SELFTEST)/sync_good.txt || (cat $(FLOW_SELFTEST)/sync_good.txt; exit 1)
	! python3 flow/check_sync.py --table $(FLOW_CASES)/sync_case.tsv --netlists $(FLOW_SELFTEST)/sync_bad \
	    > $(FLOW_SELFTEST)/sync_bad.txt
	grep -q "drives an output port" $(FLOW_SELFTEST)/sync_bad.txt
	! python3 flow/check_sync.py --table $(FLOW_CASES)/sync_case.tsv --netlists $(FLOW_SELFTEST)/sync_capture \
	    > $(FLOW_SELFTEST)/sync_capture.txt
	grep -q "first stage lost.* drives an output port" $(FLOW_SELFTEST)/sync_capture.txt
	@echo "check-sync-selftest: two-stage synchronizer passes, bypassed stage and bypassed capture fail"

# The case passes with the FIFO as built. A copy of the FIFO whose write side
# is reset by both domains again, a copy of the case whose host flop reads a
# core reset flop past its synchronizer, and a copy whose host flops take the
# core reset as a synchronous reset must each fail.
FLOW_RESET_CASE := $(FLOW_SELFTEST)/resets

check-resets-selftest: flow/check_resets.py $(FLOW_CASES)/reset_case.sv fpga/host/dual_clock_fifo.sv
	@mkdir -p $(FLOW_RESET_CASE)/good $(FLOW_RESET_CASE)/fifo $(FLOW_RESET_CASE)/direct $(FLOW_RESET_CASE)/sync
	sed -e 's/\.arst_n (write_rst_n),/.arst_n (write_rst_n \& read_rst_n),/' fpga/host/dual_clock_fifo.sv \
	    > $(FLOW_RESET_CASE)/fifo/dual_clock_fifo.sv
	! cmp -s fpga/host/dual_clock_fifo.sv $(FLOW_RESET_CASE)/fifo/dual_clock_fifo.sv
	sed -e 's/status_meta <= core_status;/status_meta <= core_status; status_seen <= core_status;/' \
	    -e 's/status_seen <= status_meta;//' $(FLOW_CASES)/reset_case.sv > $(FLOW_RESET_CASE)/direct/reset_case.sv
	! cmp -s $(FLOW_CASES)/reset_case.sv $(FLOW_RESET_CASE)/direct/reset_case.sv
	sed -e 's/always_ff @(posedge usb_clk or negedge rst_host_n) begin/always_ff @(posedge usb_clk) begin/' \
	    -e 's/if (!rst_host_n) begin/if (!rst_core_n) begin/' $(FLOW_CASES)/reset_case.sv > $(FLOW_RESET_CASE)/sync/reset_case.sv
	! cmp -s $(FLOW_CASES)/reset_case.sv $(FLOW_RESET_CASE)/sync/reset_case.sv
	printf '%s\n' $(FLOW_CASES)/reset_case.sv fpga/host/dual_clock_fifo.sv rtl/frontend/reset_synchronizer.sv \
	    > $(FLOW_RESET_CASE)/good/sources.f
	printf '%s\n' $(FLOW_CASES)/reset_case.sv $(FLOW_RESET_CASE)/fifo/dual_clock_fifo.sv \
	    rtl/frontend/reset_synchronizer.sv > $(FLOW_RESET_CASE)/fifo/sources.f
	printf '%s\n' $(FLOW_RESET_CASE)/direct/reset_case.sv fpga/host/dual_clock_fifo.sv \
	    rtl/frontend/reset_synchronizer.sv > $(FLOW_RESET_CASE)/direct/sources.f
	printf '%s\n' $(FLOW_RESET_CASE)/sync/reset_case.sv fpga/host/dual_clock_fifo.sv \
	    rtl/frontend/reset_synchronizer.sv > $(FLOW_RESET_CASE)/sync/sources.f
	for case in good fifo direct sync; do \
	    FLOW_TOP=reset_case FLOW_OUTPUT=$(FLOW_RESET_CASE)/$$case/reset_case \
	        FLOW_SOURCES=$(FLOW_RESET_CASE)/$$case/sources.f FLOW_CROSSINGS=$(FLOW_CASES)/reset_case_crossings.tsv \
	        yosys -q -l $(FLOW_RESET_CASE)/$$case/synth.log -c flow/synth.tcl > /dev/null || exit 1; \
	done
	for case in good fifo direct sync; do \
	    python3 flow/check_resets.py --netlist $(FLOW_RESET_CASE)/$$case/reset_case.json \
	        --resets $(FLOW_CASES)/reset_case_resets.tsv --crossings $(FLOW_CASES)/reset_case_crossings.tsv \
	        > $(FLOW_RESET_CASE)/$$case.txt; echo $$? > $(FLOW_RESET_CASE)/$$case.status; \
	done
	test "$$(cat $(FLOW_RESET_CASE)/good.status)" = 0 || (cat $(FLOW_RESET_CASE)/good.txt; exit 1)
	test "$$(cat $(FLOW_RESET_CASE)/fifo.status)" = 1 || (cat $(FLOW_RESET_CASE)/fifo.txt; exit 1)
	grep "fifo.write_reset.chain.* on usb_clk is reset by .* on clk_core" $(FLOW_RESET_CASE)/fifo.txt
	test "$$(cat $(FLOW_RESET_CASE)/direct.status)" = 1 || (cat $(FLOW_RESET_CASE)/direct.txt; exit 1)
	grep "core_status on clk_core (reset) reaches status_seen on usb_clk" $(FLOW_RESET_CASE)/direct.txt
	test "$$(cat $(FLOW_RESET_CASE)/sync.status)" = 1 || (cat $(FLOW_RESET_CASE)/sync.txt; exit 1)
	grep "status_seen on usb_clk is reset (synchronous) by core_reset.chain.* on clk_core" $(FLOW_RESET_CASE)/sync.txt
	@echo "check-resets-selftest: FIFO as built passes, a FIFO side reset by both domains, a reset flop read past its synchronizer and a core reset used as a synchronous host reset fail"

# The I/O cases are packed with the prototype I/O cells against pins of their
# own. A strobe left in a fabric flop and a delay one tap off must fail.
FLOW_IO_CASE  := $(FLOW_SELFTEST)/io
FLOW_IO_CELLS := fpga/cells/io_reg_in.sv fpga/cells/io_reg_out.sv fpga/cells/io_reg_bidir.sv \
                 fpga/cells/io_ddr_out.sv fpga/cells/trellis_io.sv

$(FLOW_IO_CASE)/%_packed.json: $(FLOW_CASES)/io_case.sv $(FLOW_CASES)/io_case.lpf flow/synth.tcl $(FLOW_IO_CELLS)
	@mkdir -p $(FLOW_IO_CASE)
	printf '%s\n' $(FLOW_IO_CELLS) $(FLOW_CASES)/io_case.sv > $(FLOW_IO_CASE)/$*.f
	FLOW_TOP=$* FLOW_OUTPUT=$(FLOW_IO_CASE)/$* FLOW_SOURCES=$(FLOW_IO_CASE)/$*.f \
	    yosys -q -l $(FLOW_IO_CASE)/$*.log -c flow/synth.tcl > /dev/null
	nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_IO_CASE)/$*.json --lpf $(FLOW_CASES)/io_case.lpf \
	    --pack-only --write $@.tmp --log $(FLOW_IO_CASE)/$*.pack.log > /dev/null 2>&1
	mv $@.tmp $@

FLOW_IO_CHECK = python3 flow/check_io_registers.py

check-io-registers-selftest: $(FLOW_IO_CASE)/io_case_packed.json $(FLOW_IO_CASE)/io_case_fabric_packed.json
	$(FLOW_IO_CHECK) $(FLOW_IO_CASE)/io_case_packed.json --table $(FLOW_CASES)/io_case.tsv \
	    > $(FLOW_IO_CASE)/good.txt || (cat $(FLOW_IO_CASE)/good.txt; exit 1)
	! $(FLOW_IO_CHECK) $(FLOW_IO_CASE)/io_case_fabric_packed.json --table $(FLOW_CASES)/io_case.tsv \
	    > $(FLOW_IO_CASE)/fabric.txt
	grep -q "strobe_n: output has no IOLOGIC" $(FLOW_IO_CASE)/fabric.txt
	sed -e 's/^\(flag_n  *in  *\)60/\161/' $(FLOW_CASES)/io_case.tsv > $(FLOW_IO_CASE)/delay.tsv
	! cmp -s $(FLOW_CASES)/io_case.tsv $(FLOW_IO_CASE)/delay.tsv
	! $(FLOW_IO_CHECK) $(FLOW_IO_CASE)/io_case_packed.json --table $(FLOW_IO_CASE)/delay.tsv \
	    > $(FLOW_IO_CASE)/delay.txt
	grep -q "flag_n: input delay 0*111100, expected 61 taps" $(FLOW_IO_CASE)/delay.txt
	@echo "check-io-registers-selftest: packed case passes, a fabric strobe and a wrong delay fail"

# Copies of the netlist with PHASESTEP tied low, with PHASESEL selecting
# CLKOS and with LOCK left open must fail
FLOW_PLL_CHECK = python3 flow/check_pll_phase.py --top $(FLOW_TOP)

check-pll-phase-selftest: $(FLOW_NETLIST)
	@mkdir -p $(FLOW_SELFTEST)
	sed -e 's/"PHASESTEP": \[ [0-9]* \]/"PHASESTEP": [ "0" ]/' $< > $(FLOW_SELFTEST)/pll_step_tied.json
	! cmp -s $< $(FLOW_SELFTEST)/pll_step_tied.json
	! $(FLOW_PLL_CHECK) $(FLOW_SELFTEST)/pll_step_tied.json > $(FLOW_SELFTEST)/pll_step_tied.txt
	grep -q "PHASESTEP is tied to 0, not driven by the stepper" $(FLOW_SELFTEST)/pll_step_tied.txt
	sed -e 's/"PHASESEL1": \[ "1" \]/"PHASESEL1": [ "0" ]/' $< > $(FLOW_SELFTEST)/pll_select_clkos.json
	! cmp -s $< $(FLOW_SELFTEST)/pll_select_clkos.json
	! $(FLOW_PLL_CHECK) $(FLOW_SELFTEST)/pll_select_clkos.json > $(FLOW_SELFTEST)/pll_select_clkos.txt
	grep -q "PHASESEL1 is 0, expected 1" $(FLOW_SELFTEST)/pll_select_clkos.txt
	sed -e 's/"LOCK": \[ [0-9]* \]/"LOCK": [ "x" ]/' $< > $(FLOW_SELFTEST)/pll_lock_open.json
	! cmp -s $< $(FLOW_SELFTEST)/pll_lock_open.json
	! $(FLOW_PLL_CHECK) $(FLOW_SELFTEST)/pll_lock_open.json > $(FLOW_SELFTEST)/pll_lock_open.txt
	grep -q "PHASESTEP flop has no synchronized LOCK in its input cone" $(FLOW_SELFTEST)/pll_lock_open.txt
	@echo "check-pll-phase-selftest: tied PHASESTEP, PHASESEL of CLKOS and an open LOCK fail"

# LUT levels between usb_clk flops, a carry chain counted as one level
FLOW_USB_DEPTH := 8

check-logic-depth: $(FLOW_NETLIST)
	python3 flow/logic_depth.py $< --top $(FLOW_TOP) --clock usb_clk --limit $(FLOW_USB_DEPTH) \
	    > $(FLOW_BUILD)/logic_depth.txt; status=$$?; cat $(FLOW_BUILD)/logic_depth.txt; exit $$status

$(eval $(call flow_case_synth,depth_case_shallow,$(FLOW_CASES)/depth_case.sv))
$(eval $(call flow_case_synth,depth_case_deep,$(FLOW_CASES)/depth_case.sv))

check-logic-depth-selftest: $(FLOW_SELFTEST)/depth_case_shallow.json $(FLOW_SELFTEST)/depth_case_deep.json
	python3 flow/logic_depth.py $(FLOW_SELFTEST)/depth_case_shallow.json --top depth_case_shallow --clock usb_clk \
	    --limit $(FLOW_USB_DEPTH) > $(FLOW_SELFTEST)/depth_shallow.txt || (cat $(FLOW_SELFTEST)/depth_shallow.txt; exit 1)
	! python3 flow/logic_depth.py $(FLOW_SELFTEST)/depth_case_deep.json --top depth_case_deep --clock usb_clk \
	    --limit $(FLOW_USB_DEPTH) > $(FLOW_SELFTEST)/depth_deep.txt
	grep -q "FAIL usb_clk reaches 1[0-9] LUT levels" $(FLOW_SELFTEST)/depth_deep.txt
	! python3 flow/logic_depth.py $(FLOW_SELFTEST)/depth_case_shallow.json --top depth_case_shallow --clock clk_host \
	    --limit $(FLOW_USB_DEPTH) > $(FLOW_SELFTEST)/depth_no_clock.txt 2>&1
	grep -q "no net named clk_host" $(FLOW_SELFTEST)/depth_no_clock.txt
	@echo "check-logic-depth-selftest: 3 levels pass, a 12-stage chain and a missing clock fail"

# The timing and crossing checks read a routed two-clock case. Each planted
# fault edits the crossing list, the register table or the clock tables, or
# adds a crossing to the design (crossing_case_extra).
FLOW_CROSSING := $(FLOW_SELFTEST)/crossing_case
FLOW_EXTRA    := $(FLOW_SELFTEST)/crossing_case_extra

$(FLOW_CROSSING).sdf $(FLOW_EXTRA).sdf: %.sdf: %.json
	nextpnr-ecp5 $(FLOW_DEVICE) --json $< --out-of-context --placer static --freq 100 --seed 1 \
	    --write $*_routed.json --sdf $@.tmp --log $*.log > /dev/null 2>&1
	mv $@.tmp $@

# The hold case launches from a clock delayed through 24 LUTs and captures on
# the clock pin, which nextpnr reports as a hold violation. nextpnr then exits
# with an error, so the log is kept only when it names the violation.
FLOW_HOLD := $(FLOW_SELFTEST)/hold_case

$(FLOW_HOLD).log: $(FLOW_HOLD).json $(FLOW_CASES)/hold_case.lpf
	nextpnr-ecp5 $(FLOW_DEVICE) --json $< --lpf $(FLOW_CASES)/hold_case.lpf --placer static --seed 1 \
	    --log $@.tmp > /dev/null 2>&1 || grep -q "Hold/min time violation for" $@.tmp
	mv $@.tmp $@

# flow_timing_fault name, command that must fail
define flow_timing_fault
	! $(2) > $(FLOW_SELFTEST)/timing_$(1).txt
	grep -q FAIL $(FLOW_SELFTEST)/timing_$(1).txt

endef

FLOW_CROSSING_CHECK = python3 flow/crossings.py --routed $(FLOW_CROSSING)_routed.json \
    --sdf $(FLOW_CROSSING).sdf --netlist $(FLOW_CROSSING).json --clocks $(FLOW_CASES)/crossing_case_clocks.tsv \
    --section "1.1 Crossing List" --reset-section "1.2 Reset Crossings"
FLOW_EXTRA_CHECK = python3 flow/crossings.py --routed $(FLOW_EXTRA)_routed.json \
    --sdf $(FLOW_EXTRA).sdf --netlist $(FLOW_EXTRA).json --clocks $(FLOW_CASES)/crossing_case_clocks.tsv \
    --section "1.1 Crossing List" --reset-section "1.2 Reset Crossings"
FLOW_CASE_FMAX = python3 flow/fmax.py $(FLOW_CROSSING).log --routed $(FLOW_CROSSING)_routed.json

# flow_floorplan_case table, expected result
define flow_floorplan_case
	FLOORPLAN=$(FLOW_CASES)/floorplan_$(1).tsv FLOORPLAN_CHECK_ONLY=1 nextpnr-ecp5 $(FLOW_DEVICE) \
	    --json $(FLOW_SELFTEST)/floorplan_case.json --pre-place flow/floorplan.py > $(FLOW_SELFTEST)/floorplan_$(1).log 2>&1; \
	    status=$$?; grep "^floorplan:" $(FLOW_SELFTEST)/floorplan_$(1).log; \
	    if [ "$(2)" = pass ]; then test $$status -eq 0; else test $$status -ne 0 && grep -q "^floorplan: FAIL" $(FLOW_SELFTEST)/floorplan_$(1).log; fi

endef

check-floorplan-selftest: $(FLOW_SELFTEST)/floorplan_case.json flow/floorplan.py
	$(call flow_floorplan_case,good,pass)
	$(call flow_floorplan_case,unmatched,fail)
	$(call flow_floorplan_case,small,fail)
	$(call flow_floorplan_case,region_good,pass)
	$(call flow_floorplan_case,region_unmatched,fail)
	$(call flow_floorplan_case,region_small,fail)
	@echo "check-floorplan-selftest: good tables pass, an unmatched group or region and a rectangle or region without room fail"

# flow_placement_fault name, message that the picture script must stop with
define flow_placement_fault
	! cmp -s $(FLOW_CASES)/placement_case.tsv $(FLOW_SELFTEST)/placement_$(1).tsv
	if python3 flow/placement_png.py $(FLOW_CASES)/placement_case.json $(FLOW_SELFTEST)/placement_$(1).png \
	    --floorplan $(FLOW_SELFTEST)/placement_$(1).tsv > $(FLOW_SELFTEST)/placement_$(1).log 2>&1; then \
	    echo "placement-png-selftest: $(1) case accepted"; exit 1; fi
	grep -q "$(2)" $(FLOW_SELFTEST)/placement_$(1).log
endef

# The region fill of the picture script on a hand-placed case, and three
# broken region tables that must stop it
placement-png-selftest: flow/placement_png.py $(FLOW_CASES)/placement_case.json $(FLOW_CASES)/placement_case.tsv
	@mkdir -p $(FLOW_SELFTEST)
	python3 flow/placement_png.py $(FLOW_CASES)/placement_case.json $(FLOW_SELFTEST)/placement_good.png \
	    --floorplan $(FLOW_CASES)/placement_case.tsv > $(FLOW_SELFTEST)/placement_good.md
	grep -qx "| left | 2-10 | 59-62 | 1 / 288 | 1 / 288 | 0 / 36 | 0.3 % |" $(FLOW_SELFTEST)/placement_good.md
	grep -qx "| top | 24-40 | 2-15 | 1 / 1768 | 0 / 1768 | 1 / 221 | 0.1 % |" $(FLOW_SELFTEST)/placement_good.md
	test $$(stat -c %s $(FLOW_SELFTEST)/placement_good.png) -lt 100000
	sed -e '/^left /s/ 10 / 130/' $(FLOW_CASES)/placement_case.tsv > $(FLOW_SELFTEST)/placement_outside.tsv
	sed -e '/^top .* clock /s/ 40 / 41/' $(FLOW_CASES)/placement_case.tsv > $(FLOW_SELFTEST)/placement_twice.tsv
	sed -e '/^left /s/ cells / cells extra /' $(FLOW_CASES)/placement_case.tsv > $(FLOW_SELFTEST)/placement_unparsed.tsv
	$(call flow_placement_fault,outside,lies outside the 127x96 grid)
	$(call flow_placement_fault,twice,region top is given two rectangles)
	$(call flow_placement_fault,unparsed,expected a block RAM group or a region row)
	@echo "placement-png-selftest: region fill of the case as placed, a region off the grid, two rectangles and an unparsed row fail"

timing-checks-selftest: $(FLOW_CROSSING).sdf $(FLOW_EXTRA).sdf $(FLOW_HOLD).log
	$(FLOW_CROSSING_CHECK) --spec $(FLOW_CASES)/crossing_case.rst --bindings $(FLOW_CASES)/crossing_case.tsv \
	    > $(FLOW_SELFTEST)/crossings_good.txt || (cat $(FLOW_SELFTEST)/crossings_good.txt; exit 1)
	python3 flow/fmax.py $(FLOW_CROSSING).log --targets $(FLOW_CASES)/crossing_case_clocks.tsv \
	    > $(FLOW_SELFTEST)/fmax_good.txt || (cat $(FLOW_SELFTEST)/fmax_good.txt; exit 1)

	sed -e '/^X1 /d' $(FLOW_CASES)/crossing_case.rst > $(FLOW_SELFTEST)/crossing_unlisted.rst
	sed -e 's/ 10 ns        10 ns/ 0.1 ns       10 ns/' $(FLOW_CASES)/crossing_case.rst > $(FLOW_SELFTEST)/crossing_bound.rst
	sed -e 's/ 10 ns        10 ns/ 10 ns        0.01 ns/' $(FLOW_CASES)/crossing_case.rst > $(FLOW_SELFTEST)/crossing_skew.rst
	sed -e 's/^X2    fast to slow/X2    slow to fast/' $(FLOW_CASES)/crossing_case.rst > $(FLOW_SELFTEST)/crossing_absent.rst
	sed -e 's/^X2 .*/X2     held            total/' $(FLOW_CASES)/crossing_case.tsv > $(FLOW_SELFTEST)/crossing_unnamed.tsv
	sed -e '/^Y1 /d' $(FLOW_CASES)/crossing_case.tsv > $(FLOW_SELFTEST)/crossing_untraced.tsv
	$(foreach file,unlisted bound skew absent,! cmp -s $(FLOW_CASES)/crossing_case.rst $(FLOW_SELFTEST)/crossing_$(file).rst;)
	$(foreach file,unnamed untraced,! cmp -s $(FLOW_CASES)/crossing_case.tsv $(FLOW_SELFTEST)/crossing_$(file).tsv;)
	$(call flow_timing_fault,unlisted,$(FLOW_CROSSING_CHECK) --spec $(FLOW_SELFTEST)/crossing_unlisted.rst --bindings $(FLOW_CASES)/crossing_case.tsv)
	$(call flow_timing_fault,bound,$(FLOW_CROSSING_CHECK) --spec $(FLOW_SELFTEST)/crossing_bound.rst --bindings $(FLOW_CASES)/crossing_case.tsv)
	$(call flow_timing_fault,skew,$(FLOW_CROSSING_CHECK) --spec $(FLOW_SELFTEST)/crossing_skew.rst --bindings $(FLOW_CASES)/crossing_case.tsv)
	grep -q "X2 (clk_fast -> clk_slow): skew .* exceeds its 0.01 ns bound" $(FLOW_SELFTEST)/timing_skew.txt
	$(call flow_timing_fault,absent,$(FLOW_CROSSING_CHECK) --spec $(FLOW_SELFTEST)/crossing_absent.rst --bindings $(FLOW_CASES)/crossing_case.tsv)
	$(call flow_timing_fault,unnamed,$(FLOW_CROSSING_CHECK) --spec $(FLOW_CASES)/crossing_case.rst --bindings $(FLOW_SELFTEST)/crossing_unnamed.tsv)
	$(call flow_timing_fault,untraced,$(FLOW_CROSSING_CHECK) --spec $(FLOW_CASES)/crossing_case.rst --bindings $(FLOW_SELFTEST)/crossing_untraced.tsv)
	grep -q "reset crossing release_sync.* <- clear_n .* binds to no row" $(FLOW_SELFTEST)/timing_untraced.txt
	sed -e '$$a X2     (base\\.)?toggle       (base\\.)?toggle_sync' $(FLOW_CASES)/crossing_case.tsv > $(FLOW_SELFTEST)/crossing_overlap.tsv
	$(call flow_timing_fault,overlap,$(FLOW_CROSSING_CHECK) --spec $(FLOW_CASES)/crossing_case.rst --bindings $(FLOW_SELFTEST)/crossing_overlap.tsv)
	grep -q "binds to rows X1, X2" $(FLOW_SELFTEST)/timing_overlap.txt
	$(call flow_timing_fault,extra,$(FLOW_EXTRA_CHECK) --spec $(FLOW_CASES)/crossing_case.rst --bindings $(FLOW_CASES)/crossing_case.tsv)
	grep -q "data crossing extra <- stray (clk_fast -> clk_slow) binds to no row" $(FLOW_SELFTEST)/timing_extra.txt
	test $$(sed -n '/FAIL/,$$p' $(FLOW_SELFTEST)/timing_extra.txt | wc -l) -eq 2

	sed -e 's/^clk_slow             50 /clk_slow             900/' $(FLOW_CASES)/crossing_case_clocks.tsv > $(FLOW_SELFTEST)/clocks_fast.tsv
	sed -e '$$a clk_missing          10        -      -               yes     -' \
	    $(FLOW_CASES)/crossing_case_clocks.tsv > $(FLOW_SELFTEST)/clocks_missing.tsv
	sed -e 's/^\(clk_slow .*\)yes/\1no /' $(FLOW_CASES)/crossing_case_clocks.tsv > $(FLOW_SELFTEST)/clocks_untimed.tsv
	! cmp -s $(FLOW_CASES)/crossing_case_clocks.tsv $(FLOW_SELFTEST)/clocks_untimed.tsv
	printf 'clk_slow  -  planted, no load claimed\n' > $(FLOW_SELFTEST)/untimed_slow.tsv
	$(call flow_timing_fault,slow,python3 flow/fmax.py $(FLOW_CROSSING).log --targets $(FLOW_SELFTEST)/clocks_fast.tsv)
	$(call flow_timing_fault,missing,python3 flow/fmax.py $(FLOW_CROSSING).log --targets $(FLOW_SELFTEST)/clocks_missing.tsv)
	$(call flow_timing_fault,no_reason,$(FLOW_CASE_FMAX) --targets $(FLOW_SELFTEST)/clocks_untimed.tsv)
	grep -q "constrained clock clk_slow is missing from the timing report and no reason is listed" $(FLOW_SELFTEST)/timing_no_reason.txt
	$(call flow_timing_fault,fabric,$(FLOW_CASE_FMAX) --targets $(FLOW_SELFTEST)/clocks_untimed.tsv --untimed $(FLOW_SELFTEST)/untimed_slow.tsv)
	grep -q "clock clk_slow drives TRELLIS_FF.CLK, which is not a listed sink" $(FLOW_SELFTEST)/timing_fabric.txt

	$(call flow_timing_fault,hold,python3 flow/fmax.py $(FLOW_HOLD).log --targets $(FLOW_CASES)/hold_case_clocks.tsv)
	grep -q "1 hold violations after routing" $(FLOW_SELFTEST)/timing_hold.txt
	grep -q "hold violated on posedge chain\[24\] -> posedge clk" $(FLOW_SELFTEST)/timing_hold.txt

	sed -e '/Routing complete/,$$ {/Max frequency for clock/d}' $(FLOW_CROSSING).log > $(FLOW_SELFTEST)/routed_no_fmax.log
	sed -e '/Routing complete/,$$ {/Max frequency for clock .clk_slow/d}' $(FLOW_CROSSING).log > $(FLOW_SELFTEST)/routed_no_slow.log
	! cmp -s $(FLOW_CROSSING).log $(FLOW_SELFTEST)/routed_no_slow.log
	$(call flow_timing_fault,no_fmax,python3 flow/fmax.py $(FLOW_SELFTEST)/routed_no_fmax.log --targets $(FLOW_CASES)/crossing_case_clocks.tsv)
	grep -q "no post-route Max frequency block" $(FLOW_SELFTEST)/timing_no_fmax.txt
	$(call flow_timing_fault,no_slow,python3 flow/fmax.py $(FLOW_SELFTEST)/routed_no_slow.log --freq 10)
	grep -q "clock clk_slow has no post-route Max frequency line" $(FLOW_SELFTEST)/timing_no_slow.txt
	@echo "timing-checks-selftest: clean case passes, 8 crossing, 4 clock-table and 3 log faults fail"

# ============================================================================
# Out-of-context timing of one unit
# ============================================================================

FLOW_SEED := $(shell cat flow/seed.txt)
FLOW_OOC  := $(FLOW_BUILD)/ooc/$(UNIT)

ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || (echo "usage: make ooc UNIT=<module> FREQ=<MHz>"; exit 1)
	@mkdir -p $(FLOW_OOC)
	python3 flow/sources.py --list fpga/cells/cells_fpga.f \
	    --scan rtl --scan fpga --exclude rtl/cells --exclude fpga/cells \
	    --sources $(FLOW_OOC)/sources.f --stamp $(FLOW_OOC)/sources.stamp
	FLOW_TOP=$(UNIT) FLOW_OUTPUT=$(FLOW_OOC)/$(UNIT) FLOW_SOURCES=$(FLOW_OOC)/sources.f \
	    yosys -q -l $(FLOW_OOC)/synth.log -c flow/synth.tcl > /dev/null
	python3 flow/utilization.py $(FLOW_OOC)/$(UNIT).stat --top $(UNIT) --out-of-context > $(FLOW_OOC)/utilization.txt
	timeout 1h nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_OOC)/$(UNIT).json --out-of-context \
	    --placer static --freq $(FREQ) --seed $(FLOW_SEED) \
	    --report $(FLOW_OOC)/report.json --log $(FLOW_OOC)/pnr.log > /dev/null 2>&1; \
	    echo $$? > $(FLOW_OOC)/pnr.rc
	python3 flow/fmax.py $(FLOW_OOC)/pnr.log --freq $(FREQ) \
	    --title "$(UNIT) out of context at $(FREQ) MHz, seed $(FLOW_SEED)" > $(FLOW_OOC)/fmax.txt; \
	    status=$$?; cat $(FLOW_OOC)/utilization.txt $(FLOW_OOC)/fmax.txt > $(FLOW_OOC)/excerpt.txt; \
	    cat $(FLOW_OOC)/excerpt.txt; echo "excerpt: $(FLOW_OOC)/excerpt.txt"; \
	    test $$status -eq 0 -a "$$(cat $(FLOW_OOC)/pnr.rc)" -eq 0

# ============================================================================
# Place and route, four seeds
# ============================================================================

FLOW_PNR         := $(FLOW_BUILD)/pnr
FLOW_OTHER_SEEDS := $(wordlist 1,3,$(filter-out $(FLOW_SEED),2 3 4 5))
FLOW_SEEDS       := $(FLOW_SEED) $(FLOW_OTHER_SEEDS)
FLOW_ROUTED      := $(FLOW_PNR)/seed$(FLOW_SEED)

# A seed that fails still leaves its log and exit status, so that all four
# are reported side by side. A seed that reaches the time limit, derived in
# the Implementation Flow document, section 6, is stopped with exit status
# 124, and the report then fails the stage. The block RAMs of flow/floorplan.tsv are placed by the
# hook before the placer starts. Placement and routing stay in one run,
# because nextpnr-ecp5 0.11 fails an assertion when it packs its own placed
# netlist again for a separate route.
FLOW_PNR_OPTIONS := --placer static --router router1 --threads 2
FLOW_PNR_LIMIT   := 13000

$(FLOW_PNR)/seed%/exit.txt: $(FLOW_NETLIST) $(FLOW_LPF) flow/floorplan.py flow/floorplan.tsv
	@mkdir -p $(@D)
	start=$$(date +%s); \
	FLOORPLAN=flow/floorplan.tsv timeout $(FLOW_PNR_LIMIT) nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_NETLIST) $(addprefix --lpf ,$(FLOW_LPF)) \
	    --pre-place flow/floorplan.py $(FLOW_PNR_OPTIONS) --seed $* --report $(@D)/report.json --detailed-timing-report \
	    --write $(@D)/routed.json --sdf $(@D)/routed.sdf --textcfg $(@D)/$(FLOW_TOP).config \
	    --log $(@D)/pnr.log > /dev/null 2>&1; \
	echo $$? > $@.tmp; echo $$(( $$(date +%s) - start )) > $(@D)/wall.txt
	mv $@.tmp $@

pnr: $(FLOW_NETLIST)
	$(MAKE) -j4 $(foreach seed,$(FLOW_SEEDS),$(FLOW_PNR)/seed$(seed)/exit.txt)
	status=0; \
	python3 flow/pnr_report.py --folder $(FLOW_PNR) --committed $(FLOW_SEED) --seeds $(FLOW_SEEDS) \
	    --targets flow/clocks.tsv --untimed flow/untimed_clocks.tsv > $(FLOW_PNR)/seeds.md || status=1; \
	python3 flow/fmax.py $(FLOW_ROUTED)/pnr.log --targets flow/clocks.tsv --untimed flow/untimed_clocks.tsv \
	    --routed $(FLOW_ROUTED)/routed.json --title "Committed seed $(FLOW_SEED)" > $(FLOW_PNR)/fmax.txt || status=1; \
	python3 flow/crossings.py --routed $(FLOW_ROUTED)/routed.json --sdf $(FLOW_ROUTED)/routed.sdf \
	    --netlist $(FLOW_NETLIST) --clocks flow/clocks.tsv --spec doc/clocks_resets.rst \
	    --bindings flow/crossings.tsv > $(FLOW_PNR)/crossings.txt || status=1; \
	python3 flow/check_io_registers.py $(FLOW_ROUTED)/routed.json --table flow/io_registers.tsv \
	    > $(FLOW_PNR)/io_registers.txt || status=1; \
	python3 flow/check_pll_phase.py $(FLOW_ROUTED)/routed.json --top $(FLOW_TOP) --names $(FLOW_NETLIST) \
	    > $(FLOW_PNR)/pll_phase.txt || status=1; \
	for seed in $(FLOW_SEEDS); do \
	    echo "Seed $$seed"; \
	    python3 flow/check_globals.py $(FLOW_PNR)/seed$$seed/routed.json $(FLOW_PNR)/seed$$seed/pnr.log || status=1; \
	done > $(FLOW_PNR)/globals.txt; \
	python3 flow/placement_png.py $(FLOW_ROUTED)/routed.json $(FLOW_PNR)/placement.png \
	    > $(FLOW_PNR)/placement.md || status=1; \
	python3 flow/limiting_paths.py --folder $(FLOW_PNR) --seeds $(FLOW_SEEDS) > $(FLOW_PNR)/paths.md || status=1; \
	python3 flow/io_group_delays.py $(FLOW_ROUTED)/routed.sdf > $(FLOW_PNR)/io_groups.md || status=1; \
	ecppack --compress $(FLOW_ROUTED)/$(FLOW_TOP).config $(FLOW_BUILD)/$(FLOW_TOP).bit || status=1; \
	cat $(FLOW_PNR)/seeds.md $(FLOW_PNR)/paths.md $(FLOW_PNR)/fmax.txt $(FLOW_PNR)/crossings.txt \
	    $(FLOW_PNR)/io_registers.txt $(FLOW_PNR)/io_groups.md $(FLOW_PNR)/pll_phase.txt $(FLOW_PNR)/globals.txt; \
	exit $$status

# The report of the crossing case, routed as three seeds, must pass with the
# two that finish and fail once the third is stopped by a limit of 1 s
FLOW_LIMIT_CASE := $(FLOW_SELFTEST)/pnr_limit

pnr-limit-selftest: $(FLOW_CROSSING).sdf
	@mkdir -p $(FLOW_LIMIT_CASE)/seed1 $(FLOW_LIMIT_CASE)/seed2 $(FLOW_LIMIT_CASE)/seed3
	for seed in 1 2; do \
	    cp $(FLOW_CROSSING).log $(FLOW_LIMIT_CASE)/seed$$seed/pnr.log; \
	    cp $(FLOW_CROSSING)_routed.json $(FLOW_LIMIT_CASE)/seed$$seed/routed.json; \
	    echo 0 > $(FLOW_LIMIT_CASE)/seed$$seed/exit.txt; \
	done
	timeout 1 nextpnr-ecp5 $(FLOW_DEVICE) --json $(FLOW_CROSSING).json --out-of-context --placer static --freq 100 \
	    --seed 3 --log $(FLOW_LIMIT_CASE)/seed3/pnr.log > /dev/null 2>&1; echo $$? > $(FLOW_LIMIT_CASE)/seed3/exit.txt
	test "$$(cat $(FLOW_LIMIT_CASE)/seed3/exit.txt)" = 124
	printf '# Clock  Sinks  Reason\n' > $(FLOW_LIMIT_CASE)/untimed.tsv
	python3 flow/pnr_report.py --folder $(FLOW_LIMIT_CASE) --committed 1 --seeds 1 2 \
	    --targets $(FLOW_CASES)/crossing_case_clocks.tsv --untimed $(FLOW_LIMIT_CASE)/untimed.tsv \
	    > $(FLOW_LIMIT_CASE)/finished.md || (tail -3 $(FLOW_LIMIT_CASE)/finished.md; exit 1)
	! python3 flow/pnr_report.py --folder $(FLOW_LIMIT_CASE) --committed 1 --seeds 1 2 3 \
	    --targets $(FLOW_CASES)/crossing_case_clocks.tsv --untimed $(FLOW_LIMIT_CASE)/untimed.tsv \
	    > $(FLOW_LIMIT_CASE)/stopped.md
	grep -q "^pnr: FAIL, seed 3 stopped with exit status 124" $(FLOW_LIMIT_CASE)/stopped.md
	@echo "pnr-limit-selftest: finished seeds pass, a seed stopped by the time limit fails the stage"

# ============================================================================
# Gate-level smoke
# ============================================================================

# The flattened netlist replaces the whole design under the top-level
# testbench, which runs its netlist group of cases on it. Verilator builds it
# with the Yosys LUT, flop, carry and LUT RAM models and the models of
# flow/sim, which also cover DP16KD. The wrapper of the Yosys models is left
# out because it declares DP16KD as a blackbox. Icarus took over an hour to
# compile the same netlist, so it runs only the four-state case
# (netlist-sim-x).
FLOW_NETSIM      := $(FLOW_BUILD)/netlist
FLOW_NETSIM_JOBS ?= 6
FLOW_YOSYS_ECP5   = $(shell yosys-config --datdir)/ecp5
FLOW_NETSIM_TB    = $(sort $(wildcard tb/models/*.sv)) tb/tb_top.sv

# The pad buffer of the Yosys models turns its enable into a level that
# compares with z, which Verilator cannot take as a tristate, so it is
# replaced by the one in flow/sim.
$(FLOW_NETSIM)/netlist.f: $(FLOW_NETLIST) flow/sim/ecp5_primitives.v
	@mkdir -p $(FLOW_NETSIM)
	sed '/^module TRELLIS_IO(/,/^endmodule/d' $(FLOW_YOSYS_ECP5)/common_sim.vh > $(FLOW_NETSIM)/common_sim.vh
	! grep -q "module TRELLIS_IO" $(FLOW_NETSIM)/common_sim.vh
	printf '%s\n' +incdir+$(FLOW_YOSYS_ECP5) $(FLOW_NETSIM)/common_sim.vh $(FLOW_YOSYS_ECP5)/ccu2c_sim.vh \
	    flow/sim/ecp5_primitives.v $(FLOW_BUILD)/$(FLOW_TOP).v > $@

$(FLOW_NETSIM)/Vtb_top: $(FLOW_NETSIM)/netlist.f $(FLOW_NETSIM_TB)
	start=$$(date +%s); \
	verilator --binary --timing --no-sched-zero-delay --timescale 1ps/1ps -Itb --x-assign unique --x-initial unique \
	    -Wno-fatal -Wno-lint -Wno-style -f $< $(FLOW_NETSIM_TB) --top-module tb_top \
	    --Mdir $(FLOW_NETSIM)/obj -o ../Vtb_top -j $(FLOW_NETSIM_JOBS) > $(FLOW_NETSIM)/build.log 2>&1 \
	    || { tail -40 $(FLOW_NETSIM)/build.log; exit 1; }; \
	echo "netlist build took $$(( $$(date +%s) - start )) s" | tee $(FLOW_NETSIM)/build.time

# The planted pixel and skew cases must fail on the netlist as well, so that a
# build whose checks see nothing cannot pass.
netlist-sim: $(FLOW_NETSIM)/Vtb_top
	python3 tb/run_cases.py --build $(BUILD) --group netlist --sim "$< +verilator+seed+1" \
	    --out $(FLOW_NETSIM)/smoke --jobs 2
	python3 tb/run_cases.py --build $(BUILD) --group planted --sim "$< +verilator+seed+1" \
	    --out $(FLOW_NETSIM)/planted --jobs 2 --expect-fail --pattern ", model "

# The four-state case in Icarus, for an output driven with an undefined value
netlist-sim-x: $(FLOW_NETSIM)/netlist.f
	iverilog -g2012 -s tb_top -Itb -c $< $(FLOW_NETSIM_TB) -o $(FLOW_NETSIM)/tb_top.vvp \
	    > $(FLOW_NETSIM)/icarus_build.log 2>&1 || (tail -40 $(FLOW_NETSIM)/icarus_build.log; exit 1)
	python3 tb/run_cases.py --build $(BUILD) --group x --sim "vvp -n $(FLOW_NETSIM)/tb_top.vvp" \
	    --out $(FLOW_NETSIM)/x --jobs 1

# The primitive models are checked on their own. A model whose CLKOP divider
# is swapped for the CLKOS one must fail, and so must a block RAM model that
# reads its contents with the wrong word stride.
primitives-test:
	@mkdir -p $(FLOW_NETSIM)
	iverilog -g2012 -o $(FLOW_NETSIM)/primitives.vvp flow/sim/ecp5_primitives.v $(FLOW_CASES)/primitives_tb.sv
	vvp -n $(FLOW_NETSIM)/primitives.vvp > $(FLOW_NETSIM)/primitives.log
	grep -q "^PASS" $(FLOW_NETSIM)/primitives.log || (cat $(FLOW_NETSIM)/primitives.log; exit 1)
	sed -e 's/CLKOP_DIV \/ 2.0/CLKOS_DIV \/ 2.0/' flow/sim/ecp5_primitives.v > $(FLOW_NETSIM)/planted_primitives.v
	! cmp -s flow/sim/ecp5_primitives.v $(FLOW_NETSIM)/planted_primitives.v
	iverilog -g2012 -o $(FLOW_NETSIM)/planted.vvp $(FLOW_NETSIM)/planted_primitives.v $(FLOW_CASES)/primitives_tb.sv
	vvp -n $(FLOW_NETSIM)/planted.vvp > $(FLOW_NETSIM)/planted.log
	grep -q "^FAIL CLKOP" $(FLOW_NETSIM)/planted.log
	sed -e 's/(word % 16) \* 20/(word % 16) * 18/' flow/sim/ecp5_primitives.v > $(FLOW_NETSIM)/planted_ram.v
	! cmp -s flow/sim/ecp5_primitives.v $(FLOW_NETSIM)/planted_ram.v
	iverilog -g2012 -o $(FLOW_NETSIM)/planted_ram.vvp $(FLOW_NETSIM)/planted_ram.v $(FLOW_CASES)/primitives_tb.sv
	vvp -n $(FLOW_NETSIM)/planted_ram.vvp > $(FLOW_NETSIM)/planted_ram.log
	grep -q "^FAIL DP16KD initial word" $(FLOW_NETSIM)/planted_ram.log
	@echo "primitives-test: models pass, planted divider and block RAM faults caught"

# ============================================================================
# Planted bugs
# ============================================================================

# The table is drawn once and committed before it is run. Later draws append.
mutants: $(FLOW_NETLIST)
	python3 flow/mutate.py run --netlist $(FLOW_NETLIST) --work $(FLOW_BUILD)/mutants \
	    --jobs 8 --timeout 600 > $(FLOW_BUILD)/mutants.txt; \
	    status=$$?; cat $(FLOW_BUILD)/mutants.txt; exit $$status

mutants-draw:
	@test -n "$(SEED)" || (echo "usage: make mutants-draw SEED=<n> [RTL=<n>] [CONSTRAINTS=<n>]"; exit 1)
	python3 flow/mutate.py draw --seed $(SEED) --rtl $(or $(RTL),2) --constraints $(or $(CONSTRAINTS),1)

flow-force:

RELEASE_TARGETS += pnr netlist-sim netlist-sim-x
TEST_TARGETS += synth pack check-clocks check-ports check-lpf check-sync check-io-registers
TEST_TARGETS += check-clocks-selftest check-ports-selftest check-lpf-selftest check-sync-selftest
TEST_TARGETS += timing-checks-selftest primitives-test check-io-registers-selftest mutants
TEST_TARGETS += check-floorplan check-floorplan-selftest placement-png-selftest check-pll-phase check-pll-phase-selftest
TEST_TARGETS += check-resets check-resets-selftest check-logic-depth check-logic-depth-selftest pnr-limit-selftest
TEST_TARGETS += global-networks-selftest
