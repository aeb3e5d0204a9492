.. ============================================================================
.. clocks_resets.rst
.. Clock domains, crossings and reset behaviour
.. ============================================================================

##########################################
MV Beamformer Prototype: Clocks and Resets
##########################################

1 Clocks
========

The prototype has one PLL, fed from the 25 MHz reference, and three clocks that
come from outside: the bit clock of each front end and the clock of the USB
bridge. The clocks are listed in the table below. The net names are those that
fpga/constraints/clocks.lpf constrains, and the top level must keep them. The
same file constrains the DCO ports (fe_l_dco and fe_r_dco) at 240 MHz, as the
sources of the edge clocks.

======================  ==========  ===========================  =======================================
Net                     Frequency   Source                       Logic
======================  ==========  ===========================  =======================================
clk_ref                 25 MHz      pin, GPLL input              PLL reference, power-on count, bridge
                                                                 reset release
clk_core                50 MHz      PLL CLKOP, VCO 800 MHz / 16  subsystem core
clk_sdram               133.33 MHz  PLL CLKOS, VCO / 6           SDRAM controller, arbiter and its users
clk_sdram_phase         133.33 MHz  PLL CLKOS3, VCO / 6          DDR cell of sdram_clk only, moved by
                                                                 SDRAM_PHASE
clk_sample              40 MHz      PLL CLKOS2, VCO / 20         sample count, sample clock out, trigger
eclk_l, eclk_r          240 MHz     DCO pin through ECLKSYNCB    IDDRX2F cells of the side
clk_lane_l, clk_lane_r  120 MHz     CLKDIVF, eclk / 2            receiver, aligner, SRAM port A
usb_clk                 100 MHz     USB bridge CLK pin           USB FIFO, packet parser, upstream mux
                                                                 (clk_host in the top level)
======================  ==========  ===========================  =======================================

clk_sdram_phase starts at the phase of clk_sdram and is moved against it in
steps of 156.25 ps by the phase stepper, which drives the dynamic phase pins
of the PLL from clk_core (doc/timing_budget.rst, section 6). Its frequency is
constrained, but nextpnr finds no path on it, because the DDR cell that it
clocks takes only constants.

The control logic (register bus, control registers and SPI engine) runs on a
divided clock of 25 MHz in the ASIC. In the prototype it runs on clk_core with
an enable that is high every second cycle (section 2).

The DCO of each side comes from the ADC PLL, which is locked to the sample
clock, so eclk and the lane clock of a side have a fixed frequency ratio to
clk_sample (6 and 3) but an unknown phase. The phase is measured, never
assumed (section 3.2).

2 Clock Gates and Dividers
==========================

Clock gates and dividers in the subsystem are instances of two cells. The
clock_gate cell has the ports clk, enable, test_enable, gated_clk and
clk_enable, and the clock_divider cell (parameter RATIO) has clk, rst_n,
div_clk and div_enable. Their behaviour in the two flows is listed in the table
below.

=============  =============================  =====================================
Cell           ASIC                           Prototype
=============  =============================  =====================================
clock_gate     latch-based ICG, clk_enable 1  gated_clk = clk, clk_enable = enable
                                              or test_enable
clock_divider  divided clock, div_enable 1    div_clk = clk, div_enable high one
                                              cycle in RATIO
=============  =============================  =====================================

A flop behind a gate or divider is clocked by the cell's clock output and
loads only when the cell's enable output is high (``always_ff @(posedge
gated_clk ...) if (clk_enable)``). The same source then serves both flows. In
the prototype every such flop sits on the clk_core net and times at 50 MHz. A
netlist check in the flow fails if any clock net is driven by a LUT or a flop.

The control clock is a clock_divider of RATIO 2 on clk_core. A port on it gets
the divided clock and its phase at the boundary, so the register bus port
carries reg_clk and reg_clk_enable, and the host shell changes and samples the
bus only on enabled edges (doc/interface.rst, section 6.1).

The subsystem gates three units on clk_core that are idle most of the time.
Each enable is formed outside the unit it gates, so the unit can be woken
while its clock is stopped. The gates and their enables are listed in the
table below.

=============  ===========================================================
Gated unit     Enable
=============  ===========================================================
trace_capture  ARM, STOP or UPLOAD command or a record clear, or the unit
               reports active (a record runs or is written, an upload runs,
               an arm has failed, or an SDRAM reset event is pending)
replay_writer  register, set after a replay request or abort, held while
               the delayed request is set or an image is being written
raw_dump       register, set after a raw dump start, held while the delayed
               start is set or a RAW packet is being read or sent
=============  ===========================================================

The replay writer and the raw dump take their start (and the writer its abort)
from a register one cycle after the line sequencer issues it, and their gate
enables are registers set in the cycle before. In the prototype the enable is
the clock enable of several hundred flops spread over the die, so it must leave
a flop. The later start costs nothing, because the first replayed word arrives
only after the request has crossed to the host shell and the word has come back
through the replay FIFO. The raw dump takes the line and frame numbers with its
delayed start.

Every clock_gate cell takes test_enable from the subsystem port of that name,
which forces the gate open in scan mode. mvbf_top ties it low, because the pins
are all in use, so the subsystem port is where the scan flow drives it. A unit
must keep its own enable high for the edge that clears its last one-cycle
output pulse. Without that edge the pulse would stay high behind a closed ASIC
gate, while the prototype gate, which passes the clock, would hide the fault.
The unit tests of the replay writer and the raw dump run behind both cells.

3 Clock Crossings
=================

3.1 Crossing List
-----------------

Every data crossing between clock domains is listed in the table below, with
the register that launches it and the method that makes it safe. All clocks
are treated as asynchronous to each other, the PLL outputs included, so no
false path or multicycle exception is needed. The rows marked lane x exist
once per side, and ``fe_side`` and ``capture_ctrl`` name the instances of
those modules (side_l, side_r and capture).

