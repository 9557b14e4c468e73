Update model and word lengths
=============================

The square root of a subpixel's sensed current is close to a straight line in
its gate drive, sqrt(I) = a V + b, where V is the 10-bit source-driver code and
I the 12-bit current code, in the units of the linear drive code. The display
needs Vth = -b/a and gain = 1/a, since it computes code = Vth + gain sqrt(drive).
We keep only a and b per subpixel and refine them by recursive least squares
(RLS) from sense samples, one batch (one color of one slice line) at a time.
Every subpixel of a batch is sensed at the same two drive codes V1 and V2, so
the regressors h1 = (V1, 1) and h2 = (V2, 1) are shared, and one covariance P
and one gain sequence serve all 480 subpixels.

``rls_gain`` computes the gains and the new P of a batch on a serial adder.
``upd_lane`` applies them to each sample, converts the new slope and intercept
to Vth and gain, and merges them into the batch's tiles. ``model/rls.py`` is
the bit-exact reference of both units, and this note gives their arithmetic,
their number formats and how the formats were chosen.

Scaling and noise
-----------------

We run the RLS on the normalized regressor (V/1024, 1), so P is the covariance
of (1024 a, b), and both 1024 a and b then carry 8 fraction bits in the state
formats below. The forgetting factor is 1 and the measurement noise variance is
1 in sqrt-current units, so P is relative to one observation. A line that was
never sensed should start with P = diag(64, 64). From the nominal state (a =
0.08, Vth = 200 codes) and noise-free currents at V1 = 400 and V2 = 700, the
model's first batch then closes 92 to 96% of a Vth error of 10 to 40 codes
(``batch_gain`` and ``update`` of ``model/rls.py``). Entries of P must stay
below 128 in magnitude.

Gains of a batch
----------------

For one regressor h = (v, 1), v = V/1024, ``rls_gain`` computes

* g = P h, as g1 = p12 + floor(p11 v) and g2 = p22 + floor(p12 v),
* s = max(1 + v g1 + g2, 1), with the product floored,
* K = g / s, truncated toward zero and limited to magnitudes below 8,
* P' = P - K g', each of the three decrements (Ka g1, Ka g2, Kb g2) truncated
  toward zero, and the results saturated to 32 bits.

It runs this for h1 and then for h2, which gives K1, K2 and P2. All of g, s and
K have WORK_FRAC = 24 fraction bits. Truncating the decrements toward zero is a
requirement, not a detail. Rounding a decrement away from zero turns a tiny
one into a whole LSB, so once the batches have made P small it loses an LSB
every step. In the model P then turned negative within 10,000 batches and ran
to the end of its range. With truncation a decrement too small to see leaves P
unchanged.

The lane does not use K1 and K2 as they are. The second innovation uses the
slope and intercept after the first step, e2 = y2 - h2'(theta + K1 e1), which
equals e2' - c e1 with e2' = y2 - h2' theta and c = h2'K1. So

  theta2 = theta + M1 e1 + M2 e2',  M1 = K1 - c K2,  M2 = K2,

where both innovations come from the old theta. This is the same update in
exact arithmetic, and it removes the dependence of the second innovation on the
first step, which would otherwise put two multipliers in series on the sample
path. ``rls_gain`` computes c = K1b + floor(v2 K1a) and
M1 = K1 - trunc(c K2), and rounds all four gains to FOLD_FRAC = 12 fraction
bits with saturation to 15 bits. ``gain_k`` carries M1a, M1b, M2a and M2b from
bit 0 up.

One sample
----------

For a sample that is not skipped, ``upd_lane`` computes, with A and B the
integer codes of a and b:

* y = floor(sqrt(I) 2^11), for each of the two currents,
* e = round((y 2^7 - (A V + B 2^10)) / 2^9), saturated to 16 bits, which is
  y - (a V + b) with 9 fraction bits,
* A2 = clamp(A + round((M1a e1 + M2a e2) / 2^13), 0, 65535), and
  B2 = saturate(B + round((M1b e1 + M2b e2) / 2^13)) to 16 bits.

Rounding adds one half and floors. A skipped sample keeps A and B.

