# Out-of-context timing of the front end

## 1 Run

`make frontend-ooc` was run at commit d65cb39. It calls the flow's own `ooc` target for each unit, which synthesizes the unit alone with `flow/synth.tcl` (`synth_ecp5 -nowidelut`, prototype cell wrappers) and places and routes it with nextpnr-ecp5 0.11 for the LFE5U-85F-8BG554 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1`). The targets are a third above each clock: 160 MHz for fe_side on the 120 MHz lane clock, 67 MHz for capture_ctrl on the 50 MHz core clock and 54 MHz for tx_sequencer on the 40 MHz sample clock. Seeds 2 to 4 were placed by hand on the same netlists with the same options and read with `flow/fmax.py`.

## 2 Cause and Fix

The first run of fe_side, from an earlier synthesis script with wide LUTs and the heap placer, missed the lane clock target.

```
ERROR: Max frequency for clock 'clk_lane': 136.05 MHz (FAIL at 160.00 MHz)
Info: 3.10 ns logic, 4.25 ns routing
```

Its critical path added the WINDOW fields (start plus width plus guard) and compared the sum with the arrival candidate inside the measurement state machine. Once that was registered, three further paths came up in turn: the start-tag subtraction and compare that drives the clock enables of 192 packing flops, the SCLK_RET edge position adder with its modulo-12 distance check, and the offset numerator with four operands. The window limits are now registered, since the fields are static for microseconds before a measurement uses them. The start compare is made on the sample count one stage ahead of the packing. The edge position and its two neighbours are registered before the compare, and the offset arithmetic has a state of its own. The unit tests were run again after each change.

The fe_side figures before and after the change are listed below.

| Run                                   | Fmax clk_lane (MHz) | Target (MHz) |
|---------------------------------------|--------------------:|-------------:|
| First run, heap placer, seed 1        | 136.05              | 160.00       |
| Final netlist, heap placer, seed 1    | 180.90              | 160.00       |
| Final netlist, flow settings, seed 1  | 177.75              | 160.00       |

## 3 Results

The achieved frequencies on four seeds with the flow settings are listed below.

| Unit         | Clock      | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|--------------|------------|-------------:|-------:|-------:|-------:|-------:|
| fe_side      | clk_lane   | 160.00       | 177.75 | 172.53 | 172.71 | 176.40 |
| capture_ctrl | clk_core   | 67.00        | 232.67 | 208.68 | 210.66 | 219.39 |
| tx_sequencer | clk_sample | 54.00        | 204.71 | -      | -      | -      |

```
fe_side out of context at 160 MHz, seed 1
  Clock                             Fmax (MHz)  Target (MHz)  Constraint (MHz)  Result
  clk_lane                              177.75        160.00            160.00  met
capture_ctrl out of context at 67 MHz, seed 1
  clk_core                              232.67         67.00             67.00  met
```

The units use the resources below, as counted by `flow/utilization.py`.

| Unit         | LUT4  | TRELLIS_FF | DP16KD |
|--------------|------:|-----------:|-------:|
| fe_side      | 1,049 | 1,788      | 0      |
| capture_ctrl | 179   | 225        | 0      |
| tx_sequencer | 95    | 71         | 0      |

The remaining fe_side critical path (5.63 ns, 1.65 ns of logic) runs from the lane history registers through the word extraction multiplexers into the arrival candidate.

## 4 Not Checked

Hold was not analysed. The nextpnr-ecp5 0.11 logs hold no hold report, and the "Hold violations: 0" that `flow/fmax.py` prints is its default when no such line is found. Out of context the ports are unconstrained, so the crossings into fe_side (sample count, start tag, WINDOW fields, capture request) and out of it are not timed. The sample count read relies on a routed delay below 3.9 ns, which only the routed top level can show. sample_sram holds only block RAMs and was not run alone. tx_sequencer was run on seed 1 only.
