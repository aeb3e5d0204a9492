# Place and route of commit 13a6ae0 (RTL of commit 5b539bf)

## 1 Run

The design with the path fixes of runs/2026-12-21-placement-diagnosis.md was
synthesized from a clean clone of commit 5b539bf (Yosys 0.69, read_slang,
synth_ecp5 -nowidelut, 420 s): 56,517 LUT4, 55,610 flops, 126 DP16KD and 102
MULT18X18D. The packed design fills 61,469 of 83,640 TRELLIS_COMB (73 %) and
55,413 TRELLIS_FF (66 %). The same netlist was then placed and routed with
nextpnr-ecp5 0.11 in three configurations, listed below in the order they
ran. Every run used both LPF files, the block RAM floorplan of
flow/floorplan.tsv and no allow-fail or allow-unconstrained option. The RTL
did not change between the commits named here.

| Flow commit | Placer             | Router  | Seeds      | Outcome                                        |
|-------------|--------------------|---------|------------|------------------------------------------------|
| 5b539bf     | HeAP, 3 threads    | router2 | 1, 2, 3, 4 | stopped at router2 iteration 3 or 4            |
| 0b04e19     | static, 2 threads  | router2 | 1          | overuse fell to 3,373, then grew, stopped      |
| 13a6ae0     | static, 2 threads  | router1 | 1, 2, 3, 4 | seed 1 stalled in routing, seeds 2 to 4 in placement |

No seed reached a routed timing report, so no routed Fmax, hold result,
crossing report, I/O register report of the routed netlist, placement picture
or bitstream exists for this netlist.

## 2 Placement

After placement, nextpnr estimated the clocks below. The static placement of
seed 1 is the same in the router2 and router1 runs (same estimates, same
wire length).

| Clock      | Target (MHz) | HeAP 1 | HeAP 2 | HeAP 3 | HeAP 4 | Static 1 | Static 1, ae5e76b |
|------------|-------------:|-------:|-------:|-------:|-------:|---------:|------------------:|
| clk_core   | 50.00        | 50.00  | 42.27  | 40.46  | 49.23  | 47.08    | 40.76             |
| clk_lane_l | 120.00       | 102.03 | 129.99 | 111.94 | 123.99 | 104.87   | 92.60             |
| clk_lane_r | 120.00       | 60.85  | 61.31  | 65.86  | 51.19  | 100.82   | 92.33             |
| clk_sample | 40.00        | 70.78  | 70.47  | 72.04  | 68.38  | 68.55    | 70.01             |
| usb_clk    | 100.00       | 61.14  | 56.22  | 63.23  | 53.08  | 89.76    | 66.21             |
| clk_sdram  | 133.33       | 84.01  | 85.89  | 82.30  | 78.68  | 59.54    | 86.90             |

Against the static placement of commit ae5e76b, the fixes and the floorplan
raised clk_core by 16 %, the lane clocks by 9 to 13 % and usb_clk by 36 %,
while clk_sdram fell by 31 %. HeAP kept the right front end far from its
pins on every seed (clk_lane_r 51 to 66 MHz).

The static placer did not converge on seeds 2, 3 and 4. Each kept 19.4 % of
the block RAMs overlapping for about 3,700 iterations (48 minutes) and was
stopped by hand. Seed 1 cleared the overlap and finished placement in about
24 minutes. The same behaviour was recorded for the focus array alone
(doc/flow.rst, section 2).

## 3 Routing

router2 on the HeAP placements had 52,901 to 59,693 overused wires after
iteration 3 or 4, against 21,993 at iteration 4 on the static placement of
seed 1. On that static placement router2 reached 3,373 overused wires at
iteration 17 and then let the overuse grow at every iteration, to 11,225 at
iteration 36, when it was stopped.

router1 on the same static placement routed the 278,300 arcs as below, then
spent 100 to 120 s per thousand iterations with about 59,700 arcs left, and
was stopped. The router1 run of commit ae5e76b, seed 1, still had about
190,000 arcs left after 900 s and 162,000 after 3,200 s.

| Router iterations | Arcs left | Routing time (s) |
|------------------:|----------:|-----------------:|
| 40,000            | 249,225   | 98               |
| 120,000           | 189,747   | 271              |
| 200,000           | 137,390   | 500              |
| 280,000           | 93,607    | 894              |
| 360,000           | 59,834    | 1,269            |
| 366,000           | 59,722    | 1,719            |

The last router2 heat map of the static placement put the remaining
congestion at the left block RAM group (columns 4 to 36, rows 60 to 88), where
the left sample blocks, the left front end, focus pair 0 and the raw dump's
multiplexer meet against the I/O column, and a smaller spot at the right group
(columns 76 to 100). The nets with the most overused wires were a solve
output-entry enable, the raw dump's sample multiplexer, the left front end's
take_first and take_last, and focus pair 0's channel select.

## 4 Next

The floorplan rectangle of the left group leaves the logic little room
between the blocks and the I/O column. Spreading each group over block RAM
rows 46, 70 and 82 closer to the front-end banks, and finding the cause of the
fall of clk_sdram, are the next steps. The run that tried the first of these
is described in section 5.

## 5 Not run

No seed was routed to the end, so hold, the routed crossing check, the I/O
register check on the routed netlist, the placement picture and the
bitstream were not produced.
