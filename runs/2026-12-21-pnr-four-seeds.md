# Place and route on four seeds

## 1 Run

`make pnr` was run from a clean clone of commit 7aef96c. It synthesized the
whole design (Yosys 0.69, read_slang, synth_ecp5 -nowidelut), then placed and
routed it with nextpnr-ecp5 0.11 for the LFE5U-85F-8BG554 on seeds 1 (the
committed seed), 2, 3 and 4 side by side, with the static placer, both LPF
files and no allow-fail or allow-unconstrained option. The target then ran the
Fmax check, the routed crossing report against doc/clocks_resets.rst, the
placement picture and ecppack on seed 1. It exited with status 0.

This netlist is the first with the three register stages on each port A write
path of the sample SRAM (commit 3ca3653).

## 2 Timing

The achieved Fmax of every timed clock is listed below, seed by seed.

| Clock      | Target (MHz) | Seed 1 | Seed 2      | Seed 3 | Seed 4 |
|------------|-------------:|-------:|------------:|-------:|-------:|
| clk_core   | 50.00        | 67.69  | 60.99       | 70.31  | 62.32  |
| clk_lane_l | 120.00       | 139.94 | 148.28      | 132.84 | 140.59 |
| clk_lane_r | 120.00       | 134.07 | 123.03      | 135.04 | 130.98 |
| clk_sample | 40.00        | 143.88 | 149.30      | 124.25 | 130.65 |
| usb_clk    | 100.00       | 115.17 | 97.30 miss  | 115.67 | 107.56 |
| clk_ref    | 25.00        | 499.00 | 498.01      | 408.00 | 494.56 |

```
Info: Max frequency for clock              '$glbnet$clk_core': 67.69 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_lane_r': 134.07 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 115.17 MHz (PASS at 100.00 MHz)
pnr: PASS, committed seed 1 and seeds 3, 4 meet every clock
```

Seeds 1, 3 and 4 meet every clock. Seed 2 misses usb_clk at 97.30 MHz and
nextpnr exits with status 1. Its critical path runs from the read-side reset
flop of the line FIFO through the upstream multiplexer's packet choice, the
parser's request logic, the response FIFO and the bridge's receive stage, ten
LUT levels in the usb_clk domain. The host shell met 141 to 158 MHz out of
context, so the full device takes back most of its margin on this chain.

nextpnr printed no hold violation on any seed. It prints hold only as a count
of violations when it finds any, so no hold slack is known.

clk_sdram drives no logic in this release and has no report. The 240 MHz edge
clocks feed only IDDRX2F cells, which nextpnr does not time.

## 3 Utilization and run time

The placed design uses the resources below on every seed.

| Resource     | Used   | Available |
|--------------|-------:|----------:|
| TRELLIS_COMB | 54,198 | 83,640    |
| TRELLIS_FF   | 49,162 | 83,640    |
| TRELLIS_RAMW | 800    | 10,455    |
| DP16KD       | 115    | 208       |
| MULT18X18D   | 101    | 156       |
| TRELLIS_IO   | 149    | 365       |
| DCCA         | 6      | 56        |

The wall times were 1,981, 2,239, 2,483 and 3,106 s.

## 4 Placement

The placement of seed 1 is shown in 2026-12-21-pnr-four-seeds.png. Red is the
covariance engines and projection array (57,065 cells), blue the solve (20,838),
green the focus lanes (7,661) and orange the sample SRAM (5,430). The front ends
and the host shell share the lowest rows. Black squares are DP16KD blocks.

## 5 Clock crossings

The routed crossing report found 64 signals between clocks. Every pair is in
the crossing list of doc/clocks_resets.rst and every routed delay is within the
bound of its pair. 34 signals were held only to the loosest bound of their
pair, because Yosys names some flops after neighbouring nets (for example
`subsystem.registers.spi_miso <- subsystem.side_l.arrival_bits`), so the check
cannot bind them to a row by register name. Two reset crossings into core flops
from the lane reset synchronizers (`host.core_req_write <- resets.lane_r_sync.chain`)
were not traced back to the source; they are listed as open.

## 6 Earlier attempts

A run on a working-tree netlist of about 08:10 with the static placer was
stopped after 15 minutes with the RAM overlap at 18 to 25 % and not falling.
The same netlist with the HeAP placer and the default router was stopped after
about 60 minutes of routing with 100,000 arcs left on every seed; its
placement estimate gave clk_lane_r 47 to 61 MHz and usb_clk 64 to 70 MHz. The
port A register stages (commit 3ca3653) followed from that estimate. The
static placer was kept, because its first full run (runs/2026-12-21-pnr-seed1.md)
converged and met every clock.

## 7 Not run

The gate-level smoke test on this netlist and the release target as a whole
were not run. The design has changed since commit 7aef96c (front-end fault
handling, line sequencer, SDRAM bus buffers), so these figures describe that
commit only.