For the tile the slope is first clamped to [2^14, 2^16), that is a from 1/16
to 1/4, and normalized to x in [2^15, 2^16) by one left shift when it is below
2^15. The reciprocal r = 2^32/x with 16 fraction bits is read from 64 chords,
indexed by x[14:9], as r = c0 - floor(c1 x[8:0] / 2^9). Each chord is lowered
by half its largest gap to 1/x, and the table is computed by a constant
function in ``rtl/upd_pkg.sv`` and by ``reciprocal_table()`` in the model.
Then

* gain = min(round(r 2^(10+n) / 2^16), 4095), with 8 fraction bits,
* Vth = clamp(round(-B r 2^n / 2^20), 0, 4095), in quarter codes,

where n is 1 when the slope was shifted. A slope below 1/16 therefore shows as
the largest gain, 4095.

Tiles, state words and the header
---------------------------------

The lane gathers the four subpixels of tile t (columns 4t to 4t+3), reads the
old tile from the updating slot (parity t[0], word t[6:1]) and decodes it.
A subpixel whose sample was skipped takes its old decoded Vth and gain. The
four pairs are encoded again with ``encode()`` of ``model/tile.py`` and
written back. A skipped subpixel therefore keeps its old values up to the
quantization of the new base, which the shared base makes unavoidable. A tile
whose four samples were all skipped is not written in the updating slot. The
write-back still writes all 60 tile beats, with that tile's word unchanged.

State word w holds columns 2w (bits 31:0) and 2w+1 (bits 63:32), each half
with A in its low and B in its high 16 bits. A skipped subpixel's half is
written back unchanged.

The header beat of a batch is one 128-bit beat:

=========  ==========  ==============================================
bits       field       format
=========  ==========  ==============================================
31:0       p11         signed, 24 fraction bits, variance of 1024 a
63:32      p12         signed, 24 fraction bits, covariance
95:64      p22         signed, 24 fraction bits, variance of b
127:96     count       unsigned, batches that updated P, wraps
=========  ==========  ==============================================

After a batch the header takes the new P and count + 1. When any sample of the
batch was skipped it keeps the old P and count (``header_update()``), so P
counts only batches in which every subpixel was measured.

Formats
-------

===================  ======  =========  ================================  =====================
quantity             bits    fraction   range                             where
===================  ======  =========  ================================  =====================
a (state)            16 u    18         0 to 1/4 per code                 state word
b (state)            16 s    8          -128 to 128                       state word
p11, p12, p22        32 s    24         -128 to 128                       header
g1, g2               33 s    24                                           ``rls_gain``
s                    37 s    24         1 to 2^10                         ``rls_gain``
K1, K2, M1 inside    28 s    24         magnitude below 8                 ``rls_gain``
c                    33 s    24                                           ``rls_gain``
M1, M2 (``gain_k``)  15 s    12         -4 to 4                           ``rls_gain`` to lane
sqrt(I)              17 u    11         0 to 64, truncated                lane
e1, e2               16 s    9          -64 to 64, rounded, saturated     lane
r                    17 u    16         1 to 2                            lane
Vth                  12 u    2          0 to 1023.75 codes                tile
gain                 12 u    8          0 to 15.996                       tile
===================  ======  =========  ================================  =====================

Word lengths
------------

We chose the widths by the method of "AutoPC: An Open-Source Framework for
Efficient Probabilistic Reasoning on FPGA Hardware", section III (resolution
analysis, step 2). A tolerance is set first, an analytic bound per width then
shows where the error comes from, and the largest error measured on data
decides. The tolerance is half a tile LSB on Vth and on gain before their final
rounding, which is 2^-13 of full scale. The output rounding then adds at most
another half LSB.

The measurement runs ``model/panel.py`` (seed 1, four lines, all four colors)
through six batches per line and color, with currents made from the panel's
Vth and gain, Gaussian noise of 1.5 current codes and one skip in 64, and with
the panel aging slightly between batches. Every batch starts from the same
state and header in fixed point and in double precision, so the error is that
of one batch. The lines start from a nominal state (a = 0.08, Vth = 200 codes)
or from a zero state, whose first batch sees innovations up to 42. The
reciprocal is also checked on every normalized slope.

The bound takes each truncation and rounding at its worst and in the same
direction, with the largest magnitudes of M (2.39), e (42.2) and b (22.3) and
the smallest 1024 a (48.8) seen on the data. Its gain terms, in LSB, are these:

