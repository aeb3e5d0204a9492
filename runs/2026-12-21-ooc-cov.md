# Out-of-context timing of cov_proj, 2026-12-21

The covariance and projection unit (`cov_proj`, four engines, 16 tile blocks,
16 projection cells) was synthesized alone with `flow/synth.tcl` (Yosys 0.69,
`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11 for the
LFE5U-85F-8BG554 out of context at 67 MHz, through `make ooc` of the flow
(static placer, seed 1). One engine (`cov_engine`, engine 0, which also
carries the trace and loading logic) and one cell (`cov_proj_cell`, row 0)
were run the same way. `make cov-ooc` repeats all three.

## 1 Cause and fix of the first miss

The first netlist met 67 MHz with little margin. Engine 0 alone reached
81.8 MHz and the whole unit 76.3 MHz. In both the critical path ran from an F
register of a stream through the normalizer input multiplexer into the check
that flags an entry too large for the 20-bit window. That check took the bit
length of F with a loop that synthesizes to a chain of about fifteen LUTs.

```
clk-to-q   0.40   0.40 g_engine[1].engine.stream_b.f_im
routing    1.23   1.63 g_engine[1].engine.normalize.in_im
...
logic      0.18  12.99 g_engine[1].engine.normalize.s1_im_big
setup      0.00  13.11 g_engine[1].engine.normalize.s1_im_big
```

The fix registers the normalizer input, decodes the exponent once per pass
into a registered shift and a mask of the bits above e + 1, and tests the
folded magnitude of F against that mask. The bit length of Dmax in engine 0 got
the same treatment (smeared leading one instead of a priority loop) and a
register in front of it. The other streams were moved two cycles later so that
the registered decode settles two cycles before their first entry. The engine
now reaches 136.5 MHz and the unit 91.4 MHz. The new critical path runs from
the projection cycle counter through the read schedule decode into the tile
read enables.

```
clk-to-q   0.40   0.40 proj_cycle
routing    3.46   3.85 route_member
...
setup      0.00  10.94 g_engine[2].engine.g_block[0].tile.r_en
```

## 2 Results

The figures below are from the flow's utilization and Fmax scripts. LUT4
counts CCU2C as two and TRELLIS_DPR16X4 as four LUT4s. Hold had no violation
in any run.

| Netlist | Top | Fmax (MHz) | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| before fix | cov_proj | 76.30 | 27,635 | 27,897 | 16 | 72 |
| before fix | cov_engine | 81.78 (SA placer) | 3,154 | 1,669 | 4 | 6 |
| after fix | cov_proj | 91.42 | 27,464 | 28,318 | 16 | 72 |
| after fix | cov_engine | 136.54 | 3,190 | 1,835 | 4 | 6 |
| after fix | cov_proj_cell | 176.06 | 664 | 902 | 0 | 3 |

nextpnr reports 30,150 TRELLIS_COMB for the final unit, which includes the
route-through LUTs. Routing took 826 s. Seeds 2 and 3 of the final unit, run
with the same settings outside the make target, reached 96.56 and 92.46 MHz,
also without hold violations.

## 3 Against the estimates

The requirements estimate 9,600 LUTs, 20 blocks and 24 multipliers for the
engines and 8,800 LUTs, 12 blocks and 48 multipliers for the projection array.
The split below takes engine 1 from a separate synthesis (2,711 LUT4) for
engines 1 to 3. The shared logic holds the pixel vector hold and rotation
(about 1,100), the four 16-to-1 tile buses (about 2,200), the adder tree
(about 1,200), the basis store, ab and the control.

| Part | LUT4 | DP16KD | MULT18X18D |
|---|---|---|---|
| Engines 0 to 3 | 11,323 | 16 | 24 |
| Cells 0 to 15 | 10,624 | 0 | 48 |
| Shared logic | 5,517 | 0 | 0 |
| Total | 27,464 | 16 | 72 |
| Estimate | 18,400 | 32 | 72 |

The LUT count is about half again the estimate. Most of the difference is in
carry chains (5,296 CCU2C, 10,592 LUT4) for the exact wide sums of N4 and N5,
and in multiplexers, which take one LUT4 per input with wide LUTs off. The
block count is half the estimate. The engines need no staging block, because
lag 0 runs first and every other entry is normalized as it appears, and the
basis sits in LUT RAM, so the projection needs no block.

## 4 Not checked

The make target runs seed 1 only. Two runs with the default
simulated-annealing placer on earlier netlists were stopped after more than
30 minutes in routing and are not counted. The unit was not timed inside the
full design, where the tile blocks and the cells compete with the other units
for placement.
