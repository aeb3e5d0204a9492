# Release runs of commits d51fd20 and 621acb4 (release 2.0)

## 1 Runs

`make -k -j6 release TB_JOBS=4 FLOW_NETSIM_JOBS=4` ran from a clean clone
with an empty build folder, twice:

- commit d51fd20, from 07:58 to 09:01 UTC. It holds release 2.0 with the core
  reset on a primary network (runs/2026-12-23-global-reset.md), the FIFO fetch
  and status FIFO full flag of the host shell, the side hold status reset
  (G4), the lock-lost flag of the phase stepper (Z6), the corrected first-pixel
  figure of axial_modes and the committed seed 4. `.ci/run` passed on its RTL
  (commit 3623108, 15 min 54 s, empty HOME).
- commit 621acb4, from 09:15 to 10:20 UTC, which took the core reset of the
  SDRAM-domain synchronizers (C67) from the chain flop before the primary
  network, the only failure of the first run. `.ci/run` ran beside it.

Every stage passed in both runs except the report of `make pnr`. The second
run failed worse, so its change was reverted (commits f61e6ee and c63a942),
and the sources of main are those of d51fd20. The figures of record are those
of d51fd20.

## 2 Results of d51fd20

| Stage | Result |
|---|---|
| synthesis | 59,497 LUT4 (37,305 LUT4, 8,936 CCU2C, 1,080 TRELLIS_DPR16X4), 57,052 flops, 126 DP16KD, 102 MULT18X18D, 2 DCCA |
| model-iq, both AXIAL modes | AXIAL 0: point -64.79 dB, cyst -62.90 dB; AXIAL 1: point -65.36 dB, cyst -64.83 dB; every phantom below -50 dB (DLOAD 0x0290) |
| cov-growth | four engines 10,900 to 13,512 LUT4 (+24.0 %) against under a tenth, flops +5 %, no DP16KD or MULT18X18D added |
| tb-full | 69 of 69 cases pass, axial_modes and phase_lock_glitch among them |
| tb-coverage | 97.5 % of the design lines, target 90 % |
| tb-release | raw_frame_rate and raw_frame_rate/axial: 127 lines of 1,000 pixels with the raw dump, line period at the host 1,671.0 us, 0.598 Mpixel/s; sdram_rates: trace 200.0 MB/s beside replay over 20.6 ms, 1,764 refreshes |
| tb-x-full (Icarus, RTL) | host_commands and short_frame_stalls pass |
| netlist-sim (Verilator) | host_commands and short_frame_stalls pass on the netlist (build 1,385 s), planted pixel and skew cases caught |
| netlist-sim-x (Icarus, netlist) | x_after_reset passes (compile 2,252 s) |
| sdram-test-full | every case passes |
| out of context, seed 4 | cov_proj 105.30 MHz, cov_engine 128.85, cov_proj_cell 177.46 (target 67), fe_side 172.71 (160), capture_ctrl 209.64 (67), tx_sequencer 200.48 (54), sdram_system 188.15 (178) |

## 3 Place and route of d51fd20

All four seeds meet every clock with no hold violation. nextpnr exited with
status 0 on each.

| Clock | Target | Seed 4 (committed) | Seed 2 | Seed 3 | Seed 5 |
|---|---:|---:|---:|---:|---:|
| clk_core | 50.00 | 62.15 | 66.68 | 64.20 | 63.29 |
| clk_sdram | 133.33 | 146.86 | 139.92 | 148.61 | 138.85 |
| clk_sample | 40.00 | 79.55 | 87.01 | 83.24 | 86.77 |
| clk_lane_l | 120.00 | 128.73 | 144.74 | 140.83 | 135.14 |
| clk_lane_r | 120.00 | 155.69 | 141.66 | 144.61 | 150.65 |
| usb_clk | 100.00 | 105.49 | 106.15 | 111.74 | 111.48 |
| clk_ref | 25.00 | 471.70 | 459.56 | 493.58 | 457.25 |
| wall time (s) | | 3,053 | 3,219 | 3,247 | 2,995 |

The four seeds of commit 74031eb took 4,586 to 8,199 s, and seed 1 had not
finished after 7,125 s of routing. The limiting paths of the committed seed:

