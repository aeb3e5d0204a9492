.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their fixes
.. ============================================================================

##########################################
MV Beamformer Prototype: Design Review
##########################################

1 Findings
==========

The plan was reviewed twice before design work, by reviewers who had no part in
it and worked concrete cases through it. Rows R1 to R9 come from the first
review and rows S1 to S5 from the second, which examined the plan after the
first fixes. Rows T1 to T14 come from a review of the specification of the SDRAM
controller, trace, replay and raw dump, made before their RTL was integrated.
Rows U1 to U3 come from a reading of the built design and its top-level
testbench against the reset rules and the clock plan, and rows U4 to U6 from
checks added to the testbench for weaknesses that it listed. Row A1 is a fault
that the known issues of the design listed, recorded here because its fix
changed the alignment. Rows F1 to F3 come from a check of the implementation
flow against the routed design of commit f712619, and rows I1 and I2 from a
reading of the USB pins and the clock margins of that run. Rows P1 to P3 come
from the placement of commit ae5e76b, whose routing did not converge
(runs/2026-12-21-placement-diagnosis.md), rows P4 to P9 from the routed
seed 1 of commit 13a6ae0 and its crossing and bitstream reports, and row P10
from the routed seeds of commit c32786b, rows P11 to P13 from those of commit
2cf79f1, rows P14 and P15 from those of commit aa1ccaa and rows P16 and P17
from those of commit 320ac6c. Rows V1 to V4 come from a review of
the SDRAM clock trim and of the logic regions of the floorplan, made after
both had been merged. V3 was fixed while the review ran and V4 in the region
table, and V1 and V2 were fixed later with the stepper gated on lock, whose
case sdram_trim then found V5. Rows G1 to G11 come from a reading of release
1.0 (commit c811910): its reset crossings, its checks that could not fail,
the logic depth of the host clock and the time of place and route. Rows X1 to
X8 come from a review of the specification of axial averaging, made before its
RTL was written, and rows Z1 to Z6 from a reading of the changed reset logic
against the clock and reset plan, made before it was merged. Row G12 comes
from the release run of release 2.0, and rows G13 to G15 from a reading of
its parser, its lane receiver and its USB budget. Every finding, its
fix and the test or run that covers it are listed in the table below. Tests are named by their
testbench case.

===  ========  ==================================  ==================================  ==========================
ID   Severity  Failing case                        Fix                                 Covered by
===  ========  ==================================  ==================================  ==========================
R1   high      The sample SRAM used 512 x 36       Two DP16KD per channel in 1,024 x   replay_no_fe_clock
               blocks, a pseudo dual-port mode     18 true dual-port mode, still 64
               with no write on the core port, so  blocks. Port B reads and writes on
               replay could not refill it and a    the core clock.
               bench with no front end had no
               working write port.
R2   high      Each side turned its phase into a   Round trip from the count change    align_sweep
               whole-sample offset alone.          to each word measured in bit
               Arrivals 5 ns and 8 ns after the    periods with the aligner position,
               count change fell on either side    unwrapped into the WINDOW range,
               of the step and gave tags one       whose reset value carries the
               apart, and the CLKDIVF phase (4.17  budgeted ADC latency. Guard bands
               ns) could cross the step between    fail the side.
               resets.
R3   high      A DCO gap of 6 periods (one word)   Every word tag must follow the      dco_gap
               kept the FCO pattern and was        previous tag by one once aligned.
               shorter than any safe watchdog      A step marks the side unaligned
               time-out, so 16 channels lost one   and drops the firing.
               sample silently.
R4   high      The side reset also reset the       Toggle and clock-present counter    dco_loss
               toggle that the watchdog watches,   outside the side reset. FCO checks
               so after a 1 us DCO loss the clock  start only once aligned.
               was never seen to return and the
               line hung.
R5   high      The deepest pixel needed sample     Profile words range-checked at      profile_range,
               3,076 and the readiness wait never  load and refused (PROFILE_RANGE).   ready_timeout
               ended. The shallowest needed        A wait over 2 ms drops the line
               samples below 0 and read the        (READY_TIMEOUT).
               previous firing.
R6   medium    The core copy of the write index    Index counts from zero within a     back_to_back_max_latency
               still showed the previous firing    firing, never wraps, crosses Gray-
               complete, so pixel 0 left about 23  coded, and the core copy is
               cycles early on stale samples. A    cleared at fire (see S3).
               1,023 to 0 wrap through a
               synchronizer could read wrong.
R7   medium    With one tile read port per         One tile block per lag diagonal,    line_rate_full
               engine, engines 1 to 3 need 68      four read ports per engine, at
               reads in the 64-cycle phase, a      most 30 reads per block in 64
               pixel takes about 92 cycles and     cycles.
               the rate is 542 kpixel/s.
R8   medium    A full recorded frame (25.0 MB)     Split set by a register and         trace_armed_sdram_busy,
               leaves 43 ms of trace, not 0.15 s,  tabulated. Host SDRAM transfers     full_rates
               and host replay streaming during    wait while trace is armed, and the
               trace needs 446 MB/s against 373    trace is never dropped (see S4).
               MB/s.
R9   medium    The filter coefficients had no      K taps at 16 phases in one block    model-iq run (K = 8),
               storage. The profile blocks had     per mirrored lane pair, four        first place and route
               384 words spare, and 64 phases of   blocks beyond the estimate.         utilization
               8 taps need a block per lane.
