rtl/cells/sram_dp_1024x18.sv
rtl/cells/sram_2p_512x36.sv
rtl/cells/clock_gate.sv
rtl/cells/clock_divider.sv
