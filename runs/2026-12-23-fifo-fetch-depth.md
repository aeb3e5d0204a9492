# Fetch and ring write depth of the host shell

## 1 Cause

Two paths limited the routed clocks in the release run of commit 74031eb
(runs/2026-12-23-release-74031eb.md). On clk_sdram, seed 4 missed 133.33 MHz
at 128.77 MHz on the command FIFO, whose read side compared the read pointer
with the synchronized write pointer inside the fetch. On usb_clk, every seed
was limited by the read flags of the line, raw and upload FIFOs through the
upstream multiplexer into the write enable of the bridge's transmit ring.

```
clk_sdram | 4 | 7.76 ns, 5 logic levels, from host.command_fifo.write_gray_seen.Q to host.command_fifo.read_gray.CE, longest net 3.01 ns (52,6) -> (102,16)
usb_clk   | 3 | 8.91 ns, 8 logic levels, from host.line_fifo.write_request_seen.Q to host.bridge.ring.0.6$DPRAM_COMB3.WRE, longest net 2.11 ns (104,47) -> (108,76)
```

The logic depth check names the second source as the read port flag register
of the FIFO (dual_clock_fifo.sv, read port flags), whose input is
write_request_seen. The FIFO outputs were already registered, so the eight
levels lay in the upstream multiplexer and the ring write.

## 2 Fix

The read side of `dual_clock_fifo` fetches on a registered fill flag. The
flag is formed from the read pointer after the fetch of the same edge and the
write pointer seen before it, and the pointer one step ahead (read_bin_after,
read_gray_after) is kept as a register, so a fetch only loads registers. The
fetch is a function of four flops and the reader's ready. The first word of
an empty FIFO reaches read_valid one read edge later (the fifth after
write_gray_published steps), and a FIFO holding words still delivers one per
edge (Clocks and Resets, section 3.6). The flag is cleared while the side
holds, so the reset handshake closes the read port on the same edges.

The bridge writes its transmit ring a cycle after it takes a word, from
registers (ring_write, ring_address, ring_data). tx_ready still counts from
tail, and the burst logic sees only the words written (tail_written), so the
first word of a burst leaves one usb_clk cycle later.

## 3 Results

The depth is counted by flow/logic_depth.py on the synthesized whole design,
with a start filter on the FIFO named.

| Input | Commit 74031eb | This change |
|---|---:|---:|
| command FIFO fetch (read_gray CE, read port flags) on clk_sdram | 6 | 3 |
| line FIFO read flags into the transmit ring WRE on usb_clk | 8 | 0 (ring_write flop) |
| deepest input from the line FIFO on usb_clk | 8 (ring WRE) | 7 (upstream multiplexer state) |
| deepest usb_clk input of the design | 8 | 9 (packet parser) |

The three levels left on the command FIFO run from write_request_seen through
read_clear and read_hold into the port flags. The only deeper path from a
command FIFO flop on clk_sdram (6 levels) is the SDRAM host port's count
compare on hcmd_count.

The host shell was timed out of context with `make ooc UNIT=host_shell
FREQ=133.33` (static placer, seed 1). A run at 178 MHz gave the same figures.

| Run | clk_host (MHz) | clk_sdram | clk_core | reg_clk | LUT4 | Flops |
|---|---:|---:|---:|---:|---:|---:|
| commit 74031eb | 155.13 | 188.61 | 197.67 | 164.34 | 2,325 | 2,838 |
| this change | 172.68 | 195.50 | 192.34 | 161.97 | 2,362 | 3,049 |

clk_host was limited by the upstream multiplexer's data into the ring (6.45
ns) and is now limited by the write-data FIFO full flag through the parser
(5.79 ns). clk_sdram is limited out of context by the block RAM output of the
trace FIFO into its read register (4.26 ns clock to output), as before.

## 4 Checks run

| Run | Result |
|---|---|
| `make host-test` (lint, five FIFO runs, parser, registers, sequencer, packer, link, planted checkers) | pass |
| `make host-lint tb-lint sdram-lint` | pass |
| `make check-resets` | pass |
| host_commands, host_reset_sdram_phases, reset_sdram, reset_core, reset_ctrl, short_frame_stalls, register_map, raw_dump_round_trip (Verilator, seed 1) | 8 of 8 pass |
| `make check-logic-depth` | fails, 9 levels against 8 |

## 5 Open

The logic depth check fails on this netlist. Its deepest input is a state
register of the packet parser, 9 levels from a parser register, with no
change to the parser source. The same parser inputs were at 8 or fewer in the
netlist of 74031eb. ABC recovers area on paths shorter than the deepest of
the design, so the parser's mapping moved when the ring write and the FIFO
fetch left the deepest usb_clk paths (Implementation Flow, section 3).
A synthesis of commit 74031eb with only the FIFO change passes the check at
8 levels (35 inputs), all in the upstream multiplexer's state enables from the
FIFO read flags, so the ring write is needed to take the usb_clk path below 8.

Not run: the rest of `make tb-full`, the Icarus runs, `make check-sync`, the
planted faults of `make mutants` and any place and route of the whole
design, so the routed Fmax of either clock on the whole device is not shown.
