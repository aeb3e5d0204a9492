# Out-of-context timing of the SDRAM domain, 2026-12-21

The SDRAM domain (`sdram_system`: controller, PHY registers, arbiter, trace
writer, trace upload, replay reader and host port) was synthesized alone with
`flow/synth.tcl` (Yosys 0.69, `synth_ecp5 -nowidelut`) and placed and routed
with nextpnr-ecp5 0.11 for the LFE5U-85F-8BG554 out of context through
`make ooc UNIT=sdram_system_ooc FREQ=178` (static placer, seed 1) at commit
41d9ece. The target is the 133.33 MHz clk_sdram plus a third. Seeds 2 and 3 were
placed and routed from the same netlist with the same options.

`make ooc UNIT=sdram_system FREQ=178` cannot be run, because nextpnr packs
the pin registers into the IOLOGIC only on placed pins:

```
ERROR: Failed to pack flipflop 'phy.we_n_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
ERROR: Packing design failed.
```

`sdram_system_ooc` is `sdram_system` with IO_CELLS at 0, where the same
registers are fabric flops, the forwarded clock is tied low and the DQ bus is
driven without a tristate. `make sdram-ooc` runs it.

## 1 Cause and fix of the misses

The first netlist reached 134.79 MHz. Its critical path ran from the upload
word count through the burst size compare into the buffer credit and the
client ready. Each fix below moved the limit to the next path of six or seven
LUT levels, most of them between a ready or issue decision and the state it
updates:

- The burst start of every read client moved into `sdram_burst`, which
  registers the burst size and room compare and waits three quiet cycles.
  The host write count, the top-of-ring compare and the last-word flags of a
  burst became flags.
- The controller issues READ and WRITE from registered hit flags and chooses
  every other command a cycle ahead, with one down-counter per timing
  constraint (144.38 MHz).
- The bank timers take one-hot issue signals, the read buffers count reserved
  and returned words apart, and the TRACE header count is registered in a
  state of its own (160.75 MHz).
- The registered command wins over a READ or WRITE, and a new head's flags
  are selected by the take last (161.71 MHz).
- The arbiter grants on the client valids of the cycle before, registers
  client_ready and queues four words, so a client sees its ready from a flop.
  The trace writer counts its drain on 16 bits, and the command register
  drives address and bank without waiting for the READ or WRITE decision
  (181.13 MHz on seed 1, 170.18 and 176.18 MHz on seeds 2 and 3).

Four later changes shortened further paths (registered start pulses and
burst end in the arbiter, registered done flags in the host port, a same-row
flag carried with each word from the arbiter, and a bank compare split over
two cycles). Each moved the seed 1 result down into the placement spread
(174.52 to 176.99 MHz), the last one also lowered the efficiency of the 50+50
testbench run from 0.831 to 0.802, and all four were reverted.

The paths that remain run through about six LUT levels with 3.6 to 4.2 ns of
routing. The final critical path runs from the arbiter queue through the
request address into the head flags of the controller:

```
clk-to-q  0.40  0.40 Source system.arbiter.entry_TRELLIS_FF_Q_174.Q
routing   0.70  2.64 Net system.req_address[21] (61,29) -> (61,28)
...
routing   0.12  5.52 Net system.controller.phy_dqm_TRELLIS_FF_Q_DI_...
1.48 ns logic, 4.05 ns routing
```

## 2 Results

The figures below are from the flow's utilization and Fmax scripts. Hold had
no violation in any run.

| Netlist | Change | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---|---|---|---|---|
| before 2fbf29e | first netlist | 134.79 | - | - |
| 2fbf29e | fast and registered command paths | 144.38 | - | - |
| 9aa4ec1 | one-hot issue, counted reservations, header state | 160.75 | - | - |
| 66d189b | registered command first, skid register | 173.16 | - | - |
| 5f93470 | request data on flop enables | 179.89 | 166.56 | 170.56 |
| 41d9ece | registered client ready, address without decision | 181.13 | 170.18 | 176.18 |

The flow's excerpt of the final run is:

```
sdram_system_ooc out of context at 178 MHz, seed 1
  Clock                             Fmax (MHz)  Target (MHz)  Constraint (MHz)  Result
  clk_sdram                             181.13        178.00            178.00  met
  Hold violations: 0
fmax: PASS
```

Seeds 2 and 3 of the same netlist miss the target, so the margin of seed 1 is
inside the spread of placement.

The final netlist uses 2,370 LUT4 (1,618 LUT4, 312 CCU2C and 32
TRELLIS_DPR16X4) and 1,409 TRELLIS_FF, and no block RAM.

## 3 Not checked

The I/O paths are not part of an out-of-context run. The variant with I/O
cells was packed on the SDRAM pins by `make sdram-pack`, which found all 51
output flops, 32 read flops and the clock ODDRX1F in the IOLOGIC, but it was
not placed and routed, so the delays of the command, write and read paths
against doc/timing_budget.rst section 6 are not measured. The DQ output
enable is a fabric flop whose delay to the pins is unbounded by the flow. It
leads the first write word by a cycle, which covers a delay of up to 7.5 ns.
The crossings into the domain are reported by nextpnr as cross-domain paths
and are not timed.

## 4 Seeds 2 and 3, and the reset inputs

The limiting paths of seeds 2 and 3 at 41d9ece were both carry chains behind
a start or burst-end decision. On seed 2 the path ran from the prime counter
of the request synchronizer through the replay start pulse, the burst clear
and the burst start into the 12-bit reservation adder of the replay reader
(five LUT levels and a carry chain, 3.91 ns of routing). On seed 3 it ran from
the arbiter burst count through the `burst_count >= BURST - 1` compare into
the grant choice and client_ready (a carry chain and six LUT levels):

