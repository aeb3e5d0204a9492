.. ============================================================================
.. flow.rst
.. Synthesis, place and route and netlist checks
.. ============================================================================

############################################
MV Beamformer Prototype: Implementation Flow
############################################

1 Flow
======

The FPGA top level (fpga/mvbf_top.sv) is synthesized by Yosys with the
built-in read_slang front end and synth_ecp5, placed and routed by
nextpnr-ecp5 for the LFE5U-85F-8BG554 with the two committed LPF files, and
packed into a bitstream by ecppack. Every output goes to build/flow/ and none
is committed.

The source list is built at every run. It holds the prototype cell wrappers of
fpga/cells/cells_fpga.f followed by every SystemVerilog file under rtl/ and
fpga/, except the folders of the ASIC cell models and of the wrappers
themselves. A unit therefore enters synthesis as soon as its files land, and
read_slang elaborates only what mvbf_top instantiates. The ECP5 primitives are
read as blackboxes from the Yosys library, so slang checks every parameter a
wrapper sets. The behavioural primitive models of that library are left out,
because slang would otherwise turn an instantiated TRELLIS_IO into logic.

Synthesis reruns when the content of its inputs changes and not when their
dates do. A hash of the Yosys version, the source list, every listed file, the
include files under rtl/ and fpga/ and the synthesis script is kept in
build/flow/sources.stamp, and the stamp file is rewritten only when the hash
changes.

2 Settings by Stage
===================

The settings of each stage are listed in the table below. The device options
of nextpnr are --85k --package CABGA554 --speed 8 at every stage.

===============  ==================  ==============================================
Stage            Tool                Settings
===============  ==================  ==============================================
Read             yosys read_slang    cells_bb_ecp5.v and DP16KD as library files
Synthesis        yosys synth_ecp5    -top mvbf_top -nowidelut, then check -assert
Pack             nextpnr-ecp5        both LPF files, --pack-only
Out of context   nextpnr-ecp5        --out-of-context --placer static --freq F
Place, route     nextpnr-ecp5        both LPF files, floorplan hook, --placer static,
                                     --router router1, --threads 2, four seeds
Bitstream        ecppack             --compress, committed seed only
===============  ==================  ==============================================

Wide LUTs are turned off because they cost LUT4s rather than saving them. On
the focus array, synth_ecp5 gave 3,672 LUT4 equivalents with wide LUTs and
3,654 without, and the packet parser 477 and 466. Fmax showed no consistent
difference. The focus array reached the results in the table below out of
context at 67 MHz. synth_ecp5 in this Yosys always maps with ABC9, so no
-abc9 option is given.

=======================  =================  ====================
Placer and seed          With wide LUTs     Without wide LUTs
=======================  =================  ====================
heap, seed 1             91.4 MHz           93.6 MHz
static, seed 1           91.5 MHz           not converged
static, seed 2           102.0 MHz          not converged
static, seed 3           96.5 MHz           92.6 MHz
=======================  =================  ====================

The static placer did not converge on two seeds of the focus array without
wide LUTs. It kept 25 % and 15 % of the block RAMs overlapping for
more than 5,000 iterations and was stopped. The whole design without wide
LUTs converged on the committed seed. A run that does not converge is stopped
by the time limit of section 6 and reported as failed.

No run uses --timing-allow-fail or --lpf-allow-unconstrained, and the flow
writes no false path or multicycle exception.

3 Checks
========

Each check of the flow fails on a missing input, a missing report section or
a line it cannot parse, never passes silently. Each has a self test that runs
it on a small case with planted faults, listed in the table below.

======================  =======================================  ========================================
Check                   Fails when                               Self test
======================  =======================================  ========================================
utilization.py          statistics section missing, or a         none, run by every synthesis
                        resource above the device
check_clocks.py         any clock pin (flop, block RAM,          check-clocks-selftest: LUT-gated,
                        multiplier, IOLOGIC, clock cell input)   flop-divided and DCCA-buffered gated
                        is driven by a LUT, a flop or another    clocks fail, legal clock tree with
                        fabric cell, or a cell type is unknown   PLL, ECLKSYNCB, CLKDIVF, IDDRX2F and
                                                                 a reset network passes