====  ================  ===========================================================  =========================================  ===========  ==========
#     From and to       Signals                                                      Method                                     Delay bound  Skew bound
====  ================  ===========================================================  =========================================  ===========  ==========
C1    lane x to core    fe_side fill_gray, 11 bits, to fill_synchronizer             2-flop on Gray code, one step per word     8.3 ns       8.3 ns
C2    lane x to core    fe_side capture_ack to status_synchronizer                   level, 2-flop                              20 ns        -
C3    lane x to core    fe_side side_aligned to status_synchronizer                  level, 2-flop                              20 ns        -
C4    lane x to core    fe_side alive_toggle to status_synchronizer                  toggle, 2-flop, outside the side reset     20 ns        -
C5    lane x to core    fe_side measure_toggle to status_synchronizer                toggle, 2-flop, idle after either reset    20 ns        -
C6    lane x to core    fe_side arrival_bits, sample_offset, side_failed             held data, taken on the C5 toggle          20 ns        20 ns
C7    core to lane x    capture_ctrl capture_req to request_synchronizer             level, 2-flop                              8.3 ns       -
C8    core to lane x    capture_ctrl side_hold_x to hold_synchronizer, hold_reset    level, 2-flop, status reset at once        8.3 ns       -
C9    core to lane x    capture_ctrl window_busy to window_synchronizer              level, 2-flop                              8.3 ns       -
C10   core to lane x    capture_ctrl side_window_*, 24 bits, to start_bits etc.      changed only while C9 is high              8.3 ns       8.3 ns
C11   sample to lane x  tx_sequencer sample_count_gray, 16 bits, to count_sample     read 2.6 bits or more after its change     5.1 ns       5.1 ns
C12   sample to lane x  tx_sequencer start_toggle to start_synchronizer              toggle, 2-flop                             8.3 ns       -
C13   sample to lane x  tx_sequencer start_tag, 16 bits, to fe_side first_tag        held data, taken on the C12 toggle         8.3 ns       8.3 ns
C14   core to sample    capture_ctrl fire_toggle to fire_synchronizer                toggle, 2-flop                             25 ns        -
C15   core to sample    capture_ctrl fire_capture_delay, 12 bits, to start_tag       held data, taken on the C14 toggle         25 ns        25 ns
C16   host to core      request FIFO write_gray_published, 5 bits                    2-flop on Gray code                        10 ns        10 ns
C17   host to core      request FIFO storage, 49 bits, to memory_data                LUT RAM, read after the pointer crossed    20 ns        20 ns
C18   host to core      response FIFO read_gray, 5 bits                              2-flop on Gray code                        10 ns        10 ns
C19   host to core      line FIFO read_gray, 11 bits                                 2-flop on Gray code                        10 ns        10 ns
C20   host to core      reset_block host_alive_count[3] to alive_sync                toggle, 2-flop, outside the host reset     20 ns        -
C21   core to host      request FIFO read_gray, 5 bits                               2-flop on Gray code                        10 ns        10 ns
C22   core to host      response FIFO write_gray_published, 5 bits                   2-flop on Gray code                        10 ns        10 ns
C23   core to host      response FIFO storage, 34 bits, to memory_data               LUT RAM, read after the pointer crossed    10 ns        10 ns
C24   core to host      line FIFO write_gray_published, 11 bits                      2-flop on Gray code                        10 ns        10 ns
C25   core to host      line FIFO storage, 33 bits, 1,024 deep                       block RAM, read after the pointer crossed  10 ns        10 ns
C26   lane x to core    fe_side clock_restart to restart request_synchronizer        level, 2-flop, outside the side reset      20 ns        -
C27   sdram to core     controller ready (own flop) to sdram_synchronizer            level, 2-flop                              20 ns        -
C28   sdram to core     host shell core_sdram_down to sdram_down_release             reset flag, set at once, 2-flop release    20 ns        -
C29   sdram to core     trace writer active (trace_arm_seen) to sdram_synchronizer   level, 2-flop, four-phase handshake        20 ns        -
C30   sdram to core     trace_drained to sdram_synchronizer                          level, 2-flop                              20 ns        -
C31   sdram to core     upload_done_toggle to sdram_synchronizer                     toggle, 2-flop                             20 ns        -
C32   core to sdram     replay_req_toggle, from the replay_req pulse                 toggle, 2-flop in sdram_system             7.5 ns       -
C33   core to sdram     replay_slot, 7 bits, the line index, to reader address       held data, taken on the C32 toggle         7.5 ns       7.5 ns
C34   core to sdram     replay_firings, 7 bits, SDRAM_SPLIT, to split_synchronizer   quasi-static, 2-flop per bit               7.5 ns       7.5 ns
C35   core to sdram     trace FIFO write_gray_published, 10 bits                     2-flop on Gray code                        7.5 ns       7.5 ns
C36   core to sdram     trace FIFO storage, 32 bits, 512 deep                        block RAM, read after the pointer crossed  7.5 ns       7.5 ns
C37   sdram to core     trace FIFO read_gray, 10 bits                                2-flop on Gray code                        7.5 ns       7.5 ns
C38   sdram to core     replay FIFO write_gray_published, 11 bits                    2-flop on Gray code                        7.5 ns       7.5 ns
C39   sdram to core     replay FIFO storage, 32 bits, 1,024 deep                     block RAM, read after the pointer crossed  20 ns        20 ns
C40   core to sdram     replay FIFO read_gray, 11 bits                               2-flop on Gray code                        7.5 ns       7.5 ns
C41   core to host      raw FIFO write_gray_published, 11 bits                       2-flop on Gray code                        10 ns        10 ns
C42   core to host      raw FIFO storage, 33 bits, 1,024 deep                        block RAM, read after the pointer crossed  10 ns        10 ns
C43   host to core      raw FIFO read_gray, 11 bits                                  2-flop on Gray code                        10 ns        10 ns
C44   sdram to host     upload FIFO write_gray_published, 10 bits                    2-flop on Gray code                        7.5 ns       7.5 ns
C45   sdram to host     upload FIFO storage, 33 bits, 512 deep                       block RAM, read after the pointer crossed  10 ns        10 ns
C46   host to sdram     upload FIFO read_gray, 10 bits                               2-flop on Gray code                        7.5 ns       7.5 ns
C47   host to sdram     command FIFO write_gray_published, 5 bits                    2-flop on Gray code                        7.5 ns       7.5 ns
C48   host to sdram     command FIFO storage, 32 bits, 16 deep                       LUT RAM, read after the pointer crossed    7.5 ns       7.5 ns
C49   sdram to host     command FIFO read_gray, 5 bits                               2-flop on Gray code                        7.5 ns       7.5 ns
C50   sdram to host     status FIFO write_gray_published, 5 bits                     2-flop on Gray code                        7.5 ns       7.5 ns
C51   sdram to host     status FIFO storage, 3 bits, 16 deep                         LUT RAM, read after the pointer crossed    10 ns        10 ns
C52   host to sdram     status FIFO read_gray, 5 bits                                2-flop on Gray code                        7.5 ns       7.5 ns
C53   host to sdram     write-data FIFO write_gray_published, 9 bits                 2-flop on Gray code                        7.5 ns       7.5 ns
C54   host to sdram     write-data FIFO storage, 32 bits, 256 deep                   block RAM, read after the pointer crossed  7.5 ns       7.5 ns
C55   sdram to host     write-data FIFO read_gray, 9 bits                            2-flop on Gray code                        7.5 ns       7.5 ns
C56   sdram to host     read-data FIFO write_gray_published, 9 bits                  2-flop on Gray code                        7.5 ns       7.5 ns
C57   sdram to host     read-data FIFO storage, 32 bits, 256 deep                    block RAM, read after the pointer crossed  10 ns        10 ns
C58   host to sdram     read-data FIFO read_gray, 9 bits                             2-flop on Gray code                        7.5 ns       7.5 ns
C59   core to sdram     trace_arm to its synchronizer in sdram_system                level, 2-flop, four-phase handshake        7.5 ns       -
C60   core to sdram     trace_push_count, 32 bits, to the trace writer target        held data, taken after C59 falls           7.5 ns       7.5 ns
C61   core to sdram     upload_req_toggle to its synchronizer in sdram_system        toggle, 2-flop                             7.5 ns       -
C62   core to sdram     upload_start and upload_length, 46 bits                      held data, taken on the C61 toggle         7.5 ns       7.5 ns
C63   core to sdram     sdram_host_block (own flop) to core_sync in sdram_system     level, 2-flop                              7.5 ns       -
C64   sample to core    rst_sample_n to ctrl_regs sample_sync                        reset level, 2-flop                        20 ns        -
C65   lane x to core    rst_lane_x_n to ctrl_regs lane_x_sync and capture_ctrl       reset level, 2-flop                        20 ns        -
                        lane_synchronizer
