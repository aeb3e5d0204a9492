# Out-of-context timing of focus_array

## 1 Run

The focus array (eight lanes in four mirrored pairs, with their profile and coefficient blocks) was synthesized alone with the project flow (`make ooc UNIT=focus_array FREQ=67`, which runs `flow/synth.tcl` with `synth_ecp5 -nowidelut` and the prototype SRAM wrappers). It was placed and routed with nextpnr-ecp5 0.11 for the LFE5U-85F-8BG554 (`--85k --package CABGA554 --speed 8 --out-of-context --freq 67`). The target of 67 MHz is a third above the 50 MHz core clock.

## 2 Placer

The flow target places with `--placer static`. On this unit the static placer did not converge. Its RAM overlap stayed at 25.0 % from about iteration 2,000 on, and the target's one-hour time-out stopped nextpnr (exit status 124) at iteration 41,440 with no routed result.

```
Info: overlap: COMB=0.3%, FF=0.3%, RAM=25.0%, MUL=0.0%
Info: iter=41440 steplen=1.961380 a=20722.990234 penalty=[40998.20, 40998.20, 40998.20, 40998.20]
fmax: FAIL
  the log has no finished routing
```

Small test designs with the same 16 true dual-port and 4 pseudo dual-port blocks, with and without 16 multipliers, were placed by the static placer in under 400 iterations, so the cause was not found.

The same netlist (`build/flow/ooc/focus_array/focus_array.json`) was therefore placed with the default heap placer on seeds 1 to 4, all other options unchanged. The figures below come from these runs, read with `flow/fmax.py`.

## 3 Results

The achieved clock frequencies on the four seeds are listed below. No seed has a hold violation.

| Seed | Fmax (MHz) | Target (MHz) | Hold violations |
|------|-----------:|-------------:|----------------:|
| 1    | 93.58      | 67.00        | 0               |
| 2    | 87.49      | 67.00        | 0               |
| 3    | 92.53      | 67.00        | 0               |
| 4    | 93.37      | 67.00        | 0               |

```
Info: Max frequency for clock 'clk_core': 93.58 MHz (PASS at 67.00 MHz)
Info: 5.54 ns logic, 5.15 ns routing
```

The critical path on seed 1 runs from the output of a profile block (4.10 ns clock to output, no output register) through the step's delay select and the word and slot arithmetic to a sample SRAM enable flop. It is 10.69 ns against the 14.93 ns period.

The resources are compared with the requirements' estimate below. The block count includes the four coefficient blocks added after the design review.

| Resource   | Used  | Estimate | Device |
|------------|------:|---------:|-------:|
| LUT4       | 3,654 | 10,400   | 83,640 |
| TRELLIS_FF | 4,005 | -        | 83,640 |
| DP16KD     | 20    | 20       | 208    |
| MULT18X18D | 16    | 24       | 156    |

The LUT4 figure counts 2,304 LUT4 and 675 CCU2C (two LUT4 each). The multiplier count is lower than the estimate because a sample is real and a coefficient complex, so a tap takes two real products. Two multipliers per lane give 32 cycles per pixel against the 80 allowed, and no third multiplier is used.

## 4 Before and after

The first run used a local script that read the wrappers with `read_verilog -sv` and ran `synth_ecp5` with wide LUTs on, placed with the heap placer. The flow netlist differs in `-nowidelut` and in reading the wrappers through slang against a DP16KD blackbox.

| Figure                | First run, wide LUTs | Flow netlist, heap placer |
|-----------------------|---------------------:|--------------------------:|
| TRELLIS_COMB (placed) | 3,963                | 3,948                     |
| Fmax seed 1 (MHz)     | 93.69                | 93.58                     |
| Fmax seeds 2 to 4     | 96.35, 101.43, 98.84 | 87.49, 92.53, 93.37       |

## 5 Not checked

The static placer of the flow target gave no result on this unit. Out of context, nextpnr does not time the unit's ports, so the paths from the sample SRAM read data and from `x_ready` were not timed, and they must be checked in the full design. The sample SRAM sits elsewhere on the die, and its read data passes a 4:1 channel select before the lane's word register.
