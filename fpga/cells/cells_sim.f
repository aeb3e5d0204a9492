fpga/cells/sim/io_ddr_in_x2.sv
fpga/cells/sim/io_ddr_out.sv
fpga/cells/sim/io_eclk_sync.sv
fpga/cells/sim/io_clk_div2.sv
fpga/cells/sim/pll_core.sv
fpga/cells/sim/global_buffer.sv
fpga/cells/sim/io_reg_in.sv
fpga/cells/sim/io_reg_out.sv
fpga/cells/sim/io_reg_bidir.sv
fpga/cells/clock_gate.sv
fpga/cells/clock_divider.sv
rtl/cells/sram_dp_1024x18.sv
rtl/cells/sram_2p_512x36.sv
