# Place and route of commit 7133317

## 1 Run

`make pnr` ran from a clean clone of commit 7133317, with the block RAM
floorplan extended to all 126 blocks, the forwarded SDRAM clock without reset,
the SDRAM crossing levels on flops of their own and usb_reset_n on ball AD3.
Synthesis took 336 s. The packed design fills 61,547 of 83,640 TRELLIS_COMB
(74 %) and 55,414 TRELLIS_FF. Every seed used the static placer, router1, both
LPF files and no allow-fail or allow-unconstrained option.

With every block RAM fixed before placement, the static placer reported 0.0 %
block RAM overlap from its first iteration on all four seeds, and every seed
placed and routed. Seeds 2 to 4 of commit 13a6ae0 had stopped in placement.

| Seed | Router1 time (s) | Wall time (s) |
|------|-----------------:|--------------:|
| 1    | 1,460            | 2,847         |
| 2    | 2,288            | 3,618         |
| 3    | 1,911            | 3,232         |
| 4    | 2,056            | 3,450         |

## 2 Clocks

The routed Fmax of each constrained clock is listed below (seeds.md of the
run). No seed has a hold violation.

| Clock      | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 1, 13a6ae0 |
|------------|-------------:|-------:|-------:|-------:|-------:|----------------:|
| clk_core   | 50.00        | 70.46  | 69.64  | 69.94  | 66.81  | 60.74           |
| clk_lane_l | 120.00       | 143.76 | 147.60 | 141.20 | 159.01 | 132.57          |
| clk_lane_r | 120.00       | 140.19 | 135.52 | 147.78 | 129.77 | 120.99          |
| clk_sample | 40.00        | 85.38  | 85.55  | 80.04  | 80.41  | 83.87           |
| usb_clk    | 100.00       | 109.77 | 105.19 | 107.33 | 103.37 | 106.81          |
| clk_sdram  | 133.33       | 120.71 | 123.38 | 122.23 | 122.23 | 97.39           |

Every clock but clk_sdram is met on every seed. Without the reset on the
forwarded clock's ODDRX1F, clk_sdram rose from 97.39 to 120.71 MHz on seed 1
and now misses by 9 to 10 %. The limit on seeds 1 and 2 is the READ and WRITE
decision, from a controller flop that the placer put next to the pins to the
arbiter's queue pop and the head register, with 3.3 to 3.7 ns on the first
net:

```
clk-to-q  0.40  0.40 Source sdram.controller.rw_go_..._TRELLIS_FF.Q
 routing  3.25  3.64 Net ... (107,3) -> (107,62)
 ...
 routing  1.74  7.99 Net sdram.arbiter.pop_LUT4_C_D_LUT4_D_Z[2] (101,59) -> (100,41)
   setup  0.00  8.28 Sink sdram.controller.head_data_TRELLIS_FF_Q_13.DI
1.29 ns logic, 6.99 ns routing
```

Seed 3 has the same decision, starting at `running` (100,3) through
`sdram_ready` to (102,53), 2.80 ns. Seed 4 is limited by the reset of the
controller's CKE register, which the placer put next to its pin:

```
clk-to-q  0.40  0.40 Source host.command_fifo.read_rst_n_TRELLIS_FF_Q.Q
 routing  1.70  2.10 Net rst_sdram_n (67,66) -> (103,66)
 routing  5.62  7.89 Net host.command_fifo.read_rst_n_LUT4_D_Z (103,66) -> (37,6)
   setup  0.29  8.18 Sink sdram.controller.phy_cke_TRELLIS_FF_Q.LSR
```

The SDRAM controller and its arbiter sit around row 55 to 62, between the
projection array, which fills the top two thirds of the die, and the host
shell at the bottom right, while the SDRAM pins are on row 0.

## 3 Checks

| Check | Result |
|-------|--------|
| I/O registers (check_io_registers.py) | pass, 97 pins of 20 ports in their IOLOGIC |
| Bitstream (ecppack --compress, seed 1) | packs, 1,645,987 bytes (not committed) |
| Routed crossings, crossings.py of this commit | fail, the release chains of the SDRAM system are merged with the trace and command FIFO read-side reset synchronizers, so 4 bits bind to R10 or R11 and to R6 |
| Routed crossings, crossings.py with the merged-register rule | pass, 727 bits, 89 buses, 75 rows, C28 and R12 found as flags |

Synthesis merged `sdram.core_down_release` with the read-side reset
synchronizer of the trace FIFO, and `sdram.host_down_release` with that of
the command FIFO, because each pair computes the same reset. The check now
binds such a flop to both rows when each row matches a name of its own on it,
and still fails on two rows that match the same name (a planted case in
timing-checks-selftest).

## 4 Fixes that followed

- The controller's command register, CKE register and the DQ output enable
  have no reset. In reset their inputs give NOP, CKE low and no drive, so
  they follow a cycle later, and no reset net reaches the pins.
- `ready` toward the clients and the core is a flop of its own.
- The READ and WRITE decision is shortened (registered enable, bank compare
  in a flop of its own, same-row mark from the arbiter queue). Out of
  context the SDRAM system reaches 182.75 MHz on seed 1 and 183.25 MHz on
  seed 2 at 178 MHz (commit 64a42f5).

The netlist smoke test (`make netlist-sim`) passed on the synthesized
netlist of this commit: host_commands and short_frame_stalls pass, and the
planted pixel and skew cases are caught (netlist build 1,199 s).

## 5 Not run

The four-state case on the netlist (`make netlist-sim-x`) was not run. The
placement picture is of seed 1.
