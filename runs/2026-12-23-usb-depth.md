# Logic depth of the host clock

## 1 Cause

In the release run of commit c811910 (runs/2026-12-22-release-c811910.md)
usb_clk kept the least margin of every clock, 107.34 MHz on seed 3. Seeds 1,
3 and 4 were limited inside the packet parser and seed 2 by usb_rxf_n, whose
net from its I/O register at the top edge to the bridge took 3.69 ns. The
seed 3 path ran from the parser's answer counters through the carry chain of
`lost <= 1` and nine LUTs into a state register:

```
usb_clk | 3 | 9.32 ns, 17 logic levels, from host.parser.issue_direct.Q to host.parser.sdram_status_final.DI, longest net 1.49 ns (121,68) -> (111,64)
usb_clk | 2 | 8.44 ns,  6 logic levels, from usb_rxf_n$tr_io$IOL.INFF to pins.txe_pin.captured.CE, longest net 3.69 ns (107,0) -> (114,68)
```

The new logic depth check (`make check-logic-depth`, doc/flow.rst, section
3) counts LUT4 levels between usb_clk registers in the synthesized netlist,
with a carry chain as one level. On the netlist of c811910 it reports 10
levels in the parser, and 7 outside it (bridge burst control, dual-clock FIFO
full flag, parser outputs into the request FIFO):

```
  10 levels into fpga/host/packet_parser.sv:366.5, DI
        TRELLIS_FF       fpga/host/packet_parser.sv:305.5
        CCU2C            fpga/host/packet_parser.sv:303.27-303.39
logic_depth: FAIL usb_clk reaches 10 LUT levels, limit 8
```

## 2 Fix

The parser now takes its decisions from registers, each step adding at most
a cycle inside the parser and none at its ports:

- The header word is latched with three decode flags and decoded in a new
  DECODE state, so the opcode compare of rx_data no longer reaches the state.
- The SDRAM status word waits in a one-word stage (status_held, status_final,
  status_code) before SDRAM_START, SDRAM_READ_DATA and SDRAM_FINISH act on
  it. The stage is emptied by an SDRAM-domain reset with the FIFOs.
- The transfer states end on a registered copy of sdram_down. The handshakes
  still stop on sdram_down itself, and the two branches that take a word or
  leave the transfer (a malformed write word, the end of a read) also test it,
  so every outcome of section 11.4 of the interface specification is kept.
- lost_zero, data_pending and data_last hold the zero and one tests of lost
  and data_words as flops, each with a simulation check against the counter.
- Answers are tallied a cycle after they arrive (tally, tally_status).
- ACCEPTED of an SDRAM command is selected from the count when the status
  word is formed, instead of loaded into the tally counter.

In the bridge, a full write burst gives way to a read from a registered copy
of read_waiting, and burst_full is a flop set as the count reaches 255, so
usb_rxf_n and the count compare no longer reach present and the enables of
the data register and resend pointer. Rules U1, U3, U4 and U5 need both
flags in the cycle after their I/O register, and a register there would have
changed U1 and U3 and needed usb_txe_n high for four edges in U5, an assumed
bridge figure. A region pulling the bridge toward the flags was not tried,
because the data groups at the bottom edge and the parser would then be
farther, and because earlier host regions that also took logic did not
legalize (runs/2026-12-22-pnr-regions.md). Rule U6 now states that the yield
sees usb_rxf_n one edge later.

## 3 Results

The logic depth of the synthesized whole design is listed below.

| Measure | Commit c811910 | Commit 1ebfecd |
|---|---:|---:|
| deepest usb_clk input | 10 (parser) | 8 (parser 1 input, bridge transmit ring 8, resend tail 4, state 1) |
| usb_clk inputs at 8 or more levels | 11 | 14 |
| deepest parser input | 10 | 8 |
| from bridge rx_data and rx_malformed | 9 | 7 |
| from the response FIFO read register | 7 | 1 |
| from the status FIFO | 6 | 5 |
| from usb_rxf_n I/O register | 6 levels, 66 inputs | 5 levels, 32 inputs |
| from usb_txe_n I/O register | 6 levels, 73 inputs | 7 levels, 74 inputs |

The bridge's transmit ring write went from 6 to 8 levels with no change to
the upstream multiplexer or the ring write, which is why the limit is 8 and
not the 7 of c811910. usb_txe_n went from 6 to 7 on one enable of the bridge
state register for the same reason.