check_ports.py          an output or inout port bit driven by    check-ports-selftest: a bus released
                        an undefined value or by nothing         with a constant Z fails
check_lpf.py            a port bit without LOCATE or IO_TYPE,    check-lpf-selftest: eight planted LPF
                        a stale or unknown statement, a pin      faults fail
                        outside the bank plan, a bank with two
                        supplies, termination on a single-ended
                        standard, a missing clock FREQUENCY
check_sync.py           the first flop of a listed synchronizer  check-sync-selftest: a bypassed second
                        takes its bit through logic or drives    stage and a capture flop read past
                        anything but a second flop, or a         its synchronizer fail
                        capture flop that the bit sets
                        drives anything but first flops
check_resets.py         a flop whose reset (asynchronous or      check-resets-selftest: a FIFO side
                        synchronous) comes through logic from a  reset by both domains, a reset flop
                        flop of another clock, a PLL output or   read by another clock past its
                        a port and that flow/foreign_resets.tsv  synchronizer, and a core reset used
                        does not list, a flop with an            as a synchronous host reset fail,
                        asynchronous reset that                  the FIFO as built passes
                        reaches a flop of another clock outside
                        the destinations of flow/crossings.tsv,
                        a clock net that is none of the seven
                        clocks, or a table row that matches no
                        flop
fmax.py                 a timed clock missing, below its         timing-checks-selftest: the hold case
                        target or constrained below it, a        fails, and so do routed logs with the
                        related clock pair failing, a hold       Fmax block or one clock line removed,
                        violation, a clock without a post-route  an untimed clock without a reason and
                        Fmax line, an unparsed timing line, an   one that drives a flop
                        unfinished run, an untimed clock that
                        is not listed or that drives a cell
                        input outside its listed sinks
crossings.py            a crossing bit that binds to no row or   timing-checks-selftest: an added
                        to two, a flop without a source-level    crossing, an unlisted row, a delay and
                        name, a table line or data row that      a skew over their bounds, a moved
                        binds nothing, a bus over its delay or   pair, a renamed register and an
                        skew bound                               untraced reset crossing fail
check_io_registers.py   a port of flow/io_registers.tsv whose    check-io-registers-selftest: a strobe
                        input, output, tristate or DDR output    left in a fabric flop and a delay one
                        register is not in the I/O cell of its   tap off fail, a case packed with the
                        pin, whose pad also connects to the      prototype I/O cells passes
                        fabric, or whose DELAYG taps differ
check_pll_phase.py      PHASESTEP, PHASEDIR or PHASELOADREG of   check-pll-phase-selftest: copies of
                        the EHXPLLL not driven by a phase        the synthesized netlist with PHASESTEP
                        stepper flop on clk_core, SDRAM_PHASE    tied low and with PHASESEL1 tied to
                        missing from the input cone of the       the CLKOS code fail
                        PHASESTEP and PHASEDIR flops, PHASESEL
                        other than the CLKOS3 code,
                        DPHASE_SOURCE not ENABLED, or CLKOS3
                        driving anything but the DDR cell of
                        sdram_clk
floorplan.py            a group of flow/floorplan.tsv that       check-floorplan-selftest: a group
                        matches no block RAM of the packed       without a block RAM and a rectangle
                        design or has fewer free sites than      with one site for two blocks fail,
                        block RAMs in its rectangle, a region    no region case
                        that matches no cell, has two
                        rectangles or needs more than 90 % of
                        its sites
pnr_report.py           the committed seed or all three other    pnr-limit-selftest: a seed stopped
                        seeds miss a clock, or any seed is       after 1 s fails, two finished seeds
                        stopped by the time limit or a signal    pass
                        or has no exit status
check_globals.py        a reset network of a routed seed that    global-networks-selftest: a reset
                        nextpnr put on no primary network or on  buffer beside seven clocks passes,
                        one of 8 to 15, which cannot drive       and beside eight clocks, where
                        logic inputs                             nextpnr leaves it unrouted without
                                                                 an error, fails
logic_depth.py          a usb_clk register input more than 8     check-logic-depth-selftest: a chain
                        LUT levels from a usb_clk register, no   of 12 LUT levels fails and 3 levels
                        net of the clock name, no flop on it, a  pass, with a deeper chain on a second
                        combinational loop or a cell type        clock not counted, and a clock name
                        without a timing role                    missing from the netlist fails
