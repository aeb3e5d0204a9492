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

A register stage in front of the bridge's transmit ring (ring_write,
ring_address, ring_data) was also built and measured. It took the ring write
enable off the FIFO read flags, but ABC then mapped a state register of the
packet parser at 9 levels, above the limit of `make check-logic-depth`, with
no change to the parser source. The stage was withdrawn, and the bridge is
as in commit 74031eb. usb_clk met 100 MHz on every finished seed of that
commit (109.31 to 113.49 MHz), so only the clk_sdram fix is kept.

## 3 Results

The depth is counted by flow/logic_depth.py on the synthesized whole design,
with a start filter on the FIFO named.

| Input | Commit 74031eb | FIFO fetch and ring stage | FIFO fetch only |
|---|---:|---:|---:|
| command FIFO fetch (read_gray CE, read port flags) on clk_sdram | 6 | 3 | 3 |
| line FIFO read flags into the transmit ring WRE on usb_clk | 8 | 0 (ring_write flop) | 8 |
| deepest usb_clk input of the design | 8 | 9 (packet parser) | 8 (upstream multiplexer) |

The three levels left on the command FIFO run from write_request_seen through
read_clear and read_hold into the port flags. The only deeper path from a
command FIFO flop on clk_sdram (6 levels) is the SDRAM host port's count
compare on hcmd_count.

The host shell was timed out of context with `make ooc UNIT=host_shell
FREQ=133.33` (static placer, seed 1). A run at 178 MHz gave the same figures.

| Run | clk_host (MHz) | clk_sdram | clk_core | reg_clk | LUT4 | Flops |
|---|---:|---:|---:|---:|---:|---:|
| commit 74031eb | 155.13 | 188.61 | 197.67 | 164.34 | 2,325 | 2,838 |
| FIFO fetch and ring stage | 172.68 | 195.50 | 192.34 | 161.97 | 2,362 | 3,049 |

clk_host was limited by the upstream multiplexer's data into the ring (6.45
ns), and with the ring stage by the write-data FIFO full flag through the
parser (5.79 ns). The FIFO fetch alone was not timed out of context. clk_sdram is limited out of context by the block RAM output of the
trace FIFO into its read register (4.26 ns clock to output), as before.

## 4 Checks run

| Run | Result |
|---|---|
| `make host-test` (lint, five FIFO runs, parser, registers, sequencer, packer, link, planted checkers) | pass |
| `make host-lint tb-lint sdram-lint` | pass |
| `make check-resets` | pass |
| host_commands, host_reset_sdram_phases, reset_sdram, reset_core, reset_ctrl, short_frame_stalls, register_map, raw_dump_round_trip (Verilator, seed 1) | 8 of 8 pass |
| `make check-logic-depth` | fails at 9 with the ring stage, passes at 8 with the FIFO fetch alone |

## 5 Not run

The runs of section 4 used the FIFO fetch with the ring stage. The rest of
`make tb-full`, the Icarus runs, `make check-sync`, the planted faults of
`make mutants` and any place and route of the whole design were not run on
this change, so the routed Fmax of clk_sdram on the whole device is not
shown here.
