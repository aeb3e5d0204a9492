# ============================================================================
# host.mk
# Host shell and control unit tests
# ============================================================================

HOST_BUILD := $(BUILD)/host
HOST_RTL   := $(wildcard fpga/host/*.sv)
CTRL_RTL   := rtl/ctrl/ctrl_regs.sv rtl/ctrl/line_sequencer.sv
HOST_TB    := tb/unit/host

HOST_FIFO_SOURCES   := $(HOST_TB)/tb_dual_clock_fifo.sv fpga/host/dual_clock_fifo.sv rtl/frontend/reset_synchronizer.sv
HOST_PARSER_SOURCES := $(HOST_TB)/tb_packet_parser.sv fpga/host/packet_parser.sv fpga/host/host_fifo.sv
HOST_REGS_SOURCES   := $(HOST_TB)/tb_ctrl_regs.sv rtl/ctrl/ctrl_regs.sv fpga/cells/clock_divider.sv
HOST_SEQ_SOURCES    := $(HOST_TB)/tb_line_sequencer.sv rtl/ctrl/line_sequencer.sv
HOST_PACKER_SOURCES := $(HOST_TB)/tb_line_packer.sv fpga/host/line_packer.sv
HOST_PIN_SOURCES    := fpga/usb_pins.sv fpga/cells/sim/io_reg_in.sv fpga/cells/sim/io_reg_out.sv \
                       fpga/cells/sim/io_reg_bidir.sv
HOST_LINK_SOURCES   := $(HOST_TB)/tb_host_link.sv $(HOST_TB)/usb_bridge_model.sv $(HOST_RTL) rtl/frontend/fe_sync.sv rtl/frontend/reset_synchronizer.sv \
                       $(HOST_PIN_SOURCES) rtl/ctrl/ctrl_regs.sv fpga/cells/clock_divider.sv

.PHONY: host-test host-lint host-fifo host-parser host-regs host-seq host-packer host-link host-planted

host-test: host-lint host-fifo host-parser host-regs host-seq host-packer host-link host-planted
	@echo "host-test: passed"

# ============================================================================
# Lint
# ============================================================================

host-lint:
	@mkdir -p $(HOST_BUILD)
	verilator --lint-only -Wall --top-module host_shell $(HOST_RTL) rtl/frontend/fe_sync.sv rtl/frontend/reset_synchronizer.sv
	verilator --lint-only -Wall --top-module ctrl_regs rtl/ctrl/ctrl_regs.sv
	verilator --lint-only -Wall --top-module line_sequencer rtl/ctrl/line_sequencer.sv
	iverilog -g2012 -o $(HOST_BUILD)/host_shell.vvp -s host_shell $(HOST_RTL) rtl/frontend/fe_sync.sv rtl/frontend/reset_synchronizer.sv 2> $(HOST_BUILD)/iverilog.log \
	    || (cat $(HOST_BUILD)/iverilog.log; exit 1)
	iverilog -g2012 -o $(HOST_BUILD)/ctrl.vvp -s ctrl_regs -s line_sequencer $(CTRL_RTL) 2>> $(HOST_BUILD)/iverilog.log \
	    || (cat $(HOST_BUILD)/iverilog.log; exit 1)

# ============================================================================
# Unit tests
# ============================================================================

# host_run name, top, sources, plusargs: build, run and demand the PASS line
define host_run
	@mkdir -p $(HOST_BUILD)
	iverilog -g2012 -o $(HOST_BUILD)/$(1).vvp -s $(2) $(3) 2> $(HOST_BUILD)/$(1).build.log \
	    || (cat $(HOST_BUILD)/$(1).build.log; exit 1)
	vvp -n $(HOST_BUILD)/$(1).vvp $(4) > $(HOST_BUILD)/$(1).log 2>&1 || (cat $(HOST_BUILD)/$(1).log; exit 1)
endef

# Plain and registered full flag, as instantiated, then a second reset of
# each side before the first echo has fallen at the command FIFO clocks
# (16.667 ns write, 7.5 ns read) and the trace FIFO clocks (20 ns, 7.5 ns)
host-fifo:
	$(call host_run,fifo,tb_dual_clock_fifo,$(HOST_FIFO_SOURCES),)
	@grep "^tb_dual_clock_fifo: PASS" $(HOST_BUILD)/fifo.log || (cat $(HOST_BUILD)/fifo.log; exit 1)
	$(call host_run,fifo_full_register,tb_dual_clock_fifo,-Ptb_dual_clock_fifo.FULL_REGISTER=1 $(HOST_FIFO_SOURCES),)
	@grep "^tb_dual_clock_fifo: PASS" $(HOST_BUILD)/fifo_full_register.log || (cat $(HOST_BUILD)/fifo_full_register.log; exit 1)
	$(call host_run,fifo_double_command,tb_dual_clock_fifo,$(HOST_FIFO_SOURCES),+write_period=16667 +read_period=7500)
	@grep "^tb_dual_clock_fifo: PASS" $(HOST_BUILD)/fifo_double_command.log || (cat $(HOST_BUILD)/fifo_double_command.log; exit 1)
	$(call host_run,fifo_double_trace,tb_dual_clock_fifo,-Ptb_dual_clock_fifo.FULL_REGISTER=1 $(HOST_FIFO_SOURCES),+write_period=20000 +read_period=7500)
	@grep "^tb_dual_clock_fifo: PASS" $(HOST_BUILD)/fifo_double_trace.log || (cat $(HOST_BUILD)/fifo_double_trace.log; exit 1)
	$(call host_run,fifo_double_command_full_register,tb_dual_clock_fifo,-Ptb_dual_clock_fifo.FULL_REGISTER=1 $(HOST_FIFO_SOURCES),+write_period=16667 +read_period=7500)
	@grep "^tb_dual_clock_fifo: PASS" $(HOST_BUILD)/fifo_double_command_full_register.log || (cat $(HOST_BUILD)/fifo_double_command_full_register.log; exit 1)

host-parser:
	$(call host_run,parser,tb_packet_parser,$(HOST_PARSER_SOURCES),)
	@grep "^tb_packet_parser: PASS" $(HOST_BUILD)/parser.log || (cat $(HOST_BUILD)/parser.log; exit 1)

host-regs:
	$(call host_run,regs,tb_ctrl_regs,$(HOST_REGS_SOURCES),)
	@grep "^tb_ctrl_regs: PASS" $(HOST_BUILD)/regs.log || (cat $(HOST_BUILD)/regs.log; exit 1)

host-seq:
	$(call host_run,seq,tb_line_sequencer,$(HOST_SEQ_SOURCES),)
	@grep "^tb_line_sequencer: PASS" $(HOST_BUILD)/seq.log || (cat $(HOST_BUILD)/seq.log; exit 1)

# Short, long and cut lines, which the subsystem never sends
host-packer:
	$(call host_run,packer,tb_line_packer,$(HOST_PACKER_SOURCES),)
	@grep "^tb_line_packer: PASS" $(HOST_BUILD)/packer.log || (cat $(HOST_BUILD)/packer.log; exit 1)

# The link test needs queues that Icarus cannot index, so it runs in Verilator
$(HOST_BUILD)/link/tb_host_link: $(HOST_LINK_SOURCES)
	@mkdir -p $(HOST_BUILD)
	verilator --binary --timing -Wno-lint -Wno-style -Wno-INITIALDLY --top-module tb_host_link \
	    -Mdir $(HOST_BUILD)/link -o tb_host_link $(HOST_LINK_SOURCES) > $(HOST_BUILD)/link.build.log 2>&1 \
	    || (cat $(HOST_BUILD)/link.build.log; exit 1)

host-link: $(HOST_BUILD)/link/tb_host_link
	$< > $(HOST_BUILD)/link.log 2>&1 || (cat $(HOST_BUILD)/link.log; exit 1)
	@grep "^tb_host_link: PASS" $(HOST_BUILD)/link.log || (cat $(HOST_BUILD)/link.log; exit 1)

# ============================================================================
# Planted faults
# ============================================================================

# Each checker must fail on its planted input: a word lost inside the FIFO
# path, a bit flipped in a register payload and in an SDRAM payload, an
# out-of-range profile word offered where an in-range one is expected, a frame
# one line longer than expected, a flipped expected packer word, a bit flipped
# in a pixel, and a bridge whose
# usb_txe_n stays high for only two edges, which lets an upstream word
# overtake a refused one.
host-planted: $(HOST_BUILD)/link/tb_host_link
	$(call host_run,fifo_planted,tb_dual_clock_fifo,$(HOST_FIFO_SOURCES),+plant=1)
	grep -q "^tb_dual_clock_fifo: FAIL" $(HOST_BUILD)/fifo_planted.log
	grep -q "ERROR read" $(HOST_BUILD)/fifo_planted.log
	$(call host_run,parser_planted,tb_packet_parser,$(HOST_PARSER_SOURCES),+plant=1)
	grep -q "^tb_packet_parser: FAIL" $(HOST_BUILD)/parser_planted.log
	grep -q "ERROR write and read" $(HOST_BUILD)/parser_planted.log
	$(call host_run,parser_planted_sdram,tb_packet_parser,$(HOST_PARSER_SOURCES),+plant=2)
	grep -q "^tb_packet_parser: FAIL" $(HOST_BUILD)/parser_planted_sdram.log
	grep -q "ERROR sdram write and read" $(HOST_BUILD)/parser_planted_sdram.log
	$(call host_run,regs_planted,tb_ctrl_regs,$(HOST_REGS_SOURCES),+plant=1)
	grep -q "^tb_ctrl_regs: FAIL" $(HOST_BUILD)/regs_planted.log
	grep -q "ERROR PROFILE 48" $(HOST_BUILD)/regs_planted.log
	$(call host_run,seq_planted,tb_line_sequencer,$(HOST_SEQ_SOURCES),+plant=1)
	grep -q "^tb_line_sequencer: FAIL" $(HOST_BUILD)/seq_planted.log
	grep -q "ERROR frame starts" $(HOST_BUILD)/seq_planted.log
	$(call host_run,packer_planted,tb_line_packer,$(HOST_PACKER_SOURCES),+plant=1)
	grep -q "^tb_line_packer: FAIL" $(HOST_BUILD)/packer_planted.log
	grep -q "ERROR whole line word 3" $(HOST_BUILD)/packer_planted.log
	$(HOST_BUILD)/link/tb_host_link +plant=1 > $(HOST_BUILD)/link_planted.log 2>&1 \
	    || (cat $(HOST_BUILD)/link_planted.log; exit 1)
	grep -q "^tb_host_link: FAIL" $(HOST_BUILD)/link_planted.log
	grep -q "ERROR line 2" $(HOST_BUILD)/link_planted.log
	! $(HOST_BUILD)/link/tb_host_link +tx_stall_min=2 > $(HOST_BUILD)/link_short_stall.log 2>&1
	grep -q "taken while refused word" $(HOST_BUILD)/link_short_stall.log
	@echo "host-planted: every checker failed on its planted input"

TEST_TARGETS += host-test

# ============================================================================
# Subsystem and top level
# ============================================================================

# Every unit under rtl/, with the ASIC cells for the subsystem and the
# prototype cells with their I/O models for the top level
HOST_UNITS := $(shell find rtl -name '*_pkg.sv' | sort) \
              $(shell find rtl -name '*.sv' -not -name '*_pkg.sv' -not -path 'rtl/cells/*' | sort)

.PHONY: top-lint

top-lint:
	verilator --lint-only -Wall --top-module mvbf_subsystem $(shell cat rtl/cells/cells_asic.f) $(HOST_UNITS)
	verilator --lint-only -Wall --top-module mvbf_top $(shell cat fpga/cells/cells_sim.f) $(HOST_UNITS) \
	    $(HOST_RTL) $(wildcard fpga/sdram/*.sv) fpga/usb_pins.sv fpga/pll_phase_stepper.sv fpga/mvbf_top.sv

TEST_TARGETS += top-lint
