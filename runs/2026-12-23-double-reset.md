# Double reset of a FIFO side

## 1 Cause

A second reset of one side of a dual-clock FIFO that starts before the echo
of the first has fallen on that side ends its new request on the old echo as
soon as its own reset ends. The other side can catch this short request for a
single edge. write_clear then lasts one edge, and the push taken in the cycle
before it (write_active lags write_hold by a cycle) was staged. On the next
edge write_gray_published took the staged pointer from before the clear while
write_bin was 0, so the reader read old slots, and the two pointers stayed
apart until the next reset.

## 2 Fix

A push taken on a clearing edge is no longer staged (stage_push is gated by
write_clear), so no pointer from before a clear is published after it. Each
side also clears its pointers on every echo that it sees, not only while its
own request is set. A side that ended its request on an old echo, and read in
the gap before the new echo arrived, is then cleared again together with the
far side.

The proposed second part, a flop per side that lets a request end only on an
echo first seen low, was built and swept before this change and dropped. Reset
by the side's own reset, that flop cannot be set while the side is in reset,
so a reset longer than the handshake leaves the request set for good. Without
a reset, it waits for an echo that never falls when the far side misses the
gap between the two requests. In the sweep below 144 of 3,936 runs stopped
passing words.

## 3 FIFO testbench

tb_dual_clock_fifo has a double-reset run (+write_period, +read_period). The
writer pushes on every edge and the reader is always ready. Each side gets a
40 ns reset, then a second one of 2, 8, 12 or 20 ns starting 0 to 90 ns after
the first release in 1.5 ns steps. Every word read must come later in the
written order than the one before, and at least 20 words must pass after each
double reset. host-fifo runs it at 16.667/7.5 ns (command FIFO) and 20/7.5 ns
(trace FIFO).

On the FIFO of the previous head (13540d1):

```
34938650 fifo: ERROR read 1949, expected 1948
46001150 fifo: ERROR read 2135 after 2144
tb_dual_clock_fifo: FAIL, 87 errors      (16.667/7.5 ns)
tb_dual_clock_fifo: FAIL, 182 errors     (20/7.5 ns)
```

| Run                            | 13540d1        | This branch          |
|--------------------------------|----------------|----------------------|
| double reset, 16.667/7.5 ns    | FAIL, 87       | PASS, 39,937 words   |
| double reset, 20/7.5 ns        | FAIL, 182      | PASS, 32,922 words   |
| random traffic and resets      | PASS           | PASS, 2,450 words    |
| standalone sweep, 3,936 runs   | 52 with errors | 0 with errors        |

The standalone sweep drove one side, the other or both with a 40 ns reset and
a second pulse of 1 to 12 ns, 0 to 90 ns later in 1.1 ns steps, at
16.667/7.5, 20/7.5, 7.5/16.667 and 7.5/20 ns. The testbench does not tell the
two parts of the fix apart: a FIFO with only the stage_push gate also passes
both runs, so the clear on every echo rests on the reasoning in section 2.

## 4 Reset check

flow/check_resets.py looked only at flops with SRMODE ASYNC, so a reset of
another clock written as a synchronous reset passed. It now follows every
connected LSR. On the whole design it first reported two errors:

```
reset: subsystem.side_l.fco_high_match[3] on clk_lane_l is reset (synchronous) by IDDRX2F fco_l.ddr.Q2
reset: subsystem.side_r.fco_high_match[3] on clk_lane_r is reset (synchronous) by IDDRX2F fco_r.ddr.Q2
```

These are the FCO pattern compare of fe_side, a data clear that synthesis
folded into LSR, driven from the IDDRX2F of the same lane clock. The check now
takes an I/O register origin on its system clock, and the design passes with
no synchronous reset from another domain. The self test has a copy of its case
whose host flops take the core reset synchronously. The previous check passed
that copy, and the new one fails it:

```
reset: status_seen on usb_clk is reset (synchronous) by core_reset.chain on clk_core
```

## 5 Other runs

On this branch, with Verilator seed 1: the smoke group passed (45 of 45),
and the reset cases reset_lane_l, reset_lane_r, reset_sample, reset_core,
reset_ctrl, reset_host, reset_sdram, host_reset_sdram_write,
host_reset_sdram_phases, pll_unlock, phase_before_lock, phase_lock_loss and
phase_domain_resets passed as single runs. host-test, top-lint, check-sync,
check-clocks, check-io-registers, check-floorplan, check-resets and
check-resets-selftest passed. There is no check-logic-depth target. Place
and route, the full group and the planted groups were not run.

The sweeps do not cover every phase of the two clocks, and no case of the
top-level testbench applies a double reset. The edge counts of the far ports
come from the RTL and the FIFO simulation. Those of the register bus were
read from ctrl_regs and not simulated.