C66   core to sample    rst_core_n to tx_sequencer core_synchronizer                 reset level, 2-flop                        25 ns        -
C67   core to sdram     rst_core_level_n to sdram_system core_down_synchronizer and  reset level, 2-flop                        7.5 ns       -
                        host shell core_reset_synchronizer
C68   host to sdram     rst_host_n to sdram_system host_down_synchronizer            reset level, 2-flop                        7.5 ns       -
C69   host to core      FIFO write_request, write_echo, read_request, read_echo      FIFO reset handshake, 2-flop               20 ns        -
C70   core to host      as C69, to the handshake synchronizers of the other side     FIFO reset handshake, 2-flop               10 ns        -
C71   host to sdram     as C69                                                       FIFO reset handshake, 2-flop               7.5 ns       -
C72   sdram to host     as C69                                                       FIFO reset handshake, 2-flop               10 ns        -
C73   core to sdram     as C69                                                       FIFO reset handshake, 2-flop               7.5 ns       -
C74   sdram to core     as C69                                                       FIFO reset handshake, 2-flop               20 ns        -
====  ================  ===========================================================  =========================================  ===========  ==========

The FIFOs of rows C16 to C25 and C35 to C58 are instances of
``dual_clock_fifo`` in the host shell (section 3.6). The register bus side of
the request and response FIFOs runs on reg_clk, which is clk_core in the
prototype. The sample SRAM
is written on the lane clock and read on the core clock. Its data cross inside
the block RAM, because a word is read only after the Gray fill index (C1) shows
it written, and the index moves on the lane clock edge after the write. A port
A write passes three register stages in sample_sram on its way to the blocks
of its channel, and fe_side delays fill_gray by the same three stages, so the
index still moves only after the write.

Rows C27 to C31 are the SDRAM-side levels and toggles that the subsystem
synchronizes with one fe_sync of four bits (sdram_synchronizer). Each leaves a
flop of its own in the SDRAM system. ready follows the controller's running
flag a cycle later, and trace_arm_seen is the active flop of the trace writer.
sdram_down reads 1 (the SDRAM domain in reset) until its release chain,
sdram_down_release on clk_core, has let go, so no replay or ARM can start
before the SDRAM side is seen. Rows C32 to C34 are launched in the core and
synchronized inside the SDRAM system. The replay slot is the line index, which
settles one core cycle before the replay request toggles and stays unchanged
until the replayed line ends. SDRAM_SPLIT writes are refused while any SDRAM
client runs, so REPLAY_FIRINGS is stable whenever the SDRAM side samples it.
The host shell passes it through a 2-flop synchronizer per bit all the same.
core_sdram_down (C28) is the OR of the core-side reset flags of the trace and
replay FIFOs. An SDRAM-domain reset sets it through the handshake of those
FIFOs (C73), on the second or third clk_core edge, and it stays high while
either FIFO is unusable. The flags are flops on clk_core, so the routed design
shows C28 as a path of one clock. Rows C59 to C63
follow the trace handshake of the subsystem. The core holds trace_push_count
stable from the cycle before trace_arm falls until trace_arm_seen has fallen,
so the SDRAM side reads it only after it has seen trace_arm low on two edges.

