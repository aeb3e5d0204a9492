.. ============================================================================
.. floorplan.rst
.. Floorplan of the prototype on the LFE5U-85F
.. ============================================================================

##################################
MV Beamformer Prototype: Floorplan
##################################

1 Floorplan
===========

Every block RAM of the design is fixed on a DP16KD site before placement, and
the logic of the SDRAM, USB and lane clock domains is held in rectangles next
to their pins. The core units (focus lanes, covariance engines, projection
array and solve) are left to the placer, around the block RAMs that they read
and write. The sample SRAM is written at the two sides of the die on the lane
clocks and read in the middle on the core clock, so the fast clocks keep short
paths and the long ones run at 50 MHz.

The floorplan is the table flow/floorplan.tsv. The pre-place hook
flow/floorplan.py applies it in every place and route run, and ``make
check-floorplan`` runs the hook alone on the synthesized netlist and fails
when a group or region does not fit (Implementation Flow, sections 3 and 6).
Coordinates are nextpnr tile coordinates. X runs from 0 at the left edge to
126 at the right edge, and Y from 0 at the top edge to 95 at the bottom edge.

2 Device Map
============

2.1 Sites
---------

The sites of the LFE5U-85F as nextpnr sees them are listed in the table below.
LUT4, flop and LUT RAM are the TRELLIS_COMB, TRELLIS_FF and TRELLIS_RAMW
sites of the logic tiles.

==========  ============================  =================  ===========  ======
Site        Rows (Y)                      Columns (X)        Each         Total
==========  ============================  =================  ===========  ======
Logic tile  2 to 93, not 10, 22, 34, 46,  2 to 124           123 per row  10,455
            58, 70 and 82
LUT4        in every logic tile           2 to 124           8 per tile   83,640
Flop        in every logic tile           2 to 124           8 per tile   83,640
LUT RAM     in every logic tile           2 to 124           1 per tile   10,455
DP16KD      22, 46, 70 and 82             4 to 120           52 per row   208
MULT18X18D  10, 34 and 58                 4 to 119           52 per row   156
ALU54B      10, 34 and 58                 7 to 121           26 per row   78
EHXPLLL     4 and 94                      1, 2, 124 and 125  2 per row    4
==========  ============================  =================  ===========  ======

A block RAM row holds its 52 sites in 13 groups of four. A group takes every
second column from its first, and the groups start at X 4, 13, 22, 31, 40,
49, 58, 69, 78, 87, 96, 105 and 114, so the centre of the die (X 65 to 68)
has no site. The multiplier pairs start at the first and fifth column of the
same groups (X 4 and 5, 8 and 9, 13 and 14, up to 118 and 119).

2.2 I/O Banks and Pins
----------------------

The I/O banks and the edge that each lies on, from the Pin and Bank Plan
(section 1), are listed in the table below.

====  ======  ================  =========  ====  =============================================
Bank  Edge    Span              VCCIO (V)  Used  Interfaces
====  ======  ================  =========  ====  =============================================
0     top     X 4 to 65         3.3        32    SDRAM clock, command, address, DQ[10:0]
1     top     X 69 to 121       3.3        40    SDRAM DQ[31:11], USB clock, data[31:23],
                                                 byte enables, flags and strobes
2     right   Y 11 to 44        2.5        6     right SPI, ADC reset and trigger
3     right   Y 47 to 92        2.5        40    right front end
4     bottom  X 107 to 121      3.3        14    USB data[22:9]
6     left    Y 47 to 92        2.5        40    left front end
7     left    Y 11 to 44        2.5        7     reference clock, left SPI, ADC reset and
                                                 trigger
8     bottom  X 4 to 18         3.3        10    USB data[8:0] and usb_reset_n
====  ======  ================  =========  ====  =============================================

The pin groups that the floorplan follows are placed as in the table below.

=========================================  ======  =================
Pin group                                  Edge    Position
=========================================  ======  =================
Front end DCO                              side    Y 47
Front end FCO and returned sample clock    side    Y 53
Front end data lanes                       side    Y 56 to 89
Front end sample clock output              side    Y 92
SDRAM clock, CKE, command, DQM, bank       top     X 4 to 13
SDRAM address                              top     X 13 to 54
SDRAM DQ                                   top     X 54 to 101
USB data[31:23], byte enables, strobes     top     X 103 to 121
usb_clk                                    top     X 71
USB data[22:9]                             bottom  X 107 to 121
USB data[8:0], usb_reset_n                 bottom  X 4 to 18
=========================================  ======  =================

