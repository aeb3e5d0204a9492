# Top-Level Cases of Axial Averaging

## 1 Cases and Results

The cases of the AXIAL register were written from the interface
specification (sections 7.1, 7.5, 8.1 and 9), the numerics specification
(section 3.4) and the clock and reset plan (section 4.3), and first run on the
release 1.0 RTL of commit c6ffe36, which has no AXIAL register. There every
case that fires a line with AXIAL 1 failed on its pixels, and every case failed
on VERSION, as a design without the averaging must:

```
8300000 tb: ERROR VERSION reads 00010000, release 2.0 reads 00020000
262690000 tb: ERROR write 000c <= 00000001 returned ADDRESS, expected OK
470240000 tb: ERROR line 0 pixel 0 is 002f0002, model 00500002
470240000 tb: ERROR line 0: 64 of 64 pixels differ from the model
TB RESULT: FAIL short_frame_stalls (12 errors)
```

The same cases were then run on the merge of the averaging RTL (commit
93129cf, Verilator, seed 1), and again on commit de79a59, which adds the
engine's pass-cycle assertion. Every one passed on both, with every pixel
equal to the model and the same figures. The results are listed in the table
below.

| Case | Result | Figures |
|---|---|---|
| short_frame_stalls/axial | pass | two-line frame with AXIAL 1 under USB stalls, then FIRE_LINE |
| short_frame_stalls/axial_lines | pass | lines with AXIAL 1 and 0 fired one at a time |
| short_frame_stalls/axial_saturating | pass | DLOAD 0xFFFF, T of 42 bits in the model |
| axial_modes | pass | first pixel 1,291 to 1,297 cycles after the first vector with AXIAL 0 and 1,371 to 1,373 with AXIAL 1, 78.75 cycles apart on the means |
| axial_edges | pass | pixel 0: 002f0002 with AXIAL 0 and at NPIX 1, 00500002 with AXIAL 1 and at NPIX 2; pixel 1: 006f015a at NPIX 64, 006d015a at NPIX 2 |
| axial_busy | pass | refused AXIAL writes taken with 0 and 32 pixels of the line handed over, and between the lines of a frame |
| back_to_back_max_latency/axial | pass | eight lines at the latest arrival |
| stalled_short_lines/axial | pass | twelve 4-pixel lines, pixels 0 to 2 compared |
| frame_stop/axial | pass | STOP taken with 32 pixels handed over, one line, then a clean line |
| reset_core/axial | pass | reset after 24 pixels, LINE packet cut after 24 words, its words exact, AXIAL kept |
| reset_ctrl/axial | pass | reset after 24 pixels, the line completes with AXIAL 1, AXIAL reads 0 |
| replay_no_fe_clock/axial | pass | replay frame and REPLAY_LINE with AXIAL 1 |
| raw_dump_round_trip/axial | pass | live frame with the raw dump and its replay |
| line_rate_full/axial | pass | 80 cycles per pixel, line period at the host 1,670.9 us, 0.598 Mpixel/s |
| raw_frame_rate with 4 lines of line_rate_axial | pass | line period at the host 1,670.9 us, 0.598 Mpixel/s |
| raw_frame_rate/axial, 127 lines (93129cf) | pass | 127 lines of 1,000 pixels with the raw dump, every pixel exact, line period at the host 1,670.9 us, 0.598 Mpixel/s, 1,973 s |
| register_map | pass | VERSION 0x00020000, AXIAL reset 0, whole-word checks, 0 after a control reset only |

The smoke group passed on both commits (43 passed, 0 failed), with
short_frame_stalls/axial in it. On 93129cf the full-group cases whose tasks
changed (short_frame_stalls with random_init, zero_line, saturating, complex
and late_capture, line_rate_full, concurrent_requests) passed, and so did
`make tb-lint` and `make tb-x` (x_after_reset in Icarus).

## 2 Planted Fault M08

Row M08 of flow/mutations.tsv was drawn with seed 20261223 from the lines of
the averaging stage in rtl/cov/cov_engine.sv and rtl/cov/cov_proj.sv. It
inverts the valid of the FA register (`fa_valid <= ~(merge_valid);`).
`flow/mutate.py run --ids M08` passed its baseline and caught the fault in
`make cov-test` on both commits (30 s and 37 s), where the normalizer
assertion fired:

```
[0] %Error: cov_normalize.sv:155: Assertion failed in TOP.cov_proj.g_engine[1].engine.normalize: cov_normalize: nonzero entry with a zero diagonal
M08   change_reset_value   caught                30s  make:cov-test
```

A top-level build against the same planted copy failed short_frame_stalls
with AXIAL 0 and 1 and axial_edges, on the assertion and on the pixels
(`line 0 pixel 0 is 48fa8000, model 00500002`).

## 3 Not Run

The full `make mutants` was not run, because it needs the synthesized netlist.
The 127-line `raw_frame_rate/axial` ran on 93129cf only, through run_cases.py
with its entry of the case list, and not through `make tb-release`. `make
tb-full`, `make tb-release`, `make tb-x-full` and the coverage build were not
run as a whole.
