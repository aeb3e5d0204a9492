# Place and route of commit c32786b

## 1 Run

`make pnr` ran from a clean clone of commit c32786b, which adds to commit
7133317 the shortened READ and WRITE decision of the SDRAM controller, the
reset-free command register, CKE register and DQ output enable, and the
`ready` flop. Synthesis took 447 s. The packed design fills 61,589 of 83,640
TRELLIS_COMB and 55,444 TRELLIS_FF. Every seed used the static placer with
all 126 block RAMs fixed by the floorplan, router1, both LPF files and no
allow-fail or allow-unconstrained option.

| Seed | Router1 time (s) | Wall time (s) |
|------|-----------------:|--------------:|
| 1    | 1,722            | 3,054         |
| 2    | 1,716            | 2,969         |
| 3    | 2,089            | 3,261         |
| 4    | 1,641            | 3,032         |

## 2 Clocks

The routed Fmax of each constrained clock is listed below. No seed has a hold
violation.

| Clock      | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 1, 7133317 |
|------------|-------------:|-------:|-------:|-------:|-------:|----------------:|
| clk_core   | 50.00        | 65.55  | 65.30  | 67.90  | 66.38  | 70.46           |
| clk_lane_l | 120.00       | 157.18 | 131.51 | 147.04 | 140.88 | 143.76          |
| clk_lane_r | 120.00       | 124.50 | 133.64 | 127.36 | 139.70 | 140.19          |
| clk_sample | 40.00        | 87.30  | 88.64  | 90.07  | 81.91  | 85.38           |
| usb_clk    | 100.00       | 114.04 | 103.72 | 100.33 | 104.01 | 109.77          |
| clk_sdram  | 133.33       | 134.63 | 125.17 | 120.13 | 138.64 | 120.71          |

The committed seed 1 and seed 4 meet every clock (`pnr: PASS, committed seed
1 and seeds 4 meet every clock`). Seeds 2 and 3 miss clk_sdram. The
clk_sdram limits now lie in different units on each seed:

| Seed | clk_sdram (MHz) | Limiting path |
|------|----------------:|---------------|
| 1    | 134.63          | push of the read data FIFO from the host port, seven LUTs, 7.43 ns |
| 2    | 125.17          | `running`, placed at (119,90), to the READ and WRITE decision at row 62 and the arbiter pop, 6.51 ns of routing |
| 3    | 120.13          | host command address through the host port's carry chain into its status, 8.3 ns |
| 4    | 138.64          | Gray-to-binary decode of the replay FIFO's read pointer, seven LUTs, 7.21 ns |

The reset of the CKE register (seed 4 of 7133317) and the decision from a
flop next to the pins (seeds 1 to 3 of 7133317) no longer appear.

## 3 Checks

| Check | Result |
|-------|--------|
| I/O registers (check_io_registers.py) | fail, sdram_cs_n has no IOLOGIC |
| Routed crossings, crossing table of this commit | fail, row C27 named `running`, and the level now leaves the `ready` flop |
| Routed crossings, crossing table of commit 57237ef | pass, 727 bits, 89 buses, 75 rows |
| Bitstream (ecppack --compress, seed 1) | packs, 1,648,619 bytes (not committed) |

Without its reset, the command register drove NOP (CS# low) in every cycle
but an initialization command, so CS# was constant and synthesis removed its
register. Commit 57237ef sends COMMAND INHIBIT until initialization ends,
which keeps the register in the IOLOGIC (`make sdram-pack`: 53 pins of 10
listed ports), lists sdram_cke in flow/io_registers.tsv and binds C27 to
`ready`. Seed 1's placement is shown in 2026-12-22-pnr-c32786b.png.

## 4 Not run

The netlist smoke test was not run on this netlist.