The delay bound of a 2-flop or toggle crossing is the routed delay from the
source flop to the first synchronizer flop, at most one destination period, so
the latency of the crossing is known. A Gray pointer moves at most once per
source cycle and the fill index once in 9 lane clocks, so one source period is
enough. Held data are stable for at least two destination cycles before the
toggle that announces them is seen, so their bound is one destination period.
The WINDOW fields (C10) change only while window_busy is high and both sides
are held in reset (section 3.3), so they are stable for microseconds before a
side loads them, and the one-period bound is conservative.

The skew bound limits the spread of the routed delays over the bits of a bus
on one side, from the clock of the source flops to the first flops of the
destination. For a Gray pointer it is the shorter of the two clock periods,
so that a capture edge never sees two steps of the pointer. For held data it
is one destination period, as for the delay. A single-bit crossing has no skew
bound.

The SDRAM clock trim adds no data row. SDRAM_PHASE is held in the control domain
and the phase stepper runs on clk_core, so the setting and the APPLIED field
read back from the stepper stay on one clock. clk_sdram_phase clocks only the
ODDRX1F of sdram_clk, whose inputs are constants, and the stepper's flops
drive the PLL's phase pins, which no clock samples in the fabric. The PLL
LOCK that gates the stepper is listed with the reset crossings (R12), as the
one of the bridge reset release is (R2).

The registers at both ends of each row are named in flow/crossings.tsv, which
the routed crossing check of the flow reads (doc/flow.rst, section 7).
Synthesis keeps the registers named there. The storage of every FIFO (C17,
C23, C25 and the storage rows of C35 to C58) is read inside a LUT RAM or block
RAM, where the routed timing has no path from the write clock to the read
data, so their bounds are met by the pointer crossings and are not checked on
routed delays.

3.2 Reset Crossings
-------------------

A reset of one domain never resets a flop of another clock. It reaches the
other domains only as a level, taken through two flops of each destination
clock (C64 to C68), and the logic there acts on it on its own edges. Each side
of a dual-clock FIFO learns of the other side's reset in the same way, through
a request and echo of its own (C69 to C74, section 3.6). The exceptions are the
reset roots of the reset block, which start the domain resets themselves, the
status reset of each side, which must assert with no lane clock, and the edge
clock restart, whose cells hold no state that another domain reads. These
crossings carry a reset into the asynchronous reset of the destination and are
listed in the table below, with the lock level of the phase stepper (R12). A
PLL lock output launches on no clock, so R2 and R12 have no routed path. The
release chains of R1, R3 and R4, and that of C28, are instances of
reset_synchronizer (section 4.1). The numbers R5, R6 and R8 to R11 are not
used.

====  ==============================  =============================  =======================================
#     Source                          Destination                    Use
====  ==============================  =============================  =======================================
R1    reset_block por_done, PLL lock  reset_synchronizer per domain  power-on and PLL-unlock reset, and
                                      and phase_sync, core and       the phase stepper reset on por_done
                                      control request synchronizers  alone
R2    PLL lock                        reset_block locked_sync        bridge reset release on clk_ref
R3    reset_block host_present        host_sync on clk_host          host reset while usb_clk is absent
R4    capture_ctrl side_hold_x        fe_side hold_reset             status reset of side x, released on the
                                                                     second lane clock edge
R7    lane_clock_restart eclk_stop,   ECLKSYNCB STOP, CLKDIVF and    edge clock restart of side x, released
      divider_reset of side x         IDDRX2F RST of side x          while its edge clock is stopped
R12   PLL lock                        pll_phase_stepper              phase steps and loads only while the
                                      lock_synchronizer and          PLL is locked, and a load of the static
                                      lock_lost                      phase after a loss of lock at a pulse
====  ==============================  =============================  =======================================

A reset level is seen from the second or third edge of the destination clock
after the reset asserts. A domain reset stays asserted from its request until
the second edge of its own clock after the request ends, and the core and
control requests are first taken through two flops of clk_core, so a core
reset lasts at least two clk_core periods. Each destination of C64, C66, C67
and C68 therefore samples a reset at least once. A lane reset lasts at least
8.3 ns beyond its request, so C65 can miss it on clk_core if its request is
shorter than about 12 ns. The FIFO handshake holds each request until it is
echoed. A second reset of one FIFO side that starts before the echo of the
first has fallen there can end its request on that old echo, and the other
side can then miss the second reset (section 3.6).

The flow checks these rules on the synthesized netlist (Implementation Flow,
section 3). A flop whose reset, asynchronous or synchronous, comes through
logic from a flop of another clock, from a PLL output or from a port must be
one listed in flow/foreign_resets.tsv (the chains of R1, R3 and R4), and a flop
with an asynchronous reset that reaches a flop of another clock through logic
must reach a destination of a row of flow/crossings.tsv.

3.3 WINDOW Change
-----------------

A change of the WINDOW fields reaches the sides through C9 and C10.
capture_ctrl raises window_busy and holds both sides in reset (C8). The fields
change 16 core cycles later, and window_busy falls 16 core cycles after that.
A side loads the fields only when it has seen window_busy low on two lane
clocks in a row. Once the hold is released, each side waits for 100 us of lane
clock and then aligns and measures its arrival again. A core reset starts the
same sequence, so a WINDOW change or a core reset costs both sides a 100 us
realignment. The hold is asserted as soon as a core reset starts. The fields
toward the sides are kept out of the core reset, because a side still loads
them for two or three lane clocks before it sees window_busy high.