======================  =======================================  ========================================

The clock check accepts a clock pin only when it is driven by a top-level
input, a TRELLIS_IO, or an output of EHXPLLL, ECLKSYNCB, CLKDIVF, DCCA, DCSC,
ECLKBRIDGECS, PCSCLKDIV, OSCG, DQSBUFM or an input delay cell. The inputs of
those clock cells are checked the same way, so a chain is accepted only back
to a pin. A DCCA whose output reaches no clock pin carries a reset on a
primary network (Clocks and Resets, section 4.1), so its input may come from
logic, and the check lists it as a reset network. A clock behind a
global_buffer cell is named CLOCK_global in its block, and the timing and
crossing checks know it by CLOCK.

The port check exists because read_slang turns a constant Z into X. A bus
released with ``assign bus = 'z`` therefore becomes an output driven by an
undefined value, and the pins would be driven on the board. A bus must be
released through a tristate with an enable signal, which synthesis keeps.

The I/O register check reads the netlist that nextpnr writes after packing
(make pack) and the routed netlist of make pnr. nextpnr does not time the
paths between a pad and its register, so the check is what holds those
paths fixed. A flop is marked for the I/O cell with syn_useioff, which makes
nextpnr stop when it cannot place it there, and the check also catches a pin
whose flop lost the attribute and was placed in the fabric.

The PLL phase check reads the synthesized netlist (make check-pll-phase) and
the routed netlist of make pnr. It follows each phase pin back to its flop,
and from the PHASESTEP and PHASEDIR flops through at most three flop stages
to the SDRAM_PHASE register, so a trim path that synthesis has cut or tied
off fails. PHASESEL is a constant, because synthesis removes a flop whose
value never changes, and the check holds it to the code of CLKOS3 (10).

The synchronizer check takes the stages listed in flow/synchronizers.tsv
(module, source net and destination clock) and synthesizes each module alone.
A flop of the destination clock whose asynchronous set or reset the source
bit drives, directly or through logic, is a capture flop. Its output must
then pass a synchronizer like the source bit itself. The lock-lost flag of the
phase stepper is such a flop.
A dropped synchronizer stage changes no function in simulation, so this
structural check is the one that can catch it.

The reset check reads the synthesized netlist (make check-resets). It follows
the LSR input of every flop back through logic to the flops, I/O registers,
PLL outputs and ports that drive it, whatever the SRMODE of the flop, because a
reset written as a synchronous reset is mapped to LSR with SRMODE
LSR_OVER_CE. An I/O register counts as a flop of its system clock, since
synthesis also folds ordinary data clears into LSR. The check then follows
the output of every flop with an asynchronous reset forward through logic to
the data, enable and LSR inputs that it reaches. A LUT RAM is
followed through its read address only, and a block RAM not at all. Flops are
named as in the crossing check, and a flop that kept no source-level name by
its cell name. The first rule catches a FIFO side or synchronizer reset by the
reset of another domain, and the second a flop of one domain read directly by
another. The check sees only resets that remain in the netlist. The reset
requests of the top level are tied low there, so the core and control resets
are one net in it, and a reset of one of them alone is covered by the
clocking of their requests and the testbench (Clocks and Resets, section
4.1).

The logic depth check reads the synthesized netlist and counts, for every
input of a usb_clk flop, LUT RAM write port or block RAM port, the LUT4 levels
back to the nearest usb_clk register. A carry chain counts as one level
however long it is, a LUT RAM read counts as one level, and paths from ports
or from registers of other clocks are not counted. The report lists the
deepest inputs with their LUT chains.

The limit is 8 levels. Outside the packet parser, the deepest usb_clk paths
(the bridge burst control, the transmit ring write from the upstream
multiplexer and the dual-clock FIFO full flag) reached 7 levels in the netlist
of commit c811910, where the parser reached 10, and 7 or 8 in five later
builds. ABC maps for the deepest path of the whole design and recovers area on
the shorter ones, so a host path can move between builds with no change to its
source. The write of the transmit ring went from 6 to 8 levels in these builds,
while neither the upstream multiplexer nor the ring write changed, and a
limit of 7 would have failed on it. The count is a structural measure, not a timing result. It
guards the host clock, whose paths include the longest routes of the design
from the USB pin groups, against a decision that synthesis maps deeper than
the rest of the domain.

