# Top-Level Testbench

## 1 Design

The testbench drives the FPGA top level (`mvbf_top`) through bit-level models
of the board and checks every pixel of every LINE packet against the expected
pixels of the bit-exact model. It is written from the interface specification
(doc/interface.rst), the clock and reset plan (doc/clocks_resets.rst) and the
timing budget (doc/timing_budget.rst). Verilator 5 with timing runs every case,
and Icarus runs a four-state check after reset and, for the release, a whole
short frame. In simulation the I/O cells and the PLL
are the behavioural models of `fpga/cells/sim/`.

The models are listed in the table below.

| Model | File | Behaviour |
|---|---|---|
| ADC front end, one per side | `models/fe_adc_model.sv` | 16 lanes, DCO and FCO from the received sample clock, board delays, pipeline latency, DCO phase, jitter, drift, DCO gaps and losses, returned sample clock |
| USB host | `models/usb_host_model.sv` | FT601-class bridge pins with random stalls both ways, usb_clk exact or drifting, checks of the bridge rules U1, U2, U4, U5, U7, U8 and U9, command layer with SDRAM_WRITE and SDRAM_READ, malformed words on request, strict parser of every upstream packet, RAW images kept per line, TRACE packets assembled into the record |
| SPI device, one per side | `models/spi_device_model.sv` | mode 0 checks, records MOSI, the select lead and lag and the clock period, returns a fixed reply |
| SDRAM | `models/sdram_model.sv` | 8M x 32 SDR part, stores data, flags every timing, sequence and refresh violation and an sdram_clk period or high or low time below the part's minimum, return delay and capture window settable per case |
| SDRAM pins | `models/sdram_pin_monitor.sv` | CS# high until CKE rises, no unknown command pin after that, counts of READ, WRITE, ACTIVE and AUTO REFRESH commands |
| Trace probe | `tb_probes.sv` | bound into trace_capture, logs every word pushed into the staging FIFO since the last arm and the push of the first transmit, fault and compare event |
| Probe group source | `tb_probes.sv` | bound into the subsystem, builds the words of probe groups 1 to 5 from their signals in the bit order of doc/interface.rst section 7.11 and logs them for every pushed word |
| Replay start | `tb_probes.sv` | bound into the subsystem, flags a replay word offered in the cycle of the replay writer's start and keeps the earliest first word after a start |
| Case reader | `models/case_data.sv` | reads a folder of `tests/cases/` |

The ADC model names each sample by the count of sample clock edges that it has
received since its own reset, and records for every firing which sample was
stored first. Its nominal delays sit inside the interface timing budget: 2.9 ns
from the device to the ADC clock pin, 1.0 ns back on SCLK_RET, 8 samples of
latency and 4.0 ns from the ADC clock pin to the first bit at the device.

The PLL model gives clk_core and clk_sample exact periods of 16 and 20 VCO
periods (1,250 ps). It takes the dynamic phase pins 1 ns after the stepper's
flops switch, as over a route, so a case can drop LOCK across the moment at
which the PLL takes a pin edge without covering a clk_core edge. With `+usb_drift` the USB host model offsets usb_clk by 100
to 500 ppm, either sign, and swings its period by 1 to 5 ps in a sine of 20 to
100 us. The values are drawn from the seed and the case id, which
`run_cases.py` passes as `+case_id`, so every case of a run has its own, and
each log prints them on its first line (`usb: usb_clk offset ...`).
`+usb_ppm=X` fixes the offset. At 100 ppm the phase of usb_clk against clk_core
walks through a whole core period in 200 us, so a short frame (about 0.9 ms)
meets every phase at least four times, while host_commands (31 us) covers only
part of one walk. Without the plusarg usb_clk runs at exactly 10,000 ps.

Samples outside a firing carry a hash of their count, so a capture that starts
one sample early or late changes the pixels. A DCO gap of N periods removes N
whole DCO cycles (2N bits) from a rising edge on, so a gap of 6 periods loses
exactly one word and keeps the FCO pattern.

## 2 Cases

Each case is a task selected with `+case=NAME` and prints one result line. The
case list (`cases.list`) gives each run its group, time-out and arguments. The
cases are listed in the table below.

