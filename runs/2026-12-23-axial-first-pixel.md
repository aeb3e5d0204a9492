# First Pixel with Axial Averaging

## 1 Cause

axial_modes failed in the release run of 74031eb because the first pixel of a
line with AXIAL 1 was offered 72 core cycles after that of AXIAL 0, against one
pass of 78 to 80 cycles in the interface specification (section 8.1). The pass
is right. With the vector of pixel 1 already held, the pass that writes the
tile of pixel 0 starts exactly 78 cycles after the pass of pixel 0, and the
projection result of pixel 0 follows 78 cycles later than with AXIAL 0 on
every line.

The figure left out the solve engine. Its eight contexts issue in turn from a
count that runs freely from the core reset, so a pixel started on an idle
engine waits 0 to 7 cycles for its context. The first pixel then leaves on an
8-cycle grid. A pass of 78 cycles (6 modulo 8) shows as 72 cycles when the
line with AXIAL 0 waits 6 or 7 cycles, and as 80 cycles otherwise. In the
single lines of the case every line with AXIAL 0 met the round at a wait of 6
or 7, which gives 72. The phase of a line against the round follows from the
cycle in which its CONTROL write reaches the core, which the reset-domain FIFO
change and the parser pipeline moved. On the commit before them the lines met
other phases and the means differed by 78.75 cycles, which is inside the same
bounds. That commit was not simulated again. No RTL was changed.

## 2 Fix

The interface specification (section 8.1) now gives the projection result of
pixel 0 one pass later and the first pixel 71 to 87 cycles later, or 72 or 80
at the same phase of the round. The design specification (sections 5 and 6.4),
review row X5 and the testbench README say the same. axial_modes times the
projection result (rb_valid and rb_ready with rb_pixel 0) besides the first
vector, the offer of the first pixel and its handover. It requires the means of
the projection result to differ by 78 to 80 cycles, the window of the old
check, and the time from projection result to offer to lie in one window of 8
cycles over all eight lines.

## 3 Results

The cases were run in Verilator with seed 1 on the branch. The figures of the
eight single lines are listed below.

| Check | Before | After |
|---|---|---|
| First vector to first pixel, AXIAL 0 | 1,296, 1,296, 1,297, 1,297 | same |
| First vector to first pixel, AXIAL 1 | 1,368, 1,368, 1,369, 1,369 | same |
| Difference of the means | 72.00, fails 78 to 80 | 72.00, noted |
| First vector to projection result | not timed | 201 with AXIAL 0, 279 with AXIAL 1 |
| Difference of the means, projection result | not timed | 78.00, passes 78 to 80 |
| Projection result to first pixel offered | not timed | 1,086 to 1,093, passes the window of 8 |

```
tb: ERROR first pixel with AXIAL 1 72.00 cycles after AXIAL 0, one pass of 78 to 80 expected
TB RESULT: FAIL axial_modes (1 errors)
tb: with AXIAL 1 the projection result 78.00 and the first pixel 72.00 cycles later, on the means
tb: projection result to first pixel offered 1086 to 1093 cycles
```

The window is reached at both ends (a wait of 0 in two lines with AXIAL 1 and
of 7 in two lines with AXIAL 0), so one more cycle of spread fails it. axial_modes,
axial_edges, axial_busy, short_frame_stalls with its three axial variants,
back_to_back_max_latency, stalled_short_lines, frame_stop, reset_core and
reset_ctrl, each also with AXIAL 1, passed (17 of 17), and `make tb-lint` and
`make docs-rst` passed. The full group, the coverage build and the release
cases were not run.
