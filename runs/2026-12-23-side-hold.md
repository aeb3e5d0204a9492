# Side hold of the front-end sides

## 1 Cause

The hold of capture_ctrl (C8) reset the side_rst_n flop of each side
asynchronously from clk_core, and side_rst_n reset the aligner, measurement
and capture logic at once. The hold must clear what the core reads from a
side whose lane clock has stopped, so its assertion cannot wait for a lane
clock edge. With the lane clock running, the same assertion could fall in the
setup window of a lane edge, while lane flops outside the side reset were
loading from the flops being reset. A query of the synthesized netlist, made
by hand and not part of the flow, found on each side:

```
roots ['subsystem.side_l.side_rst_n']
flops under root reset: 209
flops under it feeding same-clock flops outside it: 80
  to   16 subsystem.arrival_bits_l
  to   1 subsystem.measure_toggle_l
  to   18 subsystem.sample_offset_l
  to   2 subsystem.side_failed_l
  to   10 subsystem.samples.g_channel[0].stage_addr
  to   1 subsystem.samples.g_channel[0].stage_en
```

A measure_done reset in the setup window could therefore step the
measurement toggle with part of the arrival and offset fields loaded, and
capture_ctrl would take that as a measurement. A port A write in flight could
reach a write stage with part of its address reset.

## 2 Fix

The side reset is now a flop reset by the lane-domain reset alone, asserted on
the lane edge that sees the hold through hold_synchronizer, or a fault. The
aligner, measurement and capture logic therefore change only on lane clock
edges. The flops that the core reads (side_aligned, capture_ack and
fill_gray, 13 per side) moved to a status reset, the AND of the side reset and
of hold_reset, a reset_synchronizer on the lane clock whose asynchronous input
is the hold. They clear at once, with or without a lane clock, and feed no lane
flop. The capture state machine reads an internal copy of the aligned flag.

Row R4 of flow/foreign_resets.tsv now names the two chain flops of hold_reset
instead of side_rst_n. The row cannot be removed while the hold must assert
with no lane clock, because any flop that does so takes its reset from a
clk_core flop. It now covers a reset synchronizer, as R1 and R3 do. The same
query on the new netlist:

```
roots ['subsystem.side_l.hold_reset.chain[0]', 'subsystem.side_l.hold_rst_n']
flops under root reset: 13
flops under it feeding same-clock flops outside it: 0
roots ['subsystem.side_r.hold_reset.chain[0]', 'subsystem.side_r.hold_rst_n']
flops under root reset: 13
flops under it feeding same-clock flops outside it: 0
```

## 3 Results

The results before and after the fix are compared in the table below. The
cases ran in Verilator with seed 1.

| Item | Before | After |
|---|---|---|
| Flops after synthesis | 56,867 | 56,873 |
| Flops reset asynchronously by the hold, per side | 209 and side_rst_n | 13 and the 2 chain flops |
| Of those, flops feeding a lane flop outside them | 80 | 0 |
| check-resets, row R4 | 2 flops (side_rst_n) | 4 flops (hold_reset chains) |

`make check-resets`, `make check-resets-selftest`, `make check-sync`,
`make frontend-lint`, `make top-lint`, `make tb-lint`, `make frontend-synth`,
`make frontend-tests` and `make frontend-plants` pass. fe_side out of context
(`make ooc UNIT=fe_side FREQ=160`, seed 1) meets its target:

```
fe_side out of context at 160 MHz, seed 1
  clk_lane                              187.90        160.00            160.00  met
  Hold violations: 0
```
 These top-level cases pass: dco_gap,
dco_loss, fault_mid_capture, ready_timeout, timeout_withdraws_fire,
reset_lane_l, reset_lane_r, reset_sample, reset_core, reset_ctrl,
core_reset_window, lane_reset_arrival, align_sweep/random_phase,
window_extremes and short_frame_stalls.

Not run: place and route, so the routed crossing check has not bound the new
R4 destination, the full group of cases, the netlist smoke test and the
four-state runs of the top level. The hazard itself is a setup-window event
that simulation cannot show, so the fix rests on the netlist query.
