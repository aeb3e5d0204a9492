# Release run of commit 74031eb (release 2.0)

## 1 Run

`make -k -j6 release TB_JOBS=4 FLOW_NETSIM_JOBS=4` ran from a clean clone of
commit 74031eb with an empty build folder, from 03:32 UTC. The machine also
ran `.ci/run` on the same commit and, until 03:42, an earlier four-seed place
and route of the same RTL before the FIFO double-reset fix, which was stopped
to free its cores. Commit 74031eb holds release 2.0: axial averaging, the
reset-domain fix, the lock-gated phase stepper, the pipelined packet parser,
the new checks and the place-and-route time limit.

## 2 Results

| Stage | Wall time | Result |
|---|---:|---|
| synthesis | 210 s | 59,401 LUT4 (37,227 LUT4, 8,927 CCU2C, 1,080 TRELLIS_DPR16X4), 56,867 flops, 126 DP16KD, 102 MULT18X18D |
| model-iq, both AXIAL modes | 344 s | AXIAL 0: point -64.79 dB, cyst -62.90 dB; AXIAL 1: point -65.36 dB, cyst -64.83 dB; every phantom below -50 dB in both modes (DLOAD 0x0290) |
| cov-growth | in ooc | engine 0 3,202 to 3,840 LUT4 (+19.9 %), engine 1 2,566 to 3,224 (+25.6 %), four engines 10,900 to 13,512 LUT4 (+24.0 %) against under a tenth; flops +5 %, no DP16KD or MULT18X18D added |
| tb-full | 1,170 s | 67 of 68 cases pass; axial_modes fails (section 4) |
| tb-coverage | 1,556 s | 97.5 % of 4,807 design lines, target 90 % (the same 67 of 68 cases pass) |
| tb-release | 2,626 s | raw_frame_rate and raw_frame_rate/axial (127 lines of 1,000 pixels with the raw dump, line period at the host 1,671.0 us, 0.598 Mpixel/s in both modes) and sdram_rates (trace 200.0 MB/s beside replay over 20.6 ms, 1,764 refreshes) pass |
| tb-x-full (Icarus, RTL) | 751 s | short_frame_stalls and host_commands pass, no unknown control output |
| netlist-sim (Verilator) | 2,501 s build | host_commands and short_frame_stalls pass on the netlist, the planted pixel and skew cases fail as they must |
| netlist-sim-x (Icarus, netlist) | 3,116 s compile, 164 s | x_after_reset passes on the netlist |
| sdram-test-full | 110 s | every case passes |
| out of context | cov 1,746 s | every unit PASS: cov_proj 109.35 MHz, cov_engine 130.23, cov_proj_cell 174.06 (target 67), fe_side 161.08 (160), capture_ctrl 212.09 (67), tx_sequencer 176.43 (54), sdram_system 190.44 (178) |

## 3 Place and route

The four seeds started at 03:38. Seeds 3, 4 and 2 finished, and the committed
seed 1 was still routing when the run was recorded (at 05:59 UTC, after about
7,070 s of routing, with 34,707 overused arcs left). The routed Fmax
in MHz of the finished seeds, from flow/fmax.py on their logs and routed
netlists, is listed below.

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| clk_core | 50.00 | 66.68 | 66.09 | 59.42 |
| clk_sdram | 133.33 | 142.78 | 151.31 | 128.77 (missed) |
| clk_sample | 40.00 | 78.22 | 82.63 | 79.03 |
| clk_lane_l | 120.00 | 144.40 | 141.72 | 140.69 |
| clk_lane_r | 120.00 | 143.35 | 136.17 | 141.52 |
| usb_clk | 100.00 | 109.31 | 112.20 | 113.49 |
| wall time | | 8,199 s | 4,586 s | 4,847 s |

Seeds 2 and 3 meet every clock with no hold violation. Seed 2 took 8,199 s,
against the limit of 13,000 s. Seed 4 misses clk_sdram by
0.28 ns on the command FIFO, whose read side now decides its fetch through
five LUTs from the synchronized write pointer, after 3.01 ns of routing from
the write-side flops at (52,6) to (102,16):

```
clk_sdram | 4 | 7.76 ns, 5 logic levels, from host.command_fifo.write_gray_seen.Q to host.command_fifo.read_gray.CE, longest net 3.01 ns (52,6) -> (102,16)
usb_clk   | 3 | 8.91 ns, 8 logic levels, from host.line_fifo.write_request_seen.Q to host.bridge.ring.0.6$DPRAM_COMB3.WRE, longest net 2.11 ns (104,47) -> (108,76)
clk_core  | 3 | 15.14 ns, 9 logic levels, from subsystem.solver.out_entry.0.5_DO_2.Q to subsystem.writer.write_data.CE, longest net 3.23 ns (101,76) -> (29,76)
clk_lane_r| 3 | 7.34 ns, 16 logic levels, from subsystem.side_r.candidate.Q to subsystem.side_r.measure_done.CE
```

usb_clk is no longer limited in the packet parser. On both seeds it is
limited by the FIFO reset handshake flag (write_request_seen) into the write
enable of the bridge's transmit ring, 8 logic levels.

The routed checks of the flow run on the committed seed at the end of the
stage. They were run by hand on seed 3: the crossing check passes (756
crossing bits bound to 87 buses of 80 rows), the I/O register check passes (98
pins of 21 ports), and the PLL phase check failed, because it looked for the
synchronized LOCK only on the DI input of a flop, and nextpnr packs a flop fed
straight from a net onto its M input. With that corrected (commit 8dfa546) the
check passes on the same routed netlist, and finds PHASESTEP and PHASELOADREG
gated by the synchronizer. The routed fill of the regions on seed 3 is listed
below.

| Region | X | Y | COMB | FF | RAMW | COMB fill |
|---|---|---|---:|---:|---:|---:|
| sdram | 24-104 | 2-15 | 6729 / 8424 | 6048 / 8424 | 87 / 1053 | 79.9 % |
| usb | 64-124 | 40-93 | 19149 / 24400 | 17069 / 24400 | 326 / 3050 | 78.5 % |
| lane_left | 2-46 | 59-93 | 9528 / 11880 | 8361 / 11880 | 169 / 1485 | 80.2 % |
| lane_right | 80-124 | 59-93 | 9830 / 11880 | 8706 / 11880 | 163 / 1485 | 82.7 % |

The placement of seed 3 is runs/2026-12-23-release-74031eb-seed3.png, with
the legend of doc/floorplan.rst.

## 4 Failures and what was not shown

axial_modes fails in tb-full and in the coverage build: the first pixel of a
line with AXIAL 1 leaves 72 core cycles after that of the same firing with
AXIAL 0 (1,368 and 1,369 against 1,296 and 1,297 cycles after the first
vector), where the interface specification, section 8.1, states one pass of
78 to 80 cycles. On the commit where the case was written, before the merge
of the reset-domain fix and the parser pipeline, it measured 78.75. The pixels
are exact. The cause is not found.

The committed seed 1 had not finished routing when this record was written
(05:59 UTC, 141 minutes after the seeds started). Seed 2 spent up to 300 s on
single batches of 1,000 arcs in the middle of its routing, as the slow seed of
commit c811910 did on tiles where LUT RAM and the flops of a LUT-driven reset
share the LSR wires (runs/2026-12-23-pnr-router-time.md). So the target of
every clock on the committed seed and one other is not shown on this commit,
although two of the other seeds meet it, and the report stage of `make pnr`,
the bitstream of the committed seed and the routed checks on it did not run.

`.ci/run` passed on commit 74031eb from a clean clone with an empty HOME in
21 min (8 planted faults caught), beside this run.
