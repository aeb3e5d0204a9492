# Release run of commit c811910

## 1 Run

`make -k -j6 release TB_JOBS=4 FLOW_NETSIM_JOBS=4` ran from a clean clone of
commit c811910 with an empty build folder, from 19:34 to 20:52 UTC, and ended
with status 0. Every stage of the release target ran and passed, and place and
route meets every clock, hold too, on all four seeds with no allow-fail or
allow-unconstrained option.

## 2 Results

| Stage | Wall time | Result |
|---|---:|---|
| synthesis | 214 s | 56,630 LUT4, 55,729 flops, 126 DP16KD, 102 MULT18X18D |
| pnr, seeds 1 to 4 | 3,014, 3,059, 2,463, 4,325 s | every seed meets every clock, no hold violation on any seed |
| routed crossing, I/O register, PLL phase checks and report (seed 1) | 62 s | PASS, 737 crossing bits bound to 89 buses of 74 rows, 98 pins of 21 ports registered, PHASESTEP and PHASEDIR driven from SDRAM_PHASE |
| bitstream | in pnr | ecppack packs seed 1, 1,666,172 bytes |
| model-iq | 165 s | point -64.79 dB, cyst -62.90 dB, every phantom below -50 dB |
| tb-full | 931 s | 50 cases pass |
| tb-coverage | 1,037 s | 97.4 % of the design lines, target 90 % |
| tb-release | 2,058 s | raw_frame_rate (127 lines of 1,000 pixels with the raw dump, line period at the host 1,670.9 us, 0.598 Mpixel/s) and sdram_rates pass |
| tb-x-full (Icarus, RTL) | 286 s | short_frame_stalls and host_commands pass, no unknown control output |
| netlist-sim (Verilator) | 1,122 s build, 48 s, 49 s | host_commands and short_frame_stalls pass on the netlist, the planted pixel and skew cases fail as they must |
| netlist-sim-x (Icarus, netlist) | 2,161 s compile, 169 s | x_after_reset passes on the netlist |
| sdram-test-full | 125 s | every case passes |
| out of context (cov, frontend, sdram) | 788, 37, 25 s | every unit PASS, fe_side 161.08 MHz against 160, sdram_system 180.54 MHz against 178 |

The routed Fmax in MHz per seed is listed below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_core | 50.00 | 65.12 | 60.52 | 63.23 | 62.83 |
| clk_sdram | 133.33 | 147.97 | 151.65 | 153.44 | 147.12 |
| clk_sample | 40.00 | 80.22 | 78.81 | 84.22 | 77.22 |
| clk_lane_l | 120.00 | 150.47 | 141.96 | 133.48 | 136.87 |
| clk_lane_r | 120.00 | 141.44 | 131.77 | 137.32 | 142.92 |
| usb_clk | 100.00 | 114.64 | 118.47 | 107.34 | 109.61 |

The clocks with no fabric path (clk_sdram_phase, eclk_l, eclk_r, fe_l_dco and
fe_r_dco) drive only the cell inputs that the report allows on every seed.

## 3 Limiting paths

The Gray decode of the sample count no longer limits the lane clocks. They are
now limited by the arrival measurement of the aligner (candidate to
measure_done and cell_base). usb_clk is limited inside the parser on three
seeds and by usb_rxf_n on seed 2, where the flag reaches the enable of a
bridge counter (named after the txe_pin register in the netlist) through six
LUTs after 3.69 ns of routing from the top edge:

```
usb_clk    | 1 | 8.73 ns,  9 logic levels, from host.bridge.rx_data.Q to host.parser.sdram_status_final.DI
usb_clk    | 2 | 8.44 ns,  6 logic levels, from usb_rxf_n$tr_io$IOL.INFF to pins.txe_pin.captured.CE, longest net 3.69 ns (107,0) -> (114,68)
usb_clk    | 3 | 9.32 ns, 17 logic levels, from host.parser.issue_direct.Q to host.parser.sdram_status_final.DI
usb_clk    | 4 | 9.13 ns, 11 logic levels, from host.parser.issue_direct.Q to host.parser.sdram_status_final.DI
clk_sdram  | 1 | 6.75 ns,  7 logic levels, from host.write_data_fifo.read_gray.Q to host.write_data_fifo.advance.CE
clk_lane_l | 1 | 6.64 ns, 16 logic levels, from subsystem.side_l.candidate.Q to subsystem.side_l.cell_base.CE
clk_core   | 2 | 16.53 ns, 8 logic levels, from subsystem.writer.write_pair.Q to subsystem.solver.out_entry.0.5_DO_1.CE, longest net 3.70 ns (101,76) -> (25,75)
clk_sample | 4 | 12.95 ns, 16 logic levels, from subsystem.transmit.sample_count.Q to fe_l_tx_sync$tr_io$IOL.TXDATA1, longest net 6.55 ns (76,89) -> (0,14)
```

usb_clk keeps the least margin, 7.3 % on seed 3. The next step for it would be
the parser's SDRAM status decision, which still takes up to 17 logic levels.

## 4 USB pin groups

The routed fabric nets at the USB I/O registers of seed 1 are listed below.
They are part of the usb_clk paths timed above, because the pad-to-register
paths lie inside the I/O cells.

| Pin group | Pins | Worst net into the I/O registers (ns) | Worst net from the I/O registers (ns) |
|---|---|---:|---:|
| bottom left | usb_data[8:0] | 4.69 | 3.73 |
| bottom right | usb_data[22:9] | 3.20 | 1.71 |
| top right | usb_data[31:23], usb_be, flags and strobes | 3.71 | 3.34 |

## 5 Regions

Routed fill of the regions, seed 1:

| Region | X | Y | COMB | FF | RAMW | COMB fill |
|---|---|---|---:|---:|---:|---:|
| sdram | 24-104 | 2-15 | 6672 / 8424 | 5432 / 8424 | 132 / 1053 | 79.2 % |
| usb | 64-124 | 40-93 | 17978 / 24400 | 17134 / 24400 | 151 / 3050 | 73.7 % |
| lane_left | 2-46 | 59-93 | 9094 / 11880 | 8428 / 11880 | 154 / 1485 | 76.5 % |
| lane_right | 80-124 | 59-93 | 9032 / 11880 | 8500 / 11880 | 67 / 1485 | 76.0 % |

The placement of seed 1 is runs/2026-12-22-release-c811910.png, with the
legend of doc/floorplan.rst.

## 6 Not run here

The planted faults of flow/mutations.tsv and the lint and constraint checks
belong to `make test`, which `.ci/run` runs, and are not part of this target.
`.ci/run` passed from a clean clone of commit 26fc49d, whose sources are those
of c811910, with an empty HOME in 421 s, all 7 planted faults caught.
The dynamic phase of the PLL is not modelled in the netlist simulation, and no
case runs with PLL clocks before lock (review row V1).