The host shell was timed out of context before and after with `make ooc
UNIT=host_shell FREQ=133.33` (static placer, seed 1). The usb_clk of the
design is clk_host there.

| Run | clk_host (MHz) | clk_core | clk_sdram | reg_clk | LUT4 | Flops | Limiting clk_host path |
|---|---:|---:|---:|---:|---:|---:|---|
| commit c6ffe36 | 152.74 | 193.84 | 190.80 | 205.89 | 2,173 | 2,094 | 6.55 ns, parser answer counters through a carry chain into a parser counter |
| commit 1ebfecd | 165.32 | 177.87 | 191.31 | 197.39 | 2,173 | 2,113 | 6.05 ns, bridge rx_malformed through six cells into a parser register |

clk_core of the shell fell from 193.84 to 177.87 MHz with no source change on
that side of the shell. The cause was not looked for, and the figure stays
far above the 50 MHz of clk_core.

One seed of the whole design was placed and routed on commit 1ebfecd
(`make build/flow/pnr/seed3/exit.txt`, the options of `make pnr`, 2,383 s).
Seed 3 was chosen because it had the least usb_clk margin at c811910. Every
clock is met on it and there is no hold violation.

| Clock | Target | Seed 3, c811910 | Seed 3, 1ebfecd |
|---|---:|---:|---:|
| clk_core | 50.00 | 63.23 | 62.06 |
| clk_sdram | 133.33 | 153.44 | 149.52 |
| clk_sample | 40.00 | 84.22 | 83.41 |
| clk_lane_l | 120.00 | 133.48 | 155.86 |
| clk_lane_r | 120.00 | 137.32 | 132.45 |
| usb_clk | 100.00 | 107.34 | 109.31 |

The usb_clk limit has left the parser. It is now the write enable of the
bridge's transmit ring, from the upstream multiplexer's handshake with the
upload FIFO, with 7.05 ns of its 9.15 ns in routing:

```
before | usb_clk | 3 | 9.32 ns, 17 logic levels, from host.parser.issue_direct.Q to host.parser.sdram_status_final.DI, longest net 1.49 ns (121,68) -> (111,64)
after  | usb_clk | 3 | 9.15 ns, 8 logic levels, from host.upload_fifo.read_reset.rst_n.Q to host.bridge.ring.0.6$DPRAM_COMB3.WRE, longest net 1.76 ns (105,53) -> (110,75)
```

Only seed 3 was run, so the other seeds, the routed crossing, I/O register
and PLL phase checks on this netlist and the routed delays of usb_rxf_n and
usb_txe_n were not checked.

## 4 Checks run

The runs below were made on commit 1ebfecd or the commits after it that
change only flow scripts and documents.

| Run | Result |
|---|---|
| `make host-test` (lint, FIFO, parser, register, sequencer, link and planted checker tests) | pass |
| `make check-logic-depth` | pass, 8 levels against 8 |
| `make check-logic-depth-selftest` | pass, the 12-level chain fails at 12 and the missing clock fails |
| logic_depth.py on the netlist of c811910 | fails at 10 levels, as it must |
| `make tb-lint`, `make docs-rst` | pass |
| `make tb-smoke` (42 cases, Verilator) | 41 pass, pll_unlock fails (section 5) |
| planted fault M03 of flow/mutations.tsv (`mutate.py run --ids M03`) | caught by host-test |
| concurrent_requests (full group, run alone) | pass |

host_commands, sdram_refused, profile_range, raw_dump_round_trip,
malformed_words, reset_host, host_reset_sdram_write, reset_sdram,
address_high and raw_cut_core are among the cases that pass.

## 5 Not run or open

pll_unlock fails on this branch with three power-up errors of the SDRAM
model ("CKE low after power-up began") at 429.24 us, on every seed tried (1
to 6) without USB clock drift. The same binary built from commit c6ffe36
passes at those seeds, and fails the same check at 429.16 us with
`+usb_drift` and seed 4, so the check depends on where the PLL unlock falls
against the SDRAM clock, and the parser's extra cycles moved it by 35 ns. The
cause was not found. It lies between the CKE register, which has no reset,
and the restart of the SDRAM model (known issue 3), and the case stays in
and fails.

Not run: the other cases of `make tb-full` outside the smoke group, the
Icarus run of host_commands, the
other planted faults of `make mutants`, the netlist simulations and the
Icarus four-state runs. The depth figures are structural counts of one
synthesis each, and they move by a level or two between builds.