S1   high      The arrival was found by sampling   The ADC clock is returned on        align_sweep
               the count on the lane clock, a      SCLK_RET and captured by IDDRX2F
               resolution of 8.3 ns, wider than    like a lane, locating the edge to
               the guard bands, so an arrival      2.083 ns. One more pair per side,
               near a window edge could be         189 pins. The count read of this
               unwrapped to the wrong sample.      fix is replaced by that of A1.
S2   high      Capture overlapped compute, so a    Pixels start only after both sides  fault_mid_capture,
               fault late in a capture dropped a   report a clean capture. The line    dco_loss
               firing after some of its pixels     takes 1.681 ms, 595 kpixel/s
               had reached the host, which then    against 0.55 Mpixel/s.
               saw a partial line followed by the
               re-fired one.
S3   medium    Clearing the core copy at fire      Each side clears its index and      back_to_back_max_latency
               left the previous Gray index in     returns a synchronized
               flight, which could arrive after    acknowledgement. The core copy is
               the clear and restore the old full  held at zero until both arrive,
               count.                              and only then is the trigger
                                                   launched.
S4   high      A host SDRAM write with trace       Answered at once with BUSY and the  sdram_refused,
               armed waited in the parser with     payload discarded, so later         trace_armed_sdram_busy
               its payload, so the later command   commands are parsed.
               that disarms trace could never be
               read.
S5   medium    With K up to 30 a lane pair needs   K = 8 fixed. K <= 11 is the limit   line_rate_full
               120 complex coefficients per pixel  of one 18-bit read per cycle at
               from one block port, more than the  0.55 Mpixel/s.
               80 cycles of a pixel, so the rate
               falls below 0.55 Mpixel/s.
T1   high      A core reset returned the replay    The SDRAM side takes a              reset_core, reset_sdram,
               and upload request toggles to 0     synchronized core reset. It aborts  sdram-test
               and cleared the trace word count,   trace writing, replay and upload,
               while the SDRAM side kept running.  and re-takes every request toggle
               It took the toggle edge as a new    as idle after the reset.
               request for slot 0, and waited for
               ever for a word count that had
               been reset, so the host port
               stayed BUSY.
T2   high      A host reset cut an SDRAM_WRITE     The SDRAM side takes a              host_reset_sdram_write
               after 100 of 255 words. The SDRAM   synchronized host reset and drops
               side still waited for 155 words     the command in progress. The
               and took them from the next         command is lost and the host
               command, whose status then came     resends it.
               from the wrong transfer, and the
               parser hung.
T3   high      BUSY cleared at the last pixel, so  BUSY stays set until the sample     raw_dump_round_trip,
               with NPIX = 1 and the raw dump on,  SRAM is released, which waits for   full_rates
               a new fire was accepted while the   the raw dump.
               dump had read 3 of 1,024 rows and
               the capture overwrote the rest of
               the firing.
T4   high      Replay reads were issued against    A read is issued only while the     sdram-test, full_rates
               the free space of the replay FIFO   reads not yet written stay below
               without counting the reads in       the free space. The upload uses
               flight, so up to six words arrived  the same rule.
               for three free slots and were
               lost, and the line waited for
               ever.
T5   high      An SDRAM reset in mid-upload        UPLOADING clears on the reset with  reset_sdram
               flushed the upload FIFO and never   DONE at 0, and the cut packet is
               answered, so UPLOADING stayed set   zero-filled and followed by ERROR
               and the TRACE packet blocked the    count 2.
               link.
T6   medium    Trace completion and the SDRAM      The SDRAM reset is asserted         reset_sdram
               reset crossed through separate      asynchronously in the core and
               synchronizers, so a short reset     latched from ARM to the end of the
               could deliver completion first and  record. DONE needs it clear.
               report DONE for words that were
               never written.
T7   medium    The 32-bit word count wrapped       Both sides keep a wrapping ring     trace_sources, trace-test
               after 86 s, so an upload start      pointer. The pre-trigger count
               taken modulo the ring missed the    saturates, and the drain compares
               record by 2,752,512 words, and the  32-bit counts for equality only.
               word counts of the two sides had
               different widths.
T8   medium    A split of 0 gives a ring of 2^23   SDRAM_SPLIT takes 1 to 127.         host-test (tb_ctrl_regs)
               words, which reads 0 in a 23-bit
               field, so every ARM was refused.
T9   medium    A split change after a record       A split write that changes the      trace_sources
               moved the ring base, and the next   value clears DONE, LENGTH and
               upload returned other words with    TRIGGER, so UPLOAD is refused.
               no error.
T10  medium    A control reset during an armed     Trace latches every setting at      reset_ctrl
               record reset PRE, POST and the      ARM.
               trigger sources under the running
               trace.
T11  medium    The trace clock gate opened only    The trace gate opens on every       trace_sources, reset_sdram
               for arm and active states, so an    command and event, and the replay
               UPLOAD from idle was lost, and the  writer clears its counts on each
               replay writer kept a stale word     request.
               count in its gated flops after an
               abort.
T12  medium    With trace first and one-word       The arbiter changes direction only  full_rates, sdram-test-
               grants, every read-write switch     after 32 words or an empty queue.   full
               cost three cycles and replay fell   The worst-case latency of each
               to 9 to 33 Mwords/s, so the 2.6 ms  user is tabulated.
               replayed line did not hold with
               trace running.
T13  low       An SDRAM command right after the    The order is free and stated so.    none, order free by
               ACK of a replay fire or UPLOAD                                          specification
               raced the start of the replay or
               upload.
