# Release run of 6fc3a75

## 1 Run

`make -k -j6 release TB_JOBS=4 FLOW_NETSIM_JOBS=4` from a clean clone of
6fc3a75 with an empty build folder, started at 23:51 UTC. The four-seed place
and route of b45ce5a (runs/2026-12-23-pnr-b45ce5a.md) shared the machine for
the first 25 minutes. Commit 6fc3a75 holds the C67 source, the SDRAM head
select on clock enables, the parser's address flag and the case address_wrap.
Its synthesized netlist is byte for byte that of b45ce5a, and every seed gave
the same figures in both runs.

A first release run, of 18ca802, was stopped after 63 minutes. Its only
failure was sdram-lint: the new simulation assertion of sdram_ctrl read rst_n
synchronously, which Verilator's SYNCASYNCNET warning stops.

```
%Warning-SYNCASYNCNET: fpga/sdram/sdram_system.sv:11:25: Signal flopped as both synchronous and async: 'rst_sdram_n'
make: *** [mk/sdram.mk:14: sdram-lint] Error 1
```

The assertion now reads rw_enable (commit 6fc3a75). A copy of the controller
whose rw_enable ignored running fired it in the host case of the SDRAM unit
test (`sdram_ctrl: READ and WRITE enabled before initialization ends`).
Every other stage of that run that had finished passed: tb-full 70 of 70,
coverage, tb-release, netlist-sim and seed 4.

## 2 Place and route

All four seeds meet every clock with no hold violation. nextpnr exited with
status 0 on each.

| Clock | Target | Seed 4 (committed) | Seed 2 | Seed 3 | Seed 5 |
|---|---:|---:|---:|---:|---:|
| clk_core | 50.00 | 63.57 | 63.28 | 62.11 | 57.55 |
| clk_sdram | 133.33 | 150.44 | 147.82 | 148.04 | 139.86 |
| clk_sample | 40.00 | 75.95 | 87.84 | 83.11 | 79.23 |
| clk_lane_l | 120.00 | 158.96 | 143.86 | 139.20 | 147.28 |
| clk_lane_r | 120.00 | 132.12 | 139.00 | 145.33 | 148.28 |
| usb_clk | 100.00 | 115.00 | 115.02 | 120.24 | 122.99 |
| clk_ref | 25.00 | 465.98 | 478.47 | 443.66 | 516.53 |
| wall time (s) | | 2,896 | 6,878 | 4,539 | 7,318 |

Against the release run of d51fd20, clk_sdram rose from 146.86 to 150.44 MHz
and usb_clk from 105.49 to 115.00 MHz on the committed seed. The lowest
clk_sdram of the four seeds is 139.86 MHz (seed 5, read-data FIFO full flag,
7.15 ns). Seeds 2 and 5 routed in more than twice the time of seed 4, which
leaves less room under the 13,000 s limit than doc/flow.rst, section 6,
allowed for. The limiting paths of the committed seed:

```
clk_core   | 4 | 15.72 ns, 13 logic levels, from subsystem.sdram_down_release.rst_n.Q to subsystem.trace.trace_data.CE, longest net 3.96 ns (109,19) -> (106,91)
clk_sdram  | 4 | 6.65 ns, 8 logic levels, from sdram.controller.compare_hit.Q to sdram.controller.phy_we_n.DI, longest net 1.01 ns (64,3) -> (61,3)
usb_clk    | 4 | 8.70 ns, 7 logic levels, from host.upload_fifo.read_in_reset_next.Q to host.bridge.ring.0.6$DPRAM_COMB3.WRE, longest net 1.89 ns (105,45) -> (109,72)
clk_sample | 4 | 13.17 ns, 16 logic levels, from subsystem.transmit.sample_count.Q to fe_l_tx_sync$tr_io$IOL.TXDATA1, longest net 6.74 ns (78,90) -> (0,14)
```

The routed checks on the committed seed pass: the crossing check binds 760
bits to 87 buses of 80 rows, with C67 at 1.22 ns against 7.5 ns (7.55 ns on
d51fd20), the I/O register check (98 pins of 21 ports), the PLL phase check,
and check_globals.py on every seed (the core reset on network 7, 4,421
sinks). ecppack packs the bitstream (1,709,663 bytes, not committed).

```
  C67   clk_core       clk_sdram         2     1.22   7.50      0.14      -  met
crossings: PASS, 760 crossing bits bound to 87 buses of 80 rows in doc/clocks_resets.rst
```

The routed nets at the USB pin groups, which the timing budget, section 5,
quotes, are listed in the table below.

| Pin group | Pins | Into the I/O registers (ns) | From the I/O registers (ns) |
|---|---|---:|---:|
| bottom left | usb_data[8:0] | 4.53 | 4.04 |
| bottom right | usb_data[22:9] | 3.42 | 2.39 |
| top right | usb_data[31:23], usb_be, flags and strobes | 3.40 | 4.52 |

usb_rxf_n and usb_txe_n reach the fabric from their I/O registers at (107,0)
and (105,0) in 3.35 and 3.38 ns, both to (107,61), read from routed.sdf of
seed 4. The placement of seed 4 is runs/2026-12-24-release-6fc3a75-seed4.png.

## 3 Other stages

Every other stage passed. The figures are listed in the table below.

| Stage | Result |
|---|---|
| model-iq | AXIAL 0: point -64.79 dB, cyst -62.90 dB; AXIAL 1: point -65.36 dB, cyst -64.83 dB (DLOAD 0x0290) |
| tb-full | 70 of 70, address_wrap among them |
| tb-coverage | 97.5 % of 4,835 design lines |
| tb-release | raw_frame_rate and raw_frame_rate/axial: 127 lines of 1,000 pixels with the raw dump, 1,671.0 us at the host, 0.598 Mpixel/s; sdram_rates: trace 200.0 MB/s beside replay, 1,764 refreshes |
| tb-x-full, netlist-sim-x | x_after_reset passes on the netlist; the Icarus short frame and host_commands pass on the RTL |
| netlist-sim | host_commands and short_frame_stalls pass; the planted pixel and skew cases are caught (netlist build 1,839 s) |
| sdram-test-full | every case passes |
| cov-growth | four engines 10,900 to 13,512 LUT4 (+24.0 %), an estimate above its figure |
| out of context | cov_proj 105.30, cov_engine 128.85, cov_proj_cell 177.46, capture_ctrl 209.64 MHz (67); fe_side 172.71 (160); tx_sequencer 200.48 (54); sdram_system_ooc 194.82 (178) |
| synthesis | 59,472 LUT4, 57,052 flops, 126 DP16KD, 102 MULT18X18D |

## 4 Not met and not run

The covariance engines grow by 24.0 % against the estimate of under a tenth
(README known issue 2). No stage failed. The placement is the same as that of
the run of b45ce5a, because the netlist is.
