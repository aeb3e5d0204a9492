# Out-of-context timing of the replay writer and the raw dump

## 1 Run

`make ooc UNIT=replay_writer FREQ=67` was run at commit 152ecb9 and `make ooc UNIT=raw_dump FREQ=67` at commit 32f8a05. raw_dump.sv is unchanged between the two commits. Each unit is synthesized alone with `flow/synth.tcl` and placed and routed with nextpnr-ecp5 0.11.1 for the LFE5U-85F-8BG554 (`--85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1`). Both units run on clk_core behind a clock gate, which in the prototype passes the 50 MHz clock, so the target is 67 MHz.

## 2 Cause and Fix

The first replay_writer run (commit 32f8a05) met its target, but the unit test then found the writer's last output pulse held high behind the ASIC gate. The writer closed its own gate on the edge that raised replay_clean, so no later edge cleared it. Behind the prototype gate the clock keeps running and the fault does not show. The writer now reports itself active while replay_clean is high, and the unit tests run behind both gate cells.

The replay_writer figures before and after the change are listed below.

| Run                       | Fmax clk (MHz) | Target (MHz) | LUT4 | TRELLIS_FF |
|---------------------------|---------------:|-------------:|-----:|-----------:|
| Commit 32f8a05, seed 1    | 260.15         | 67.00        | -    | -          |
| Commit 152ecb9, seed 1    | 249.75         | 67.00        | 55   | 874        |

The utilization of the first run was not kept.

## 3 Results

The achieved frequencies and resources are listed below, as reported by `flow/fmax.py` and `flow/utilization.py`.

| Unit          | Clock | Target (MHz) | Fmax (MHz) | LUT4  | TRELLIS_FF | DP16KD |
|---------------|-------|-------------:|-----------:|------:|-----------:|-------:|
| replay_writer | clk   | 67.00        | 249.75     | 55    | 874        | 0      |
| raw_dump      | clk   | 67.00        | 182.68     | 1,212 | 1,290      | 0      |

```
replay_writer out of context at 67 MHz, seed 1
  clk                                   249.75         67.00             67.00  met
raw_dump out of context at 67 MHz, seed 1
  clk                                   182.68         67.00             67.00  met
```

The replay_writer flops are mostly the two 16-entry sample holds (768 flops), which are shift registers and need no LUT. Its critical path (4.0 ns, 0.94 ns of logic) runs from write_pending to the clock enables of the holds. The raw_dump critical path (5.47 ns, 1.48 ns of logic) runs from the state flops through the 16-pair and 3-slot sample selection into raw_data.

## 4 Not Checked

Only seed 1 was run. The port B multiplexer is combinational and was timed only as part of the full design synthesis, not placed alone. Out of context the ports are unconstrained, so the paths from the focus lane enables through the multiplexer to the sample SRAM blocks are not timed here. They add one or two LUT levels in front of the port B enables and addresses, and only the routed top level can show their slack. The full design was not placed and routed on this branch.

## 5 Rerun of replay_writer after the input slice

The writer now takes its words through a two-entry input slice and shifts the sample holds one cycle after the take from registered strobes, so that neither the replay FIFO read side nor the hold clock enables see the port B grant. `make ooc UNIT=replay_writer FREQ=67` was rerun on commit 52350bd, seed 1.

| Run   | Commit  | Fmax clk (MHz) | LUT4 | TRELLIS_FF |
|-------|---------|---------------:|-----:|-----------:|
| above | 152ecb9 | 249.75         | 55   | 874        |
| new   | 52350bd | 259.54         | 164  | 950        |

The slice, the staged strobes and the hold entry select add 109 LUT4 and 76 flops. As before, the ports are unconstrained out of context, so the paths to the replay FIFO and from the port B grant that motivated the change are not timed here.