T14  low       UPLOAD of an empty record, ERROR    Empty upload REFUSED, bit 9         trace_sources, sdram-test
               bit 9 left optional and the read    required, capture cycle stated
               capture cycle given against no      against the IOLOGIC launch edge.
               edge.
U1   medium    A core register access in the       The decode takes rst_core_n         reset_core
               first enabled control cycle after   directly. The sample and lane
               a core reset was answered BUSY.     flags keep their two-flop
               The core-up flag passed through     synchronizers.
               two control clock flops, although
               rst_core_n is released on
               clk_core.
U2   low       pix_ready of the line packer was    A flag cleared by the reset gates   reset_core
               high in IDLE during a core reset.   the IDLE ready, as on the write
               No pixel moved, because the solve   side of the dual-clock FIFO.
               unit is held by the same reset.
U3   medium    usb_clk and the PLL outputs ran at  usb_clk is offset by 100 to 500     short_frame_stalls,
               exact periods in the top-level      ppm with a slow sine swing of its   host_commands, reset_host
               testbench, so every crossing        period, drawn per case from the     and the other domain
               between the host and the core was   seed. The PLL outputs are checked   resets
               exercised at one fixed phase.       on their VCO grid.
U4   high      A host reset after 100 words of a   The port guard is removed. The      host_reset_sdram_write,
               255-word SDRAM_WRITE left the port  SDRAM host port drops the command,  host-test
               guard of the host shell waiting     so the words received are written
               for a final status that the SDRAM   in order and the rest keep their
               host port, which drops the command  content. No zero word is written.
               on the same reset (T2), never
               sent. No later SDRAM command was
               taken, and the parser and every
               later command hung.
U5   medium    Trace records of groups 1, 2 and 4  A probe bound into the subsystem    trace_sources
               were compared with the words that   builds the words of these groups
               trace_capture pushed, so a probe    from their signals, and every
               select with groups 1 and 2 swapped  record word is compared with it.
               passed trace_sources. The group 2   The group 2 record reaches past
               record held one value, because it   the last pixel, and a record of
               ended before the first pixel.       one value fails.
U6   medium    The top-level and SDRAM unit runs   run_cases.py and the SDRAM unit     tb-smoke, sdram-test
               raise the error limit of the        cases fail a run whose log holds
               simulator, so an assertion of the   an assertion message.
               design that fired printed a
               message and the case still passed.
A1   high      The count was read 4 to 7 bits      The count is read on every lane     align_sweep, readings from
               after a change placed from the      edge, the change is located on a    START - 12 to START +
               SCLK_RET edge and an assumed loop   second stage and the tag is read    WIDTH + 12 with the ADC
               of 3 bits. A loop of 6.4 bit        on the edge farthest from it. A     delay, the loop or both
               periods and a reading of 88         change that no board in the loop    moved, CLKDIVF phases 0
               aligned a side one sample off       budget gives with DELAY fails the   and 1
               with no error, and the pixels       side. Boards that match one with
               differed from the model.            another tag are listed in the
                                                   timing budget (section 3.5).
F1   high      The routed crossing check bound 32  Synthesis keeps the registers that  timing-checks-selftest,
               of 61 crossings only to the         flow/crossings.tsv names, every     pnr (crossings.txt)
               loosest bound of their clock pair,  routed bit binds to exactly one
               did not check the skew of the Gray  row, each bus is held to its delay
               pointers or the held-data buses,    and skew bounds, and reset
               and named reset crossings after     crossings bind to rows R1 to R9.
               neighbouring nets, so their source  An unbound bit fails.
               was not traced.
F2   medium    clk_sdram, eclk_l and eclk_r are    flow/untimed_clocks.tsv lists each  timing-checks-selftest,
               constrained but had no figure and   untimed clock with the inputs it    pnr (seeds.md, fmax.txt)
               no reason in the four-seed record.  may drive and its reason, checked
                                                   on every routed netlist. A clock
                                                   missing without a reason fails.
F3   high      The gate-level smoke had never      DP16KD model in flow/sim, build in  netlist-sim, netlist-sim-x,
               passed. Every block RAM output      Verilator, and the four-state case  primitives-test
               floated because the Yosys library   kept in Icarus. The planted pixel
               has no DP16KD model, and Icarus     and skew cases must fail on the
               took 25 to 39 minutes to compile.   netlist.
I1   high      The USB pins had no register in     Every USB, SDRAM and transmit pin   check-io-registers, its
               their I/O cells and no input        is registered in the IOLOGIC, the   planted run, host-test,
               delay, so the hold margin of the    USB inputs behind a DELAYG, and     tb-smoke
               budget was -0.5 ns, and usb_rxf_n   the bridge works on the registered
               and usb_txe_n fed fabric logic in   flags with a resend buffer. A
               the cycle that sampled them.        check of the packed netlist
               nextpnr times neither pad-to-flop   requires each listed pin register
               nor flop-to-pad paths, so no build  in the IOLOGIC.
               held the budget.
I2   medium    clk_lane_r reached 124.9 MHz on     The FCO compare is registered a     runs/2026-12-21-
               seed 2 (4.1 % margin) and usb_clk   stage early with the same result,   margins.md; the four-seed
               108.7 MHz on seed 1 of commit       and the receive stage is a skid     run of the whole design is
               f712619. The lane path ran from     buffer whose ready reaches only     open (README known issues)
               the 12-bit FCO compare into the     enables. Out of context both units
               alignment state machine (11 LUT     keep their targets.
               levels), and the usb_clk path
               ended in the four-word receive
               stage of the bridge.
