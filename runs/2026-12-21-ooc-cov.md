# Out-of-context timing of cov_proj, 2026-12-21

The covariance and projection unit (`cov_proj`, four engines, 16 tile blocks,
16 projection cells) was synthesized alone with `flow/synth.tcl` (Yosys 0.69,
`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11 for the
LFE5U-85F-8BG554 out of context at 67 MHz, through `make ooc` of the flow
(static placer, seed 1). One engine (`cov_engine`, engine 0, which also
carries the trace and loading logic) and one cell (`cov_proj_cell`, row 0)
were run the same way. `make cov-ooc` repeats all three.

## 1 Critical path and fix

The first netlist met 67 MHz with little margin. Engine 0 alone reached 81.8
MHz and the whole unit 76.3 MHz. In both the critical path ran from an F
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
folded magnitude of F against that mask. The bit length of Dmax in engine 0
got the same treatment (smeared leading one instead of a priority loop) and a
register in front of it. The other streams were moved two cycles later so that
the registered decode settles two cycles before their first entry. On the
final netlist, which also takes DLOAD once per pass, the engine reaches 137.2
MHz and the unit 89.4 MHz. The critical path now runs from the projection
cycle counter, which has a large fanout, through the basis LUT RAM read into
the broadcast register.

```
clk-to-q   0.40   0.40 proj_cycle
routing    4.68   5.08 route_lag
...
routing    0.94  10.90 basis.read_word
setup      0.29  11.19 basis.read_word
```

## 2 Results

The figures below are from the flow's utilization and Fmax scripts, for the
first netlist (commit 5ce6c7f) and the final one (commit f68a888). LUT4 counts
CCU2C as two and TRELLIS_DPR16X4 as four LUT4s. Hold had no violation in any
run.

| Netlist | Top | Fmax (MHz) | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| first | cov_proj | 76.30 | 27,635 | 27,897 | 16 | 72 |
| first | cov_engine | 81.78 (SA placer) | 3,154 | 1,669 | 4 | 6 |
| final | cov_proj | 89.37 | 27,471 | 28,334 | 16 | 72 |
| final | cov_engine | 137.16 | 3,201 | 1,851 | 4 | 6 |
| final | cov_proj_cell | 176.06 | 664 | 902 | 0 | 3 |

nextpnr reports 30,129 TRELLIS_COMB for the final unit, which includes the
route-through LUTs. Routing took 672 s. Seeds 2 and 3 of the final unit, run
by hand with the same settings, reached 93.10 and 106.60 MHz, also without
hold violations.

## 3 Against the estimates

The requirements estimate 9,600 LUTs, 20 blocks and 24 multipliers for the
engines and 8,800 LUTs, 12 blocks and 48 multipliers for the projection array.
The split below takes engine 1 from a separate synthesis (2,711 LUT4) for
engines 1 to 3. The shared logic holds the pixel vector hold and rotation
(about 1,100), the four 16-to-1 tile buses (about 2,200), the adder tree
(about 1,200), the basis store, ab and the control.

| Part | LUT4 | DP16KD | MULT18X18D |
|---|---|---|---|
| Engines 0 to 3 | 11,334 | 16 | 24 |
| Cells 0 to 15 | 10,624 | 0 | 48 |
| Shared logic | 5,513 | 0 | 0 |
| Total | 27,471 | 16 | 72 |
| Estimate | 18,400 | 32 | 72 |

The LUT count is about half again the estimate. Most of the difference is in
carry chains (5,282 CCU2C, 10,564 LUT4) for the exact wide sums of N4 and N5,
and in multiplexers, which take one LUT4 per input with wide LUTs off. A
synthesis with wide LUTs on gave 15,275 LUT4 plus 1,761 PFUMX against 15,037
LUT4 without, so it does not help here either. The block count is half the
estimate. The engines need no staging block, because lag 0 runs first and
every other entry is normalized as it appears, and the basis sits in LUT RAM,
so the projection needs no block.

## 4 Not checked

The make target runs seed 1 only, and seeds 2 and 3 were run by hand. Two runs
with the default simulated-annealing placer on earlier netlists were stopped
after more than 30 minutes in routing and are not counted. The unit was not
timed inside the full design, where the tile blocks and the cells compete with
the other units for placement.

## 5 Placement paths of the whole device

A placement estimate of the whole device at base commit 594915a showed three
clk_core paths of this unit above 16 ns, each a long hop followed by logic.
They were fixed in the RTL as follows.

| Path | Before (ns, estimate) | Fix | Commit |
|---|---|---|---|
| Table address in ctrl_regs through the basis store read of the old word and the 24-bit ab adder | 31.2 | Table write registered in cov_basis, change of B[k][q] registered before ab, A1 read index from a counter of its own | 424ea7a |
| p_first of one cell into the sum select of all 16 cells | 22 | Slot flag line kept per cell | 665c9fb |
| tag_index of a stream, merged across engines, into the s5 restart select | 20 | Tag line kept per stream, restart flag and pairing partner registered a stage early | acc84c5 |

The ab outputs now follow a table write two cycles later than before. Tables
are written only while the core is idle, so no projection or solve sees the
difference, and the unit testbench checks ab after the new delay (with a
delay of one it reports 201 errors). Yosys now absorbs the registered table
address and the registered read index into the store, which therefore maps to
two DP16KD instead of 64 TRELLIS_DPR16X4. The new registers and the kept
copies add 706 flops.

The unit was run again out of context at 67 MHz (seed 1, static placer) on
commit acc84c5.

| Netlist | Top | Fmax (MHz) | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| final of section 2 | cov_proj | 89.37 | 27,471 | 28,334 | 16 | 72 |
| acc84c5 | cov_proj | 96.26 | 27,113 | 29,040 | 18 | 72 |

Hold had no violation. The critical path (10.4 ns) now starts at a flop that
nextpnr names after the issue logic of stream A in engine 1 and ends in carry
chains of the trace logic of engine 0.
`make synth` of the whole design on the same commit passed with 55,911 LUT4,
55,292 FF, 126 DP16KD and 102 MULT18X18D, and its netlist holds 16 copies of
p_first. The whole device was not placed again, so the effect on the three
paths in place is not measured.
