# Core reset on a primary network

## 1 Cause

The committed seed 1 of the release run of commit 74031eb was still routing
after 7,125 s of router1, with 33,838 arcs queued, and seed 2 took 6,714 s.
The reading of the slow seed of commit c811910 (runs/2026-12-23-pnr-router-time.md)
had found the cause: the core reset, one net of about 4,800 flop LSR pins
driven by a LUT, meets LUT RAM write enables in tiles where both need the two
LSR wires, and router1 searches most of the die for each of those arcs. The
synthesized netlist of 74031eb shows the same net (sdram.core_down, 4,838
asynchronous resets), and in routed seed 2 of that run 92 tiles hold a LUT
RAM beside flops of that reset.

## 2 Fix

The core reset is driven onto a primary clock network by a global_buffer cell
(a DCCA, a wire in simulation). A primary network enters the LSR wires of a
logic tile directly, so nextpnr routes the net in its global router, and
router1 no longer sees its arcs. The buffer carries the active-high form, and
Yosys connects it to the LSR pins without an inverter (4,395 pins; the 449
flops of the control reset, which Yosys merges with the core chain, stay on
the buffer's input).

nextpnr-ecp5 0.11 drives logic inputs only from networks 0 to 7. It gives its
own clock buffers the lowest free network first and the design's buffers
after them, in reverse name order, and a buffer left without a network that
can drive logic is not routed at all and raises no error. With eight clocks
promoted (clk_ref among them) a small case showed exactly that. clk_ref
therefore takes a global_buffer of its own, named to sort before the reset
buffer, so the seven other clocks take networks 0 to 6, the reset 7 and
clk_ref 8:

```
Info:     routing clock net $glbnet$clk_core using global 6
Info:     routing clock net fe_r_reset_n_LUT4_Z_D_LUT4_A_Z_LUT4_D_Z_LUT4_Z_12_D_LUT4_Z_D[0] using global 7
Info:     routing clock net resets.clk_ref_global using global 8
```

flow/check_globals.py fails a routed seed whose reset buffer has no network of
0 to 7. `make global-networks-selftest` routes a reset buffer beside seven
clocks (passes) and beside eight (fails, unrouted). check_clocks.py accepts a
DCCA whose output reaches no clock pin, and its self test fails a gated clock
behind a DCCA. check_resets.py, fmax.py and crossings.py see through the
buffer and name clk_ref by its net before it.

## 3 Results

The netlist of commit 74031eb with only this change was placed and routed on
four seeds side by side with the flow's settings (router1, two threads). The
machine ran `.ci/run`, a test run and the helpers' simulations beside it, at a
load of 9 to 27 on 15 cores (readings of `uptime`), so the times are not
directly comparable with those of the release run of 74031eb, whose load was
not recorded.

| Item | 74031eb seed 2 | 74031eb seed 4 | global reset seed 2 | global reset seed 4 |
|---|---:|---:|---:|---:|
| arcs queued at 400,000 iterations | 103,497 | 93,761 | 82,906 | 79,439 |
| arcs queued at 600,000 iterations | 57,070 | 49,565 | 34,452 | 27,162 |
| router1 time (s) | 6,714 | 3,583 | 2,635 | 2,307 |
| wall time (s) | 8,199 | 4,847 | 3,522 | 3,179 |

Seed 1 did not improve. It placed with the longest wire of the four seeds on
both netlists (672,209 and 697,946, against 613,184 to 659,033 for the
others) and had 111,195 arcs queued at 499,000 iterations after 2,930 s, as
seed 1 of 74031eb had 99,348 at 500,000. It was stopped there, and seed 3
was stopped with 23,787 queued at 788,000, when the release run started.

The two finished seeds are not the release: their netlist lacks the FIFO
fetch change. Seed 4 missed clk_sdram at 120.79 MHz on the command FIFO fetch
(the path that the fetch change shortens) and seed 2 at 131.98 MHz on the
status FIFO, whose full flag was still a plain compare of the synchronized
read pointer. That flag is now registered as on the other host FIFOs.

```
ERROR: Max frequency for clock '$glbnet$clk_sdram': 131.98 MHz (FAIL at 133.33 MHz)
Info:   clk-to-q  0.40  0.40 Source host.status_fifo.read_gray_seen_TRELLIS_FF_Q.Q
Info:    routing  2.13  2.52 Net host.status_fifo.read_gray_seen[0] (77,13) -> (105,12)
...
Info:    routing  0.99  6.35 Net host.status_fifo.push (104,11) -> (100,9)
```

The routed checks on seed 4: fmax.py reads every clock (clk_ref under its
buffer's name), 0 hold violations, check_globals.py passes with 4,436 sinks
on network 7. crossings.py was not run, because these runs wrote no SDF. In
a small routed case nextpnr writes the buffer as a zero-delay IOPATH and the
network as zero-delay interconnect, so the check traces through it, but the
delay of the network itself is not in nextpnr's timing model.

## 4 router2

router2 was tried on the placements of seeds 1 and 4 of 74031eb before the
fix. Its overused wires fell to 17,707 on seed 4 by iteration 10 and then
rose again (21,802 at iteration 15), and seed 1 stayed near 26,000 from
iteration 7 to 10, so both were stopped. The flow keeps router1.

## 5 Not run

No seed of this netlist was timed with its SDF, so the routed crossing check
and the I/O register check were not run on it. The release run of the commit
that carries the fix gives the figures of record.
