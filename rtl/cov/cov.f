rtl/cov/cov_read_schedule.sv
rtl/cov/cov_normalize.sv
rtl/cov/cov_stream.sv
rtl/cov/cov_engine.sv
rtl/cov/cov_proj_cell.sv
rtl/cov/cov_basis.sv
rtl/cov/cov_proj.sv