```
clk-to-q  0.40  0.40 Source system.primed_LUT4_Z_C_TRELLIS_FF_Q.Q
...
setup     0.00  5.88 Source replay_valid_..._CCU2C_S1_2_B1_TRELLIS_FF_Q.DI
1.97 ns logic, 3.91 ns routing
```

Both were cut at de0e67e. The start pulses of the upload and the replay are
registered, the reservation count of the replay reader no longer waits for a
new firing, and the arbiter keeps the burst end as a flag formed a cycle
ahead (the same value, so the testbench figures did not change). The same
commit added the core_down and host_down aborts, whose flush logic brought a
host port path from the burst size compare into hst_valid to the top of seed
1 (167.25 MHz). At 6e1874f the host port ends a transfer on registered
all-issued and all-delivered flags, and the burst gate no longer waits on its
clear input.

At 6e1874f the limiting path of every seed lies in the controller, from the
head flags through the READ or WRITE decision into the command and head
registers, with five or six LUT levels and 4.1 to 4.3 ns of routing:

```
clk-to-q  0.40  0.40 Source system.controller.head_bank_TRELLIS_FF_Q_1.Q
...
setup     0.00  5.82 Source system.controller.phy_dqm_..._TRELLIS_FF_Q_1.DI
1.48 ns logic, 4.34 ns routing
```

This is the path that already limited seed 1 at 41d9ece, and it was not
changed. The results of the three seeds are listed below, each from the same
netlist with `--placer static` at 178 MHz.

| Netlist | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | TRELLIS_FF |
|---|---|---|---|---|---|
| 41d9ece | 181.13 | 170.18 | 176.18 | 2,370 | 1,409 |
| de0e67e | 167.25 | 165.65 | 160.72 | 2,530 | 1,445 |
| 6e1874f | 174.03 | 173.85 | 171.70 | 2,558 | 1,447 |

The lowest seed rose from 170.18 to 171.70 MHz and the spread narrowed from
11 to 2.3 MHz, but seed 1 fell from 181.13 MHz and no seed now meets 178 MHz.
The out-of-context target is missed at 6e1874f. The margin over the
133.33 MHz clock is 29 % on the worst seed.

The throw-away testbench of the domain was run at 6e1874f with the checks of
the earlier runs and new cases for a core reset while armed, during a replay
and during an upload, a core reset that returns a request toggle to 0, and a
host reset during a stalled host read. It also flags any replay word offered
while replay_ready is low. The run passed with the figures of the earlier
runs unchanged:

```
window: 131096 cycles, 98313 read/write, 20057 stalled with work, 12726 idle; efficiency 0.831
fast drain: 94339 cycles, 84505 read/write, 8228 stalled with work, 1606 idle; efficiency 0.911, replay 69.47 Mwords/s with trace running, longest trace wait 93 cycles, staging max 37
replay words offered to a full FIFO: 0
model: 0 errors, 156634 reads, 87575 writes, 2846 activates, 252 refreshes
RESULT: PASS (0 tb errors, 0 model errors)
```

The core reset while armed was also run against the sources of 41d9ece, where
trace_arm_seen stays high because the writer waits for the cleared push
count, and the case fails there. A replay_space held at 1,024 makes the
full-FIFO flag fire, so that check is live. `make check-sync`,
`make sdram-lint`, `make sdram-pack` (52 pins of 9 listed ports registered)
and `make sdram-pack-plant` pass at 5d85e10.

Not done: the controller path above was not worked on, and the
out-of-context target of 178 MHz is missed on all three seeds. The I/O paths
remain untimed as stated in section 3. `make check-io-registers` on the full
design will report the SDRAM rows of flow/io_registers.tsv until
`sdram_system` is placed in `mvbf_top`, which still ties the SDRAM pins to
constants. A full place and route was not run.

## 5 Controller decision shortened, 2026-12-22

At commit 7133317 the unit reached 182.48 MHz on seed 1, 173.46 MHz on seed 2
and 180.51 MHz on seed 3. The seed 2 path ran from the head bank through six
LUTs into the head hit flag, which took the take decision, the compare of
the arbiter's request address with the head's row and the compare of a new
head with the open row of its bank in one cone. Two commits shortened it
without moving any command by a cycle:

- the head and predicted banks are held one-hot, and the bank, row and
  address of the command register depend only on the branch taken
  (commit 0453bca);
- the bank compare lands in a flop of its own and joins the hit flag a cycle
  later, in the cycle the flag used to take it, `running` and the refresh
  request reach the READ and WRITE decision through one registered enable,
  and the arbiter marks each queued word whose bank and row equal those of
  the word before it (commit 64a42f5).

The earlier same-row flag of section 1 had lowered the efficiency of the
50+50 run. This one does not: the controllers of 7133317 and 64a42f5 were run
side by side in the unit testbench on its six cases (2.38 million cycles),
and every controller output matched on every cycle. That harness was not
committed.

| Seed | 7133317 | 0453bca | 64a42f5 | c32786b |
|------|--------:|--------:|--------:|--------:|
| 1    | 182.48  | 177.94  | 182.75  | 180.70  |
| 2    | 173.46  | 179.40  | 183.25  | -       |
| 3    | 180.51  | 168.24  | 191.02  | -       |
| 4    | -       | -       | 187.55  | -       |
| 5    | -       | -       | 189.61  | -       |

Commit c32786b adds the reset-free command register, the `ready` flop and
the granted-page loop in the arbiter, and was run on seed 1 only
(`make sdram-ooc`, 180.70 MHz, 1,839 LUT4, 325 CCU2C, 1,522 flops). Its
limit is the host port's write-data valid through the arbiter's grant into
the queue pop, five LUTs with 4.24 ns of routing. The margin over 178 MHz is
1.5 % on that seed.