2.3 Clock Resources
-------------------

The PLL in use is the upper left one (X 1, Y 4), because clk_ref arrives on
its dedicated input in bank 7. The edge clock of each side (ECLKSYNCB at Y
47, CLKDIVF at Y 46) sits at the edge of the die next to the DCO pin of its
bank.

3 Block RAM Groups
==================

3.1 Groups
----------

The hook takes the block RAMs of each group in the natural order of their
names and puts them on the free DP16KD sites of the group's rectangle, row by
row from the left. A group that is processed earlier takes its sites first.
The groups, the sites that they take on the current netlist and the units in
them are listed in the table below, with one line per block RAM row. Fill is
the share of the rectangle's free sites that the group takes.

=============  ===  ================  ======  =====  =====  ======================================
Group          Row  Sites taken (X)   Blocks  Sites  Fill   Units
=============  ===  ================  ======  =====  =====  ======================================
samples_left   70   4 to 44           19      38     84 %   sample SRAM, channels 0 to 15
samples_left   82   4 to 31           13
samples_right  70   80 to 120         19      38     84 %   sample SRAM, channels 16 to 31
samples_right  82   80 to 107         13
solve_left     22   4 to 13           5       6      83 %   solve engine 0, E and N files
solve_right    22   100 to 109        5       10     50 %   solve engine 1, E and N files
solve_middle   70   46 to 51          3       9      33 %   back-mapping basis, subarray sum queue
tiles          22   33 to 69          16      19     84 %   covariance tile SRAM, one block per
                                                            lag diagonal of the 4 engines
basis          22   78 and 80         2       4      50 %   beamspace basis store
focus          46   33 to 78          20      27     74 %   focus lanes, 16 profile blocks and 4
                                                            coefficient blocks
host_line      46   96 and 98         2       2      100 %  line FIFO
host_sdram     22   87 to 98          6       6      100 %  trace, replay, write-data, read-data
                                                            and upload FIFOs
host_usb       46   100 to 105        3       10     30 %   raw FIFO, parser read buffer
=============  ===  ================  ======  =====  =====  ======================================

All 126 block RAMs of the design are placed by the groups, and the hook
reports none left to the placer. The host_sdram and host_line groups have no
free site, so a further block RAM of those FIFOs needs a wider rectangle.

3.2 Reasons
-----------

The sample SRAM blocks of channels 0 to 15 take the left ends of rows 70 and
82 and those of channels 16 to 31 the right ends, beside the front end that
writes them on its lane clock at 120 MHz. Both rows lie within the height of
the front-end banks (Y 47 to 92). Port B of every block runs on the core
clock, so the reads of the focus lanes and the raw dump and the writes of
replay cross the die at 50 MHz. Without the groups, the placement of commit
ae5e76b put 51 of the 64 blocks in row 70 between X 4 and X 114, pulled each
front end's logic towards the middle (the right front end's logic averaged X
64, against its pins at X 126) and left the lane clock write paths and the
router's congestion at that row.

The covariance tile blocks and the basis store take row 22, the top block RAM
row, because the 16 cells of the projection array read them and the placer
spreads the array over the upper half of the die. The focus lanes take the
middle of row 46, between the sample SRAM rows below, whose port B they read,
and the covariance engines above, which take their output. The files of the
two solve engines sit at the two ends of row 22 and the back-mapping and
subarray sum blocks in the middle of row 70, where the routed seed 1 of commit 13a6ae0
had put them with only the sample SRAM fixed. On that commit the static placer
kept 19.4 % of the free block RAMs overlapping for 48 minutes on seeds 2 to 4
and was stopped, so every block RAM is now fixed by a group.

The FIFOs between the SDRAM and the other domains keep their storage in row
22, the block RAM row nearest the SDRAM region, so that the SDRAM side of each
FIFO, at 133.33 MHz, reads and writes close to its own logic. The line FIFO,
the raw FIFO and the parser's read buffer take the right end of row 46, in the
middle of the host bridge region and halfway between its flags on the top
edge and its data groups on the bottom edge.

