# Place and route of b45ce5a: C67 and the SDRAM head select together

## 1 Changes

Commit b45ce5a carries both fixes that the release run of d51fd20 called for
(runs/2026-12-23-release-d51fd20.md, section 5):

- C67: the SDRAM-domain synchronizers of the core reset take the level from
  the chain flop before the primary network (rst_core_level_n).
- SDRAM controller: the head registers load with refill as their clock enable
  alone and next_valid as their only select. With `if (refill && next_valid)
  ... else if (refill)` synthesis kept refill on the data inputs as well, so
  the take decision reached head_select and head_column through 7 LUT levels.
  READ/WRITE issue also leaves `running` out of its copy of slow_go, because
  rw_enable implies it (a simulation assertion checks this).

It also carries the packet parser's address flag fix, which changes no
critical path. Out of context at 178 MHz (seed 4), sdram_system_ooc went
from 188.15 MHz to 194.82 MHz, and its limiting path moved from the controller
(rw_go into head_column, 5 levels) to the arbiter's same-page decision.

## 2 Result

`make -k -j6 pnr` in a clone of b45ce5a, with the release runs of 18ca802
and 6fc3a75 sharing the machine for most of the time (load 17 to 21 on 15 cores), so the
wall times are not comparable with earlier runs. Every seed meets every clock
with no hold violation:

| Clock | Target | Seed 4 (committed) | Seed 2 | Seed 3 | Seed 5 |
|---|---:|---:|---:|---:|---:|
| clk_core | 50.00 | 63.57 | 63.28 | 62.11 | 57.55 |
| clk_sdram | 133.33 | 150.44 | 147.82 | 148.04 | 139.86 |
| clk_sample | 40.00 | 75.95 | 87.84 | 83.11 | 79.23 |
| clk_lane_l | 120.00 | 158.96 | 143.86 | 139.20 | 147.28 |
| clk_lane_r | 120.00 | 132.12 | 139.00 | 145.33 | 148.28 |
| usb_clk | 100.00 | 115.00 | 115.02 | 120.24 | 122.99 |
| wall time (s) | | 3,201 | 6,482 | 4,449 | 6,780 |

The crossing check passes with C67 at 1.22 ns against 7.5 ns (7.55 ns on
d51fd20):

```
  C67   clk_core       clk_sdram         2     1.22   7.50      0.14      -  met
crossings: PASS, 760 crossing bits bound to 87 buses of 80 rows in doc/clocks_resets.rst
```

The I/O register, PLL phase and global network checks pass, the core reset
on network 7 with 4,421 sinks on every seed. clk_sdram is no longer limited by
the head select on any seed. Its limiting paths are the command register
decision (compare_hit to phy_we_n, 8 levels, 6.65 ns on seed 4), the command
FIFO read into the controller's ready flop (seeds 2 and 3) and the read-data
FIFO full flag (seed 5, 7.15 ns). usb_clk is limited on seeds 4 and 2 by the
FIFO reset handshake flag into the bridge ring's write enable (8.70 ns, 7
levels), 1.30 ns of slack on the committed seed against 0.52 ns on d51fd20.
The placement of seed 4 is runs/2026-12-23-pnr-b45ce5a-seed4.png.

## 3 Not run here

This run covers place and route alone. The release run of the same sources
follows in runs/2026-12-24-release-6fc3a75.md.
