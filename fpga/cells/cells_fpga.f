fpga/cells/sram_dp_1024x18.sv
fpga/cells/sram_2p_512x36.sv
fpga/cells/clock_gate.sv
fpga/cells/clock_divider.sv
fpga/cells/io_ddr_in_x2.sv
fpga/cells/io_ddr_out.sv
fpga/cells/io_eclk_sync.sv
fpga/cells/io_clk_div2.sv
fpga/cells/pll_core.sv
fpga/cells/global_buffer.sv
fpga/cells/io_reg_in.sv
fpga/cells/io_reg_out.sv
fpga/cells/io_reg_bidir.sv
fpga/cells/trellis_io.sv