P1   high      The placer put 51 of the 64 sample  flow/floorplan.py places the        check-floorplan and its
               SRAM blocks in one block RAM row    blocks of channels 0 to 15 at the   self test, pnr
               across the die and pulled both      left ends of rows 70 and 82 and
               front ends towards the middle (the  those of channels 16 to 31 at the
               right front end's logic averaged    right ends before placement. The
               column 64, its pins are at column   static placer is kept.
               126). The lane write paths crossed
               the die, and the router's
               congestion sat in that row.
P2   medium    Control flags and enables of the    Each is taken from a register or    cov-test, solve-test,
               core crossed the die with logic     replicated per destination: table   focus-test, replay-test,
               behind the hop: the table write     write in cov_basis, slot flags per  tb-smoke, tb-full
               into the basis store and its        cell, stream tags, fetch of the
               accumulator (31 ns estimated), the  slot after next, per-engine A2
               solve fetch reset, the replay gate  write flags, registered gate
               enable, the projection slot flags   enables, one table-write register
               and the focus table write (16 to    set per lane pair.
               23 ns).
P3   medium    One drive flop and one reset fed    One drive copy and one reset copy   check-io-registers,
               the tristate and data registers of  per pin group, parser ready from    host-test, tb-smoke, tb-x
               36 USB pins in three corners (12    registered state, registered
               to 14 ns), and the parser's ready   transmit ready, increment of the
               and the upload FIFO increment were  FIFO pointers formed from the
               deep chains across the shell (12    registered pointer.
               to 15.5 ns).
P4   high      The forwarded SDRAM clock's         The ODDRX1F, the command register,  pnr (clk_sdram),
               ODDRX1F took its reset from the     the CKE register and the DQ output  sdram-test, reset_sdram
               SDRAM reset synchronizer in the     enable have no reset. In reset
               middle of the die, 9.6 ns of        their inputs give COMMAND INHIBIT,
               routing, and limited clk_sdram to   CKE low and no drive, so they
               97.39 MHz on the routed seed 1 of   follow a cycle later, and the
               commit 13a6ae0. The reset of the    clock keeps running.
               CKE register next to its pin did
               the same on seed 4 of commit
               7133317 (122.23 MHz).
P5   high      trace_arm_seen was a decode of the  Each level is a flop of its own,    pnr (crossings.txt),
               trace writer's state and            set and cleared on the edges where  sdram-test, tb-full
               sdram_host_block an OR of three     the decode changed, so the
               core flags, one of them from the    synchronizer sees one register.
               line sequencer's state. Synthesis
               re-encodes both state registers,
               so a change of several state bits
               could glitch the decode into a
               synchronizer, and the routed check
               found no named source (C29, C63).
P6   medium    The trace upload length (held data  The send side reads the length      pnr (crossings.txt),
               of C62) reached the send counter    from length_held a cycle after the  sdram-test,
               and the state logic beside          start.                              trace_ring_wrap, full_rates
               length_held, so the held word had
               destinations that no row listed.
P7   medium    The release chains of the SDRAM     The chains are reset_synchronizer   pnr (crossings.txt)
               system and the subsystem lost the   instances. C28 and R12, whose
               name of their second flop in        flags are launched on the
               synthesis, and C28 and R12 bound    destination clock by the FIFOs'
               no routed crossing.                 own reset synchronizers, are
                                                   marked flag in
                                                   flow/crossings.tsv.
P8   medium    ecppack stopped on ball AD3         tools/pinplan.py gives WRITEN to    docs-pins, pnr (ecppack)
               (WRITEN, tile SPICB0), which has    usb_reset_n, the one USB output
               no IOLOGIC register or delay words  without I/O registers.
               in the Trellis database, while
               usb_data[9] had its registers
               there.
P9   medium    The static placer kept 19.4 % of    Every block RAM is placed by        check-floorplan, pnr
               the block RAMs overlapping for 48   flow/floorplan.tsv, in groups that
               minutes on seeds 2 to 4 of commit   follow the routed seed 1.
               13a6ae0, so only seed 1 had
               figures.
P10  medium    With the reset removed from the     The command register sends COMMAND  check-io-registers,
               SDRAM command register (P4), CS#    INHIBIT until initialization ends,  sdram-pack, sdram-test
               was low in every cycle but an       so CS# has a register again.
               initialization command. Synthesis
               made it a constant and removed its
               IOLOGIC flop, and the routed
               seeds of commit c32786b failed the
               I/O register check.
P11  medium    On seeds 2 and 3 of commit 2cf79f1  The check is registered, and a      sdram-test, tb smoke
               clk_sdram was limited at 6.72 and   command is taken only once its      group, pnr of aa1ccaa
               7.97 ns by the range check of the   word has stood at the FIFO output
               SDRAM host port, a 24-bit add and   for one edge (doc/sdram.rst,
               compare from the command FIFO       section 4.5).
               output into the status register.
P12  medium    On seed 1 of commit 2cf79f1         The upload FIFO registers its full  tb smoke group,
               clk_sdram was limited at 7.60 ns    flag from the next write pointer    trace_ring_wrap, pnr of
               by the full compare of the upload   and the read pointer already seen   aa1ccaa
               FIFO, through the ready of the      (doc/clocks_resets.rst, section
               trace upload.                       3.6).
P13  medium    On seeds 1 and 2 of commit 2cf79f1  The command FIFO writes its LUT     host_commands and the
               usb_clk was limited at 9.32 and     RAM from a register stage and       SDRAM cases, crossing
               10.07 ns by the write of the        publishes its write pointer on the  check, pnr of aa1ccaa
               command FIFO's LUT RAM, which the   same later edge (C47).
               placer put at (104,39) below the
               host region.
