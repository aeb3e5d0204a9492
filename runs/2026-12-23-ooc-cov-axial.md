# Out-of-context timing of cov_proj with axial averaging, 2026-12-23

The covariance and projection unit (`cov_proj`) was placed and routed alone
at 67 MHz, about a third above the 50 MHz core clock, with
`make ooc UNIT=cov_proj FREQ=67` (Yosys 0.69 `synth_ecp5 -nowidelut`,
nextpnr-ecp5 0.11.1, static placer, seed 1). The sources with the averaging
stage (commit c07fc6b) were run first. Release 1.0 (commit c811910) was run
the same way from its own sources and make files, taken from git into the
build folder, so both runs use the same tools.

## 1 Results

Both runs meet 67 MHz with no hold violation. The figures below are from the
flow's utilization and Fmax scripts and the nextpnr log.

| Sources | Fmax (MHz) | LUT4 | FF | DP16KD | MULT18X18D | TRELLIS_COMB | Place, route (s) |
|---|---|---|---|---|---|---|---|
| c811910, release 1.0 | 96.26 | 27,113 | 29,040 | 18 | 72 | 29,675 | 329, 338 |
| c07fc6b, averaging | 109.35 | 29,693 | 29,417 | 18 | 72 | 32,919 | 192, 525 |

The unit grows by 2,580 LUT4 (773 TRELLIS_DPR16X4 against 461, 5,623 CCU2C
against 5,312) and by 3,244 placed logic cells. The release 1.0 figure equals
that of commit acc84c5 in the earlier out-of-context record, because the unit
did not change between the two commits.

## 2 Critical paths

In release 1.0 the critical path (10.39 ns) ended in the Lambda product of
engine 0, as before. With the averaging it runs through the new pass control,
from the pixel number of the vector hold through the start decision of a
vector pass into the pixel tag of a tile slot, and crosses the die twice:

```
clk-to-q  0.40  0.40 Source hold_pixel_TRELLIS_FF_Q_8.Q
routing   2.41  4.93 Net x_ready_LUT4_Z_D_LUT4_A_Z[2] (82,76) -> (103,55)
routing   2.07  7.19 Net axial_LUT4_B_Z[2] (103,55) -> (82,75)
setup     0.00  9.15 Source slot_pixel.0.0$DPRAM_COMB1.WD
Max frequency for clock 'clk_core': 109.35 MHz (PASS at 67.00 MHz)
```

No path of the averaging stage (LUT RAM read, gate, 39-bit carry, register)
is therefore longer than 9.15 ns in this run, against a budget of 20 ns at
50 MHz. The higher Fmax than in release 1.0 comes from another placement of
the same trace logic and is not a gain of the change.

## 3 Engine 0 alone

Engine 0 with the averaging stage was run alone the same way
(`make ooc UNIT=cov_engine FREQ=67`). It reached 130.23 MHz with no hold
violation (3,840 LUT4, 1,974 FF, 4 DP16KD, 6 MULT18X18D). Its critical path
(7.68 ns, 2.19 ns logic) runs from Dmax through the bit length into the
exponent register, which is one bit wider than in release 1.0, so the
averaging stage of that engine took less than 7.68 ns. The earlier record
gives 137.16 MHz for engine 0 alone at commit f68a888. The engine of release
1.0 was not run alone again.

## 4 Not checked

Only seed 1 was run for each netlist. The projection cell alone, the third top
of `make cov-ooc`, was not run, because the change does not touch it. The unit
was not timed inside the whole design, and the four-seed place and route of
the whole design was not run with the averaging, so closure at the same clocks
in the full device is not shown.
