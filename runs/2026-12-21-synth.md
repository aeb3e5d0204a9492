# First whole-design synthesis

The whole design was synthesized for the first time from a clean export of commit
88b0eb1 with `make synth pack check-clocks check-lpf` (Yosys 0.69, read_slang, synth_ecp5
-nowidelut). All four targets passed. Synthesis took 380 s of wall time (377 s reported by
Yosys, 1.16 GB peak), and the four targets together 413 s.

## Utilization

The totals are compared with the device and with the specification's estimates in the
table below. LUT4 counts each CCU2C as two LUT4s and each TRELLIS_DPR16X4 as four.

| Resource   | Used   | Device | Share  | Estimate |
|------------|-------:|-------:|-------:|---------:|
| LUT4       | 48,745 | 83,640 | 58.3 % | 47,800   |
| TRELLIS_FF | 44,424 | 83,640 | 53.1 % | -        |
| DP16KD     | 115    | 208    | 55.3 % | 142      |
| MULT18X18D | 101    | 156    | 64.7 % | 108      |
| IO (port bits) | 149 | 259   | 57.5 % | -        |

The LUT4 figure is made of 29,773 LUT4, 7,886 CCU2C and 800 TRELLIS_DPR16X4. The packer
agrees on the blocks and reports 53,325 of 83,640 TRELLIS_COMB:

```
Info:               DP16KD:     115/    208    55%
Info:           MULT18X18D:     101/    156    64%
Info:           TRELLIS_FF:   44424/  83640    53%
Info:         TRELLIS_COMB:   53325/  83640    63%
Info:         TRELLIS_RAMW:     800/  10455     7%
```

The flattened netlist was split by the hierarchy in its cell names, as listed in the table
below. The split is approximate, because Yosys names some cells after the nets they drive,
and 534 LUT4s of glue sit at the top level and in the subsystem itself.

| Unit                              | LUT4   | Estimate | DP16KD | Estimate | MULT18X18D | Estimate |
|-----------------------------------|-------:|---------:|-------:|---------:|-----------:|---------:|
| Covariance engines and projection | 27,441 | 18,400   | 16     | 32       | 72         | 72       |
| Solve and weighted sum            | 13,148 | 5,200    | 13     | 4        | 13         | 12       |
| Focus and IQ lanes                | 3,634  | 10,400   | 20     | 20       | 16         | 24       |
| Front end, both sides and control | 2,405  | 3,600    | 0      | 0        | 0          | 0        |
| Sample SRAM                       | 16     | 1,400    | 64     | 66       | 0          | 0        |
| Host shell, registers, sequencer  | 1,561  | 5,600    | 2      | 8        | 0          | 0        |
| Trace capture and SDRAM spill     | 0      | 3,200    | 0      | 12       | 0          | 0        |

The total sits 945 LUT4s above the estimate although trace capture, the SDRAM controller
and the raw-dump staging blocks are not in this release. The covariance engines and
projection are 9,000 LUT4s above their estimate and the solve 7,900 above, while the focus
lanes are 6,800 below. The estimates are neither padded nor cut. The figures are passed to
the unit owners, and the whole design still fits with 35,000 LUT4s to spare.

## Checks

The clock check found 45,533 clock pins on ten nets, every one driven by a pin, the PLL,
ECLKSYNCB or CLKDIVF. The LPF check found all 149 port bits located and typed, eight banks
at a single supply each, and the 11 FREQUENCY constraints of the clock table. The design
packed for the LFE5U-85F in CABGA554. Yosys gave one warning:

```
fpga/mvbf_top.sv:391:26: warning: high-impedance state (Z) will be treated as undefined state (X) in this context
```

## Gate-level run

The Verilog netlist of this synthesis was later compiled in Icarus under the top-level
testbench with the Yosys cell models and flow/sim/ecp5_primitives.v, which took 2,326 s on a
loaded machine. The four-state case x_after_reset ran in 261 s and failed:

```
7260000 sdram: ERROR sdram_dq driven, xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
TB RESULT: FAIL x_after_reset (1 errors)
```

The cause is the Yosys warning above. fpga/mvbf_top.sv releases the idle SDRAM data bus
with `assign sdram_dq = 32'bz`, and read_slang turns the constant Z into X, so the netlist
drives the 32 pins with an undefined value (`assign sdram_dq = 32'hxxxxxxxx`) instead of
leaving them as inputs. The board would see the pins driven. The bus has to be released
through a tristate with an enable signal, or through an I/O cell with its T input high,
which synthesis keeps. The fix belongs to the top level and has not been made yet.

## Not checked

Timing was not part of this run. The netlist cases of the testbench (short_frame_stalls
and host_commands) were not run on the netlist.