3.4 Sample Count Read
---------------------

The lane domain reads the sample count (C11) without a synchronizer, to tag
words. The count changes on the clk_sample edge. The flops of count_sample read
it on every lane clock edge, three times per sample period. While the side
measures its arrival, a second stage locates the change between two of those
edges, so a read that went metastable near the change is never used for the
tag. The tag takes count_sample on the edge farthest from the located change,
4 to 8 bit periods (8.3 to 16.7 ns) from it on either side, for any sample
clock loop (doc/timing_budget.rst, section 3.4). The routed delay common to the
16 bits moves the located change with the read. Their spread and the setup
time must stay well inside the 8.3 ns, and the routed delay enters the loop
budget, so C11 is bounded at 5.1 ns for the delay and its spread.

3.5 Edge and Lane Clocks
------------------------

ECLKSYNCB, CLKDIVF and IDDRX2F form one I/O clock structure per side. eclk and
the lane clock are related by the divider and are not a crossing. The CLKDIVF
phase after a reset is one of two, 4.17 ns apart, and the measurement counts
the aligner's bit position, so a reset of the lane domain may change the
whole-sample offset by one but never the tag given to a sample.

The structure of each side is started with the GDDRX2 receive start-up
sequence of the "ECP5 and ECP5-5G High-Speed I/O Interface" technical note:
ECLKSYNCB STOP is asserted, CLKDIVF RST and the RST of every IDDRX2F of the
side are asserted and released together, and STOP is released. The divider and
the DDR cells then start on the same edge clock edge. The sequence runs in
lane_clock_restart of the reset block on clk_core, with four core cycles per
step, so the lane clock stops for about 240 ns, well inside the 640 ns of the
lost-clock watchdog. It runs at power-up and after every PLL lock, and again
for every side reset. fe_side requests it through C26 once the lane clock has
been present for 64 lane clocks of the 12,000 that precede a realignment, so
every realignment meets a fresh divider phase, whether it follows a lane-domain
reset, a hold from the core or a fault of the side. The IDDRX2F cells are
reset only by this sequence and not by the lane-domain reset.

3.6 Host Shell FIFOs
--------------------

Every stream between the host, core and SDRAM domains passes a
``dual_clock_fifo`` in the host shell. The FIFOs are listed in the table below.
A FIFO of 256 words or more is held in DP16KD blocks, and a smaller one in LUT
RAM.

==========  =====  =====  =====  =====  ======  =============================================
FIFO        From   To     Width  Depth  DP16KD  Carries
==========  =====  =====  =====  =====  ======  =============================================
request     host   core   49     16     0       register accesses to the bus master
response    core   host   34     16     0       register results
line        core   host   33     1,024  2       LINE packet words, start flag in bit 32
raw         core   host   33     1,024  2       RAW packet words, start flag in bit 32
trace       core   sdram  32     512    1       trace words toward the SDRAM ring
replay      sdram  core   32     1,024  2       replayed firing image words
upload      sdram  host   33     512    1       TRACE packet words, start flag in bit 32
command     host   sdram  32     16     0       SDRAM command, count and word address
status      sdram  host   3      16     0       SDRAM start and final status
write data  host   sdram  32     256    1       SDRAM_WRITE payload
read data   sdram  host   32     256    1       SDRAM_READ words
==========  =====  =====  =====  =====  ======  =============================================

Every FIFO writes its memory from a register stage a cycle after the push,
and the write pointer that crosses to the read side (write_gray_published)
moves on that same edge, from the same stage flop that enables the write. A
push that an asynchronous reset of the write side cuts therefore either
lands with its pointer step or not at all, and a word is still read at least
two read edges after it was written. The upload, read-data, request, command,
status and write-data FIFOs also register their full flags from the next write
pointer and the read pointer already seen, so the flag can stay set one edge
longer than the plain compare but never shows room that the memory does not
have. This shortens paths that limited place and route. The status FIFO holds
16 words and never holds more than the two status words of one command.

The read side fetches on a registered fill flag (filled). The flag is formed
from the read pointer after the fetch of the same edge and the write pointer
seen before that edge, so no pointer compare lies between the synchronized
write pointer and the fetch, and a FIFO that holds several words still
delivers one on every read edge. A word written into an empty FIFO raises
read_valid on the fifth read edge after write_gray_published steps (the sixth
if the synchronizer resolves late), one edge later than a compare of the
pointers in the fetch would give. No port rule counts these edges. The flag
is cleared while the read side holds, so the read port closes on the same
edges as before.

The line FIFO holds a whole LINE packet of 1,000 pixels (1,002 words), so the
pixels of a line wait there while the RAW packet of its firing is sent. The raw
dump and the upload stall on a full FIFO and lose no word, so the depth of the
raw and upload FIFOs sets only how long a bridge stall is absorbed (20 us for
the raw FIFO at one word per core cycle). The write-data and read-data FIFOs
hold the longest SDRAM transfer of 255 words, and one SDRAM command is in
flight at a time.

Each side of a FIFO is reset asynchronously by its own domain alone. The
reset of the other domain reaches it as a request through two flops of its
own clock (C69 to C74), and the two sides then agree in the order below, so no
pointer ever changes by more than one Gray step while the other side samples
it.

1. The side in reset closes its port at once and sets its request, which
   stays set until the other side has echoed it.
2. The other side sees the request on its second or third edge, closes its
   port, drops its output word, clears its pointers and returns the echo.
3. The side in reset clears its pointers when it sees the echo, and clears
   its request once its own reset has ended.
4. The other side opens again when the request has fallen, and the side that
   was reset opens when the echo has fallen.

The reset flag of each side (write_in_reset, read_in_reset) reports only the
reset of the other domain. After a reset of its own domain a side keeps its
port closed until the handshake ends, so the parser and the upstream
multiplexer wait for it instead of answering BUSY, and an access in the first
cycle after a host reset is served a few cycles later.

