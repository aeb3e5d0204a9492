# Place and route of commit 57237ef

## 1 Run

`make pnr` ran from a clean clone of commit 57237ef, which differs from
commit c32786b in the SDRAM controller's idle command (COMMAND INHIBIT until
initialization ends), the I/O register table and crossing row C27.
Synthesis took 351 s (56,660 LUT4, 55,643 flops, 126 DP16KD, 102 MULT18X18D).
The placed design fills 61,628 of 83,640 TRELLIS_COMB and 55,446 TRELLIS_FF.
The options are those of runs/2026-12-22-pnr-c32786b.md.

| Seed | Router1 time (s) | Wall time (s) |
|------|-----------------:|--------------:|
| 1    | 1,982            | 3,237         |
| 2    | 1,727            | 3,397         |
| 3    | 2,000            | 3,543         |
| 4    | 1,869            | 3,283         |

## 2 Clocks

The routed Fmax of each constrained clock is listed below. No seed has a hold
violation.

| Clock      | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|------------|-------------:|-------:|-------:|-------:|-------:|
| clk_core   | 50.00        | 71.32  | 69.76  | 70.27  | 68.93  |
| clk_lane_l | 120.00       | 139.68 | 139.10 | 143.20 | 138.01 |
| clk_lane_r | 120.00       | 137.99 | 124.81 | 119.72 | 134.54 |
| clk_sample | 40.00        | 80.08  | 87.74  | 85.92  | 85.78  |
| usb_clk    | 100.00       | 109.47 | 105.72 | 108.84 | 102.82 |
| clk_sdram  | 133.33       | 135.50 | 132.73 | 109.34 | 125.69 |

The committed seed 1 meets every clock. No other seed does, so the release
rule (the committed seed and one of three others) is missed on this commit
(`pnr: FAIL, committed seed met, 0 of 3 other seeds met`). On commit c32786b
seeds 1 and 4 met it.

| Seed | Clock missed | Limiting path |
|------|--------------|---------------|
| 2    | clk_sdram, 132.73 MHz | read data FIFO push from the host port into the host port buffer enable, 7.53 ns |
| 3    | clk_sdram, 109.34 MHz | `running`, placed next to the pins at (113,2), through the READ and WRITE decision and the arbiter pop to the head register at row 61, 9.15 ns with 3.12 ns on the first net |
| 3    | clk_lane_r, 119.72 MHz | FCO compare flags of the right side at (116,61) to the word offset at (92,90), 2.56 ns on the first net |
| 4    | clk_sdram, 125.69 MHz | SDRAM reset to the CKE enable register next to its pin, 7.96 ns |

Both seed 3 and seed 4 show the command register's inputs being pulled to
the pins: `running` feeds the command register's idle choice, and the CKE
enable register has the command register as its only load. The next fix is
to keep copies of both next to the command register, without reset, so that
no controller flop or reset net needs to reach the pins. A first version of
it failed the SDRAM unit test (the part model saw CKE fall after power-up
began, because the copy of the CKE enable has no reset and started high
under Verilator's random initial state), so it was not placed and routed.

## 3 Checks

| Check | Result |
|-------|--------|
| I/O registers (check_io_registers.py) | pass, 98 pins of 21 ports in their IOLOGIC |
| Routed crossings | pass, 727 bits bound to 89 buses of 75 rows |
| Bitstream (ecppack --compress, seed 1) | packs, 1,648,292 bytes (not committed) |
| Netlist smoke test (`make netlist-sim`) | pass, host_commands and short_frame_stalls, planted pixel and skew caught, build 1,270 s |

The placement of seed 1 is shown in 2026-12-22-pnr-57237ef.png.

## 4 Not run

`make netlist-sim-x` was not run.