The LPF check reads the bank of every pin from the Trellis database. The bank
plan (flow/banks.tsv), the planned bank supplies (flow/vccio.tsv) and the clock
targets (flow/clocks.tsv) restate the pin and bank plan and the clock plan of
the specification. An LVDS output, and an LVDS input with on-chip
termination, count as 2.5 V loads, and a differential port also takes the
complement pin of its pair.

4 Targets
=========

The make targets of the flow are listed in the table below. Targets marked CI
are part of make test, and targets marked release are part of make release.

===========================  ========  ==========================================================
Target                       Group     Result
===========================  ========  ==========================================================
synth                        CI        build/flow/mvbf_top.json, .v, .stat and utilization.txt
pack                         CI        build/flow/pack.log and mvbf_top_packed.json
check-clocks                 CI        build/flow/check_clocks.txt
check-ports                  CI        build/flow/check_ports.txt
check-lpf                    CI        build/flow/check_lpf.txt
check-sync                   CI        build/flow/check_sync.txt
check-resets                 CI        build/flow/check_resets.txt
check-io-registers           CI        build/flow/check_io_registers.txt
check-clocks-selftest        CI        build/flow/selftest/
check-ports-selftest         CI        build/flow/selftest/
check-lpf-selftest           CI        build/flow/selftest/
check-sync-selftest          CI        build/flow/selftest/
check-resets-selftest        CI        build/flow/selftest/resets/
timing-checks-selftest       CI        build/flow/selftest/
check-io-registers-selftest  CI        build/flow/selftest/io/
check-floorplan              CI        build/flow/check_floorplan.log
check-floorplan-selftest     CI        build/flow/selftest/floorplan_*.log
placement-png-selftest       CI        build/flow/selftest/placement_*
pnr-limit-selftest           CI        build/flow/selftest/pnr_limit/
global-networks-selftest     CI        build/flow/selftest/global_case_*
check-pll-phase              CI        build/flow/check_pll_phase.txt
check-pll-phase-selftest     CI        build/flow/selftest/pll_*.txt
check-logic-depth            CI        build/flow/logic_depth.txt
check-logic-depth-selftest   CI        build/flow/selftest/depth_*.txt
primitives-test              CI        build/flow/netlist/primitives.log
mutants                      CI        build/flow/mutants.txt and build/flow/mutants/
ooc                          manual    build/flow/ooc/UNIT/excerpt.txt
pnr                          release   build/flow/pnr/ and build/flow/mvbf_top.bit
netlist-sim                  release   build/flow/netlist/smoke/ and planted/
netlist-sim-x                release   build/flow/netlist/x/
mutants-draw                 manual    new rows appended to flow/mutations.tsv
===========================  ========  ==========================================================

5 Out-of-Context Timing
=======================

A unit is timed alone with ``make ooc UNIT=cov_proj FREQ=67``. The unit is
synthesized from the same source list with the given module as top, and
nextpnr-ecp5 places and routes it out of context with the static placer at
FREQ MHz for every clock and the committed seed. The excerpt holds the
utilization and the achieved Fmax of each clock. The target fails when a
clock misses FREQ or nextpnr fails. A unit of the 50 MHz core is timed at
67 MHz or more.

6 Place and Route
=================

``make pnr`` runs nextpnr-ecp5 on the committed seed (flow/seed.txt) and on
three other seeds side by side, each with the time limit given below. The
release needs every timed clock of flow/clocks.tsv at or above its target and
no hold violation, on the committed seed and on at least one of the other
three. A seed that is stopped by the limit, by a signal or with no exit status
fails the stage, even when enough other seeds meet every clock.

The committed seed is 4, so the other seeds are 2, 3 and 5. It was seed 1
until release 2.0. On the netlist of commit 74031eb and on the same netlist
with the core reset on a primary network, seed 1 placed with the longest wire
of the four seeds (672,209 and 697,946 against 613,184 to 659,033) and routed
slowest on both (runs/2026-12-23-global-reset.md). Seed 4 placed with the
shortest wire and routed fastest on the second netlist. The choice was made
before the release run of the commit that the README names.

