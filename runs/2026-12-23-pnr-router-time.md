# Router time of seed 4 of commit c811910

## 1 Reading

The four seeds of the release run of commit c811910 were read from their
router1 logs. router1 prints no count of overused wires. Its "remaining arcs"
column, the arcs queued for rip-up and reroute, is used for it below.

| Seed | Wall time (s) | Placement SA time (s) | router1 time (s) | Arc iterations | Queued at 1,000 s | Queued at 2,000 s | Batches of 1,000 arcs over 20 s |
|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | 3,014 | 511 | 2,182 | 685,345 | 50,820 | 11,789 | 7, 358 s |
| 2 | 3,059 | 470 | 2,256 | 624,287 | 84,616 | 13,964 | 17, 636 s |
| 3 | 2,463 | 515 | 1,629 | 629,605 | 47,408 | done at 1,629 s | 5, 122 s |
| 4 | 4,325 | 400 | 3,559 | 685,496 | 45,759 | 33,268 | 25, 1,881 s |

Placement is not the cause. Seed 4 placed faster than the others, with about
the same wire length (602,113 against 580,267 to 599,678), and the routed wire
count of all four seeds is within 1 %. Seed 4 routes like seed 1 up to
iteration 500,000 (1,060 s), then spends single batches of 1,000 arcs of 50
to 223 s between iterations 522,000 and 579,000 with 33,000 to 37,000 arcs
queued, and again at 664,000 to 668,000 with about 5,700 queued.

Two maps gave no clear hot spot. The routed wire use per tile of the four
routed netlists shows the same bands on every seed (Y 56 to 61 at the full
multiplier row 58, 50 to 52 of its 52 sites used, and Y 68 to 72 at the sample
SRAM row). A router2 run of the same placements with `--router2-heatmap`,
stopped after 7 and 4 iterations, gave seed 4 only 6 % more overused wires
than seed 3 (25,033 against 23,610 at iteration 4), spread over the left half.

The cause was found by running seed 4 again with `--debug-router`, which
prints every arc that router1 routes with its sink wire and the number of
nodes its search visited. The run reproduces the release run exactly (same
placement checksum 0x4e6d755c and the same arc counts at every iteration),
only slower (4,383 s of routing). The slow batches are arcs into the LSR
and WRE pins of a few tiles, each searched over hundreds of thousands to millions of nodes:

```
130000 104.39 s  99 % of visits   X36/Y91/WRE1_SLICE  subsystem.projection.g_engine[0].engine.stream_b.complete_LUT4_Z_D[2]
                                  X36/Y91/LSR2_SLICE  pll.locked_LUT4_C_Z
547000 223.43 s  53,186,082 of 53,309,510 visits on  host.line_fifo.write_rst_n_LUT4_D_Z
   497019 nodes  X108/Y26/LSR2_SLICE
   432363 nodes  X105/Y26/LSR1_SLICE
```

A LUT RAM takes its write enable only from the LSR1 wire of its tile, and the
flops of a tile share its two LSR wires. Seed 4 has two such tiles or groups
where both are taken:

- X 36, Y 91, in the left lane region: a stream sum buffer of covariance
  engine 0 (write enable complete_LUT4_Z_D[2], 78 sinks) with the ten flops
  of the left lane reset synchronizer (resets.lane_l_sync, reset
  pll.locked_LUT4_C_Z, all ten sinks in this tile).
- X 104 to 108, Y 20 to 27, beside the solve_right block RAM group: 13 tiles
  where the write-back file of solve engine 1 (wb_file, WRE[0] and WRE[1])
  shares tiles with flops of the core reset net (host.line_fifo.write_rst_n_LUT4_D_Z,
  4,847 flop resets, driven by a LUT). Seed 2, the next slowest, has 6 such
  tiles, and seeds 1 and 3 have none.

router1 rips the two nets of such a tile up in turn, and each reroute of the
4,847-sink reset into its few free LSR entries explores most of the die.
Splitting the time of each batch of the release run in proportion to the
nodes visited in it, the 3,557 s of routing break down as 1,157 s for the LSR
and WRE pins at X 100 to 110, Y 18 to 28, 138 s for X 36, Y 91 and 2,261 s
for all other arcs. The two spots (1,295 s) account for the difference to
seed 1 (3,559 against 2,182 s, 1,377 s). The last slow window (iterations
664,000 to 668,000) is the core reset into the same tiles (75,461,376 of
78,557,989 visits).