After a reset of the read side asserts, the write port takes pushes on write
edges 1 to 3 (and 4 if the synchronizer resolves late) and closes after
them. These pushes are dropped with the unread words, because the pointers
are cleared from the third edge on and a push taken on a clearing edge is
never staged. After a reset of the write side asserts, the read port goes on
delivering words on the same read edges. They are words pushed before the
reset asserted, and they arrive whole and in order. The handshake takes about eight edges of the slower clock after the
reset ends.

A second reset of the same side that starts before the echo of the first has
fallen there can end its request on that old echo. The other side then sees a
request of one or two edges, or none. Each side clears its pointers on every
echo that it sees, whether or not its own request is still set, so both
sides restart from the same place whichever happens. If the other side saw
no second request, words that it wrote after the first release are still
read, in order, after the second reset. The FIFO unit testbench applies such
double resets to each side at the clocks of the command FIFO (16.667 ns and
7.5 ns) and of the trace FIFO (20 ns and 7.5 ns), with second pulses of 2 to
20 ns starting 0 to 90 ns after the first release. The upload FIFO is also
flushed by the core reset, because a core reset aborts the upload in the SDRAM
domain in mid-packet. The core reset reaches its write side through two
flops of clk_sdram (C67), on the same edges as the abort of the upload. The
FIFO reset drops the words still queued and tells the upstream multiplexer
that the packet was cut, so it completes the TRACE packet with zero words and
sends the ERROR packet.

The trace FIFO has no ready toward the core. It fills at one word per core
cycle (50 Mwords/s), and a word offered while it is full is lost and sets
OVERFLOW. The worst-case wait of the trace writer is 114 clk_sdram cycles
(855 ns, doc/sdram.rst, section 5), in which 43 words arrive, and the pointer
crossing adds about 4. A trace burst of 64 words then drains the FIFO faster
than it fills, so at least 64 words are needed. The 512 words of one block
give 8 times that, or 10 us without a trace word taken.

The replay FIFO reports its free words on the SDRAM side (sdram_replay_space,
0 to 1,024), from which the replay reader counts its credit. The count takes a
write at once and a read only once the read pointer has crossed, so it never
shows more room than the memory has. It is registered, so it does not yet hold
a word written at the edge where it is read, and the reader must count the
words it has in flight. The two output registers of the read side are not
counted, so the FIFO holds up to 1,026 words.

4 Resets
========

4.1 Reset Domains
-----------------

Each clock domain has its own active-low reset, asserted asynchronously and
released on its own clock through two flops. Every such release chain, those of
the domains in the reset block, of each side of a dual-clock FIFO, of the side
hold and of the SDRAM level in the subsystem, is an instance of
reset_synchronizer (rtl/frontend/), apart from the core and control chains
described below. Its two flops start in reset from configuration, because the
asynchronous input may already be low then and give no edge. A domain reset
asserts flops of its own clock only. Another domain sees it as a level through
two flops of its own clock (section 3.2). The reset domains and what asserts
them are listed in the table below. Each reset also has a request input at the
reset block of the top level, which the testbench drives to reset one domain
alone. There is no register that resets a domain.

=============  ===========  ==================================================
Reset          Clock        Asserted by
=============  ===========  ==================================================
rst_lane_l_n   clk_lane_l   power-on count, PLL unlock
rst_lane_r_n   clk_lane_r   power-on count, PLL unlock
rst_sample_n   clk_sample   power-on count, PLL unlock
rst_core_n     clk_core     power-on count, PLL unlock
rst_ctrl_n     clk_core     power-on count, PLL unlock
rst_host_n     usb_clk      power-on count, PLL unlock, usb_clk absent for 1 us
                            (50 core cycles) or not yet seen
rst_sdram_n    clk_sdram    power-on count, PLL unlock
rst_phase_n    clk_core     power-on count only, which resets the PLL
=============  ===========  ==================================================

The core and control resets share clk_core, and logic under each reads
flops of the other. Their requests are therefore taken through two flops of
clk_core, and each request clears its chain on a clk_core edge, so a reset of
one of them alone is a clocked change for the other and lasts at least two
clk_core periods. A PLL unlock asserts both at once. A core or control
request shorter than one clk_core period can be missed.

The power-on count runs for 64 cycles of clk_ref after configuration and holds
the PLL in reset until it ends. The USB bridge's own reset pin, usb_reset_n on
ball AD3, is low from configuration until the PLL first locks and is never
asserted again, so a reset of the host domain leaves the bridge running. It is
driven by a fabric flop on clk_ref (R2), because the WRITEN pin has no I/O
register (Pin and Bank Plan, section 2).

rst_phase_n holds the phase stepper. It follows the PLL reset alone, because
only that reset returns CLKOS3 to its static phase, so the stepper's count of
applied steps and the phase of the PLL agree across every other reset. It has
no request input. The PLL outputs run from the end of the PLL reset, before
LOCK rises, so rst_phase_n is released while the PLL is still unlocked and
every other domain is still held.

The stepper takes LOCK through a 2-flop synchronizer on clk_core (R12) and
pulses PHASESTEP and PHASELOADREG only while the synchronized LOCK is high,
because the PLL is assumed to ignore both pins while unlocked
(doc/timing_budget.rst, section 6.2). While LOCK is low it holds its count of
applied steps without a reset. After the PLL reset it waits for LOCK, loads
the static phase and then walks to the SDRAM_PHASE setting.