The limit (FLOW_PNR_LIMIT in mk/flow.mk) is 13,000 s per seed. It is derived
from the wall times of the release runs of commits d51fd20 and 621acb4, with
the core reset on a primary network, on the machine of the release runs, as
listed in the table below. Each seed places and routes in one nextpnr process.

====  ===============  ===============
Seed  d51fd20 (s)      621acb4 (s)
====  ===============  ===============
4     3,053            3,294
2     3,219            3,107
3     3,247            3,495
5     2,995            3,326
====  ===============  ===============

The slowest seed took 3,495 s, and a machine twice slower would take 6,990 s.
On the two earlier netlists, with the core reset on fabric routing, the
slowest seed took up to 1.8 times the median of the others, so that factor
is allowed for a seed that meets a congested placement (6,990 x 1.8 = 12,582
s, rounded up to 13,000 s). Seed 1 of commit 74031eb, which did not finish in
7,125 s of routing, is that case. On the machine about 2.2 times slower, seed
4 of commit c811910 took 10,225 s.

On the netlist of commit 6fc3a75, with the C67 source and the SDRAM head
select changed, seeds 4, 2, 3 and 5 took 2,896, 6,878, 4,539 and 7,318 s in
its release run (runs/2026-12-24-release-6fc3a75.md). Seeds 2 and 5 took 2.4
and 2.5 times the time of seed 4, more than the factor of 1.8 above, so on a
machine twice slower they would reach about 14,600 s and be stopped by the
limit. The limit was not changed after that run.

``make pnr-limit-selftest`` shows that a stopped seed fails the stage. It
copies the routed crossing case of timing-checks-selftest into two seed
folders, stops a third run of the case after 1 s (exit status 124), and
requires the seed report to pass on the two finished seeds and to fail once
the stopped one is added.

Before placement, the hook flow/floorplan.py reads flow/floorplan.tsv. It puts
every block RAM of a group on the free DP16KD sites of the group's rectangle,
creates each logic region and constrains to it the flops of its clock and the
cells of its name patterns, and prints the block RAMs left to the placer and
the cells that each region takes against its sites. The groups and regions
and the reasons for them are given in the Floorplan document, sections 3
and 4).

``make check-floorplan`` runs the hook alone on the synthesized netlist and
stops nextpnr before placement. It fails when a group matches no block RAM or
has fewer free sites than block RAMs, when a region matches no cell or is
given two rectangles, or when the cells of a region need more than 90 % of
its sites of any kind. ``make check-floorplan-selftest`` runs the hook on a
small design with two block RAM tables (tests/cases/flow/floorplan_case.sv),
where a good table must pass and a group without a block RAM and a rectangle
with one site for two blocks must fail. It has no region case.

The static placer is kept because it leaves the router far less to do. With
the floorplan, router2 had about 22,000 overused wires after four iterations
on the static placement of seed 1 and 52,900 to 58,700 on the HeAP placements
of seeds 1 to 4 of the same netlist, whose wire length was about 40 % longer.
router1 is used. On the static placement of seed 1 with the floorplan, router2
brought the overused wires from 89,000 to 3,400 by iteration 17 and then let
them grow again, to 11,200 by iteration 36, when it was stopped
(runs/2026-12-21-pnr-13a6ae0.md). router1 routed the same placement in
3,128 s.

nextpnr-ecp5 checks hold after routing from the shortest arrival at each
register input, its hold time, the routed clock skew and the delay between
related clocks through clock-path cells (common/kernel/timing.cc of
YosysHQ/nextpnr). It prints the number of violations and the worst ten paths
with their slack, and nothing at all when there is none. The report therefore
gives the count and no hold slack. Because a missing line reads as zero,
fmax.py accepts zero only from a log whose routed timing analysis ran, shown
by a post-route Max frequency line for every clock of the placement report. A
log without them fails.

The hold case (tests/cases/flow/hold_case.sv) shows that a violation reaches
the report. Its launch register is clocked through a chain of 24 LUTs and its
capture register directly from the clock pin, so the capture edge comes
first. Such a clock is refused by the clock check, and the case serves the
timing check only. timing-checks-selftest places and routes it with the
static placer and seed 1 and requires fmax.py to fail, naming the path.
nextpnr-ecp5 0.11 reports the path in the table below.

