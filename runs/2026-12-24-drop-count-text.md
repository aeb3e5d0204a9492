# DROP_COUNT for a fire taken as a sample reset asserts

The interface specification (section 10), the clock and reset plan (section
4.2), README known issue 8 and review row Z2 said that a FIRE_LINE or
RUN_FRAME answered OK on the control edges before BUSY starts is always
dropped, counted in DROP_COUNT and fired again. Simulations of such fires
outside the project's cases, with the sample reset held for 0 to 2 us, in
the ASIC configuration and in the prototype, showed every line completing
without an error bit, but DROP_COUNT rising by one for some fires and not
for others:

| Fire, cycles after rst_sample_n asserts | DROP_COUNT before, after |
|---|---|
| FIRE_LINE, 3.51 | 0, 1 |
| FIRE_LINE, 1.65 (ASIC divider) | 5, 5 |
| FIRE_LINE, 1.68 (prototype) | 0, 0 |
| RUN_FRAME, 1.62 | 1, 1 |

## Cause

capture_ctrl (rtl/frontend/capture_ctrl.sv) leaves IDLE for WAIT_ACK only when
both sides are ready, which is the ALIGNED_L and ALIGNED_R status. When the
sample reset has already cleared a side's ready by the time the fire request
arrives, the fire waits in IDLE, is launched after the realignment, and
nothing is dropped. When both sides are still ready, the firing starts, the
side fault drops it (capture_dropped), DROP_COUNT counts it and it is fired
again. The line completes either way, and the RTL is right.

## Change

Documents only. Interface section 10 now states that the line is fired once
both sides have realigned and completes as usual, and that DROP_COUNT counts
the firing once if both sides were still aligned when the fire reached
capture_ctrl, and not otherwise. The clock and reset plan (section 4.2),
README known issue 8 and row Z2 refer to it. For this change the state
transition was read in the RTL and nothing was run. No project case drives a
fire on these edges (row Z2).
