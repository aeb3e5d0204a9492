# Trace group checks, record after an SDRAM reset, printed values

## 1 Cause

Probe groups 3 and 5 were traced by no top-level case, so their bit layout in
the subsystem was checked by no test, and a swap of two signals in either
group would have passed every run. After an SDRAM-domain reset,
`register_map` printed TRACE_STATUS, TRACE_LENGTH and TRACE_TRIGGER and
compared none of them, and the core reset that runs before it in the case had
already cleared the record, so the printed values could not show a kept
record either. A reading of every print statement of the top-level cases and
the unit testbenches found further values that were printed and not compared,
and one case (sdram_trim) that passed with a note when the domain resets were
not forced.

## 2 Fix

The source probe builds the words of groups 3 and 5 from the subsystem
signals in the bit order of the interface specification, section 7.11, and
trace_sources takes three more records: group 3 through the pixels of a line,
group 5 from the replay request of a replayed line, and group 5 from the
transmit of a line with its raw dump. `register_map` makes a triggered record
after the core reset and before the SDRAM reset, reads LENGTH at 0 2 us into
that reset, and checks DONE, LENGTH and TRIGGER at 0 and TRIGGERED and
OVERFLOW unchanged after it. The interface
specification now states that outcome in section 7.9 and in the reset table
of section 10. `make tb-planted-trace`, part of `make test`, builds two
planted copies and demands that each fails its case.

The results of the planted copies are listed in the table below.

| Copy | Case | Result |
|---|---|---|
| subsystem, group 3 bits 0 and 16 swapped, group 5 replay_valid and raw_valid swapped | trace_sources | CAUGHT, 15 errors: group 3 record 9,791 of 12,057 words differ, replay record 19,985 of 20,048, raw dump record 15,077 of 20,058 |
| trace_capture keeping a finished record across an SDRAM reset | register_map | CAUGHT, 4 errors: LENGTH during the reset, TRACE_STATUS, LENGTH and TRIGGER after it |
| the same copy | reset_sdram (run once by hand) | CAUGHT, 7 errors: the record retired during the cut upload, UPLOAD answered OK, TRACE packets out of sequence |

```
focused sample: record word 0 is fffb0012, group 3 at its source fffa0013
replay: record word 63 is 91800000, group 5 at its source b0800000
after the sdram reset register 0031 reads 00000026, expected 00000022 under mask 0000001f
after the sdram reset register 0037 reads 00000140, expected 00000000 under mask ffffffff
```

On the design the three new records change value 64, 835 and 948 times, so
each can show a wrong bit that toggles in it.

## 3 Printed values now compared

Each check below was run once on a bad input, a testbench copy with one
expected value or input changed, built under `build/` and not committed.

| Check | Bad input | Result |
|---|---|---|
| words of a TRACE packet cut by a core reset (core_reset_upload) and by an SDRAM reset (reset_sdram), against the push count | expected first word one higher | both fail on record word 0 |
| pixels of a LINE packet ahead of a core-reset cut (reset_core) | model pixel one later | fails on pixel 0 |
| trim changes while sdram_trim's bursts run | at least 1,000 changes demanded (51 and 4 made) | fails |
| sdram_trim without forced domain resets | supported flag cleared | fails |
| idle raw dump at most 52,224 + 8 cycles (tb_raw_dump) | host ready in 95 % of cycles | 54,782 cycles, fails |
| words kept by a host reset in mid-SDRAM_WRITE at least 20 (tb_host_link) | reset after 5 port words | 5 kept, fails |
| no FCO framing break for a gap of whole DCO cycles (adc_model_check) | gap of 5 periods | 1 break, fails |
| record retired by an SDRAM reset during an upload (reset_sdram) | the trace_capture copy above | fails |

## 4 Line packer coverage

Ten cases on the coverage build (the six changed ones, trace_sources,
register_map, reset_sdram, core_reset_upload, reset_core and sdram_trim, and
short_frame_stalls, frame_stop, stalled_short_lines and reset_host) reach 53
of the 73 lines of line_packer (72.6 %), the figure of the full run of the
release, and 4,374 of the 4,599 design lines (95.1 %). No case was added for the
other 20, because no input of the design reaches them: the subsystem never
sends a line shorter or longer than its header count or a first pixel before
the last one, NPIX is 1 to 1,000, and two lines are default branches of the
state machine. The new unit testbench (`make host-packer`) drives those paths
into the packer alone. Driving a count of zero showed that the packer then
sends 2-word LINE packets for as long as a first pixel waits (292 words in
about 1,100 cycles). NPIX cannot be 0, so the design is not affected, and the
case is not in the testbench.

## 5 Runs

The CI stages that the change touches passed: tb-smoke (42 cases), tb-planted,
tb-planted-sdram, tb-planted-trace, tb-x, tb-model-check, tb-lint, host-test,
replay-test and docs-check, in about 27 minutes at TB_JOBS=3 with other work
on the machine. The six changed cases passed again on the final testbench.
tb-planted-trace adds two Verilator builds of the top level and two case runs
to `make test`.

## 6 Not run or not checked

The full coverage run (`make tb-coverage`) and `make tb-full` were not run.
The coverage build of section 4 was made before the read during the SDRAM
reset was added to register_map, which changes no design line. The time at
which the record is retired (a few core cycles after the reset asserts) was
read from trace_capture and the SDRAM down synchronizer, and the case shows
only that LENGTH reads 0 2 us into the reset. The number of
words that a host reset in mid-SDRAM_WRITE must leave written at the top
level (host_reset_sdram_write) still has no lower bound, because the number
that crossed to the SDRAM domain is not visible at the ports.