==========================  ==========
Hold path item              Value (ns)
==========================  ==========
Clock to clock delay        -4.32
Clock skew                  -3.16
Clock to Q (minimum)        0.33
Routing                     0.52
Hold time                   0.23
Hold slack                  -6.86
==========================  ==========

A clock of flow/clocks.tsv that is not timed has no Fmax line, so it must be
listed in flow/untimed_clocks.tsv with the cell inputs its net may drive and
the reason it needs no fabric timing. The check reads the routed netlist of
each seed and fails when such a clock drives any other input, or when nextpnr
reports an Fmax for it, because the clock then has a fabric path. The listed
clocks are given in the table below.

==========  ===============================================  =============================================
Clock       Inputs driven in the routed netlist              Timing met by
==========  ===============================================  =============================================
eclk_l/r    IOLOGIC ECLK (IDDRX2F), CLKDIVF CLKI, edge       centred GDDRX2 receive budget
            clock buffer                                     (doc/timing_budget.rst, section 2)
fe_l/r_dco  ECLKSYNCB ECLKI                                  the same budget, as the source of eclk
clk_sdram_  global buffer, IOLOGIC CLK of the sdram_clk      SDRAM budget (doc/timing_budget.rst,
phase       ODDRX1F, whose data are constants                section 6)
==========  ===============================================  =============================================

The target writes the files in the table below into build/flow/pnr/.

================  ================================================================
File              Contents
================  ================================================================
seeds.md          Fmax per clock against its target, hold violations, utilization,
                  wall time and exit status of all four seeds
paths.md          limiting path of every clock on every seed
fmax.txt          timing of the committed seed
crossings.txt     crossing signals with their routed delays and the list check
io_registers.txt  I/O register check of the routed netlist
io_groups.md      worst routed fabric net into and out of the I/O registers of
                  each USB pin group
pll_phase.txt     PLL phase pin check of the routed netlist
placement.png     placement of the committed seed, coloured by unit, with a legend
                  and the regions of flow/floorplan.tsv outlined
placement.md      colour key of the picture and the logic cells placed in each
                  region against its sites
================  ================================================================

``make placement-png-selftest`` runs the picture script on a hand-placed case
(tests/cases/flow/placement_case.json) and requires the region fill lines of
its two regions. A region off the grid, a region with two rectangles and a row
it cannot parse must stop it.

The bitstream of the committed seed is written to build/flow/mvbf_top.bit.

7 Crossing Report
=================

The crossing report reads the delay file (SDF) and the routed netlist that
nextpnr writes, and the synthesized netlist for register names. Every flop,
block RAM port and IOLOGIC output is a launch point on the clock of its clock
pin, and the arrival of each launching clock is carried through the routed
interconnect and the combinational cells to every checked input. An input
whose arrival comes from another clock is a crossing. For each such input the
cone of that clock is traced back to every launching flop, so a crossing bit
is one source flop and one destination pin, with the longest routed delay from
the launching clock edge and the logic levels on the way. Crossings into a
flop reset are reset crossings.

nextpnr keeps one name per net and Yosys names most flops after a neighbouring
net, so a flop is named by the source-level nets that its output carries in
the synthesized netlist. Those names survive ABC9 only for kept wires, so
synthesis keeps every wire that flow/crossings.tsv names.

Each bit must bind to exactly one row of the crossing lists of the clock and
reset specification (sections 3.1 and 3.2), through a line of
flow/crossings.tsv whose source and destination patterns match the two flops
and, for a data row, whose clock pair is one of the row. The bits of a row on
one clock pair form a bus, whose longest delay is held to the delay bound and
whose spread to the skew bound. Synthesis merges registers of equal function
(the release chain of the SDRAM system and the read-side reset of the trace
FIFO compute the same reset), so a flop can carry the names of two rows'
registers. Such a bit binds to both rows only when each row matches a
destination name that the other does not. The check fails on a bit that binds
to no row or, without that condition, to two, on a flop without a source-level
name, on a table line that binds
nothing and on a data row not found on one of its clock pairs. A crossing
inside a LUT RAM or block RAM, or from an output that launches on no clock,
has no routed path, and its line must still name a register of the routed
netlist. A row whose registers are not named yet is marked pending, so its
crossings bind to no row and fail as soon as they are routed.