| Case | Checks |
|---|---|
| short_frame_stalls | a frame with USB stalls both ways, every pixel, counters and status, then FIRE_LINE with frame count 1 |
| back_to_back_max_latency | eight back-to-back lines at the latest arrival of the budget (reading 101.35), pixel 0 and every other pixel of each line |
| stalled_short_lines | twelve lines of 4 pixels with the upstream held for 1 ms and then stalled 90 % of cycles, every line in order and exact |
| frame_stop | STOP in line 0 of a frame ends it after that line, STOP while idle has no effect |
| line_rate_full | three lines of 1,000 pixels written by the model at build time, cycles per pixel, line period at the host, 0.55 Mpixel/s or better |
| host_commands | unknown opcode, counts out of range, burst reads, SPI on both sides, ADC reset pins |
| sdram_refused | SDRAM commands refused by count and address, discarded payload, parsing after it |
| profile_range | profile words just inside and outside the range, busy rules, access types, refused words not stored |
| align_sweep | each side's reading from a sample below the window to a sample above it in 0.7-bit steps (2.1 in the smoke group), moved by the ADC delay, by the sample clock loop and by both, DCO phase drawn, jitter, a lane reset per trial, fixed or random CLKDIVF phase; a side aligns with exact pixels or fails with GUARD, and trials that match a board inside the loop budget with another tag are listed |
| dco_gap | gaps of 1, 3, 6 and 12 periods mid-firing on each side, and after a clean capture |
| dco_loss | losses of 1 us and 1 ms mid-firing on each side, and after a clean capture |
| fault_mid_capture | faults late and early in a capture, no pixel of the dropped firing reaches the host |
| ready_timeout | a fire with one ADC stopped ends in READY_TIMEOUT and LINE_DROPPED, then a clean line, then a fire made while a side realigns waits and completes without a drop |
| reset_lane_l, reset_lane_r, reset_sample, reset_core, reset_ctrl | one domain reset by its request in mid-capture, BUSY reads during the reset, every port ready of the domain low during the reset, a read held through the release answered OK on the first enabled edge that takes it (the second after a control reset), the outcome of doc/interface.rst section 10 |
| reset_host | host reset by request, with the readies of the three host FIFOs low and a read that reaches the pins in the first cycle after the release, and by stopping usb_clk with commands queued during the reset, each with a LINE packet in flight |
| core_reset_window | a core reset across the right side's due measurement sets no GUARD bit, clears ARRIVAL_R, and the side realigns on the default window |
| lane_reset_arrival | a lane reset of an aligned and of a failed left side keeps DELAY, OFFSET and FAILED_L, with the measurement toggle high at the reset |
| replay_no_fe_clock | firing images of the case written into the replay slots and read back, both ADCs stopped, slots outside the region refused, REPLAY_FRAME and REPLAY_LINE match the model with no transmit trigger and no RAW packet |
| raw_dump_round_trip | a live frame with RAW_CONTROL.ENABLE under USB stalls, every RAW word equal to the samples the ADC models sent, the RAW words written back as slots and replayed, pixels equal to the live ones and to the model |
| trace_armed_sdram_busy | SDRAM_WRITE after the ARM's ACK answered BUSY at once and not written, FIRE_LINE and STOP after the trigger served, record checked word by word |
| trace_sources | records triggered by a transmit (group 0), by a transmit with PRE above the words taken and POST past the last pixel (group 2), by a dropped firing (group 4), by a masked compare on the first pixel (group 1), by a transmit through the pixels of a line (group 3), by the replay request of a replayed line and by the transmit of a line with its raw dump (group 5), a STOP before any trigger, refused ARM and UPLOAD |
| trace_ring_wrap | 127 replay slots, trace past the end of the ring, record and both ends of the ring read back |
| full_rates | trace at 200 MB/s through a replay frame, then a live frame with the raw dump under 60 % upstream stalls and trace beside it, no lost trace word or sample, SDRAM model clean (refresh included) |
| reset_sdram | SDRAM-domain reset during trace, a replay line, an upload and a host SDRAM_WRITE, each with the outcome of doc/interface.rst section 9, the words of the cut upload up to the cut and its record retired, SDRAM_READ streamed across the end of the reset |
| host_reset_sdram_write | host reset after 100 words of a 255-word SDRAM_WRITE had been read, and again while its payload streams in, each followed by SDRAM_READ of all 255 words: the received words written in order, the others unchanged, no zero word, then a whole write |
| host_reset_sdram_phases | host reset asserted 0 to 7 eighths of a clk_sdram period after a clk_sdram edge while a 255-word SDRAM_WRITE streams, each at a later word, each followed by SDRAM_READ of all 255 words: the received words written in order and whole, the others unchanged, then a whole write |
| raw_frame_rate | a live frame with the raw dump on, rate at the host printed, 0.55 Mpixel/s or better at 1,000 pixels |
| sdram_trim | SDRAM_PHASE range and reset value, the sdram_clk phase at the pin after each write, a block read at every trim of the range on boards with 3.0 and 5.0 ns of return delay, exact inside the budget's window and wrong outside it, a trace record written and uploaded while the trim walks across the window, SDRAM_PHASE kept by a core reset and returned to 3 by a control reset |
| sdram_rates | trace at 200 MB/s with a replay frame reading at once, measured rates printed against the bandwidth table |
| core_reset_upload | a core reset with a TRACE packet on the link: the packet zero-filled and followed by ERROR of count 2, UPLOADING, DONE and LENGTH cleared, then a read, a line and a whole upload |
| malformed_words | usb_be other than 1111 on a REG_WRITE header, its address, its second data word, a word of a discarded payload and SDRAM_WRITE data: ERROR with the word and its tag in place of the response, the accesses already made kept, the words after it parsed as headers, the rest of the SDRAM_WRITE written as zeros |
| register_map | every address from 0x0000 to 0x00FF read and written, the edges of the three tables, the reset value of every register after configuration (VERSION 0x00020000, AXIAL 0), AXIAL taking 0 and 1 and refusing 2, 0x80000000, 0x80000001 and 0xFFFFFFFF with no error bit, and after a reset of each domain alone the registers of that domain at their reset values and every other unchanged (AXIAL returns to 0 on a control reset only), except a triggered record, made again before the SDRAM reset, which that reset retires (LENGTH read 0 already 2 us into the reset) |
| window_extremes | WINDOW with START 8, 10 and 250, and a board whose round trip is under one sample with START 4 and 12: aligned or failed with GUARD_x, DELAY against the board reading modulo 256 |
| spi_transfers | two-byte transfers on each side, spi_cs_n lead and lag of 80 ns and a clock period of 160 ns, SPI_CONTROL with START clear, SPI_CONTROL and SPI_DATA writes during a transfer answered BUSY and without effect |
| line_select_busy | LINE_SELECT written during a FIRE_LINE line is taken, the running line keeps its index and the next FIRE_LINE fires the new line |
| line_cycles | LINE_CYCLES against the time from the FIRE_LINE write to the last word of the LINE packet, with capture delays 0 and 4,095 |
| address_high | address words with bits 31 to 16 set and bursts across 0xFFFF answered ADDRESS with no access made |
| address_wrap | bursts with address bits 31 to 16 set that pass 0xFFFF (REG_WRITE of 10 at 0x0003FFFE, 5 at 0x0001FFFF and 8 at 0xFFFFFFFE, REG_READ of 6 at 0x0001FFFE and 4 at 0xFFFFFFFE) answered ADDRESS with 0 accepted and zero data, every address from 0x0000 to 0x00FF read before and after and unchanged, with ID, VERSION, STATUS, ERROR, NPIX, NLINE, LINE_SELECT and the counters at their expected values, then bursts from 0xFFFE with bits 31 to 16 clear answered ADDRESS with 0 accepted and a read from 0x003B answered ADDRESS with 2 accepted |
| raw_cut_core | a core reset with a RAW packet on the link: the words sent equal the ADC samples, the rest zero, ERROR of count 2, no whole LINE packet, then a line with its raw dump |
| concurrent_requests | STOP taken on both sides of the last pixel of a one-line frame (the frame count rises once), SDRAM_SPLIT written while trace is armed, and a core reset during a replay line (REPLAY_ACTIVE clear, no error bit, the replay reads stop, the slot replays again) |
| pll_unlock | the lock of the PLL model dropped for 1 us in mid-frame: every domain reset, registers at their reset values, the SDRAM ready again, then a whole frame |
| phase_before_lock | clk_core running before LOCK rises, SDRAM_PHASE 0x00030003 with the PLL at 3 steps once the power-up walk has ended, a pattern written through the host port and read back at trims 3, 9, -6 and 3 |
| phase_lock_loss | LOCK dropped in a walk from 3 to 9 between steps at APPLIED 7, 5 ns after PHASESTEP rises, 5 ns after it falls (1 us each) and between steps for 20 us; after each the walk back to 3, the PLL phase, the sdram_clk edge and a pattern read back at trims 3, 9 and 3 |
| phase_lock_glitch | LOCK low for 1.5 ns from 0.3 ns after the clk_core edge that lowers PHASESTEP in a walk from 3 to 9 (at APPLIED 6 to 7), and after the edge that lowers PHASELOADREG at the lock that follows a loss of 1 us across a step; the PLL model ignores the pulse, the stepper's LOCK synchronizer never sees the glitch; after each the walk back to 3, the PLL phase, the sdram_clk edge and a pattern read back at trims 3, 9 and 3 |
| phase_domain_resets | core, control, SDRAM, host, lane and sample resets, each asserted for 1 us in a walk from 9 to -6; the first SDRAM_PHASE access after the release answered OK with TRIM kept (3 after a control reset) and APPLIED at the phase of the PLL, then the walk's end, the pattern read back, a walk to 3 and the pattern again |
| fire_latency | six FIRE_LINE writes at random core phases: tx_sync 1.85 to 2.0 us after the bus edge that takes the write, on a falling edge of the sample clock, on both sides together, high for one sample period |
| axial_modes | one firing formed with AXIAL 0 and with AXIAL 1: a two-line frame in each mode, then single lines that change mode from line to line, AXIAL read back after each, every pixel against the model, and, timed from the first vector handshake, the projection result of pixel 0 with AXIAL 1 one pass (78 to 80 core cycles) after that with AXIAL 0 on the means of four lines each, and the first pixel offered within one 8-cycle solve round of the projection result in every line of either mode |
| axial_edges | the same firing and profile at NPIX 64 in both modes, then AXIAL 1 frames at NPIX 2 and NPIX 1 right after lines with AXIAL 1: every pixel against the model, pixel 0 at NPIX 1 equal to pixel 0 with AXIAL 0, pixel 0 at NPIX 2 equal to pixel 0 at NPIX 64 with AXIAL 1, pixel 1 at NPIX 2 unlike pixel 1 at NPIX 64 in either mode |
| axial_busy | AXIAL writes during the capture and in mid-line of a FIRE_LINE line in each mode, and between the lines of a frame: REFUSED with STATUS.BUSY set, no error bit, AXIAL unchanged, the running line and the next line exact in the mode they were fired with |
| x_after_reset | Icarus, no unknown value on any output after reset |

