# Placement and congestion of commit ae5e76b

## 1 Runs

The netlist of the unfinished four-seed run (commit ae5e76b, RTL unchanged up
to commit 594915a) was placed again with nextpnr-ecp5 0.11 to find why
neither router converged and which paths set the clock estimates. Four
placements were routed with router2 and its congestion heat maps
(`--router2-heatmap`): the static placer and HeAP, each on seeds 1 and 2, with
three threads each. They were stopped after the iterations below. Two more
placements (static and HeAP, seed 1) ran with the pre-route hook
flow/placed_dump.py, which writes every cell's site and the placer's delay
estimate of every net arc, and flow/placed_paths.py listed the worst register
to register paths of each clock from that dump. Its cell delays are fixed
typical figures, so it ranks paths and reads about a quarter slower than
nextpnr's own estimate (32.1 against 40.8 MHz on clk_core).

| Placement    | Router2 overused wires, iteration 1 / 3 / 5 / 8 |
|--------------|--------------------------------------------------|
| static, 1    | 96,284 / 46,681 / 34,671 / 33,277                |
| static, 2    | 93,533 / 40,901 / 26,905 / 22,998                |
| HeAP, 1      | 106,753 / 57,304 / 48,829 / not reached          |
| HeAP, 2      | 108,487 / 60,883 / 53,329 / not reached          |

Seed 2 of the static placer rose again after iteration 8 (24,452 at
iteration 10). No placement was routed to the end.

## 2 Congestion

The heat maps put the congestion in one band around block RAM row 70 (rows 60
to 92 of the die, columns 20 to 90), where 51 of the 64 sample SRAM blocks sat
with the focus lanes, the raw dump and much of the right front end. Summed
over the overused wires of static seed 1 at iteration 5, the nets of the
projection array carried 34.5 %, the focus lanes 11.8 %, the solve 10.2 %, the
sample SRAM 10.2 %, the raw dump 4.5 % and the right front end 4.3 %. The sample
SRAM's write nets (staged write data, write data and address from the lane
clock side) were the largest single group.

The static placer spread each front end across the die: the logic of the
right front end averaged column 64 (10 to 90 % between columns 26 and 95)
against its pins at column 126, and a left-side block RAM of channel 9 sat at
column 91.

## 3 Paths

The worst paths after static placement of seed 1 are listed below, with their
fix. Every fix keeps the results bit exact and passed the unit tests and the
top-level smoke group.

| Clock     | Path (estimate)                                                     | Fix                                                          |
|-----------|---------------------------------------------------------------------|--------------------------------------------------------------|
| clk_core  | table address, basis store read, ab accumulator (31.2 ns)           | table write registered in cov_basis, change registered       |
| clk_core  | solve engine slot count to fetch register reset (23.4 ns)           | pc and valid of the slot after next registered a cycle early |
| clk_core  | replay gate enable to writer holds and replay FIFO (20-23 ns)       | gate enable from a register, writer input slice              |
| clk_core  | projection p_first to sums of all 16 cells (20-22 ns)               | slot flags kept per cell                                     |
| clk_core  | stream tag index to s5 sums (18-20 ns)                              | tags per stream, restart flag a stage early                  |
| clk_core  | focus table write data to 16 profile blocks (16-18 ns)              | one write register set per lane pair                         |
| clk_core  | back-mapping engine flag to count enable (18.2 ns)                  | registered done flag                                         |
| usb_clk   | receive word, parser decode, back to receive skid enables (15.5 ns) | parser ready from registered state                           |
| usb_clk   | drive enable to 36 tristate registers in three corners (13-14 ns)   | one drive flop per pin group                                 |
| usb_clk   | bridge reset to the pin registers (12 ns)                           | one reset copy per pin group                                 |
| usb_clk   | resend ring tail to the upstream FIFO pointers (13-14 ns)           | registered transmit ready                                    |
| clk_sdram | trace upload buffer and upload FIFO pointer increment (12.2 ns)     | two-word output stage, increment from the registered pointer |
| lane      | front-end start and word offset logic spread across the die (11 ns) | sample SRAM blocks placed by the floorplan                   |

## 4 Floorplan

Region constraints on the logic of the front ends, the sample SRAM, the solve,
the USB protocol logic and the SDRAM controller were tried first, through
nextpnr's Python API. The static placer then stayed in its strict
legalization for more than 15 minutes, and HeAP did not finish its first
iteration in 17 minutes (19 s without regions), so both runs were stopped.
Fixing only the block RAMs (flow/floorplan.py) left HeAP at its normal speed.

After placement, nextpnr estimated the clocks below for the same netlist
without a floorplan.

| Clock      | Target (MHz) | Static, seed 1 | Static, seed 2 | HeAP, seed 1 | HeAP, seed 2 |
|------------|-------------:|---------------:|---------------:|-------------:|-------------:|
| clk_core   | 50.00        | 40.76          | 40.60          | 54.91        | 53.99        |
| clk_lane_l | 120.00       | 92.60          | 90.66          | 120.54       | 117.58       |
| clk_lane_r | 120.00       | 92.33          | 104.61         | 70.07        | 70.07        |
| usb_clk    | 100.00       | 66.21          | 66.96          | 61.35        | 55.12        |
| clk_sdram  | 133.33       | 86.90          | 110.71         | 54.97        | 105.13       |

HeAP placed the core closer together, and the floorplan takes the right
front end, which HeAP put in the top left corner, back to its side.

## 5 Not run

No placement of this netlist was routed to the end, so these are placement
estimates only. The routed result of the fixed design is recorded in the
four-seed run that followed.