4 Logic Regions
===============

4.1 Regions
-----------

A region takes the flops of one clock, or the logic cells whose names match a
pattern, and the placer keeps those cells inside its rectangle. Carry chains
and LUT RAM slices move as one piece, so every cell of such a cluster follows
the region of its first selected member. Cells that no region selects can be
placed anywhere, inside the rectangles too. The regions are listed in the
table below.

==========  ============  =========  ============================================
Region      X             Y          Cells taken
==========  ============  =========  ============================================
sdram       24 to 104     2 to 15    flops on clk_sdram, the SDRAM system and the
                                     split synchronizer
usb         64 to 124     40 to 93   flops on usb_clk
lane_left   2 to 46       59 to 93   flops on clk_lane_l
lane_right  80 to 124     59 to 93   flops on clk_lane_r
==========  ============  =========  ============================================

Each I/O clock domain is held next to its pins so that only the clock
crossings and the FIFO storage read from the far clock span the die. The SDRAM
region lies under its pins on the top edge, because clk_sdram has the
shortest period (7.5 ns) and controller flops that the placer pulled to the
pins limited it on two of the four seeds of commit 57237ef. It covers
the DQ pins and the address pins from A[7] up. The 16 pins from X 4 to 20
(clock, CKE, command, DQM, bank and A[6:0]) lie to its left, with their output
registers, and the ODDRX1F of the clock, in the IOLOGIC. The host bridge takes
the right half of the die from Y 40 down to the bottom edge, which holds its
bottom right pin group and the line, raw and parser blocks of row 46. Its flags and top right group on the top edge and its
bottom left group are reached through the pin registers. Each lane domain
stays on its own side over the sample SRAM blocks that it writes, from the
multiplier row at Y 58 to the bottom edge.

A host region of X 96 to 124 and Y 59 to 93 (957 tiles) left the static
placer's strict legalization without an end on every seed that had it, with or
without the other regions, and so did the wide region of X 64 to 124 and Y 30
to 93 when it also took the logic cells of the bridge, the parser, the
upstream multiplexer and the pins. The host flops alone in X 64 to 124 and Y
40 to 93 were placed and routed. The cause was not found, so the region is
wide, takes only the flops and overlaps lane_right. The LUT RAM storage of the
command and status FIFOs was held in the sdram region in two runs, and there
it drew the parser logic that writes it, and a 4 ns net with it, to the top
edge, so usb_clk reached only 72 and 74 MHz (runs/2026-12-22-pnr-regions.md).
That storage is now left to the placer. Region constraints on the whole logic of
the front ends, the sample SRAM, the solve, the USB protocol logic and the
SDRAM controller were tried at commit ae5e76b and stopped both placers in
legalization as well. So did a region holding the 298 LUT RAM slices of the
covariance engines in X 2 to 63 and Y 16 to 57, on seed 4 of commit c811910,
which was stopped after 14 minutes in legalization. The hook counts the
clustered cells that two regions select and names each of them, and the
current table selects none twice.

4.2 Sizes
---------

The hook counts the cells that each region takes and fails when they need
more than 90 % of the region's sites of any kind. A tile holds 8 LUT4 sites,
8 flop sites and one LUT RAM site. The SDRAM and lane rectangles are about
three times the size that their cells need, because the placer adds
unconstrained logic inside them and the router needs room at the pins. The counts of the current netlist,
printed by ``make check-floorplan``, are listed in the table below.

==========  =====  ==========  =====  =====  =====  =====  ========  =====
Region      Tiles  LUT4 sites  LUT4   Fill   Flops  Fill   LUT RAM   Fill
==========  =====  ==========  =====  =====  =====  =====  ========  =====
sdram       1,053  8,424       2,459  29 %   1,847  22 %   32        3 %
usb         3,050  24,400      0      0 %    1,185  5 %    0         0 %
lane_left   1,485  11,880      0      0 %    4,195  35 %   0         0 %
lane_right  1,485  11,880      0      0 %    4,195  35 %   0         0 %
==========  =====  ==========  =====  =====  =====  =====  ========  =====

