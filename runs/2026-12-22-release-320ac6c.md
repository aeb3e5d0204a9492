# Release run of commit 320ac6c

## 1 Run

`make -k -j6 release TB_JOBS=4 FLOW_NETSIM_JOBS=4` ran from a clean clone of
commit 320ac6c with an empty build folder, from 18:16 to 19:17 UTC. Every
stage ran. The release failed only on place and route, because the committed
seed 1 missed usb_clk by 0.03 ns while seeds 2 to 4 met every clock.

## 2 Results

| Stage | Wall time | Result |
|---|---:|---|
| synthesis | 198 s | 56,696 LUT4, 55,721 flops, 126 DP16KD, 102 MULT18X18D |
| pnr, seeds 1 to 4 | 1,775, 2,036, 3,372, 2,296 s | seeds 2, 3 and 4 meet every clock, seed 1 misses usb_clk at 99.71 MHz, no hold violation on any seed |
| routed crossing, I/O register, PLL phase checks (seed 1) | 64 s | PASS, 737 crossing bits bound to 89 buses of 74 rows, 98 pins of 21 ports registered |
| bitstream | in pnr | packed from seed 1 |
| model-iq | 178 s | point -64.79 dB, cyst -62.90 dB |
| tb-full | 894 s | 50 cases pass |
| tb-coverage | 1,008 s | 97.4 % of the design lines, target 90 % |
| tb-release | 2,135 s | raw_frame_rate and sdram_rates pass |
| tb-x-full (Icarus, RTL) | 274 s | short_frame_stalls and host_commands pass, no unknown control output |
| netlist-sim (Verilator) | 1,077 s build, 55 s | host_commands and short_frame_stalls pass on the netlist, the planted cases fail as they must |
| netlist-sim-x (Icarus, netlist) | 1,860 s compile, 139 s | x_after_reset passes on the netlist |
| sdram-test-full | 134 s | every case passes |
| out of context (cov, frontend, sdram) | 740, 42, 28 s | every unit PASS, sdram_system 180.54 MHz against 178 |

The routed Fmax in MHz per seed is listed below.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_core | 50.00 | 65.43 | 64.86 | 63.91 | 66.55 |
| clk_sdram | 133.33 | 140.59 | 161.86 | 152.09 | 135.10 |
| clk_sample | 40.00 | 81.43 | 79.87 | 80.72 | 82.41 |
| clk_lane_l | 120.00 | 137.08 | 145.18 | 122.50 | 142.71 |
| clk_lane_r | 120.00 | 142.71 | 130.01 | 135.56 | 136.35 |
| usb_clk | 100.00 | 99.71 | 107.52 | 107.14 | 109.25 |

## 3 Causes

The registered full flag of the read-data FIFO removed the clk_sdram limiter of
seed 4 of commit aa1ccaa, and clk_sdram now meets on every seed. The nibble
tree of the Gray decode did not survive synthesis: the limiting path of
clk_lane_l on seeds 1 and 3 and of clk_lane_r on seeds 1, 2 and 4 is still
`side_x.count_gray_held` to `side_x.count_binary` at 11 to 12 logic levels
(7.01 to 8.17 ns). The lane clocks meet on every seed, but seed 3 has only 2 %
margin on it.

usb_clk limits seed 1 and is the thinnest clock on the others:

```
usb_clk | 1 | 10.03 ns, 5 logic levels, from usb_rxf_n$tr_io$IOL.INFF to pins.g_data[31].data_pin.d.CE, longest net 4.19 ns (107,0) -> (120,71)
usb_clk | 2 |  9.30 ns, 7 logic levels, from host.command_fifo.push.Q to host.bridge.rx_malformed.CE, longest net 1.97 ns (101,61) -> (116,80)
usb_clk | 3 |  9.33 ns, 10 logic levels, from host.parser.count.Q to host.command_fifo.push.DI, longest net 1.93 ns (108,63) -> (106,41)
usb_clk | 4 |  9.15 ns, 5 logic levels, from usb_txe_n$tr_io$IOL.INFF to pins.g_data[9].data_pin.d.CE, longest net 4.19 ns (105,0) -> (120,72)
```

On seeds 1 and 4 the flags leave their I/O registers at the top edge, cross
4.19 ns of routing to the bridge in the USB region, and pass five LUTs (start
read, start write, the state decode and the data register enable) before a
2.1 ns enable net to the 36 data registers at the three pin groups. On seeds
2 and 3 the parser is limited through the full compares of the FIFOs that it
writes into its receive ready, and through the 24-bit SDRAM range check into
its state. The fixes that followed (review rows P14, P16 and P17):

- the hold register of the sample count keeps each bit's parity within its
  nibble, so the decode is at most three LUT levels in the out-of-context
  netlist of fe_side, against six for the tree,
- the bridge's data registers load in IDLE whenever a write waits, and a
  rewind is left out of the terms that already need usb_txe_n low, so the
  flags reach the 43 data and index register enables through three LUTs
  instead of five in the synthesized netlist,
- the request, command and write-data FIFOs register their full flags, and
  the parser registers its range check and decides SDRAM_CHECK on its second
  cycle.

Routed fill of the regions, seed 1:

| Region | X | Y | COMB | FF | RAMW | COMB fill |
|---|---|---|---:|---:|---:|---:|
| sdram | 24-104 | 2-15 | 6743 / 8424 | 5861 / 8424 | 129 / 1053 | 80.0 % |
| usb | 64-124 | 40-93 | 18114 / 24400 | 17077 / 24400 | 152 / 3050 | 74.2 % |
| lane_left | 2-46 | 59-93 | 9115 / 11880 | 8408 / 11880 | 174 / 1485 | 76.7 % |
| lane_right | 80-124 | 59-93 | 9021 / 11880 | 8629 / 11880 | 59 / 1485 | 75.9 % |

## 4 Notes

The four-state short frame passed on this commit. Its failure in the run of
aa1ccaa came from that commit itself, which preceded the refresh fix of commit
fb7b8d3. The later failure in the working tree, noted in that run record, was
not seen again on a fresh build. The placement picture of seed 1 is
runs/2026-12-22-release-320ac6c.png; its legend is the one of
doc/floorplan.rst.
