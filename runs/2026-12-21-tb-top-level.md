# First runs of the top-level testbench against mvbf_top

## 1 Run

The testbench of `tb/` was built with Verilator 5.046 (`make tb-build`) and run with `make tb-smoke`, `make tb-full`, `make tb-planted`, `make tb-x` and `make tb-coverage`, on the design of commit 3da77d7 with the units of that morning. Every case compares each pixel of each LINE packet with the pixels that `mvbf_model` wrote for its case folder. The short frames use the committed folders of `tests/cases/`, and line_rate_full uses three lines of 1,000 pixels that `tb/gen_line_rate_case.py` writes with the model at build time.

## 2 Results

The results of the full group are listed below. Times are wall-clock seconds on one core each, with up to 15 cases side by side.

| Case | Result | Time (s) | Failure |
|---|---|---:|---|
| short_frame_stalls, on all four committed folders | pass | 7 to 12 | |
| short_frame_stalls, random initial values | fail | 1 | cov_engine assertion before reset |
| back_to_back_max_latency | pass | 9 | |
| line_rate_full | pass | 41 | |
| host_commands, sdram_unsupported, profile_range | pass | 1 to 6 | |
| align_sweep, three runs of 38 trials | fail | 96 to 134 | guard-band readings, see section 3 |
| dco_gap, dco_loss, fault_mid_capture | pass | 17 to 41 | |
| ready_timeout | pass | 24 | |
| reset_lane_l, reset_lane_r, reset_ctrl, reset_host | pass | 7 to 14 | |
| reset_sample | fail | 11 | two firings dropped, DROP_COUNT counts one |
| reset_core | fail | 8 | every pixel 0 in the frame after the reset |
| replay_no_fe_clock | not built | 0 | replay is reserved in this release |
| x_after_reset (Icarus) | fail | 9 | STATUS bits 4:3 unknown, carried on usb_data |

The line rate and the coverage figures are quoted below.

```
tb: cycles per pixel 80, line cycles 85202 (1704.0 us), line period at the host 1670.9 us, 0.598 Mpixel/s
total                                                  2863   2718   94.9%
coverage: 94.9% of design lines, target 90% met
```

Both planted faults of `make tb-planted` were caught: a flipped expected pixel gave one pixel error and a one-sample lane skew in the left ADC model gave 27 errors. The ADC model also fails its own check (`make tb-model-check`) with the skew planted.

## 3 Design Behaviour Found

In the window sweep every reading inside the window (96 to 103) aligned, reported DELAY within half a bit period of the model's figure and gave exact pixels. Readings of 93.5 and 104.0 failed the side with ERROR.GUARD set, as specified. Readings of 94.2, 94.9, 104.7, 105.4 and 106.1 on one side left ERROR.GUARD clear and showed FAILED on both sides, while ARRIVAL of the other side read VALID with DELAY 100:

```
tb: ERROR trial 2: no alignment outcome, STATUS 0000000c ERROR 00000000, readings 94.20 and 99.50, ARRIVAL 0000005e and 80000964
```

The CLKDIVF start phase never changed. Each run saw two divider releases, one per side at start-up, so the lane resets do not reset the divider, and the simulation model picks its phase only when eclk runs during reset. The run fixed at phase 1 saw phase 0.

A sample-domain reset in mid-capture dropped the firing in flight and then a second firing launched 12 us after the reset ended, before the sides had realigned. DROP_COUNT rose by one for the two drops. After a core reset the tables were not reloaded, as the specification allows, and every pixel of the next frame read 0.

## 4 Testbench Faults Fixed

The first build took 22 minutes, because Verilator inlined every case and every host-model task into one coroutine of 210,000 lines. Each case now runs from its own process and every register access goes through one access process, which brought the build to 75 s. The hold check of the upstream FIFO read a block-local variable that Verilator did not keep between edges, and now computes the taken flag from the sampled pins. Three time-outs above 2^31 ps overflowed as 32-bit literals, and `$isunknown` was replaced by a reduction because Icarus 13 reports every concatenation unknown to it.

| Figure | Before | After |
|---|---:|---:|
| Verilator build of tb_top and the design | 1,329 s | 75 s |
| Largest generated C++ file | 15.0 MB | 1.9 MB |
| Smoke cases, wall clock with 15 jobs | not run | 22 s |

## 5 Second Round