P14  medium    On seeds 2 and 3 of commit aa1ccaa  The hold register keeps each bit's  frontend-tests,
               clk_lane_l was limited at 8.56 and  parity within its nibble, one LUT   align_sweep and the
               8.71 ns by the Gray decode of the   after count_sample, and the decode  alignment cases, release
               left side's sample count, which     adds the parities of the higher     run of c811910
               synthesis chained into 12 LUT       nibbles. The decode is at most
               levels, with no net over 0.9 ns. A  three LUT levels in the
               decode rewritten as a tree of       out-of-context netlist, with the
               nibble parities (commit 320ac6c)    same value and latency.
               was chained again, 11 to 12 levels
               on every seed.
P15  medium    On seed 4 of commit aa1ccaa         The read-data FIFO registers its    host-fifo with each
               clk_sdram was limited at 7.56 ns    full flag as the upload FIFO does   write-side option,
               by the full compare of the          (P12).                              host_commands, release run
               read-data FIFO, through the ready                                       of c811910
               of the host port's read buffer
               into its status register.
P16  medium    On seeds 1 and 4 of commit 320ac6c  A rewind needs usb_txe_n high, so   host-link, the raw dump
               usb_clk was limited at 10.03 and    it is left out of the terms that    and host cases, release
               9.15 ns by usb_rxf_n and            need it low, and the data register  run of c811910
               usb_txe_n, from their I/O           also loads in IDLE when a read
               registers at the top edge through   wins, with usb_wr_n high and the
               five LUTs to the enables of the     pins released. The flags reach the
               bridge's data registers. Seed 1,    enables through three LUTs.
               the committed seed, missed usb_clk
               at 99.71 MHz.
P17  medium    On seeds 2 and 3 of commit 320ac6c  The request, command and            host-fifo, host-parser,
               usb_clk was limited at 9.30 and     write-data FIFOs register their     sdram_refused,
               9.33 ns by the parser, through the  full flags, and the range check is  host_commands, release run
               full compares of the FIFOs that it  registered, so SDRAM_CHECK decides  of c811910
               writes into its receive ready, and  on its second cycle.
               through the SDRAM range check (a
               24-bit add and compare) into its
               state.
V1   medium    The phase stepper stepped whenever  The stepper steps, and pulses       phase_before_lock,
               clk_core ran and nothing gated it   PHASELOADREG, only while LOCK       phase_lock_loss,
               on LOCK. With the PLL model's       synchronized to clk_core (R12) is   phase_domain_resets, the
               clocks running from the end of the  high, holds its count while LOCK    held-phase probe in every
               PLL reset, the power-up walk from   is low and makes its first load at  case, tb-planted-phase,
               0 to 3 ended before LOCK rose with  the first lock. A pulse met by a    check-pll-phase
               CLKOS3 at 0, and TRIM -14 then      falling LOCK is followed by a load
               gave a command hold margin of       at the next lock with APPLIED from
               -0.41 ns. A loss of lock at         0. The PLL behaviour while
               APPLIED 7 in a walk from 3 to 9     unlocked is an assumed figure of
               lost four steps, and TRIM 9 then    the SDRAM budget.
               gave a setup margin of -0.48 ns.
V2   low       The register map gave SDRAM_PHASE   The interface specification         phase_domain_resets
               the reset value 0x00030003, but     (section 7.10) gives the rule. The
               APPLIED kept the stepper's count    first SDRAM_PHASE access after
               through a control reset and a loss  each of seven domain resets
               of lock, and no case made the       asserted in mid-walk reads TRIM
               first access after each domain      kept (3 after a control reset) and
               reset.                              APPLIED at the phase that the PLL
                                                   holds.
V3   low       At commit f7ae9dd the sdram region  Commit 4d8e3eb ends the prefixes    check-floorplan, no cell
               took the LUT RAM of the command     with the dot after memory and       selected twice
               and status FIFOs by the name        drops port_guard, and ce86439
               prefixes host.command_fifo.memory   takes the counts again. The hook
               and host.status_fifo.memory, which  still only names a cell that two
               also matched memory_data, the       region rows select and does not
               three usb_clk read registers of     fail it.
               the status FIFO, so they were held
               in the sdram region. The hook and
               the floorplan called them
               clustered cells kept in the first
               region by row order. The prefix
               host.port_guard matched no cell
               since U4 removed the guard, and
               the region counts predated U4.
V4   high      With the logic regions the static   Each region was placed alone and    pnr of commits 2cf79f1
               placer of the flow (seed 1, two     in pairs (runs A to G of the        and aa1ccaa, four seeds
               threads, placement only) does not   region record). The committed
               finish its strict legalization. At  table holds the flops of each I/O
               commit f7ae9dd, with the usb        clock in its region and leaves the
               region at X 96 to 124 and Y 59 to   FIFO storage and the bridge and
               93, it ran more than 10 minutes     parser logic to the placer, and
               and was stopped. At commit          with it the four seeds of commit
               ce86439, with the usb region        2cf79f1 legalized and three
               widened to X 64 to 124 and Y 30 to  routed. The stall itself is not
               93, it ran more than 30 minutes     explained, so a region that takes
               and was stopped. The design with    logic or LUT RAM stays out of the
               the block RAM groups alone          table.
               legalizes its 72,600 cells in 10
               s. No place and route with the
               committed regions is recorded.
