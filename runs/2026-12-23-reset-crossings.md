# Reset-domain crossings

## 1 Cause

Every dual-clock FIFO reset both of its sides from the AND of its write and
read resets, so a reset of one domain cleared the pointers, the output valid
and the reset flag of the other side asynchronously, while the logic of that
domain kept running. The SDRAM system held the host port and the SDRAM
clients through reset synchronizers whose asynchronous input was the host or
core reset, and the same pattern was in the BUSY flags of the register file,
the fire and measurement idle synchronizers, and the upload FIFO flush. A
reset asserted inside the setup window of a destination edge could leave part
of that logic in reset and part not. Simulation has no setup window, so no
case could show it.

## 2 Fix

Each FIFO side is now reset by its own domain alone. A reset of the other
side arrives as a request through two flops, is held until echoed, and the
pointers that cross are cleared only while the far side holds. The memory is
written from a register stage that also moves the crossing write pointer, so
a push cut by a reset lands whole or not at all. The other resets reach
foreign logic as levels through two flops (rows C64 to C74 of the crossing
list), and the core and control resets assert on clk_core edges.

## 3 Netlist check

flow/check_resets.py was run on the synthesized netlist of the previous head
(c6ffe36) and of this branch. On c6ffe36 it reported 32 errors, among them:

```
check_resets: 55729 flops, 7866 with an asynchronous reset
check_resets: FAIL, 32 errors
  reset: host.command_fifo.write_reset.chain[0] on usb_clk is reset by rst_sdram_n on clk_sdram
  reset: host.line_fifo.read_reset.chain[0] on usb_clk is reset by rst_core_n on clk_core
  reset: host.upload_fifo.write_reset.chain[0] on clk_sdram is reset by rst_core_n on clk_core
  reset: sdram.core_down_release.chain[0] on clk_sdram is reset by rst_core_n on clk_core
  reset: sdram.host_down_release.chain[0] on clk_sdram is reset by rst_host_n on usb_clk
  reset: subsystem.capture.g_side[0].lane_synchronizer.meta on clk_core is reset by rst_lane_l_n on clk_lane_l
  reset: subsystem.registers.sample_sync[0] on clk_core is reset by rst_sample_n on clk_sample
  reset: subsystem.transmit.core_synchronizer.meta on clk_sample is reset by rst_core_n on clk_core
```

The command, status and data FIFOs report as one chain, because synthesis
merged their equal SDRAM-side chains. The same check on this branch:

```
check_resets: 56464 flops, 7190 with an asynchronous reset
  foreign reset   R1        32  resets\.(\w+_sync\.chain|core_request_synchronizer\.(meta|q))
  foreign reset   R3         2  resets\.host_sync\.chain
  foreign reset   R4         2  subsystem\.side_[lr]\.side_rst_n
  reset flops read through crossing rows: 532 paths, 39 rows
check_resets: PASS
```

The self test (make check-resets-selftest) builds a two-domain case around the
FIFO. The copy whose write side is reset by both domains again, and the copy
whose host flop reads a core reset flop past its synchronizer, fail:

```
  reset: fifo.write_reset.chain on usb_clk is reset by core_reset.chain on clk_core
  reset: fifo.write_reset.chain[0] on usb_clk is reset by core_reset.chain on clk_core
  crossing: core_status on clk_core (reset) reaches status_seen on usb_clk
```

## 4 Results

The synthesis and the cases were run on this branch, the cases in Verilator
with seed 1.

| Item | c6ffe36 | This branch |
|---|---|---|
| LUT4 after synthesis | 56,630 | 56,728 |
| Flops after synthesis | 55,729 | 56,464 |
| check-resets | 32 errors | pass |
| Reset cases of the full group | pass (release run) | pass, host_reset_sdram_phases added |

Two cases failed on the first build of the fix and were fixed in the design.
lane_reset_arrival took the measurement toggle step of a lane reset as a
measurement, and the frontend unit test core_reset launched a trigger before
both sides realigned, because the step and the reset level crossed through
separate synchronizers and arrived on the same edge. A step is now acted on
two edges after it is seen. reset_host read BUSY in the first cycle after the
reset, because the FIFO reported its own handshake as a reset. The reset flag
of a FIFO side now reports only the other domain's reset, and the port waits.

pll_unlock then failed with three SDRAM model flags (CKE low after power-up
began) once the fire latency grew by two sample periods and the lock fell on
another clk_sdram phase. With the clocks stopped, the pin stages that no reset
reaches still carried CKE high when the SDRAM reset ended, and the model
restarted on that stale high. The case now restarts the model once the pins
show CKE low.

host_reset_sdram_phases asserts the host reset 0 to 6,562 ps after a
clk_sdram edge in steps of 937 ps, each later in the payload. Every pass wrote
a prefix of the sent words and kept the rest:

```
265101250 tb: phase 0/8: host reset 0 ps after a clk_sdram edge, 40 payload words sent
278111250 tb: phase 0/8: 19 words written, 236 kept
387185312 tb: phase 7/8: host reset 6562 ps after a clk_sdram edge, 209 payload words sent
400205312 tb: phase 7/8: 187 words written, 68 kept
```

Every pass lost the same 21 words in flight, so the simulation shows the
order of the abort and the FIFO hold but not a setup window. fire_latency now
reads 1.910 to 1.930 us (1.860 to 1.875 us before), inside the 1.85 to 2.0 us
of the interface specification.

The side reset (R4) is left asynchronous, because the core must hold a side
with no lane clock. A query of the synthesized netlist, made by hand and not
part of the flow, found 209 flops of side_l under it whose outputs reach lane
flops outside it, among them arrival_bits_l, sample_offset_l, side_failed_l,
measure_toggle_l and the port A write data of the sample SRAM. The effect of
a hold that asserts in their setup window was not analysed.

Not run: place and route, so the routed crossing check has not bound rows
C64 to C74 or the new R1 destinations, and no Fmax of the write stages is
known. The netlist smoke test and the four-state runs were not run.
