# Release simulations of commit c32786b

## 1 Run

`make tb-release` (two jobs) and `make sdram-test-full` ran from a clean clone
of commit c32786b in one build folder, with Verilator 5.046. The commit
carries the shortened SDRAM controller decision, the reset-free SDRAM command
register and the trace upload's length stage. Commit 57237ef changes the
controller only in the command sent while initialization runs (COMMAND
INHIBIT instead of NOP), which these runs do not time.

## 2 Results

Both release cases passed.

```
raw_frame_rate                     PASS       2963.5 s  raw_frame_rate
sdram_rates                        PASS        527.2 s  sdram_rates
2 passed, 0 failed
```

The rate figures are listed in the table below with those of commit 4bbe5fa.

| Case | c32786b | 4bbe5fa |
|---|---|---|
| raw_frame_rate, 127 lines of 1,000 pixels with the raw dump | line period at the host 1,670.9 us, 0.598 Mpixel/s, 127 lines checked | 1,670.9 us, 0.598 Mpixel/s |
| sdram_rates, trace and replay at once over 20,637 us | trace 200.0 MB/s, replay 76.2 MB/s, SDRAM 276.2 MB/s, 1,763 refreshes | - |
| sdram_rates, first firing | read in 963.3 us, 204.1 MB/s while the replay FIFO fills | 963.3 us, 204.1 MB/s |
| sdram-test-full, full load | trace 50.0 Mwords/s, staging FIFO at most 35 of 512, 8 host commands BUSY, 600,000 words checked in the ring | trace 50.0 Mwords/s, staging at most 35 |
| sdram-test-full, ring wrap | 7,600,000 words at 50.0 Mwords/s, last 200,000 checked, staging at most 8 | 7,600,000 words checked |
| sdram-test-full, replay | 49.99 Mwords/s at full rate, under trace and after reset, 0 wrong | 49.99 Mwords/s |

The replay rate of sdram_rates is averaged over the whole window, in which
replay reads only while a line is formed, so it is below the 123 MB/s of the
specification's table by design. The SDRAM part model flagged no timing
violation in any case, late refresh included.

## 3 Not run

`make tb-coverage` and `make netlist-sim-x` were not run on this commit. The
top-level full group ran on commit 57237ef (README), and on 7133317 before.