=======================  ===========  ==================================
width                    gain term    note
=======================  ===========  ==================================
sqrt_frac = 11           0.20         truncated root
error_frac = 9           0.39         rounded innovation
gain_frac = 12           0.86         largest, from the zero-start e
work_frac = 24           0.01
state rounding           0.16
recip_frac, segments     0.22         chords and coefficient rounding
total                    1.84
=======================  ===========  ==================================

The bound is about four times what the data show, because the worst cases do
not meet in one sample. The measured errors decide. Each width was moved by
one bit with the others at their chosen values:

=============  ====  ==========  =========  ==========  ===========  =========
width          bits  bound gain  Vth, LSB   gain, LSB   zero start   rel. gain
=============  ====  ==========  =========  ==========  ===========  =========
sqrt_frac      10    2.04        0.244      0.429       0.489        1.28e-04
sqrt_frac      11    1.84        0.229      0.370       0.492        1.14e-04
sqrt_frac      12    1.74        0.229      0.354       0.437        1.09e-04
error_frac     8     2.23        0.298      0.547       0.704 fails  1.69e-04
error_frac     9     1.84        0.229      0.370       0.492        1.14e-04
error_frac     10    1.65        0.180      0.276       0.348        8.37e-05
gain_frac      11    2.71        0.229      0.370       0.433        1.14e-04
gain_frac      13    1.41        0.229      0.370       0.444        1.14e-04
work_frac      23    1.85        0.229      0.370       0.492        1.14e-04
recip_frac     15    1.94        0.243      0.433       0.508 fails  1.27e-04
segment_bits   5     2.22        0.275      0.596       0.767 fails  1.75e-04
segment_bits   7     1.75        0.229      0.346       0.429        1.02e-04
=============  ====  ==========  =========  ==========  ===========  =========

The zero-start column is the worse of Vth and gain. The chosen widths give
relative errors of at most 8.9e-5 on a, 3.4e-4 on b, 3.1e-4 on Vth and 1.1e-4
on gain, 5.0e-5 on M and 5.2e-7 on P, and 4.0e-5 on the reciprocal. One bit
less fails for the innovation, the reciprocal and the segment count. The
root's fraction takes two bits more than the innovation's so that its
truncation stays at half of the innovation's rounding. The square-root and
work widths could each lose a bit within the tolerance, and we keep them for
margin since they cost little. Seed 2 gives the same picture (0.47 LSB at
worst).

One bit less on M also meets the tolerance for one batch. We keep 12 fraction
bits for the long run. With a forgetting factor of 1 the gains fall as 1/n.
From P = diag(64, 64) the first component of M rounds to zero after 9,032
batches, and after 100,000 batches M stays at one LSB in three components, so
the estimate keeps following slow drift with a memory of some thousands of
batches. With 11 bits every gain is zero after 18,679 batches and the subpixel
no longer updates. P stays positive definite through 100,000 batches (P =
(0.00148, -0.00082, 0.00057)).

Run independently for six batches, the fixed-point and double-precision
estimates differ by at most 0.67 LSB in Vth and 0.89 LSB in gain, output
rounding included. A state change smaller than half a state LSB is lost, which
sets the finest drift the stored state can follow.

The figures come from::

  python3 -m model.rls widths
  python3 -m model.rls widths --seed 2

The first exits nonzero when the chosen widths miss the tolerance or P leaves
the positive definite range. ``python3 -m model.rls vectors -o DIR`` writes the
vectors of the unit testbench.

Units
-----

``rls_gain`` takes 449 cycles from the cycle of ``gain_start`` to the
``gain_done`` pulse. It uses one 37-bit adder for 22 serial multiplications and
four divisions. The batch controller can hide most of this behind the state
fetch when it reads the header first.

``upd_lane`` accepts a sample a cycle when its ports are granted. The state
write of a column pair is requested 13 cycles after its odd column is accepted,
and the tile write 19 cycles after the tile's last column, counted from the
cycle that accepts the column, when every request is granted. ``bat_done`` is
high 21 cycles after the cycle that accepts the last sample. The lane reads
state words and tiles ahead into small buffers, and it stalls its pipeline, and
closes ``smp_ready``, when a write buffer is full or the old tile of a merge has
not arrived.
