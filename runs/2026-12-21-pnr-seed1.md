# First full place and route, committed seed

The netlist of the first whole-design synthesis (commit 88b0eb1, runs/2026-12-21-synth.md)
was placed and routed once with the committed seed 1, the static placer and both LPF files,
with no allow-fail or allow-unconstrained option. nextpnr-ecp5 0.11 finished normally with
exit status 0 after 2,745 s of wall time (677 s of annealing refinement after the static
placer, 1,559 s of routing). The other three seeds of the release target were not run.

## Timing

Every timed clock met its target after routing, as listed in the table below. nextpnr
reported no hold violation. It gives hold only as a count of violations, so no hold slack
is known.

| Clock      | Target (MHz) | Fmax (MHz) |
|------------|-------------:|-----------:|
| clk_core   | 50.00        | 57.72      |
| clk_lane_l | 120.00       | 144.95     |
| clk_lane_r | 120.00       | 124.83     |
| clk_sample | 40.00        | 147.91     |
| usb_clk    | 100.00       | 104.60     |
| clk_ref    | 25.00        | 499.00     |

```
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 104.60 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 57.72 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock            '$glbnet$clk_lane_r': 124.83 MHz (PASS at 120.00 MHz)
```

The margins are thin on usb_clk (4.6 %) and clk_lane_r (4.0 %). After placement, before
routing, nextpnr estimated clk_core at 42.57 MHz, clk_lane_r at 95.50 MHz and usb_clk at
84.62 MHz, so the routed result depends on the router's timing-driven repair, and other
seeds may miss. clk_sdram drives no logic in this release and has no report. The 240 MHz
edge clocks feed only IDDRX2F cells, which nextpnr does not time.

## Utilization

The placed design uses the resources in the table below.

| Resource     | Used   | Available |
|--------------|-------:|----------:|
| TRELLIS_COMB | 53,325 | 83,640    |
| TRELLIS_FF   | 44,424 | 83,640    |
| TRELLIS_RAMW | 800    | 10,455    |
| DP16KD       | 115    | 208       |
| MULT18X18D   | 101    | 156       |
| TRELLIS_IO   | 149    | 365       |
| IOLOGIC      | 38     | 224       |
| DCCA         | 6      | 56        |

## Placement

The placement picture (2026-12-21-pnr-seed1.png) shades each tile by the unit that fills
most of it, with the colours in the table below. Black squares mark DP16KD blocks.

| Colour  | Unit                              | Cells  |
|---------|-----------------------------------|-------:|
| red     | covariance engines and projection | 57,073 |
| blue    | solve                             | 20,805 |
| green   | focus lanes                       | 7,659  |
| orange  | top level and I/O                 | 3,520  |
| purple  | right front end                   | 2,839  |
| cyan    | left front end                    | 2,830  |
| magenta | USB bridge                        | 839    |
| olive   | packet parser                     | 626    |
| brown   | capture control                   | 455    |
| pink    | line sequencer                    | 389    |

The projection array and the covariance engines take the upper two thirds of the die, with
the solve at the upper right. The front ends and the host shell share the lower third.

## Clock crossings

The crossing report found 48 signals between clocks, 34 data crossings and 14 crossings
into flop resets. Every data crossing runs between a pair of clocks that the crossing list
of the clock and reset specification (section 3.1) names, and none exceeds the loosest bound
of its pair. The list names no registers, so the check held C1 to the 20 ns of its pair
instead of 8.3 ns and did not apply the skew limits of C1 and C13. By reading the report,
every routed data crossing is at most 2.66 ns, below the smallest bound of the list (3.9 ns,
C10), and no bus spreads by more than 0.86 ns. The check failed for one reason:

```
crossings: FAIL
  listed crossing clk_sample -> clk_core (C9) not found in the routed design
```

The report also shows three crossings that the list does not describe and that the unit
owners should look at:

- subsystem.transmit.start_tag (16 bits, clk_core to clk_sample) is reached through 15
  levels of logic from subsystem.capture.capture_req. The list has only the launch request
  (C8) from core to sample.
- host.core_req_write, a clk_core flop, takes its reset from resets.lane_l_sync.chain, the
  reset synchronizer of the left lane clock.
- The only flop from clk_sample into clk_core is the reset of subsystem.registers.sample_sync.

## Bitstream

ecppack packed the routed configuration into a 1.48 MB compressed bitstream, which is not
committed.

## Not run

The other three seeds, the gate-level smoke and the full release target `make pnr` as one
command were not run. The steps of the target were run one by one on this seed.