```
clk_core   | 4 | 16.09 ns, 8 logic levels, from subsystem.raw_open.Q to subsystem.writer.write_addr.CE, longest net 3.77 ns (42,75) -> (114,55)
clk_sdram  | 4 | 6.80 ns, 7 logic levels, from sdram.controller.next_same_page.Q to sdram.controller.head_select.DI, longest net 1.28 ns (82,3) -> (66,3)
usb_clk    | 4 | 9.48 ns, 8 logic levels, from host.upload_fifo.read_in_reset_next.Q to host.bridge.ring.0.7$DPRAM_COMB3.WRE, longest net 1.90 ns (106,73) -> (106,43)
clk_sample | 4 | 12.57 ns, 12 logic levels, from subsystem.transmit.sample_count.Q to fe_l_tx_sync$tr_io$IOL.TXDATA1, longest net 6.96 ns (78,93) -> (0,14)
```

The routed checks on the committed seed: check_globals.py passes on every
seed (the core reset on network 7, 4,424 sinks), the I/O register check
passes (98 pins of 21 ports), the PLL phase check passes (PHASESTEP and
PHASELOADREG gated through the LOCK synchronizer), ecppack packs the
bitstream (1,712,430 bytes, not committed). The crossing check binds 760 bits
into 111 registers and fails on one row:

```
  C67   clk_core       clk_sdram         2     7.55   7.50      0.73      -  over delay
  C67 (clk_core -> clk_sdram): 7.55 ns exceeds its 7.5 ns bound
```

C67 carries the core reset level to the two synchronizers of the SDRAM domain.
Its path now runs from the chain flop through the inverter, the DCCA and the
primary network (zero delay in nextpnr's model) and one more LUT. A level
that arrives later than the bound is seen by the synchronizer one clk_sdram
edge later than the edge counts of the Clock and Reset Plan, section 4.2,
assume. The routed fill of the regions on seed 4 is listed below. The
placement is runs/2026-12-23-release-d51fd20-seed4.png.

| Region | X | Y | COMB | FF | RAMW | COMB fill |
|---|---|---|---:|---:|---:|---:|
| sdram | 24-104 | 2-15 | 6780 / 8424 | 6356 / 8424 | 74 / 1053 | 80.5 % |
| usb | 64-124 | 40-93 | 19220 / 24400 | 16926 / 24400 | 337 / 3050 | 78.8 % |
| lane_left | 2-46 | 59-93 | 9495 / 11880 | 8353 / 11880 | 202 / 1485 | 79.9 % |
| lane_right | 80-124 | 59-93 | 9699 / 11880 | 8597 / 11880 | 149 / 1485 | 81.6 % |

## 4 Run of 621acb4

With C67 taken from the chain flop, its routed delay fell to 0.78 and 1.08
ns, but the placement moved, and clk_sdram missed on three seeds in the
SDRAM controller's head select, 7 logic levels:

| Clock | Seed 4 (committed) | Seed 2 | Seed 3 | Seed 5 |
|---|---:|---:|---:|---:|
| clk_sdram | 127.75 (missed) | 137.91 | 133.03 (missed) | 127.93 (missed) |
| usb_clk | 118.02 | 118.09 | 114.67 | 116.75 |
| wall time (s) | 3,294 | 3,107 | 3,495 | 3,326 |

```
clk_sdram | 4 | 7.82 ns, 7 logic levels, from sdram.controller.head_write.Q to sdram.controller.head_select.DI, longest net 1.71 ns (89,5) -> (56,3)
```

The same path limited clk_sdram on seed 4 of d51fd20 at 6.80 ns, so the
controller's head select has about half a nanosecond of margin to lose to the
placement. Every other stage of that run passed as in section 2 (69 of 69
cases, coverage 97.5 %).

## 5 Not met and not run

Release 2.0 is not closed by these runs. On d51fd20 every clock is met on the
committed seed and the three others, but the routed crossing check fails on
C67 by 0.05 ns, so `make pnr` fails. The fix of C67 alone cost the clk_sdram
margin on 621acb4. The next run needs both the C67 source and a shorter head
select in the SDRAM controller. Neither was run again in this work.