G1   high      A host reset reached the SDRAM      Each FIFO side takes only its own   check-resets and its self
               side of the host port FIFOs and     reset and learns of the other       test,
               the abort of the SDRAM host port    through a request and echo (C69 to  host_reset_sdram_phases,
               asynchronously, so a reset          C74), pointers clear only while     host_reset_sdram_write,
               asserted inside the setup window    the far side holds, and a write     host-fifo
               of a clk_sdram edge could let part  stage makes a cut push land whole
               of the arbiter take a write word    or not at all. Host and core
               that the rest did not. Every        levels reach clk_sdram through two
               dual-clock FIFO took the AND of     flops (C67, C68).
               its two resets on both sides, and
               the reset check found 32 flops
               reset from another clock in the
               netlist of commit c6ffe36.
G2   medium    Sample and lane resets reset the    Level synchronizers of the          check-resets,
               BUSY flags of the register file,    destination clock (C64 to C67),     reset_sample,
               the core reset reset the            with a toggle step acted on two     reset_lane_l,
               synchronizer of tx_sequencer and    edges late.                         reset_lane_r,
               the write side of the upload FIFO,                                      lane_reset_arrival,
               and lane resets reset the                                               core_reset_upload,
               synchronizer of capture_ctrl, each                                      fire_latency
               asynchronously from another clock.
G3   medium    Core and control resets share       Both requests are synchronized on   reset_core, reset_ctrl,
               clk_core but were asserted by       clk_core, and each chain clears on  register_map
               their requests off the clock edge,  an edge and lasts two periods or
               so one reset changed flops that     more.
               the other domain's logic read
               between edges.
G4   medium    The side hold of capture_ctrl       The hold enters each side through   check-resets, dco_gap,
               resets 209 lane flops of each side  a reset_synchronizer (R4), which    dco_loss, ready_timeout,
               from clk_core, and they feed lane   clears only the 13 status flops     core_reset_window,
               flops outside the side reset.       read by the core, at once and with  reset_lane_l, reset_lane_r,
                                                   no lane clock. The side reset of    lane_reset_arrival,
                                                   the aligner and capture logic is    align_sweep, frontend-gap,
                                                   asserted on the lane edge that      frontend-stop,
                                                   sees the synchronized hold (C8),    frontend-core-reset
                                                   so no flop outside it takes a
                                                   value that changes between edges.
                                                   A netlist query finds no status
                                                   flop feeding a lane flop.
G5   low       After an SDRAM-domain reset,        The interface specification         register_map, reset_sdram,
               register_map printed DONE, LENGTH   (section 7.9) states that the       tb-planted-trace
               and TRIGGER and did not compare     reset retires a finished record.
               them, and the core reset before it  The case makes a triggered record
               had already cleared the record, so  before the reset and checks it
               a trace_capture that kept the       during and after it.
               record passed.
G6   medium    Probe groups 3 and 5 were traced    The source probe builds groups 3    trace_sources,
               by no case, so a subsystem with     and 5, and trace_sources records    tb-planted-trace
               two bits of either group swapped    group 3 through a line and group 5
               passed every run.                   through a replayed line and a line
                                                   with its raw dump.
G7   low       Values were printed and not         Each is compared with the push      core_reset_upload,
               compared: the words of TRACE        count, the model, at least two      reset_sdram, reset_core,
               packets cut by a reset (compared    trim changes, a failure without     sdram_trim, replay-test,
               with their own first word), pixels  forced resets, 52,224 cycles plus   host-test, tb-model-check
               ahead of a core-reset cut, the      8, at least 20 words and zero
               trim changes of sdram_trim (zero    breaks.
               passed), sdram_trim without forced
               resets (passed), the idle raw dump
               time, the words kept after a host
               reset and the FCO framing breaks
               of the ADC model check.
G8   low       line_packer was covered at 72.6 %   A unit testbench drives those       host-packer
               of its lines. Its 20 unreached      paths with a planted expected
               lines handle lines that the         word. The zero-count behaviour is
               subsystem never sends (short, long  open, because NPIX is 1 to 1,000
               and cut lines, a zero count). With  and no input of the design reaches
               a header count of 0 and a first     it.
               pixel waiting it sends two-word
               LINE packets for as long as the
               pixel waits.
G9   medium    usb_clk was limited inside the      The parser decides from registers   check-logic-depth and its
               packet parser on three seeds of     (header decoded in DECODE, SDRAM    self test, host-parser,
               commit c811910, at up to 9.32 ns    status word held a cycle, answers   host-link, host_commands,
               and 17 logic levels, through the    tallied a cycle late), and the      sdram_refused
               answer counters and the SDRAM       write burst's yield takes
               status decision into its state,     usb_rxf_n from a register. The
               and no check bounded the depth of   deepest parser path falls from 10
               the host clock.                     to 8 LUT levels, and
                                                   check-logic-depth fails above 8.
G10  high      With seed 4 stopped by the time     The report fails the stage on a     pnr-limit-selftest
               limit (exit 124) and seeds 1 to 3   seed stopped by the limit, by a
               meeting every clock, the seed       signal or with no exit status. The
               report printed PASS, so a release   limit is 13,000 s per seed
               stopped by a time-out passed.       (doc/flow.rst, section 6).
G11  medium    Seed 4 of commit c811910 spent      The core reset is driven onto a     check_globals.py in make
               1,295 s of its 3,559 s of routing   primary clock network by a          pnr,
               on tiles where a LUT RAM write      global_buffer cell, which enters    global-networks-selftest,
               enable and the flops of a           the LSR wires of every tile         runs/2026-12-23-global-reset.md
               LUT-driven reset contend for the    directly, and clk_ref takes a
               two LSR wires of the tile, and on   buffer of its own so that a
               a machine 2.2 times slower came     network able to drive logic stays
               within 575 s of the old limit of 3  free. router1 time fell to 2,307
               h.                                  and 2,635 s on two seeds of the
                                                   changed netlist. The limit is set
                                                   from measured times with room for
                                                   a machine twice slower.