The front end was changed after these findings (commit f878ecd: FAILED taken with its measurement, a guard event per failed measurement, no launch from a fire toggle found after a sample reset, edge clock restart on every side reset), and the interface now has a core reset clear BASIS, which reset_core reloads. The full group was run again at commit 1b093cf. Every case passed except the run with random initial values and the two cases of units not built in this release.

| Case | First round | Second round |
|---|---|---|
| align_sweep, phase 0 | 10 errors | pass, 94 divider releases at phase 0 |
| align_sweep, phase 1 | 11 errors | pass, 94 divider releases at phase 1 |
| align_sweep, random phase | 10 errors | pass, 42 and 52 releases at phases 0 and 1 |
| reset_sample | 2 errors | pass |
| reset_core | 20 errors | pass, LINE packet cut and zero-filled after 3 words |
| x_after_reset (Icarus) | 2 errors | pass |
| short_frame_stalls, random initial values | assertion | assertion with seed 1, passes with seeds 2 to 4 |

```
total                                                  2930   2814   96.0%
coverage: 96.0% of design lines, target 90% met
```

The cov_engine assertion fires 5.15 us into the run with seed 1, long before the first fire, so a pipeline flag that reset leaves at its random value is the likely cause:

```
[5150000] %Error: cov_engine.sv:272: Assertion failed in tb_top.dut.subsystem.projection.g_engine[0].engine: cov_engine 0: two entries for the normalizer in one cycle
```

In both rounds back_to_back_max_latency ran at the nominal delays and not at the latest arrival, because the common set-up task reset the delays that the case had just set. The delays are now set once before the ADCs receive a clock, and the case runs eight lines back to back at a reading of 101.35 bit periods. It passes.

## 6 Third Round

The covariance checks were then armed at the first reset (commit bd282a3), tx_sequencer took the fire toggle as idle after a core reset (commit e14d56c) and sample_sram registered its port A writes (commit 3ca3653). At commit 9e40f3a the full group and the Icarus case gave the results below.

```
25 passed, 2 failed
total                                                  2936   2834   96.5%
coverage: 96.5% of design lines, target 90% met
x_after_reset                      PASS         16.6 s  x_after_reset
```

The two cases counted as failed are replay_no_fe_clock and trace_armed_sdram_busy, which report not built. A whole short frame and the host commands also pass in Icarus (`make tb-x-full`, about 12 minutes).

The last run, at commit 583ce52 with frame_stop, stalled_short_lines, the fire made while a side realigns and eight back-to-back lines added, gave 26 passes and the same two cases not built, 96.7 % of design lines covered, and both Icarus cases of `make tb-x-full` passing (573 s for the short frame).

ready_timeout now also requires that no transmit trigger leaves after an abandoned line until a fire is requested. On the line sequencer before commit 79511d2 it fails with the line below, and it passes after.

```
2769180000 tb: ERROR 1 transmit triggers after the abandoned line with no fire requested
```

Two reset weaknesses of the front end were then fixed in capture_ctrl (commit 9573422). A core reset cleared the window fields toward the sides and released the side hold, so a side that measured during the reset took START, WIDTH and GUARD as 0, read DELAY 4 and set GUARD_x. A lane reset cleared the measurement toggle at the side while the core kept its last level, so the core took the cleared fields as a new measurement and ARRIVAL_x read 0. The hold is now asserted by a core reset, the fields are kept out of it, and the core takes the toggle level found after a reset of either domain as idle. The two new smoke cases gave the results below.

| Case | Before 9573422 | After |
|---|---|---|
| core_reset_window | 4 errors | pass |
| lane_reset_arrival | 4 errors | pass |

```
402780000 tb: ERROR ARRIVAL_R reads 00000004 after the core reset, expected 0
885380000 tb: ERROR failed: FAILED_L reads 0 after a lane reset, expected 1, STATUS 00000010
```

After the fix the smoke group gave 21 passes, and x_after_reset, the front-end unit tests and plants, the lints and the host tests passed. The full group, `make tb-x-full` and the coverage build were not run on it.

## 7 Not Checked

The ADC pipeline latency and output delay are those assumed by the timing budget (8 samples, 1.5 to 4.5 ns), so a board with other figures is not exercised. Replay, trace and the SDRAM controller are not built, and only their refused or idle behaviour is checked. The smoke test has not been run on the synthesized netlist.
