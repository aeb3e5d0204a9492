# Image quality of the bit-exact model on full frames

## 1 Run

`make model-iq` was run at commit 44dc48d. It builds the model, generates a full frame (127 lines by 1,000 pixels) of each phantom with `tools/phantom.py`, beamforms it with `mvbf_model` and with the double-precision beamformer of `tools/reference.py`, and reports the largest pixel error magnitude relative to the frame's peak pixel magnitude. Both beamformers use the default profile (2 mm to 58 mm), the default interpolator coefficients, the DCT basis of `tools/tables.py` and DLOAD 0x0290. The same run produced the width sweep of doc/numerics.rst, section 5.

The point phantom holds 18 point targets between 5 mm and 55 mm, including a pair 0.5 mm apart at the 25 mm focus. The cyst phantom holds about 20,000 scatterers of Gaussian amplitude with four anechoic cysts of 2 mm to 5 mm radius at 15, 25, 35 and 50 mm. Both are scaled to a peak sample of 1,400 and carry white noise of 1 LSB rms.

## 2 Results

The errors of the frozen formats are listed below. Both are below the -50 dB limit.

| Phantom | Error       | Peak pixel | Worst pixel          |
|---------|------------:|-----------:|----------------------|
| Point   | -64.8 dB    | 5,427      | line 63, pixel 410   |
| Cyst    | -62.9 dB    | 6,966      | line 67, pixel 345   |

```
image_quality: point error -64.79 dB of peak 5427, worst at line 63 pixel 410
image_quality: cyst error -62.90 dB of peak 6966, worst at line 67 pixel 345
image_quality: every phantom below -50 dB
```

No stage saturates on the point frame. On the cyst frame two Rn diagonal entries are clamped by one LSB where the largest diagonal rounds up to 2^17. The accumulators of the solve stay well inside their 48 bits.

```
point          values    saturated  max_msb
Rn           34544000            0       17
RB           16256000            0       17
A             2540000            0       17
uacc          4064000            0       29
yacc          4064000            0       31
wb            1016000            0       17
pixel          254000            0       13
```

![Point phantom, envelope, 60 dB](2026-12-21-image-quality-point.png)
![Cyst phantom, envelope, 60 dB](2026-12-21-image-quality-cyst.png)

## 3 Cause and fix

The first model used the draft N4 and N5 formats, which normalize the tiles by the trace (`sh = bitlen(T) - 16`) and round RB by 15 bits. On four point-phantom lines around the centre it gave -39.7 dB, with the worst pixel on the point pair at the focus. The minimum-variance weights are sensitive to covariance errors at the level of the diagonal loading, which is 1 % of the mean diagonal at the default DLOAD. The trace normalization left the mean diagonal of Rn near 2^11, so the rounding of Rn and RB was about 1 % of the loading.

Two changes fixed this. N4 now normalizes by the largest loaded diagonal, which bounds every entry with no saturation and moves the mean diagonal up by four to five bits, and N5 rounds RB by 17 bits to keep the bound. The N6 solve scales A2 by powers of two so that every beam's diagonal lies in [2^14, 2^16), which removed a floor near -51 dB set by the weak beams. The figures before and after are compared below.

| Formats                                   | Point     | Cyst      |
|-------------------------------------------|----------:|----------:|
| Draft N4 and N5 (trace, e-16), frozen N6  | -36.7 dB  | -44.6 dB  |
| Trace with e-15, RB by 15, frozen N6      | -44.0 dB  | -46.0 dB  |
| Frozen formats                            | -64.8 dB  | -62.9 dB  |

## 4 Not covered

The phantoms use a narrowband transmit model (virtual-source timing with a Hamming-weighted beam amplitude at 5 MHz) instead of a full spatial impulse response, and elements beyond the 128-element array carry noise only. Full frames were run with the default DLOAD and the DCT basis alone. Lower loading and the complex DFT basis are covered only by the unit tests and the `complex_basis` case, and below DLOAD 0x0100 the beamspace weights exceed their ±8 range (doc/numerics.rst, section 5). This run compares the model with the double reference and does not run the RTL.
