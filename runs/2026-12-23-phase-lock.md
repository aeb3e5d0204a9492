# SDRAM clock trim across PLL lock

## 1 Cause

The phase stepper of SDRAM_PHASE stepped whenever clk_core ran, and the PLL
model held every output until LOCK rose, so no case met a step taken while the
PLL was unlocked. With the model changed to run its outputs from the end of
the PLL reset and to ignore the phase pins while LOCK is low, the stepper of
commit c6ffe36 ends its power-up walk before LOCK rises and reports APPLIED 3
with CLKOS3 at the static phase. After a loss of lock it walks back to the
reset trim while the PLL keeps its phase, so every later trim is off by the
steps lost.

## 2 Fix

The stepper takes LOCK through a 2-flop synchronizer and pulses PHASESTEP and
PHASELOADREG only while it is high, holding its count while it is low. The
first load after the PLL reset waits for LOCK. A falling LOCK seen within
three clk_core cycles after a pulse's falling edge leaves the pulse's fate
unknown, so the stepper loads the static phase again at the next lock and
counts from 0. The netlist check of the phase pins now demands LOCK, through
two flops, in the input cone of the PHASESTEP and PHASELOADREG flops.

The new cases then failed sdram_trim once, on a step between an ACTIVE and a
WRITE:

```
sdram_model: 463354375 ERROR tRCD: WRITE bank 0 14844 ps after ACTIVE
tb: ERROR 1 SDRAM model flags while the trim moved
```

tRCD and tRP were exactly two cycles of 7.5 ns, and a step shortens one
sdram_clk period by 156.25 ps. Commit c6ffe36 passed only because its steps
never fell into such an interval, with seeds 1 to 4. The controller now adds
one step to every minimum interval before rounding, so tRCD and tRP take
three cycles. The rates of sdram_rates/short did not change (trace
200.0 MB/s, SDRAM 379.5 MB/s before and after).

## 3 Cases against the old stepper

The three new cases were run against a copy of the stepper of commit c6ffe36
with only a LOCK port added, and all failed:

```
5320000 tb: ERROR walk ended with APPLIED 3, the PLL holds 0 steps
213300000 tb: ERROR core reset in mid-walk, first access: SDRAM_PHASE reads 000400fa, APPLIED 4 with the PLL at 1 steps
219963906 tb: ERROR pattern at -6: 32 of 32 words read back wrong
sdram_model: 1096562656 ERROR setup/hold: command or address changed 1406 ps before the clock
```

| Case                | Old stepper        | Gated stepper |
|---------------------|--------------------|---------------|
| phase_before_lock   | FAIL, 24 errors    | PASS          |
| phase_lock_loss     | FAIL, 90 errors    | PASS          |
| phase_domain_resets | FAIL, 131 errors   | PASS          |
| sdram_trim          | not run            | PASS          |

`make tb-planted-phase` repeats this with two planted copies of the gated
stepper, one with LOCK tied high (all three cases fail) and one that counts a
raced step as taken (phase_lock_loss fails on the drop 5 ns after PHASESTEP
rises).

## 4 Unchecked

The behaviour of the ECP5 PLL while unlocked is assumed, and no device was
run. The gate-level PLL model of the netlist runs still starts its outputs at
lock and ignores the phase pins. The SDRAM efficiency figures of the design
(Design, section 7.2) predate the three-cycle tRCD and tRP and were not
measured again.
