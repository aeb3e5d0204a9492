# Out-of-context timing of solve_unit

## 1 Run

The solve unit (two eight-context LDL^H engines, the back-mapping and weighted sum, the x_sum queue and the output buffer) was synthesized alone with the project flow (`make ooc UNIT=solve_unit FREQ=67`, which runs `flow/synth.tcl` with `synth_ecp5 -nowidelut` and the prototype SRAM wrappers). It was placed and routed with nextpnr-ecp5 0.11 for the LFE5U-85F-8BG554 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 67`). The target of 67 MHz is a third above the 50 MHz core clock. Seeds 2 to 4 were run by hand on the same netlist with the same options.

## 2 Results

The final netlist (RTL of commit 46ee20a) reached the frequencies below. The static placer converged on every seed, and no seed has a hold violation. A second `make ooc` run of the same RTL gave the same seed 1 figure.

| Seed | Fmax (MHz) | Target (MHz) | Hold violations |
|------|-----------:|-------------:|----------------:|
| 1    | 78.42      | 67.00        | 0               |
| 2    | 76.75      | 67.00        | 0               |
| 3    | 76.17      | 67.00        | 0               |
| 4    | 76.35      | 67.00        | 0               |

```
Info: Max frequency for clock 'clk_core': 78.42 MHz (PASS at 67.00 MHz)
Info: 3.80 ns logic, 8.95 ns routing
```

The critical path on seed 1 runs from the accumulator result register of stage 7 through the bit-length tree of the exponent write-back to the E data register. It is 12.75 ns against the 14.93 ns period.

The resources are compared with the requirements' estimate below.

| Resource   | Used   | Estimate | Device |
|------------|-------:|---------:|-------:|
| LUT4       | 13,224 | 5,200    | 83,640 |
| TRELLIS_FF | 6,775  | -        | 83,640 |
| DP16KD     | 13     | 4        | 208    |
| MULT18X18D | 13     | 12       | 156    |

The LUT4 figure counts 9,610 LUT4, 1,381 CCU2C (two LUT4 each) and 213 TRELLIS_DPR16X4 (four each). The estimate is exceeded on all three resources, and the excess is left as it is.

- Multipliers: each engine has one complex multiplier of four MULT18X18D, which also serves the reciprocal. One engine issues 125 instructions per pixel, above the 80 cycles of a pixel, so two engines are needed. The back-mapping takes four and the weighted sum one (8 + 4 + 1).
- Blocks: each engine holds its N and E register files in two blocks each (two read ports), and Yosys places each engine's reciprocal table in a block. The x_sum queue takes two and the basis copy one.
- LUTs: each engine carries a 48-bit complex shifter with rounding and saturation, the program ROM (about 520 LUT4), the accumulate stage and the bit-length logic. The x_sum ring (32 complex words with a parallel load) takes about 1,000 LUT4 and the multiplexer that copies the ten A2 entries into the engines about 860.

## 3 Before and after

The first netlist missed the target. Its critical path ran from the accumulator result of stage 8 through two 48-bit bit-length loops, written as a chain of 48 compares, and the MSB16 and SEXP arithmetic straight into the E SRAM write data.

```
ERROR: Max frequency for clock 'clk_core': 60.65 MHz (FAIL at 67.00 MHz)
Info: 4.61 ns logic, 11.88 ns routing
```

The E write was moved to a ninth stage, with E read one stage later so that the bypass covers the same distance, and the bit length became a byte tree. The shifter was rebuilt as one right shifter that takes left shifts on the bit-reversed value, with the overflow of a left shift found from a mask. The A2 entries moved from a register buffer with a 10:1 multiplexer in each engine into LUT RAM, filled one entry per cycle from one shared multiplexer. The 3-bit xl product of the weighted sum, which Yosys had put on a fourteenth multiplier, became two adders.

The next limit was the reciprocal table between the N SRAM output (4.10 ns clock to output, no output register) and the multiplier input register. The table entry is now written into the imaginary half of the normalized mantissa at write-back. After that, the fetch path from the slot counter through the program ROM to the SRAM read enable was critical, and the program word is now read one cycle ahead.

| Run | Change                                             | LUT4   | DP16KD | MULT18X18D | Fmax seed 1 (MHz) |
|-----|----------------------------------------------------|-------:|-------:|-----------:|------------------:|
| 1   | first netlist                                      | 15,297 | 11     | 14         | 60.65             |
| 2   | E write in stage 9, shifter, A2 LUT RAM, xl adders | 13,875 | 11     | 13         | 74.86             |
| 3   | constant compares for the overflow mask            | 13,870 | 11     | 13         | 71.84             |
| 4   | reciprocal table at write-back                     | 13,081 | 13     | 13         | 74.07             |
| 5   | basis words read zero until written after reset    | 13,226 | 13     | 13         | 76.55             |
| 6   | program word read ahead (final)                    | 13,224 | 13     | 13         | 78.42             |

Run 5 was also placed on seeds 2 to 4 (74.79, 71.77 and 74.07 MHz).

## 4 Not checked

Out of context, nextpnr does not time the unit's ports. The paths from `rb_re` and `rb_im` through the 10:1 copy multiplexer into the engines' LUT RAM, from `x_re` and `x_im` into the ring, and to `x_ready`, `rb_ready` and `pix_valid` must be checked in the full design. The LUT, block and multiplier counts exceed the estimate and are not reduced here.

## 5 Rerun after the full-device path fixes

A placement of the whole device showed paths of the solve unit that cross the die, which an out-of-context run cannot see. Four were fixed in the RTL. The program counter of the slot after next is now registered a cycle before its fetch, so the program decode starts from a register and no longer drives the synchronous reset of `fetch_instr`. The A2 write and start flags of each engine are registered a cycle early instead of decoded from `copy_active`, and `rb_ready` comes from a register. The back-mapping starts a pixel from a registered done flag, formed from the engines' next flag state with a new registered `wb_set` from stage 7. The issue order and the pixel timing are unchanged: `make solve-test` gives the same latency, throughput and line figures as before on seeds 1 to 3, and every register write matches the model.

`make ooc UNIT=solve_unit FREQ=67` was rerun on the RTL of commit a17794e, seed 1, with the same options as above.

| Run          | RTL     | LUT4   | TRELLIS_FF | DP16KD | MULT18X18D | Fmax seed 1 (MHz) |
|--------------|---------|-------:|-----------:|-------:|-----------:|------------------:|
| 6 (above)    | 46ee20a | 13,224 | 6,775      | 13     | 13         | 78.42             |
| 7            | a17794e | 13,161 | 6,813      | 13     | 13         | 76.78             |

```
Info: Max frequency for clock 'clk_core': 76.78 MHz (PASS at 67.00 MHz)
Info: 3.76 ns logic, 9.26 ns routing
```

The critical path is again the stage 8 bit-length logic into the E data register (13.02 ns), which the fixes did not touch, so the lower figure is placement variation of the same size as that of seeds 2 to 4 of run 6. A run of commit 9d025df, whose solve RTL differs only in two unused keep attributes, gave 75.94 MHz. Only seed 1 was run, and the full device was not placed again, so the effect on the paths that were fixed is not measured yet.
