rtl/solve/solve_pkg.sv
rtl/solve/solve_engine.sv
rtl/solve/solve_backmap.sv
rtl/solve/solve_unit.sv