A loss of lock can meet the falling edge of a pulse, and the stepper cannot
tell whether the PLL took that pulse. A glitch of LOCK that falls between two
clk_core edges is not seen by the LOCK synchronizer at all. The stepper
therefore keeps a lock-lost flag (lock_lost), which a low LOCK sets
asynchronously and the stepper clears on a clk_core edge once it has seen the
flag through a 2-flop synchronizer of its own. The synchronized flag stops
the walk as a low LOCK does. If it is seen between the rise of a pulse and
the fourth clk_core edge after its falling edge, the stepper loads the static
phase again once the flag is clear and LOCK is high, and counts from 0. Four
edges cover the two stages and a late resolution of the first one. A loss
seen at any other time met no pulse, and the count is kept. The flag is never
cleared before the stepper has seen it, so no loss of lock at a pulse, however
short, goes without a load, and the count equals the phase that the PLL
holds once that load has been taken.

The flag starts set, from its configuration value. It is listed with R12 in
flow/foreign_resets.tsv, because its set comes from the PLL, and the
synchronizer check treats it as the capture flop of its synchronizer
(Implementation Flow, section 3).

Inside each side, fe_side has a side reset of its own, which holds the aligner,
the measurement and the capture logic. It is asserted on a lane clock edge by a
fault of the side or by a hold from capture_ctrl, seen through the hold
synchronizer (C8), and is released once the lane clock has run for 100 us
(12,000 lane clocks) without a fault or a hold. The faults are an FCO pattern
that breaks, a word tag that does not follow the previous one by one, a
returned sample clock edge that moves by more than one bit or stops, a capture
start tag that has already passed when the side is armed, and an arrival
outside the window. capture_ctrl holds a side while its DCO is lost (no C4
toggle for 32 core cycles, released after 32 more toggles) and holds both sides
during a WINDOW change (section 3.3). The alive toggle, the clock-present
counter, the WINDOW fields and the measurement results sit outside the side
reset, so the watchdog sees the clock return and ARRIVAL_x and FAILED_x keep
their values. A lane-domain reset clears the measurement results at the side,
but not the copy in capture_ctrl (section 4.2). The host domain is watched the
same way through C20, because usb_clk stops when the bridge is unplugged or
reset.

The hold must also clear what the core reads from a side whose lane clock has
stopped, or capture_ctrl would wait for a frozen acknowledgement. The status
flops toward the core (side_aligned, capture_ack and fill_gray, 13 per side)
are therefore under a status reset, the AND of the side reset and of
hold_reset, a reset_synchronizer on the lane clock whose asynchronous input is
the hold (R4). The hold clears them at once, with or without a lane clock, and
hold_reset is released on the second lane clock edge after the hold ends. The
status flops feed no lane flop. Every other flop of the side reset changes only
on lane clock edges, so a flop outside it (the alive toggle, the clock-present
counter, the measurement results, the tag and packing registers and the port A
write stages) never samples a value that is being reset between edges. The side
reset asserts two or three lane clocks after the hold, and a measurement that
completes in that time is taken as usual.

The core reset reaches about 4,400 flops. In the prototype it is driven onto a
primary clock network by a global_buffer cell (a DCCA, a plain wire in
simulation), which enters the LSR wires of every logic tile directly, so the
router never searches a path for it. On fabric routing it took most of the
router's time on the slow seeds, in tiles where a LUT RAM write enable holds
the second LSR wire (doc/flow.rst, section 6). The buffer carries the
active-high form, so the flops take it without an inverter. nextpnr-ecp5
drives logic inputs only from networks 0 to 7 and hands the networks out to
its own clock buffers first and then to the design's buffers in reverse name
order. clk_ref therefore takes a global_buffer of its own, whose name sorts
before that of the reset buffer, so the seven other clocks take networks
0 to 6, the reset takes 7 and clk_ref takes 8. A routed seed whose reset buffer
has no network of 0 to 7 fails check_globals.py. In this top level the core
and control requests are both tied low, so Yosys merges the two chains, and the
control flops take the reset from the buffer's input. Both forms are released
by the same clk_core edge, and the network delay (zero in nextpnr's timing
model) is a few nanoseconds against the 20 ns period. The level synchronizers
of the SDRAM domain (C67) take the core reset from the chain flop before the
buffer (rst_core_level_n), so that the 7.5 ns bound of C67 is met on a fabric
route whose whole delay nextpnr reports.

4.2 Rules at the Ports
----------------------

No port accepts a transfer while the logic behind it is in reset. The table
below shows how each port meets this rule.

=====================  ==================================================
Port                   While the logic behind it is in reset
=====================  ==================================================
Register bus           reg_ready low, the host shell answers BUSY
Table write port       no write issued, the access is answered BUSY
Pixel vector x         x_ready low
Pixel output           pix_ready low
Sample SRAM port A     write enable low, after the writes already in the
                       three-stage port A pipeline
Sample SRAM port B     enable low
USB FIFO pins          usb_rd_n, usb_oe_n and usb_wr_n high
Dual-clock FIFOs       own side closed at once, the other side after its
                       third edge (fourth) until the handshake ends
SDRAM host port        SDRAM_WRITE and SDRAM_READ answered BUSY at once,
                       payload discarded
SPI and ADC reset      spi_cs_n high, reset pins follow FE_RESET reset
SDRAM pins             COMMAND INHIBIT with CKE low from the command
                       register, which has no reset (section 4.3)
=====================  ==================================================

The rule has one exception. A port of another domain closes only when that
domain has seen the reset through its own synchronizer, so it can accept a
transfer on its first two or three edges after the reset asserts (three or
four for a FIFO port, counting the edge that closes it) while the logic
behind it is already in reset. A reset that crosses domains only through
synchronizers cannot close the far port at once. The effect of such a
transfer is listed in the table below.

=====================  ==================================================
Port                   Transfer in the edges before it closes
=====================  ==================================================
FIFO write port        pushes on write edges 1 to 3 (4 if the
                       synchronizer resolves late) are accepted and
                       dropped with the unread words (section 3.6)
FIFO read port         words pushed before the write reset asserted are
                       delivered on read edges 1 to 3 (4), whole and in
                       order