## 3 Make Targets

The targets are listed in the table below. Outputs go to `build/tb/`.

| Target | Runs | In |
|---|---|---|
| tb-model-check | ADC model into a deserializer of its own, Verilator and Icarus, planted skew must fail | test |
| tb-lint | Verilator lint of the testbench and the top level | test |
| tb-smoke | cases of group smoke | test |
| tb-planted | flipped expected pixel and one-sample lane skew, both must fail | test |
| tb-planted-sdram | controller copies with tRCD of one cycle and with the read capture one cycle late, the SDRAM model and the data checks must fail | test |
| tb-planted-trace | a subsystem copy with two bits swapped in each of probe groups 3 and 5 must fail trace_sources, and a trace_capture copy that keeps a finished record across an SDRAM-domain reset must fail register_map | test |
| tb-planted-phase | stepper copies with LOCK ignored (phase_before_lock, phase_lock_loss, phase_domain_resets), with a step raced by a falling LOCK counted as taken (phase_lock_loss) and with a lock-lost flag that follows LOCK instead of holding a glitch (phase_lock_glitch), the held-phase probe must fail each | test |
| tb-x | x_after_reset in Icarus | test |
| tb-full | cases of group full | release |
| tb-release | raw_frame_rate with 127 lines in each AXIAL mode and sdram_rates with 8 lines, all at 1,000 pixels | release |
| tb-x-full | short_frame_stalls and host_commands in Icarus | release |
| tb-coverage | group full on a line-coverage build, 90 % of design lines required | release |

