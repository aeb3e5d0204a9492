# Out-of-context timing of the host shell and control unit, 2026-12-21

The host shell (`host_shell`: USB bridge master, packet parser, register
FIFOs, register bus master, line packer, pixel FIFO and upstream multiplexer)
was synthesized alone with `flow/synth.tcl` (Yosys 0.69, `synth_ecp5
-nowidelut`) and placed and routed with nextpnr-ecp5 0.11 for the
LFE5U-85F-8BG554 out of context through `make ooc UNIT=host_shell
FREQ=133.33` (static placer, seed 1). The target is the 100 MHz host clock
plus a third. The flow gives one frequency to every clock of a unit, so the
clk_core and reg_clk sides of the shell, which run at 50 MHz in the design,
were also held to 133.33 MHz. `ctrl_regs` and `line_sequencer` were run the
same way at 67 MHz. Seeds 2 to 4 were placed and routed from the same netlists
with the same options.

## 1 Cause and fix of the first miss

The first netlist reached 87.7 MHz on clk_host. The critical path started at
the output of the pixel FIFO block RAM, whose unregistered output takes
4.26 ns, ran through the start-of-packet decode of the upstream multiplexer
into the FIFO ready, and ended in the Gray next-pointer and empty compare.

```
clk-to-q   4.26   4.26 line_fifo.memory.0.0.DOB14
routing    0.86   5.12 line_data[32]
...
logic      0.18   7.80 line_fifo.fetch
...
setup      0.00  11.40 line_fifo.fetch_LUT4_D_C_TRELLIS_FF_Q.DI
```

Four changes closed it, each moving the limit to a shorter path:

- The dual-clock FIFO reads the block RAM into a fabric output register, and
  empty and full compare registered pointers instead of the next ones
  (128.5 MHz, then limited by the parser read buffer block RAM).
- The parser read buffer got the same fabric output register (132.2 MHz,
  then limited by the receive buffer free counter).
- The single-clock FIFO counts a pop one cycle late, which understates the
  free room by at most one word and takes the reader's ready off the counter
  (138.2 MHz on seed 1, but 130.7 and 133.2 MHz on seeds 3 and 4).
- A four-word stage with a registered ready sits between the receive buffer
  and the parser, so the command decode no longer reaches the buffer
  pointers.

The remaining clk_host path runs inside the parser, from its access counters
through the issue decode into the request FIFO write.

## 2 Results

The figures below are from the flow's utilization and Fmax scripts. LUT4
counts CCU2C as two and TRELLIS_DPR16X4 as four LUT4s. Hold had no violation
in any run.

| Netlist | Unit | Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| first | host_shell | clk_host | 133.33 | 87.70 | - | - | - |
| first | host_shell | clk_core | 133.33 | 127.68 | - | - | - |
| third step | host_shell | clk_host | 133.33 | 138.18 | 138.72 | 130.67 | 133.19 |
| final | host_shell | clk_host | 133.33 | 149.50 | 157.68 | 141.46 | 150.17 |
| final | host_shell | clk_core | 133.33 | 159.85 | 152.60 | 160.93 | 144.53 |
| final | host_shell | reg_clk | 133.33 | 169.15 | 156.35 | 150.92 | 161.58 |
| final | ctrl_regs | ctrl_clk | 67 | 192.94 | 194.93 | 200.36 | 196.00 |
| final | line_sequencer | clk_core | 67 | 184.09 | 211.46 | 198.18 | 207.90 |

The final host shell uses 1,317 LUT4, 1,026 FF and 2 DP16KD, `ctrl_regs` 659
LUT4 and 321 FF, and `line_sequencer` 330 LUT4 and 268 FF.

## 3 Not checked

Out of context, `ctrl_clk` of `ctrl_regs` is a port of its own, so nextpnr
reports the paths between it and clk_core as cross-domain and does not time
them. In the design both are the clk_core net. A wrapper that tied them
together, run once outside the repository, reached 181.9 MHz at 67 MHz
(seed 1). The crossings of the shell (request, response and pixel FIFOs,
reset synchronizers) are reported by nextpnr as cross-domain paths and are
not timed. Their routed-delay bounds belong to the release flow and were not
measured. The I/O timing of the USB pins, where usb_rxf_n and usb_txe_n are
used at the edge that samples them, is not part of an out-of-context run.

## 4 Handshake and pin fan-out fixes

A placement estimate of the whole design at commit 594915a showed usb_clk
paths of 12 to 15.5 ns and clk_sdram paths of 11.8 to 12.2 ns in the host
shell and its pins. Their causes were a combinational receive ready from the
parser into the bridge's skid stage, a combinational transmit ready from the
resend ring into the upstream FIFO pointers, one drive enable flop and the
host reset fanning out to the I/O registers of pins in three corners, and
the upload FIFO's ready running through the trace upload into its read
buffer. The fixes are, in order of their commits:

- The dual-clock FIFO forms its pointer increment from the registered
  pointer, and push or fetch only selects it (98c072a).
- The trace upload has a two-word output stage whose ready is a register
  (7e8dd3a).
- The bridge keeps one drive enable copy per pin group (d134643), and every
  pin group takes its reset from a copy of its own (71173bd).
- The bridge's transmit ready is a register that asks for two free ring
  entries (310d393).
- The parser's receive ready leaves out rx_valid and reads a registered
  idle flag (987ec1d). A direct answer is tallied a cycle after its issue
  (1fbd6b3).

The host shell was run out of context with `make ooc UNIT=host_shell
FREQ=134` (static placer, seed 1) on the base commit and after the last two
parser commits. The table below gives the Fmax of each clock in MHz.

| Commit | clk_host | clk_sdram | clk_core | reg_clk | LUT4 | FF |
|---|---|---|---|---|---|---|
| 594915a | 139.68 | 160.77 | 158.63 | 181.82 | 2,209 | 2,032 |
| 987ec1d | 136.84 | 191.42 | 183.28 | 218.77 | 2,231 | 2,036 |
| 1fbd6b3 | 141.32 | 192.23 | 181.62 | 187.83 | 2,219 | 2,039 |

Out of context the shell is placed compactly, so the hops across the die
that made these paths long in the whole design do not appear, and the
clk_host figure moves within the spread of one seed. At the base commit its
limit was a data path from the parser's SDRAM address through the response
words into the resend ring write. At 987ec1d it ran eight levels from the
bridge's rx_malformed through the direct issue decode into the answer tally,
and at 1fbd6b3 it is again a response data path without a ready in it. The
clk_sdram gain comes from the pointer increment of the dual-clock FIFOs,
since the trace upload is not part of the shell. Hold had no
violation. A placement or routed run of the whole design was not made, so
the usb_clk and clk_sdram figures of the placement estimate were not
measured again.
