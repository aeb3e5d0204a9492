# ============================================================================
# tb.mk
# Top-level testbench: lint, simulation cases, coverage
# ============================================================================

TB_BUILD    := $(BUILD)/tb
TB_TOP_FILE := fpga/mvbf_top.sv
TB_CELLS    := fpga/cells/cells_sim.f
TB_MODELS   := $(sort $(wildcard tb/models/*.sv))
TB_HEADERS  := $(wildcard tb/*.svh tb/cases/*.svh)
TB_SOURCES  := $(TB_MODELS) tb/tb_top.sv
TB_JOBS     ?= $(shell nproc)
TB_SEED     ?= 1

TB_VERILATOR := verilator --timing --no-sched-zero-delay --timescale 1ps/1ps -Itb -DTB_FORCE_RESETS \
                --x-assign unique --x-initial unique
# The SDRAM model flags with $error, and the case counts its flags and ends
# with a result line, so the first flag must not stop the run.
TB_SIM_ARGS  := +verilator+seed+$(TB_SEED) +verilator+error+limit+1000000

.PHONY: tb-model-check tb-lint tb-build tb-smoke tb-full tb-planted tb-planted-sdram tb-planted-trace \
        tb-planted-phase tb-release tb-x tb-x-full tb-coverage tb-force

TEST_TARGETS    += tb-model-check tb-lint tb-smoke tb-planted tb-planted-sdram tb-planted-trace tb-planted-phase tb-x
RELEASE_TARGETS += tb-full tb-release tb-x-full tb-coverage

# ============================================================================
# Design file list
# ============================================================================

# The stamp holds a hash of every design source, so the simulators rebuild
# when a file changes in content and not when only its date does.
$(TB_BUILD)/design.f: tb-force
	@mkdir -p $(TB_BUILD)
	python3 tb/sim_sources.py --cells $(TB_CELLS) --top $(TB_TOP_FILE) \
	    --out $@ --incdirs $(TB_BUILD)/incdirs.f --stamp $(TB_BUILD)/design.stamp

# The empty recipe makes make read the stamp's date again after the list is
# written. Without it the simulators were rebuilt only on the second run after
# a design change.
$(TB_BUILD)/design.stamp: $(TB_BUILD)/design.f
	@:

# ============================================================================
# ADC model self-check
# ============================================================================

# The model runs into a deserializer of its own in both simulators, and a
# planted one-sample skew must be caught.
tb-model-check:
	@mkdir -p $(TB_BUILD)/check
	$(TB_VERILATOR) --binary -Wall tb/lint_waivers.vlt tb/models/fe_adc_model.sv \
	    tb/check/adc_model_check.sv --top-module adc_model_check \
	    --Mdir $(TB_BUILD)/check/obj -o adc_model_check -j 4 > $(TB_BUILD)/check/build.log 2>&1 \
	    || (cat $(TB_BUILD)/check/build.log; exit 1)
	$(TB_BUILD)/check/obj/adc_model_check > $(TB_BUILD)/check/verilator.log
	grep -q "CHECK RESULT: PASS" $(TB_BUILD)/check/verilator.log || (cat $(TB_BUILD)/check/verilator.log; exit 1)
	$(TB_BUILD)/check/obj/adc_model_check +plant=skew > $(TB_BUILD)/check/planted.log
	grep -q "ERROR lane 5 sample" $(TB_BUILD)/check/planted.log
	grep -q "CHECK RESULT: FAIL" $(TB_BUILD)/check/planted.log
	iverilog -g2012 -o $(TB_BUILD)/check/adc_model_check.vvp tb/models/fe_adc_model.sv tb/check/adc_model_check.sv
	vvp -n $(TB_BUILD)/check/adc_model_check.vvp > $(TB_BUILD)/check/icarus.log
	grep -q "CHECK RESULT: PASS" $(TB_BUILD)/check/icarus.log || (cat $(TB_BUILD)/check/icarus.log; exit 1)
	@echo "tb-model-check: ADC model passed in Verilator and Icarus, planted skew caught"

# ============================================================================
# Lint
# ============================================================================

tb-lint: $(TB_BUILD)/design.f
	$(TB_VERILATOR) --lint-only -Wall tb/lint_waivers.vlt $(TB_MODELS) tb/check/adc_model_check.sv \
	    --top-module adc_model_check
	$(TB_VERILATOR) --lint-only -Wall tb/lint_waivers.vlt -DTB_PROBES -f $(TB_BUILD)/incdirs.f \
	    -f $(TB_BUILD)/design.f tb/tb_probes.sv $(TB_SOURCES) --top-module tb_top
	@echo "tb-lint: testbench and top level lint clean"

# ============================================================================
# Verilator build and cases
# ============================================================================

TB_BINARY := $(TB_BUILD)/verilator/Vtb_top

$(TB_BINARY): $(TB_BUILD)/design.stamp $(TB_SOURCES) $(TB_HEADERS) tb/tb_probes.sv
	@mkdir -p $(TB_BUILD)/verilator
	$(TB_VERILATOR) --binary -Wno-fatal -Wno-lint -Wno-style -DTB_PROBES -f $(TB_BUILD)/incdirs.f \
	    -f $(TB_BUILD)/design.f tb/tb_probes.sv $(TB_SOURCES) --top-module tb_top \
	    --Mdir $(TB_BUILD)/verilator/obj -o ../Vtb_top -j $(TB_JOBS) \
	    > $(TB_BUILD)/verilator/build.log 2>&1 || (tail -40 $(TB_BUILD)/verilator/build.log; exit 1)

tb-build: $(TB_BINARY)

tb-smoke: $(TB_BINARY)
	python3 tb/run_cases.py --build $(BUILD) --group smoke --sim "$(TB_BINARY) $(TB_SIM_ARGS)" \
	    --out $(TB_BUILD)/smoke --jobs $(TB_JOBS) --seed $(TB_SEED)

# The full-length line-rate cases are written by the model at build time,
# once with AXIAL 0 and once with AXIAL 1
TB_LINE_RATE_CASE  := $(TB_BUILD)/cases/line_rate_full
TB_LINE_RATE_AXIAL := $(TB_BUILD)/cases/line_rate_axial

$(TB_LINE_RATE_CASE)/pixels.hex: tb/gen_line_rate_case.py model-build
	python3 tb/gen_line_rate_case.py --out $(TB_LINE_RATE_CASE) --model $(BUILD)/model/mvbf_model

$(TB_LINE_RATE_AXIAL)/pixels.hex: tb/gen_line_rate_case.py model-build
	python3 tb/gen_line_rate_case.py --out $(TB_LINE_RATE_AXIAL) --model $(BUILD)/model/mvbf_model --axial 1

tb-full: $(TB_BINARY) $(TB_LINE_RATE_CASE)/pixels.hex $(TB_LINE_RATE_AXIAL)/pixels.hex
	python3 tb/run_cases.py --build $(BUILD) --group full --sim "$(TB_BINARY) $(TB_SIM_ARGS)" \
	    --out $(TB_BUILD)/full --jobs $(TB_JOBS) --seed $(TB_SEED)

# A flipped expected pixel and a one-sample skew on one lane must both fail
tb-planted: $(TB_BINARY)
	python3 tb/run_cases.py --build $(BUILD) --group planted --sim "$(TB_BINARY) $(TB_SIM_ARGS)" \
	    --out $(TB_BUILD)/planted --jobs $(TB_JOBS) --expect-fail --pattern ", model "

# ============================================================================
# Planted SDRAM controller faults
# ============================================================================

# The controller is copied with a READ or WRITE one cycle after ACTIVE, or
# with the read capture one cycle late, and the top level is built against
# each copy. The SDRAM model must flag the first and the data checks the
# second. The script fails if its edit does not apply.
TB_PLANTED_SDRAM := $(TB_BUILD)/planted_sdram
TB_SDRAM_CTRL    := fpga/sdram/sdram_ctrl.sv

$(TB_PLANTED_SDRAM)/%/sdram_ctrl.sv: $(TB_SDRAM_CTRL) tb/plant_sdram_ctrl.py
	@mkdir -p $(dir $@)
	python3 tb/plant_sdram_ctrl.py --fault $* $< $@

$(TB_PLANTED_SDRAM)/%/Vtb_top: $(TB_PLANTED_SDRAM)/%/sdram_ctrl.sv $(TB_BUILD)/design.stamp $(TB_SOURCES) \
                               $(TB_HEADERS) tb/tb_probes.sv
	sed 's#^$(TB_SDRAM_CTRL)$$#$(TB_PLANTED_SDRAM)/$*/sdram_ctrl.sv#' $(TB_BUILD)/design.f > $(TB_PLANTED_SDRAM)/$*/design.f
	grep -q "^$(TB_PLANTED_SDRAM)/$*/sdram_ctrl.sv$$" $(TB_PLANTED_SDRAM)/$*/design.f
	$(TB_VERILATOR) --binary -Wno-fatal -Wno-lint -Wno-style -DTB_PROBES -f $(TB_BUILD)/incdirs.f \
	    -f $(TB_PLANTED_SDRAM)/$*/design.f tb/tb_probes.sv $(TB_SOURCES) --top-module tb_top \
	    --Mdir $(TB_PLANTED_SDRAM)/$*/obj -o ../Vtb_top -j $(TB_JOBS) \
	    > $(TB_PLANTED_SDRAM)/$*/build.log 2>&1 || (tail -40 $(TB_PLANTED_SDRAM)/$*/build.log; exit 1)

tb-planted-sdram: $(TB_PLANTED_SDRAM)/trcd/Vtb_top $(TB_PLANTED_SDRAM)/cl/Vtb_top
	python3 tb/run_cases.py --build $(BUILD) --group planted-sdram --sim "$(TB_PLANTED_SDRAM)/trcd/Vtb_top $(TB_SIM_ARGS)" \
	    --out $(TB_PLANTED_SDRAM)/trcd/runs --jobs $(TB_JOBS) --expect-fail --pattern "tRCD"
	python3 tb/run_cases.py --build $(BUILD) --group planted-sdram --sim "$(TB_PLANTED_SDRAM)/cl/Vtb_top $(TB_SIM_ARGS)" \
	    --out $(TB_PLANTED_SDRAM)/cl/runs --jobs $(TB_JOBS) --expect-fail --pattern "after the discarded write"

# ============================================================================
# Planted trace faults
# ============================================================================

# A subsystem copy with two bits swapped in each of probe groups 3 and 5 must
# fail trace_sources, and a trace_capture copy that keeps a finished record
# across an SDRAM-domain reset must fail register_map.
TB_PLANTED_TRACE := $(TB_BUILD)/planted_trace

$(TB_PLANTED_TRACE)/%/Vtb_top: tb/plant_trace.py $(TB_BUILD)/design.stamp $(TB_SOURCES) $(TB_HEADERS) tb/tb_probes.sv
	python3 tb/plant_trace.py --fault $* --design-list $(TB_BUILD)/design.f --out $(TB_PLANTED_TRACE)/$*
	$(TB_VERILATOR) --binary -Wno-fatal -Wno-lint -Wno-style -DTB_PROBES -f $(TB_BUILD)/incdirs.f \
	    -f $(TB_PLANTED_TRACE)/$*/design.f tb/tb_probes.sv $(TB_SOURCES) --top-module tb_top \
	    --Mdir $(TB_PLANTED_TRACE)/$*/obj -o ../Vtb_top -j $(TB_JOBS) \
	    > $(TB_PLANTED_TRACE)/$*/build.log 2>&1 || (tail -40 $(TB_PLANTED_TRACE)/$*/build.log; exit 1)

tb-planted-trace: $(TB_PLANTED_TRACE)/probe_bits/Vtb_top $(TB_PLANTED_TRACE)/record_kept/Vtb_top
	python3 tb/run_cases.py --build $(BUILD) --group planted-probes --sim "$(TB_PLANTED_TRACE)/probe_bits/Vtb_top $(TB_SIM_ARGS)" \
	    --out $(TB_PLANTED_TRACE)/probe_bits/runs --jobs $(TB_JOBS) --expect-fail --pattern "group 3 at its source"
	grep -q "group 5 at its source" $(TB_PLANTED_TRACE)/probe_bits/runs/planted_probe_groups.log
	python3 tb/run_cases.py --build $(BUILD) --group planted-record --sim "$(TB_PLANTED_TRACE)/record_kept/Vtb_top $(TB_SIM_ARGS)" \
	    --out $(TB_PLANTED_TRACE)/record_kept/runs --jobs $(TB_JOBS) --expect-fail --pattern "after the sdram reset register 0037"
	@echo "tb-planted-trace: swapped probe bits and a kept trace record caught"

# ============================================================================
# Planted phase stepper faults
# ============================================================================

# The stepper is copied with LOCK seen high at all times, with no load after
# a loss of lock, or with a lock-lost flag that keeps no glitch, and the top
# level is built against each copy. The held-phase probe must flag all three.
TB_PLANTED_PHASE := $(TB_BUILD)/planted_phase
TB_PHASE_STEPPER := fpga/pll_phase_stepper.sv

$(TB_PLANTED_PHASE)/%/pll_phase_stepper.sv: $(TB_PHASE_STEPPER) tb/plant_phase_stepper.py
	@mkdir -p $(dir $@)
	python3 tb/plant_phase_stepper.py --fault $* $< $@

$(TB_PLANTED_PHASE)/%/Vtb_top: $(TB_PLANTED_PHASE)/%/pll_phase_stepper.sv $(TB_BUILD)/design.stamp $(TB_SOURCES) \
                               $(TB_HEADERS) tb/tb_probes.sv
	sed 's#^$(TB_PHASE_STEPPER)$$#$(TB_PLANTED_PHASE)/$*/pll_phase_stepper.sv#' $(TB_BUILD)/design.f \
	    > $(TB_PLANTED_PHASE)/$*/design.f
	grep -q "^$(TB_PLANTED_PHASE)/$*/pll_phase_stepper.sv$$" $(TB_PLANTED_PHASE)/$*/design.f
	$(TB_VERILATOR) --binary -Wno-fatal -Wno-lint -Wno-style -DTB_PROBES -f $(TB_BUILD)/incdirs.f \
	    -f $(TB_PLANTED_PHASE)/$*/design.f tb/tb_probes.sv $(TB_SOURCES) --top-module tb_top \
	    --Mdir $(TB_PLANTED_PHASE)/$*/obj -o ../Vtb_top -j $(TB_JOBS) \
	    > $(TB_PLANTED_PHASE)/$*/build.log 2>&1 || (tail -40 $(TB_PLANTED_PHASE)/$*/build.log; exit 1)

tb-planted-phase: $(TB_PLANTED_PHASE)/ungated/Vtb_top $(TB_PLANTED_PHASE)/no_reload/Vtb_top \
                  $(TB_PLANTED_PHASE)/unlatched/Vtb_top
	python3 tb/run_cases.py --build $(BUILD) --group planted-lock \
	    --sim "$(TB_PLANTED_PHASE)/ungated/Vtb_top $(TB_SIM_ARGS)" --out $(TB_PLANTED_PHASE)/ungated/runs \
	    --jobs $(TB_JOBS) --expect-fail --pattern "the PLL holds"
	python3 tb/run_cases.py --build $(BUILD) --group planted-race \
	    --sim "$(TB_PLANTED_PHASE)/no_reload/Vtb_top $(TB_SIM_ARGS)" --out $(TB_PLANTED_PHASE)/no_reload/runs \
	    --jobs $(TB_JOBS) --expect-fail --pattern "the PLL holds"
	python3 tb/run_cases.py --build $(BUILD) --group planted-glitch \
	    --sim "$(TB_PLANTED_PHASE)/unlatched/Vtb_top $(TB_SIM_ARGS)" --out $(TB_PLANTED_PHASE)/unlatched/runs \
	    --jobs $(TB_JOBS) --expect-fail --pattern "the PLL holds"

# ============================================================================
# Release runs
# ============================================================================

# A frame of 127 lines of 1,000 pixels with the raw dump on, and trace at
# 200 MB/s beside a replay frame of eight lines
tb-release: $(TB_BINARY) $(TB_LINE_RATE_CASE)/pixels.hex $(TB_LINE_RATE_AXIAL)/pixels.hex
	python3 tb/run_cases.py --build $(BUILD) --group release --sim "$(TB_BINARY) $(TB_SIM_ARGS)" \
	    --out $(TB_BUILD)/release --jobs $(TB_JOBS) --seed $(TB_SEED)

# ============================================================================
# Icarus four-state run
# ============================================================================

TB_VVP := $(TB_BUILD)/icarus/tb_top.vvp

$(TB_VVP): $(TB_BUILD)/design.stamp $(TB_SOURCES) $(TB_HEADERS)
	@mkdir -p $(TB_BUILD)/icarus
	sed 's/^-I\(.*\)/+incdir+\1/' $(TB_BUILD)/incdirs.f > $(TB_BUILD)/icarus/incdirs.f
	iverilog -g2012 -DTB_FORCE_RESETS -s tb_top -Itb -c $(TB_BUILD)/icarus/incdirs.f \
	    -c $(TB_BUILD)/design.f $(TB_SOURCES) -o $@ > $(TB_BUILD)/icarus/build.log 2>&1 \
	    || (tail -40 $(TB_BUILD)/icarus/build.log; exit 1)

tb-x: $(TB_VVP)
	python3 tb/run_cases.py --build $(BUILD) --group x --sim "vvp -n $(TB_VVP)" --out $(TB_BUILD)/icarus --jobs 1

# A whole short frame in four states, about 12 minutes
tb-x-full: $(TB_VVP)
	python3 tb/run_cases.py --build $(BUILD) --group x-full --sim "vvp -n $(TB_VVP)" --out $(TB_BUILD)/icarus-full --jobs 2

# ============================================================================
# Coverage
# ============================================================================

# Every case of the full group runs on the coverage build. The target is 90 %
# of the design's lines, behavioural cell models excluded.
TB_COV_BINARY := $(TB_BUILD)/coverage/Vtb_top

$(TB_COV_BINARY): $(TB_BUILD)/design.stamp $(TB_SOURCES) $(TB_HEADERS) tb/tb_probes.sv
	@mkdir -p $(TB_BUILD)/coverage
	$(TB_VERILATOR) --binary --coverage-line -Wno-fatal -Wno-lint -Wno-style -DTB_PROBES \
	    -f $(TB_BUILD)/incdirs.f -f $(TB_BUILD)/design.f tb/tb_probes.sv $(TB_SOURCES) \
	    --top-module tb_top --Mdir $(TB_BUILD)/coverage/obj -o ../Vtb_top -j $(TB_JOBS) \
	    > $(TB_BUILD)/coverage/build.log 2>&1 || (tail -40 $(TB_BUILD)/coverage/build.log; exit 1)

tb-coverage: $(TB_COV_BINARY) $(TB_LINE_RATE_CASE)/pixels.hex $(TB_LINE_RATE_AXIAL)/pixels.hex
	rm -rf $(TB_BUILD)/coverage/runs
	mkdir -p $(TB_BUILD)/coverage/runs
	-python3 tb/run_cases.py --build $(BUILD) --group full --out $(TB_BUILD)/coverage/runs --jobs $(TB_JOBS) \
	    --sim "$(TB_COV_BINARY) $(TB_SIM_ARGS) +verilator+coverage+file+$(abspath $(TB_BUILD))/coverage/runs/cov_{id}.dat"
	ls $(TB_BUILD)/coverage/runs/cov* > /dev/null
	verilator_coverage --write-info $(TB_BUILD)/coverage/coverage.info $(TB_BUILD)/coverage/runs/cov*
	verilator_coverage --annotate $(TB_BUILD)/coverage/annotated $(TB_BUILD)/coverage/runs/cov* > /dev/null
	python3 tb/coverage_summary.py $(TB_BUILD)/coverage/coverage.info --target 90

tb-force:
