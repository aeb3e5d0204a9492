# Place and route of commit f712619 on four seeds

## 1 Run

`make pnr` was run from a clean clone of commit f712619. It synthesized the
whole design (Yosys 0.69, read_slang, synth_ecp5 -nowidelut), placed and routed
it with nextpnr-ecp5 0.11 for the LFE5U-85F-8BG554 on seeds 1 (committed), 2, 3
and 4 side by side, with the static placer, both LPF files and no allow-fail or
allow-unconstrained option, then ran the Fmax and hold check, the routed
crossing report, the placement picture and ecppack. It exited with status 0.

Compared with commit 7aef96c (runs/2026-12-21-pnr-four-seeds.md), this netlist
adds the front-end fault handling, the GDDRX2 restart sequence, the line
sequencer's in-flight limit, the withdrawn fire after an abandoned line and the
undriven idle SDRAM bus.

## 2 Timing

Every seed meets every clock, as listed below.

| Clock      | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------------:|-------:|-------:|-------:|-------:|
| clk_core   | 50.00        | 62.87  | 60.36  | 69.18  | 70.41  |
| clk_lane_l | 120.00       | 150.65 | 141.74 | 145.65 | 149.25 |
| clk_lane_r | 120.00       | 132.38 | 124.92 | 128.50 | 132.78 |
| clk_sample | 40.00        | 156.30 | 123.24 | 155.16 | 155.76 |
| usb_clk    | 100.00       | 108.66 | 119.29 | 112.56 | 113.43 |
| clk_ref    | 25.00        | 499.00 | 498.01 | 458.93 | 498.01 |

```
pnr: PASS, committed seed 1 and seeds 2, 3, 4 meet every clock
fmax: PASS
crossings: PASS, every crossing pair is listed in doc/clocks_resets.rst
```

No seed printed a hold violation. flow/fmax.py accepts zero only from a log
whose post-route Fmax block names every placed clock, and the same check fails
on the planted hold case of `make timing-checks-selftest`. No hold slack figure
exists, because nextpnr prints hold only as violations.

The smallest margins are clk_lane_r on seed 2 (4.1 %) and usb_clk on seed 1
(8.7 %). The wall times were 3,098, 3,311, 2,844 and 3,505 s.

## 3 Utilization

Every seed uses 54,111 of 83,640 TRELLIS_COMB, 49,163 TRELLIS_FF, 115 of 208
DP16KD and 101 of 156 MULT18X18D.

## 4 Placement and crossings

The placement of seed 1 is shown in 2026-12-21-pnr-f712619.png, coloured as in
the earlier record: the covariance engines and projection array (57,113 cells)
fill the upper two thirds, the solve (20,675) the right, the focus lanes (7,663)
and the sample SRAM the middle, and the front ends and host shell the lowest
rows.

The routed crossing report found 61 signals between clocks, every pair listed
in doc/clocks_resets.rst and within its bound. 32 of them were held only to the
loosest bound of their pair, because their flops carry names of neighbouring
nets.

## 5 Not run

The gate-level smoke test was not run on this netlist. The later commit
9573422 (capture_ctrl across resets) changed the RTL after this run.