Register bus, sample   an access on control edges 1 and 2 (3) after
and lane registers     rst_sample_n or rst_lane_x_n asserts is answered
                       as if the domain were up, so a FIRE_LINE or
                       RUN_FRAME taken then is answered OK and its line
                       is fired once both sides have realigned (interface
                       specification, section 10)
=====================  ==================================================

In this top level every reset request input of reset_block (request_lane_l,
request_lane_r, request_sample, request_core, request_ctrl, request_host and
request_sdram) is tied low in fpga/mvbf_top.sv. A PLL unlock resets every
domain at once, so a sample, lane, core, control or SDRAM reset alone arises
only from the requests that the testbench forces. The one domain reset that
arises alone in hardware is the host reset, taken from host_present when
usb_clk stops. Its far ports are the FIFO ports of the core and SDRAM sides
and the SDRAM host port (C68).

The first access after a reset ends is answered normally. rst_core_n is
released on clk_core, so the control logic sees its end at once. The sample and
lane resets end on clocks unrelated to the control clock, and their end is seen
two control clock edges later, through the synchronizers of C64 and C65. The
toggle crossings (C5, C12 and C14) restart from their idle state on both sides,
because a toggle that crossed into a domain in reset is lost. The level
crossings are read again by the receiving side after its own reset.

The two ends of C5 are reset apart. After a reset of the core or of lane
x, capture_ctrl takes the measurement toggle level that it finds once its
synchronizer has filled as the idle state. A toggle step caused by a lane reset
is not taken as a measurement, so ARRIVAL_x and FAILED_x keep their values
until the side measures again. For the same reason as on C14, a step is taken two core edges
after it is seen, and only if the lane reset (C65) has not been seen by then.

The two ends of C14 are reset apart. After a reset of the sample domain or of
the core, tx_sequencer takes the fire toggle level that it finds once its
synchronizer has filled as the idle state and launches nothing for it. A
firing whose toggle was lost in a sample reset is dropped when both sides
fault on the restarted sample count, and it is fired again only once both
sides have realigned. A toggle step launches a firing two sample edges after it is
seen, and only if the core reset (C66) has not been seen by then, because the
step that a core reset causes crosses through a synchronizer of its own and
can arrive an edge before the reset.

4.3 Reset of One Domain Alone
-----------------------------

The effect on traffic in flight of a reset of each domain alone is listed in
the table below. The view from the ports and registers is in the interface
specification (doc/interface.rst, section 10).

===========  ==================================================================
Domain       Traffic in flight
===========  ==================================================================
lane x       Lane words and port A writes of the side stop, and the fill index
             reads zero. A capture not yet clean is dropped and re-fired after
             realignment. A clean capture already held in the SRAM is kept and
             its line completes. A clear request in flight is repeated by the
             re-fire. The last measurement is kept in capture_ctrl.
sample       The sample count restarts and the sample clock outputs stop, so
             both ADCs lose their clock and both sides fault. A launch request
             in flight is lost, the firing is dropped and re-fired once both
             sides have realigned. Tags after the reset match those before,
             because the offset is measured again.
core         The line sequencer, capture control, focus lanes, covariance
             engines, projection and solve restart idle. The pass state and
             the flags of the held axial state clear, so the next line
             starts from its pixel 0, and the held words themselves keep
             their content until that pass overwrites them. The line and raw
             FIFOs are reset, and the host shell completes a LINE or RAW
             packet in flight with zero words and sends an ERROR packet. The
             trace and replay FIFOs are reset. A capture in
             progress is abandoned, and the next fire clears the sides. Both
             sides are held and realign as after a WINDOW change. Tables keep
             their content. Counters clear. The SDRAM system aborts trace
             writing, replay reads and uploads, and takes its request
             toggles as idle after the reset. The upload FIFO is reset with
             them, so a TRACE packet in flight is completed with zero words
             and followed by an ERROR packet.
control      The registers take their reset values and an SPI transfer is cut
             (spi_cs_n goes high). SDRAM_PHASE returns to 3 and the stepper
             walks sdram_clk back to it one step at a time. The core copies of the line registers
             follow the registers only while no line runs, so a line in
             progress completes, and a frame ends after it. If WINDOW held
             another value, both sides then realign with the reset value.
host         Command and response words in the bridge or the parser are lost.
             The SDRAM host port drops a command in progress from the second
             or third clk_sdram edge after the reset asserts (C68).
             A register access already handed to the core completes, and its
             response is dropped. The line, raw and upload FIFOs are reset,
             and the core stalls on pix_ready. After the reset the host shell
             drops pixels up to the next first pixel of a line, and RAW and
             TRACE words up to the next packet header. The words of a cut
             SDRAM_WRITE that are still in the write data FIFO when the SDRAM
             side sees the reset are lost with it, so only the words that
             reached the SDRAM host port before then are written, whole and
             in order.
sdram        The controller restarts idle and runs its power-up sequence
             again (about 210 us), and the SDRAM content is lost. The
             command, CKE and DQ-enable registers and the stages behind
             them to the pins have no reset, because the reset net would
             cross the die to the pins. A command launched before the
             reset still reaches the pins, then the command register holds
             COMMAND INHIBIT with CKE low and the DQ bus is released
             (SDRAM Domain, section 6.1). The trace,
             replay, upload, command, status and data FIFOs are reset on both
             sides. An SDRAM command in flight is answered BUSY with
             ACCEPTED 0. A TRACE packet in flight is completed with zero
             words and followed by an ERROR packet. The core sees the reset
             (C28), a replayed line in progress is abandoned and a trace
             record in progress ends with OVERFLOW. Requests made during the
             power-up sequence are answered BUSY. sdram_clk keeps running
             at its trim.
===========  ==================================================================

5 IR Drop
=========

In the ASIC flow the IR-drop limit is shared out between the levels of the
hierarchy, with the top-level grid and each block signed off against their own
part of it so that the drops, which add, stay within the limit at the cells,
and this is not exercised on the FPGA prototype.
