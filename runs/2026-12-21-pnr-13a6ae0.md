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
| 13a6ae0     | static, 2 threads  | router1 | 1, 2, 3, 4 | seed 1 routed, misses clk_sdram; seeds 2 to 4 stopped in placement |

Seed 1 of the last run is the only routed result. `make pnr` was run again
on its outputs to produce the reports of section 4.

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

router1 on the same static placement routed the 278,300 arcs as below. It
slowed to 100 to 120 s per thousand iterations with about 59,700 arcs left,
then broke through and finished after 3,128 s of routing (4,585 s for the
whole run). The router1 run of commit ae5e76b, seed 1, still had about
190,000 arcs left after 900 s and 162,000 after 3,200 s.

| Router iterations | Arcs left | Routing time (s) |
|------------------:|----------:|-----------------:|
| 40,000            | 249,225   | 98               |
| 120,000           | 189,747   | 271              |
| 200,000           | 137,390   | 500              |
| 280,000           | 93,607    | 894              |
| 360,000           | 59,834    | 1,269            |
| 366,000           | 59,722    | 1,719            |
| 426,000           | 38,690    | 2,425            |
| 530,020           | 0         | 3,128            |

The last router2 heat map of the static placement put the remaining
congestion at the left block RAM group (columns 4 to 36, rows 60 to 88), where
the left sample blocks, the left front end, focus pair 0 and the raw dump's
multiplexer meet against the I/O column, and a smaller spot at the right group
(columns 76 to 100). The nets with the most overused wires were a solve
output-entry enable, the raw dump's sample multiplexer, the left front end's
take_first and take_last, and focus pair 0's channel select.

## 4 Routed seed 1

Every clock but clk_sdram meets its target after routing, and nextpnr found no
hold violation.

| Clock      | Target (MHz) | After placement | Routed | Result |
|------------|-------------:|----------------:|-------:|--------|
| clk_core   | 50.00        | 47.08           | 60.74  | met    |
| clk_lane_l | 120.00       | 104.87          | 132.57 | met    |
| clk_lane_r | 120.00       | 100.82          | 120.99 | met    |
| clk_sample | 40.00        | 68.55           | 83.87  | met    |
| usb_clk    | 100.00       | 89.76           | 106.81 | met    |
| clk_sdram  | 133.33       | 59.54           | 97.39  | missed |
| clk_ref    | 25.00        | 563.38          | 469.26 | met    |

Against the routed run of commit f712619, before the SDRAM system and the
registered I/O, clk_lane_r went from 124.9 to 121.0 MHz (seed 2 there) and
usb_clk from 108.7 to 106.8 MHz (seed 1 there), and both still meet.

The clk_sdram path is the release of the SDRAM domain reset to the forwarded
clock's output register at the top left pin. The reset synchronizer output
sits at the bottom of the die, beside the core-side FIFO logic it also
resets, so the net crosses the die twice.

```
clk-to-q  0.40  0.40 Source host.command_fifo.read_rst_n_TRELLIS_FF_Q.Q
 routing  3.62  4.01 Net rst_sdram_n (58,78) -> (106,45)
 routing  5.97 10.17 Net sdram.phy.g_clock.clock_out.rst (106,45) -> (4,0)
   setup  0.10 10.27 Source sdram_clk$tr_io$IOL.LSR
0.68 ns logic, 9.59 ns routing
```

A local reset register for the clock output, or a forwarded clock without
reset, is the fix. Other clk_sdram paths are not reported by nextpnr, so the
next limit is not known.

The I/O register check of the routed netlist passes (97 pins of 20 ports in
their IOLOGIC). The routed crossing check fails. It found 849 bits into 97
registers, and every row they bound to is within its delay and skew bounds
(63 data rows met, 24 reset rows traced), but some flops of the SDRAM domain crossings lost their RTL names in synthesis
(sdram.core_sync.meta sources, sdram.upload_sync, the trace upload length,
sdram.core_down_chain), and rows C28, C29, C63 and R12 bind no routed
crossing. Row C63 of flow/crossings.tsv had its two patterns run together,
so synthesis did not keep its registers. The table line is fixed, and the
check of this run used the fixed table.

```
Clock-domain crossings: 849 bits into 97 registers
crossings: FAIL
  data crossing sdram.upload_sync (DI) <- upload_length (clk_core -> clk_sdram): the destination flop has no RTL name, 23 bits
  listed crossing C63 (clk_core -> clk_sdram) not found in the routed design
```

ecppack stopped on the routed configuration of seed 1 with `no word named
'IOLOGICA.DELAY.DEL_VALUE'`, and without the delay words on `no enum named
'PIOA.DATAMUX_OREG'`. Both words belong to the tile MIB_R95C18:SPICB0, the
configuration pin WRITEN (ball AD3, bank 8), which carries usb_data[9]. The
Trellis database has no IOLOGIC delay or output register words for that tile,
so a pin whose registers sit in the IOLOGIC cannot use it. The pin plan must
give AD3 a port without I/O registers, such as usb_reset_n. No bitstream
exists for this run.

The placement of seed 1 is shown in 2026-12-21-pnr-13a6ae0.png: the projection
array (red) fills the upper two thirds, the solve (blue) the edges, and the
focus lanes (green) and sample SRAM (orange) the band above the bottom rows.

## 5 Next

The reset of the forwarded SDRAM clock, the names of the SDRAM domain
crossing registers, the pin of usb_data[9] and the block RAM overlap of the
static placer on seeds 2 to 4 are the next fixes, followed by a four-seed
run.

## 6 Not run

Seeds 2 to 4 were not routed, so only the committed seed has figures.
seeds.md lists their hold count as 0 although no hold analysis ran for them.