Twenty lines of the line packer (`fpga/host/line_packer.sv`) are reached by no
case. Two are default branches of its state machine, which uses six of its
eight codes. The others handle input that the subsystem never sends: a line
shorter or longer than the count in its header, a first pixel before the last
pixel of a line, or a count of zero. The focus lanes number the pixels of a
line from 0 to NPIX - 1 and flag the last, the solve unit passes both flags on,
NPIX is 1 to 1,000 and is held while a line runs, and the packer and the
subsystem share the core reset. The unit testbench of `make host-packer`
drives short, long and cut lines, stray pixels and a reset into the packer
alone. A count of zero is not driven, because the packer then sends LINE
packets of a header and a line word for as long as the first pixel waits.

The readies sampled during a domain reset are listed in the table below. Each
is sampled on 200 core cycles, from 4 us after the request.

| Domain | Readies that must stay low |
|---|---|
| core | `pix_ready`, line FIFO write ready, sample SRAM port B enables |
| ctrl | `reg_ready`, request and response FIFO write readies |
| host | request, response and line FIFO write readies |
| lane_l, lane_r | sample SRAM port A enable of the side |
| sample | `fe_l_tx_sync`, `fe_r_tx_sync` (the sample clocks are checked as well) |

The first read after a release is forced onto the register bus between the host
shell and the subsystem once every USB command has been answered, so the bus
master is idle and ignores the response. It is presented before the first
enabled edge after the domain reset rises. For the sample and lane domains,
whose release reaches the control clock through a two-flop synchronizer, it is
presented after the second core edge instead. For the host domain the command
is pushed so that usb_rxf_n falls in the first usb_clk cycle after rst_host_n
rises, and the case fails if it does not. Icarus refuses the force, so the
first-edge read is built only into the Verilator build, where the reset cases
run.

