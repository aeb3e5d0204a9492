rtl/focus/focus_lane.sv
rtl/focus/focus_pair.sv
rtl/focus/focus_array.sv