G12  medium    In the release run of commit        C67 takes the level from the chain  crossings.py in make pnr,
               d51fd20 the core reset level        flop before the buffer              runs/2026-12-24-release-6fc3a75.md
               reached the SDRAM-domain            (rst_core_level_n). The SDRAM
               synchronizers (C67) in 7.55 ns      controller's head registers take
               against its 7.5 ns bound, through   the take decision on their clock
               the primary network of the core     enables only, so the head select
               reset and two LUTs, with every      that limited clk_sdram when C67
               clock met on all four seeds.        alone was fixed (7 levels, 7.82
                                                   ns) is shorter.
G13  medium    A REG_WRITE of 10 at address word   The out-of-range flag (bit 16 of    address_wrap
               0x0003FFFE was answered ADDRESS     the parser's register address)
               with 4 accepted, and accesses 3 to  stays set once set, so a burst
               10 wrote registers 0x0000 to        never carries out of it.
               0x0007, because the 17-bit address
               with its flag wrapped from 0x1FFFF
               to 0x00000.
G14  medium    The lane budget used the receive    The timing budget, section 2,       none (assumed figures)
               requirement of a centred GDDRX2     gives the term for the missing
               receiver, which delays each data    delay (11 taps of 25 ps, assumed),
               input by a DELAYG in ECLK_CENTERED  212 ps of hold margin and 762 ps
               mode. No input of the design has    of setup. A common delay would
               one, so the capture edge sits       lengthen the clock loop past the
               about 0.28 ns later in each bit     spread rule, so none was added.
               and the hold margin was about half
               the stated 487 ps.
G15  low       The USB budget quoted the slack     The timing budget, section 5,       runs/2026-12-24-release-6fc3a75.md
               and the pin-group delays of commit  quotes the run of record.
               c811910, a placement that no
               longer exists.
V5   medium    tRCD and tRP took exactly two 7.5   Every minimum interval counts one   sdram_trim, sdram-test,
               ns cycles, and a phase step         phase step more before rounding,    tb-planted-sdram
               between ACTIVE and WRITE shortened  so tRCD and tRP take three cycles.
               the interval to 14,844 ps
               (sdram_trim with the stepper gated
               on lock).
X1   high      The first text gave each            One read-add-write stage per        cov-growth, cov-test
               covariance stream its own held      engine after the stream merge,
               state, adders and read gates,       with P and Q in 32 words of LUT
               about 972 LUT4 per engine (41 % of  RAM and the read gate merged into
               the engines' estimate) against      the select of the two 16-word
               growth of under a tenth. The two    halves. Measured growth 24 %
               streams of an engine never output   (cov-growth), still above a tenth
               an entry in the same cycle (engine  and listed. A block RAM store (20
               0: stream A at pass cycles 31 to    DP16KD) was not built.
               38 and 55, stream B at 51 to 54
               and 75 to 79), so one stage per
               engine serves both.
X2   medium    The estimate counted a              Design section 8 gives logic sites  cov-growth, ooc of
               TRELLIS_DPR16X4 as four LUT4, but   beside LUT4 and the path budget     cov_proj, pnr
               nextpnr packs it into six logic     (LUT RAM read, gate, 39-bit carry,
               sites, and the text gave no placed  register) at 50 MHz. Closure is
               fill, no path of the new stage and  shown by the four-seed place and
               no closure plan.                    route.
X3   medium    The versioning rule raised the      VERSION gives the release,          register_map,
               major number only for a change      0x00020000 for release 2.0, every   host_commands
               that a host of the previous         other register, packet and port
               release cannot use, which gives     keeps its address, layout and
               0x00010001 for an added mode, and   reset value, and a release 1.0
               the text said that every register   host that accepts a major number
               kept its reset value while VERSION  of 1 or above runs unchanged.
               changed.
X4   low       The text kept two of the four tile  Text corrected, with the queue      short_frame_stalls/axial,
               slots free at 80 cycles a pass.     bound derived from 513 plus 1,214   line_rate_full/axial,
               Passes can start every 78 cycles    cycles.                             stalled_short_lines/axial
               and projections every 80, so all
               four slots are taken from about
               the 84th pixel, and a vector waits
               about 433 cycles (513 with MODE 1)
               for its projection result. The
               solve queue bound was 20 of 32 and
               is 22.
X5   low       The first pixel and the line end    The projection result of pixel 0    axial_modes
               were said to move by 80 cycles.     moves by one pass, 78 to 80 core
               Vector 1 arrives about 32 cycles    cycles. The first pixel waits 0
               after vector 0, so the pass of      to 7 cycles more for the turn of
               pixel 1 starts 78 cycles after      its solve context in either mode,
               that of pixel 0. The 78 to 80       so it moves by 71 to 87 cycles,
               cycles then stated for the first    and by 72 or 80 when both lines
               pixel left out the solve unit's     meet the round at one phase.
               8-cycle issue round, so the pixel
               moved by 72 cycles in the release
               run of 74031eb.
X6   low       The numerics text said that the     The real bounds are reached and     model-test
               test vector reaches every bound of  the imaginary ones are upper
               its table. The imaginary part of a  bounds. The widths are unchanged.
               product is at most 2^31 - 2^15,
               because +32,768 is not an int16
               value.
X7   low       Design section 6.2 claimed a fifth  Text corrected.                     synthesis utilization
               staging block per engine (20                                            (make test)
               blocks) and 32 tile slots in the
               lag-0 block. The RTL has 16
               blocks, the products are staged in
               LUT RAM, and a slot of 8 words
               gives 64 slots.
X8   low       The interface text said that the    The end pixels take the pixels      axial_edges
               end pixels take the two pixels      that exist, two at each end and
               that exist, which is wrong for a    one for a line of one pixel.
               line of one pixel.
Z1   high      A second reset of a FIFO read side  A push taken on a clearing edge is  host-fifo double-reset
               before the echo of the first had    never staged or published, and      runs at 16.667/7.5 and
               fallen (command FIFO clocks 16.667  each side clears its pointers on    20/7.5 ns (87 and 182
               and 7.5 ns, read reset 40 ns, then  every echo that it sees. An         errors on the unfixed
               2 ns at 2,095.9 ns) gave a          echo-seen-low flop was built and    FIFO)
               write_clear of one edge, and a      rejected, because it locked up the
               push staged in the cycle before it  FIFO in a sweep.
               published the pointer of before
               the clear, so the reader read
               stale words and overran the writer
               until the next reset.
Z2   medium    After a reset of one domain         Edge counts and outcomes corrected  host-fifo edge checks; the
               asserts, a FIFO port of the other   in the clock and reset plan         register bus edges are not
               domain takes pushes on its edges 1  (section 4.2, listed as the one     simulated in the project's
               to 3 (4 if the synchronizer         exception to the port rule with     cases
               resolves late), and the register    its reason) and the interface
               bus answers a FIRE on control       specification (section 10). Such a
               edges 1 to 2 (3) while              FIRE is answered OK and its line
               tx_sequencer is already in reset.   is fired once both sides have
               The text said edges 2 to 3 and      realigned, and DROP_COUNT counts
               that every such transfer is         it as stated in interface section
               dropped.                            10. A closing level raised ahead
                                                   of a requested reset was not
                                                   built. In this top level only the
                                                   host reset arises alone.
Z3   medium    A reset from another domain used    Every connected LSR is checked      check-resets-selftest
               as a synchronous reset (a           whatever its mode, the cone         (synchronous case),
               TRELLIS_FF with SRMODE              follows LSR, and an I/O register    check-resets
               LSR_OVER_CE) passed check-resets,   is judged by its system clock. No
               which looked only at asynchronous   such reset was found in the
               flops and did not follow LSR.       design.
Z4   low       After a control-domain reset,       Open. Stated in the interface       none
               sample and lane registers answer    specification, section 10.
               BUSY for two control edges,         Resetting the chains to 1 is
               because their level synchronizers   unsafe after a PLL unlock.
               are cleared by the control reset,
               although those domains are not in
               reset.
Z5   low       A lane reset shorter than about 12  Open. The lane reset requests are   none
               ns can be missed by capture_ctrl,   tied low in this top level.
               which then takes the cleared
               measurement toggle as a
               measurement.
Z6   low       A LOCK glitch shorter than the      A flag set asynchronously by a low  phase_lock_glitch,
               synchronizer's sample interval      LOCK and cleared by the stepper     tb-planted-phase,
               around a PHASESTEP edge lets the    once seen through its own 2-flop    check-sync, check-resets
               stepper count a step that the PLL   synchronizer. A loss seen from a
               ignored, with APPLIED one step off  pulse to the fourth edge after its
               CLKOS3.                             fall is followed by a load at the
                                                   next lock with APPLIED from 0
                                                   (Clock and Reset Plan, section
                                                   4.1). The case glitches LOCK for
                                                   1.5 ns at a step and at a load,
                                                   and failed on the stepper before
                                                   the flag.
===  ========  ==================================  ==================================  ==========================

Every test named in the table runs in ``make test`` or ``make release``.

2 Figures Found to Hold
=======================

The reviews recomputed the figures below and found them to hold:

* the split of the 16 lag diagonals over four engines, 98 products each
* the forward-backward pairing of entries i and 15 - m - i on one diagonal
* the projection schedule of 64 plus 16 cycles per pixel
* the beamspace weight formula
* the PLL plan with a VCO of 800 MHz
* 99 pins in the 3.3 V banks, 3 kept for the configuration flash and 96 used
* 24 LVDS pairs in each front-end bank, of which 20 are now used
* the SDRAM command and write margins at every trim of -14 to 9 steps, at
  least 0.06 ns of hold at -14 and 0.14 ns of setup at 9, and so at every
  position of a walk inside the range
* the shortest sdram_clk period (7.34 ns) and high or low time (3.59 ns)
  while a step is taken, with steps 380 ns (50 periods) apart
* the read margins of a board while a step falls in a read, the setup of the
  position before the step and the hold of the position after it, both
  positive for a walk inside the board's window
* the reset trim of 3 steps at the centre of the read window of the budget,
  with 0.72 ns of setup and 0.68 ns of hold
* the stepper's count through a reset of the core, control, SDRAM, host,
  lane or sample domain alone in mid-walk, and no clock crossing added by
  the trim or by the regions
* the covariance engines and projection grown by a tenth (26,845 to 29,530
  LUT4 and 18 to 20 block RAMs), which leaves about 77 % of the logic cells
  in use and every block RAM group and region within its sites

The line period of about 1.604 ms that the first review accepted is replaced by
1.681 ms (S2), which the design document derives.