A new crossing needs a row in section 3.1 or 3.2 of the clock and reset
specification, with its clock pair and bounds for a data row, and a line in
flow/crossings.tsv with the source and destination registers. Synthesis must
then be rerun, so that the named wires are kept.

8 Gate-Level Smoke
==================

``make netlist-sim`` builds the top-level testbench in Verilator against the
synthesized netlist (build/flow/mvbf_top.v) in place of the RTL and runs the
cases of the testbench's netlist group. Undefined values are assigned and
initialized at random (--x-assign and --x-initial unique). ``make
netlist-sim-x`` compiles the same netlist in Icarus and runs the four-state
case, which catches an output driven with an undefined value. The Icarus
compilation alone took 63 minutes on a loaded machine, against about 28
minutes for the Verilator build.

The netlist is simulated with the LUT, flop, carry and LUT RAM models of
Yosys and with the models of EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX1F,
DP16KD and MULT18X18D in flow/sim/ecp5_primitives.v, which also models the
Yosys tristate cell that synth_ecp5 leaves on the inout ports. The PLL model
takes its output periods from the measured reference and starts every output
at lock with zero phase. The multiplier model covers the unregistered mode
that synth_ecp5 produces, and the divider model only the division by two. The
block RAM model covers the 1,024 x 18 and 512 x 36 arrangements without output
registers, which are the only ones placed, and reads its INITVAL contents.

9 Planted Bugs
==============

CI plants faults in copies of the design and of the constraints and fails
unless the named check catches every one. flow/mutate.py draws the lines with
a fixed seed and picks each fault from the operators in the table below.
Lines are drawn from the LPF files and from the RTL files that a unit test
exercises. The subsystem, the top level, the reset block and the prototype
wrappers other than the clock gate and divider run only under the top-level
testbench, which is too slow to repeat for every fault, so they are not
drawn.

====================  ===========  ===============================================
Operator              Files        Fault
====================  ===========  ===============================================
invert_condition      RTL          the condition of an if is negated
swap_add_sub          RTL          the first + or - of an assignment is swapped
off_by_one            RTL          the first constant of an assignment or
                                   comparison is increased by one
drop_sync_stage       RTL          a synchronizer register is fed from the
                                   stage before its source
change_reset_value    RTL          a value assigned in a reset branch is inverted
drop_frequency        LPF          a FREQUENCY line is deleted
change_io_type        LPF          an IO_TYPE becomes LVCMOS33 (or LVCMOS25)
move_locate           LPF          a pin moves to the first free pin of the
                                   next bank
====================  ===========  ===============================================

flow/mutations.tsv holds one row per fault with the file, the operator, the
check, the status, the text of the line and of the line before it. The table
is committed before it is run, and later draws only append. The runner finds
the line by its text, so a fault follows its line when the line moves. When
the line has been rewritten, the closest line of the file is taken if it is
similar enough, and the runner fails when none is. A row whose line no longer
builds or whose logic was deleted is marked removed, and a fault shown to be
equivalent is marked equivalent with its reason. Both stay listed, and another
row is drawn in their place.

For each active row, the runner copies the tree into build/flow/mutants/ID/,
plants the fault and runs the check, which must fail. Every check is first run
on an unchanged copy and must pass there. A row fails when its fault
survives, when it cannot be planted, when the mutant does not build, or when
the check does not run. A simulator error at the start of a line marks a
failed build, while an assertion that fires in a run prints its time stamp
first and counts as a catch. The checks are listed in the table below.

=================  ===============================================================
Check              Command
=================  ===============================================================
lpf                check_lpf.py on the mutated LPF files with the synthesized netlist
pack               nextpnr-ecp5 --pack-only with the mutated LPF files
clocks:MODULE      synthesis of MODULE alone and check_clocks.py
sync:MODULE        synthesis of MODULE alone and check_sync.py, for a dropped stage
make:TARGETS       unit test targets in the mutated tree, joined by +
=================  ===============================================================
