# Image quality of the bit-exact model with axial averaging

## 1 Run

`make model-iq MODEL_JOBS=4` was run at commit f3f7b0e. It builds the model, generates a full frame (127 lines by 1,000 pixels) of the point and the cyst phantom, and beamforms each frame twice, with AXIAL 0 on every line and with AXIAL 1 on every line. In each mode the frame is beamformed by `mvbf_model` and by the double-precision beamformer of `tools/reference.py`, which sums the three forward-backward averaged covariances of pixels n-1, n and n+1 with the same edge rule as the model and loads the sum relative to its own trace. Both use the default profile (2 mm to 58 mm), the default interpolator coefficients, the DCT basis and DLOAD 0x0290. The phantoms are those of the first image-quality run (runs/2026-12-21-image-quality.md). The width sweep ran in both modes.

The run took 343 s of wall time with the model on 4 threads. One frame of the model took 3 s to 4 s, the double reference 10 s to 13 s per frame and mode, and the cyst phantom 20 s to generate.

## 2 Errors

The largest pixel error relative to the frame's peak pixel magnitude is listed below for each phantom and mode. Every figure is below the -50 dB limit.

| Phantom | AXIAL | Error     | Peak pixel | Worst pixel        |
|---------|------:|----------:|-----------:|--------------------|
| Point   | 0     | -64.79 dB | 5,427      | line 63, pixel 410 |
| Point   | 1     | -65.36 dB | 5,427      | line 63, pixel 409 |
| Cyst    | 0     | -62.90 dB | 6,966      | line 67, pixel 345 |
| Cyst    | 1     | -64.83 dB | 7,255      | line 27, pixel 427 |

```
image_quality: point AXIAL 0 error -64.79 dB of peak 5427, worst at line 63 pixel 410, model 3 s
image_quality: point AXIAL 1 error -65.36 dB of peak 5427, worst at line 63 pixel 409, model 4 s
image_quality: cyst AXIAL 0 error -62.90 dB of peak 6966, worst at line 67 pixel 345, model 4 s
image_quality: cyst AXIAL 1 error -64.83 dB of peak 7255, worst at line 27 pixel 427, model 3 s
image_quality: every phantom below -50 dB in every mode run
```

The AXIAL 0 figures equal those of the first run to the last digit, as the unchanged mode-off pixels require. On the point frame of AXIAL 1 no stage saturates. The cyst frame clamps four Rn diagonal entries by one LSB (two with AXIAL 0), in the case where the largest diagonal rounds up to 2^17. The widest FA entry seen needs 35 bits besides the sign (34 for F alone) and the widest T 39 bits (38), against a 40-bit signed FA and a 43-bit T.

```
cyst-axial     values    saturated  max_msb
Rn           34544000            4       18
RB           16256000            0       17
F            34544000            0       35
T              127000            0       39
```

## 3 Width sweep

The sweep changes one width at a time with every other stage at its frozen format. Its results in both modes are listed below.

| Formats                          | Point, 0  | Point, 1  | Cyst, 0   | Cyst, 1   |
|----------------------------------|----------:|----------:|----------:|----------:|
| Frozen formats                   | -64.8 dB  | -65.4 dB  | -62.9 dB  | -64.8 dB  |
| x 14 bits                        | -61.8 dB  | -67.7 dB  | -63.2 dB  | -65.2 dB  |
| x 12 bits                        | -53.8 dB  | -57.9 dB  | -55.7 dB  | -58.0 dB  |
| Rn 20 bits                       | -62.4 dB  | -62.6 dB  | -64.5 dB  | -64.1 dB  |
| Rn 16 bits                       | -54.5 dB  | -61.0 dB  | -60.9 dB  | -61.8 dB  |
| Rn 14 bits                       | -49.2 dB  | -51.7 dB  | -49.2 dB  | -53.3 dB  |
| RB 20 bits                       | -74.2 dB  | -68.7 dB  | -69.9 dB  | -71.5 dB  |
| RB 16 bits                       | -42.6 dB  | -55.6 dB  | -50.2 dB  | -53.1 dB  |
| RB 14 bits                       | -34.8 dB  | -40.8 dB  | -39.3 dB  | -42.7 dB  |
| A 16 bits                        | -61.5 dB  | -65.3 dB  | -62.1 dB  | -63.0 dB  |
| A 14 bits                        | -56.1 dB  | -54.8 dB  | -51.8 dB  | -51.1 dB  |
| Reciprocal 14 bits               | -62.4 dB  | -65.4 dB  | -62.0 dB  | -64.8 dB  |
| Reciprocal 11 bits               | -61.5 dB  | -66.5 dB  | -57.1 dB  | -61.6 dB  |
| w_b 15 bits                      | -64.8 dB  | -65.4 dB  | -62.2 dB  | -64.8 dB  |
| w_b 12 bits                      | -50.5 dB  | -51.0 dB  | -48.6 dB  | -50.3 dB  |
| w 15 bits                        | -64.7 dB  | -65.4 dB  | -62.9 dB  | -64.8 dB  |
| w 12 bits                        | -51.2 dB  | -51.1 dB  | -49.7 dB  | -48.6 dB  |
| N4 by trace (e-16), RB by 15     | -36.7 dB  | -36.6 dB  | -44.6 dB  | -45.1 dB  |
| N4 by trace (e-15), RB by 15     | -44.0 dB  | -55.6 dB  | -46.0 dB  | -51.8 dB  |

