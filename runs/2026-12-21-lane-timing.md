# Lane clock timing of the whole design

## 1 Run

The first whole-design place and route ran nextpnr-ecp5 0.11 with the heap
placer on seeds 1 to 4 of the synthesized netlist of that morning. After
placement it estimated clk_lane_r at 46.6 to 60.9 MHz and clk_lane_l at 106.1
to 132.2 MHz against 120 MHz. Those runs were stopped after 64 minutes of
routing (exit 143) and gave no routed figures and no critical path report.

The runs below were made for this record, all with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8` and both LPF files:

* before: the same netlist, heap placer, seed 1, placed again with a
  pre-route script that writes the placed location and the estimated delay
  of every arc launched on a lane clock
* after: the netlist of `make synth` on the sources of commit 3ca3653 without
  the core reset guard of tx_sequencer (e14d56c), placed with the same script,
  and placed and routed with `--router router2 --seed 1`
* `make ooc UNIT=fe_side FREQ=160` on the fe_side of commit 3ca3653

## 2 Cause

The before placement confirms the port A write path. fe_side drove the
enable and address of all 32 blocks of its side, and the blocks were placed
up to 139 tiles from it, so the route alone took longer than the 8.33 ns lane
clock period. fe_side's own logic was pulled after the blocks, which is why
the right side, with its blocks far from bank 3, was the worse of the two.

```
clk_lane_r  9.61 ns  139 tiles  side_r.start_passed ... -> side_r.take_middle_LUT4_Z
clk_lane_r  9.18 ns  132 tiles  sram_a_addr_r[0] -> samples.g_channel[25].g_block[0] DP16KD
clk_lane_l  6.88 ns   95 tiles  sram_a_en_l -> samples.g_channel[11].g_block[1] DP16KD
```

## 3 Fix

A port A word is written once in nine lane clocks and its data are held for
the whole slot, so the path takes plain register stages. sample_sram gives
each channel three stages of enable, address and data ahead of its two
blocks, and fe_side delays fill_gray by the same three stages so that the
index still moves after the write. Yosys merged the per-channel enable and
address copies into one chain in a first synthesis (3,522 instead of 4,512
flops in sample_sram alone), so each channel carries them XOR-ed with bits of
its own data and restores them at the block.

## 4 Results

The figures before and after the fix are listed below. The placement rows
use the heap placer on seed 1 and the routed rows the flow's static placer.

| Figure                                   | Before | After            | Target |
|------------------------------------------|-------:|-----------------:|-------:|
| clk_lane_r Fmax after placement (MHz)    | 58.65  | 74.02            | 120.00 |
| clk_lane_l Fmax after placement (MHz)    | 106.12 | 110.49           | 120.00 |
| clk_lane_r worst arc into a DP16KD (ns)  | 9.18   | 5.33             | -      |
| clk_lane_l worst arc into a DP16KD (ns)  | 6.88   | 4.22             | -      |
| clk_lane_r worst arc, any (ns)           | 9.61   | 7.01             | -      |
| clk_lane_l worst arc, any (ns)           | 6.88   | 6.01             | -      |
| clk_lane_r routed, seeds 1 to 4 (MHz)    | -      | 123.03 to 135.04 | 120.00 |
| clk_lane_l routed, seeds 1 to 4 (MHz)    | -      | 132.84 to 148.28 | 120.00 |
| fe_side out of context, seed 1 (MHz)     | 177.75 | 186.78           | 160.00 |
| TRELLIS_FF (make synth)                  | 44,424 | 49,160           | -      |
| LUT4 (make synth)                        | 48,745 | 49,579           | 47,800 |

The remaining worst arcs are the first hop from fe_side into a channel
pipeline whose stages were all placed near the far block, and fe_side logic
that is still pulled across the die.

```
clk_lane_r  7.01 ns  97 tiles  g_channel[29].stage_addr[0] input XOR
clk_lane_r  6.94 ns  96 tiles  side_r.start_hit -> side_r.take_first_LUT4_Z
clk_lane_l  6.01 ns  81 tiles  side_l.phase ... -> side_l.word_sample
```

The routed rows come from `make pnr` on commit 7aef96c, which contains this
fix, with the flow's static placer (Place and route on four seeds, section 2).
Every seed meets both lane clocks there, so the heap placement estimate above
is pessimistic by 45 to 60 MHz on this design and is used here only to compare
the two netlists.

## 5 Not Done

No routed figure exists for the before netlist, because its routed runs were
stopped. The router2 run of the after netlist was stopped at iteration 13 with
17,646 overused wires after 75 minutes, so its critical path report is not
in this record. The placer does not spread the three stages
along the route, so the first hop into a channel pipeline is now the longest
lane arc. Hold was not analysed. The pre-route script that wrote the arc
figures is not part of the flow, so the arc table can only be repeated by hand.