## 2 Fix tried

A region holding the 298 LUT RAM slices of the four covariance engines in X 2
to 63, Y 16 to 57, between the SDRAM and lane regions, was tried on seed 4.
It was chosen from the first slow batches (iterations 130,000 and 175,000),
before the debug run reached the later windows. It
would have kept engines 0 and 1 out of the left lane region, where the placer
stacked them on every seed, and so the first hot spot. It does not reach the
second one, which took eight times as long. The hook passed
it (COMB 1,192 of 19,344 sites, RAMW 298 of 2,418), but the static placer's
strict legalization printed nothing more for 14 minutes (wall time 1,242 s
at the stop, against under 4 minutes of legalization in the router2 runs
of the same netlist), so the run was stopped and the region removed. The floorplan
is therefore unchanged, and no fix of the router time is committed.

The cause lies in the netlist rather than in a region fill: a LUT-driven
asynchronous reset that reaches 4,847 flops and a reset synchronizer whose
reset is a LUT output. Fewer reset flops next to LUT RAM (resets only where
the state needs them, or the core reset taken from a register tree) is the
change that the reading points to. It is an RTL change and was not made here.

## 3 Time limit

The stage's limit is now 13,000 s per seed (FLOW_PNR_LIMIT), with its
arithmetic in the Implementation Flow document, section 6: the slowest seed
of c811910 took 4,325 s, twice that is 8,650 s, and a factor of 1.5 covers the
seed spread and the next release's growth (12,975 s, rounded up). On the
machine about 2.2 times slower, seed 4 took 10,225 s against the former
10,800 s. That figure comes from the slower machine and was not measured here.

Reading the seed report for the limit showed that a timed-out seed did not
fail the stage. The real seed rule, run on the c811910 netlist with
`FLOW_PNR_LIMIT=120`, stopped seed 4 after 120 s with exit status 124. With
seeds 1 to 3 of the release run beside it, the committed report said:

```
| nextpnr exit | 0 | 0 | 0 | 124 |
pnr: PASS, committed seed 1 and seeds 2, 3 meet every clock
```

pnr_report.py now fails the stage when any seed is stopped by the limit, by a
signal or has no exit status. On the same folder it says:

```
pnr: FAIL, seed 4 stopped with exit status 124, so the stage has no result for it
```

`make pnr-limit-selftest` keeps this in CI. It passed, and it failed with the
former pnr_report.py, as it must.

## 4 Before and after

No seed finished with a changed floorplan, so there is no "after" column. The
before figures are those of the release run, with the Fmax of seed 4 from
fmax.py (every clock met, no hold violation).

| Item | Seed 4, c811910 | Seed 4, LUT RAM region |
|---|---:|---|
| router1 iterations | 685,496 | not reached |
| arcs queued at 2,000 s / 3,000 s of routing | 33,268 / 13,374 | not reached |
| wall time (s) | 4,325 | stopped at 1,242 in legalization |
| clk_core (50.00 MHz) | 62.83 | - |
| clk_sdram (133.33 MHz) | 147.12 | - |
| clk_sample (40.00 MHz) | 77.22 | - |
| clk_lane_l (120.00 MHz) | 136.87 | - |
| clk_lane_r (120.00 MHz) | 142.92 | - |
| usb_clk (100.00 MHz) | 109.61 | - |
| clk_ref (25.00 MHz) | 484.26 | - |

## 5 Not run

No seed other than 4 was run, and no run of the whole design finished in this
work. The four-seed `make pnr` and `make release` were not run. The router
time of the next release's netlist is unknown, and the limit's factor of 1.5
is a margin, not a measurement. The counts of the Floorplan document, section 4.2, are
stale against the c811910 netlist, where the hook prints 2,666 LUT4 and 1,853
flops for the sdram region and 1,235 flops for the usb region (the table says
2,459, 1,847 and 1,185). They were left as they are.