The frozen formats keep their margins with AXIAL 1, and no width needs to change. RB still sets the accuracy in both modes. The sweep is noisy at the level of a few dB (x at 14 bits scores better than at 16 with AXIAL 1), so single rows should not be read to better than about 3 dB.

## 4 Image change

The cyst contrast is the mean pixel power inside 0.7 r of each cyst against the mean power of the ring from 1.5 r to 2.5 r around it, in dB, on the same cyst frame. The figures are listed below.

| Cyst (radius)  | Model, 0  | Double, 0 | Model, 1  | Double, 1 |
|----------------|----------:|----------:|----------:|----------:|
| 15 mm (2 mm)   | -32.45 dB | -32.46 dB | -33.17 dB | -33.19 dB |
| 25 mm (3 mm)   | -46.66 dB | -46.73 dB | -47.16 dB | -47.23 dB |
| 35 mm (4 mm)   | -37.16 dB | -37.17 dB | -37.61 dB | -37.62 dB |
| 50 mm (5 mm)   | -29.33 dB | -29.33 dB | -29.75 dB | -29.75 dB |

AXIAL 1 deepens every cyst by 0.4 dB to 0.7 dB, in the model and in the double reference alike. The model stays within 0.07 dB of the reference in both modes.

The point widths are the -6 dB widths of the envelope, laterally across lines of the largest pixel within ±0.5 mm of the target depth, and axially along the peak line, both interpolated linearly between samples. Lines are 0.3 mm apart, so a lateral width near one pitch is resolved coarsely. The widths of the model are listed below in mm. The double reference gives the same widths to within 0.002 mm in both modes.

| Target (x, z)   | Lateral, 0 | Lateral, 1 | Axial, 0 | Axial, 1 |
|-----------------|-----------:|-----------:|---------:|---------:|
| 0, 10 mm        | 0.333      | 0.341      | 0.170    | 0.172    |
| 0, 20 mm        | 0.341      | 0.340      | 0.168    | 0.169    |
| 0, 30 mm        | 0.346      | 0.346      | 0.170    | 0.170    |
| 0, 40 mm        | 0.365      | 0.365      | 0.169    | 0.169    |
| 0, 50 mm        | 0.380      | 0.382      | 0.168    | 0.168    |
| -10, 25 mm      | 0.921      | 0.914      | 0.133    | 0.283    |
| 8, 40 mm        | 1.494      | 1.713      | 0.265    | 0.280    |

On the axis the averaging leaves both widths within 0.01 mm. Off the axis the lateral width at (8, 40) mm grows by 0.22 mm and the axial width at (-10, 25) mm by 0.15 mm, so the averaging trades some resolution of off-axis targets for the deeper cysts.

![Cyst phantom, AXIAL 0, envelope, 60 dB](2026-12-23-image-quality-axial0-cyst.png)
![Cyst phantom, AXIAL 1, envelope, 60 dB](2026-12-23-image-quality-axial1-cyst.png)

## 5 Checks of the check

`make model-test` runs the four-line accuracy check on point lines 61 to 64 in both modes and two planted runs that must fail. The figures are listed below.

| Run                                                     | Error     | Outcome        |
|---------------------------------------------------------|----------:|----------------|
| AXIAL 0, frozen formats                                 | -70.5 dB  | passes         |
| AXIAL 1, frozen formats                                 | -59.8 dB  | passes         |
| AXIAL 0, RB cut to 12 bits (planted)                    | -26.0 dB  | fails, as it must |
| Reference with AXIAL 1, model with AXIAL 0 (planted)    | -14.8 dB  | fails, as it must |

The four-line check with AXIAL 1 keeps 9.8 dB of margin, 10.7 dB less than with AXIAL 0, while the full point frame keeps 15.4 dB. The four-line phantom is scaled and its noise drawn over those lines alone, so its samples differ from lines 61 to 64 of the full frame. With RB widened to 20 bits the four lines give -68.5 dB with AXIAL 1, so the lower figure comes from the RB rounding at the point pair and not from the averaging itself.

A reference that replicated the edge pixels (pixel 0 counted twice) was also run once by hand against the AXIAL 1 model frames. It gave -27.8 dB on the cyst frame, whose pixel 0 at 2 mm holds bright speckle, and -65.4 dB on the point frame, whose edge pixels hold noise only. The full-frame run therefore catches an edge-rule mismatch through the cyst phantom alone. This probe is not part of any make target.

## 6 Not run

The RTL was not run in either mode, because the covariance engines do not yet implement AXIAL. Full frames ran with DLOAD 0x0290 and the DCT basis alone. A frame with both modes on different lines was run only on the two lines of the `axial_lines` case. NPIX below 1,000 in AXIAL 1 was run only in the unit tests (NPIX 1, 2, 3, 5, 7 and 64). The top-level testbench reads the case folders but does not yet read the `axial` field or write AXIAL, so `axial_lines` is not yet a testbench case. The phantom limitations of the first run (narrowband transmit model, no elements beyond the array) still apply.
