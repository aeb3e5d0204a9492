# Interface figures derived from the design

## 1 Realignment after a DCO loss

The interface specification gave 100 us of clock plus under 1 us of
alignment for a side to realign. capture_ctrl first holds the side until 33
levels of its alive toggle have arrived (RECOVER_EDGES = 32 counted, the 33rd
clears lost), and the toggle changes every 8 lane clocks. A probe bound into
tb_top of commit b45ce5a (built by hand outside the flow, not committed) timed
the left side in `dco_loss`, seed 1:

| Event, 1 ms loss at stored sample 1500 | Time (us) | From DCO return (us) |
|---|---:|---:|
| DCO returns | 1,657.502 | 0 |
| capture_ctrl lost and hold clear | 1,659.850 | 2.35 |
| side_rst_n released (12,000 lane clocks present) | 1,760.090 | 102.59 |
| side aligned | 1,760.790 | 103.29 |

The 1 us losses gave the same intervals within 0.04 us. Section 8.2 now gives
the three terms and a bound of about 104 us.

## 2 Pixel interval

The projection array runs on a fixed 80-cycle schedule, so its results come
exactly 80 cycles apart once the tile slots run ahead of it. Each result is
copied into the next of the two solve engines and starts on the first issue
turn of a free context, which comes 0 to 7 cycles later (solve_engine takes
the lowest free slot, and slots issue one per cycle in turn). The program
length is fixed, and the back-mapping takes 70 cycles a pixel, less than the
shortest interval, so an interval is 80 plus the difference of two waits, 73
to 87 cycles. Sections 7.7 and 8.1 give 73 to 87. No run of this work logged
the single intervals of a line.

## 3 First refresh

The refresh timer starts on the first cycle of running. Counted from the last
AUTO REFRESH of the power-up sequence in the command register of sdram_ctrl,
running follows T_RFC (10) + T_MRD (2) + 1 cycles later, the request 1,560
cycles after that, and the REFRESH two cycles after the request on an idle bus
(1,574 cycles in all) and at most 10 cycles after it under traffic. The SDRAM
document, section 3.2, gives at most 1,583 cycles (11.9 us) for the first
periodic refresh and 1,570 between periodic ones, against 2,083.

## 4 Not run

No case was added and no layout was run for these figures. The lane nibble
timing of the interface specification, section 6.2, is read from the
simulation model of io_ddr_in_x2 and the lane clock divider model. It was not
measured on the hardware IDDRX2F.