The SDRAM region is sized from its LUTs. At a third of the sites, 2,459 LUTs
need 2,459 x 3 / 8 = 922 tiles. The rectangle spans the 81 columns from X 24
to 104 under the pins, and 13 logic rows (Y 2 to 15 without the multiplier
row 10) give 1,053 tiles.

A lane region is sized from its flops. At a third of the sites, 4,195 flops
need 1,573 tiles. The rectangle takes the 33 logic rows from Y 59 to 93,
which hold both sample SRAM rows, and the 45 columns that cover every sample
SRAM block of its side (X 4 to 44 on the left, X 80 to 120 on the right).
That gives 1,485 tiles and 35 %. Only the flops are taken, so the LUTs
between them are placed freely.

The USB region is not sized by the rule. At a third of the sites its 1,185
flops would need about 440 tiles, and the narrow rectangle of section 4.1
could not be legalized, so it takes the right half of the die below Y 40
(3,050 tiles) and keeps the bridge flops away from the SDRAM pins and from the
left half only.

4.3 Routed Fill
---------------

The fill of a region after routing counts every logic cell placed in its
rectangle, its own and the unconstrained ones. ``make pnr`` writes it for the
committed seed into placement.md. The figures of seed 1 of the release run of
commit c811910 are listed in the table below.

==========  ===============  ===============  ===============  ===============
Region      LUT4             Flops            LUT RAM          LUT4 fill
==========  ===============  ===============  ===============  ===============
sdram       6,672            5,432            132              79.2 %
usb         17,978           17,134           151              73.7 %
lane_left   9,094            8,428            154              76.5 %
lane_right  9,032            8,500            67               76.0 %
==========  ===============  ===============  ===============  ===============

5 Placement of the Units
========================

5.1 Sample SRAM and Lane Domains
--------------------------------

Each front end's IDDRX2F cells sit in the IOLOGIC of its pins at the edge of
the die, and its edge clock and divider at Y 46 and 47. The receiver, word
aligner and port A write pipeline of a side run on its lane clock and are held
in its lane region, over the 32 blocks of its channels in rows 70 and 82. Port
A writes therefore stay within the side, and the three register stages of the
write pipeline in sample_sram carry them to the blocks. Port B of every block
is read by the focus lanes and the raw dump and written by replay on the core
clock, whose logic the placer puts in the middle of the die.

5.2 Core
--------

The focus lanes read port B of the sample SRAM and keep their profile and
coefficient blocks in the middle of row 46. The covariance engines take the
lane outputs, and their tile blocks and the basis store in row 22 feed the 16
cells of the projection array, which the placer spreads over the upper half of
the die. The two solve engines keep their files at the ends of row 22, and
the back-mapping and weighted sum take their blocks in row 70 between the two
halves of the sample SRAM. The core is one 50 MHz domain with no region, and
its paths across the die have the whole 20 ns period.

5.3 SDRAM Domain
----------------

The controller, arbiter and clients of the SDRAM system and the split
synchronizer are held in the sdram region under the SDRAM pins. The LUT RAM
storage of the command and status FIFOs, which the SDRAM side reads and
writes, is placed by the placer between the two regions. The block RAM storage of the trace, replay, write-data,
read-data and upload FIFOs takes row 22 from X 87 to 98, seven rows below the
region. The other side of each FIFO runs on the core or host clock, so the
clock crossings are the SDRAM paths that span the die.

5.4 Host Bridge
---------------

The flops of the USB bridge, packet parser, upstream multiplexer and pin logic
are held in the usb region, the right half of the die below Y 40, over the bottom right pin group (bank 4) and below the top right one (bank
1), with the line FIFO, the raw FIFO and the parser's read buffer at the right
end of row 46. Every bridge pin but usb_clk and usb_reset_n has its register
in the IOLOGIC, so the paths from the top right group and from the bottom left
group (bank 8) to the region are register to register on usb_clk.

6 Placement Picture
===================

The placement of the committed seed is drawn by flow/placement_png.py from
the routed netlist. Each tile takes the colour of the unit with the most cells
in it, paler as the tile is less full, with DP16KD blocks in black,
multipliers in dark grey and each region outlined and named. The picture
below is the routed seed 1 of the release run of commit c811910.

.. image:: floorplan_placement.png
   :alt: Placement of seed 1 of commit c811910 with the regions outlined