`tb_probes.sv` also checks every rising edge of clk_core and clk_sample against
its VCO grid, and their phase against each other, both taken afresh at every
lock. clk_sdram is not checked yet. The PLL's dynamic phase pins are checked
against the pulse rules of the SDRAM budget (PHASESTEP high for 5 ns, PHASESEL
and PHASEDIR steady 5 ns before its falling edge, PHASELOADREG high for 10 ns,
only CLKOS3 stepped, steps at least 7.5 ns apart). The probes are compiled into
the Verilator build only.

The PLL model places every edge of CLKOS3 on the grid of clk_sdram less the
dynamic offset, 156.25 ps per step, found when the edge before it was made.
Its outputs run from the end of the PLL reset, and LOCK rises 64 reference
cycles later. It ignores PHASESTEP and PHASELOADREG while LOCK is low and keeps
its offset through a loss of lock, as the SDRAM budget assumes. A case drops
LOCK with the outputs running by setting the model's `lock_lost`. A probe flags
every clk_core cycle in which APPLIED equals TRIM, the control domain is out of
reset and LOCK has been high for 8 cycles while the model holds another phase,
so every case checks the power-up walk. The SDRAM_PHASE cases also compare the
APPLIED field of every read answered OK with the model's phase at the register
edge that took the read, and the sdram_clk edge with clk_sdram.
The SDRAM model shows a read word at the controller pins only from 0.6 ns after
its access time to 0.6 ns before its output hold ends, the input requirement
and the clock skew of the read budget, so the window of trims that read
exactly in sdram_trim is that of the budget for the same return delay.

A case folder with an `axial` field runs each line with its own mode. The
tasks that fire a line write AXIAL before it when the line needs the other
mode, and a frame whose lines disagree is refused by the task, except in the
standard frame of `short_frame_stalls`, which then fires the lines one at a
time with FIRE_LINE. With AXIAL 1 the last pixel of a line sums two pixels, so
`stalled_short_lines` compares only pixels 0 to 2 of its 4-pixel lines with
the 64-pixel case. The `/axial` variants of the list run the frame, replay,
raw dump, back-to-back, short-line, stop, core reset and control reset cases on
`tests/cases/axial_frame`, with the STOP and the resets made while the pixels
of line 0 are formed (`+stop_at_pixel=32`, `+reset_at_pixel=24`, counted at the pixel port of the
subsystem, because a LINE packet can start after the last pixel of its line). After a
core reset the words of a cut LINE packet ahead of its zero fill must match
the model, and AXIAL keeps its value. After a control reset AXIAL reads 0,
and the line in progress completes in the mode it was fired with.
`line_rate_full/axial` and `raw_frame_rate/axial` run the full-length rate
cases on `build/tb/cases/line_rate_axial`, written by `gen_line_rate_case.py
--axial 1`.

The smoke group runs raw_frame_rate with 4 lines and sdram_rates with 2 lines
of the 64-pixel case. The rate limit applies only to lines of 1,000 pixels, so
the short runs print their rates and check every pixel and sample.

Trace records are checked against the probes. A record of LENGTH words holds
the last LENGTH words pushed. In group 0 word k of that record holds the push
index of its first word plus k. In groups 1 to 5 each word must equal the
group word that the source probe built from the subsystem signals on the core
edge before its push, so a wrong probe select or probe bus fails the record.
Such a record must change value at least once. The trigger word must be
the push of the first enabled event, and TRIGGER must equal min(PRE, that
index).

The design's own assertions report with `$error`. The runs raise the error
limit of the simulator, so `run_cases.py` fails a case whose log holds an
assertion message (`%Error`, or `ERROR:` from Icarus) even after a pass line.

Where the number of dropped firings cannot be foreseen (the domain resets),
the testbench reads the line of each firing from STATUS at its trigger, with a
capture delay of 2,000 samples to leave time for the read.

`run_cases.py` runs the cases in parallel, writes one log per case and ends
with a line of passed and failed counts. A case without a result line, a crash
and a time-out count as failed.
