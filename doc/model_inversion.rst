Inversion lane model
====================

Each inversion lane turns a 12-bit linear drive code ``d`` into a 10-bit
source-driver code

.. math::

   code = \mathrm{clamp}(\lfloor V_{th} + g \sqrt{d} + 1/2 \rfloor, 0, 1023)

where ``V_th`` is in quarter codes (12 bits, two fraction bits) and ``g`` has
eight fraction bits (12 bits), both taken from the decoded tile. The
reference model is ``model/inversion.py``. It is bit-exact with ``inv_lane``
and uses Python integers only. The tile codec that feeds it is
``model/tile.py``.

Datapath
--------

The square root comes from a fixed table of straight-line segments. Because
``sqrt`` is steep near zero, the drive is first normalized by an even shift,
so that the segments only have to cover one octave pair.

#. Normalize. ``m = d << 2s`` with ``s`` in 0 to 5 chosen so that
   ``1024 <= m < 4096``. Then ``sqrt(d) = sqrt(m) / 2^s``. Drive 0 gives
   ``m = 0``, which selects no segment and returns zero.
#. Look up. The top six bits of ``m`` select one of 48 segments
   (``m[11:6]`` from 16 to 63). Each holds ``c0`` (17 bits) and ``c1`` (10
   bits).
#. Square root. ``r = (c0 + (c1 * m[5:0] >> 4)) >> 2`` is ``sqrt(m)`` with
   nine fraction bits (15 bits in all). ``c0`` carries a rounding offset, so
   the final shift rounds to nearest.
#. Product. ``g * r`` (12 x 15 bits) is split into three 12 x 5 products and
   summed in the next stage.
#. Denormalize and add. The product is shifted right by ``7 + s`` to ten
   fraction bits, truncated, and added to ``V_th`` plus half a code.
#. Round by truncation and clamp to 10 bits.

In hardware only the product bits from a quarter code up are kept before the
``V_th`` add, since the discarded bits cannot carry into the code.

The table is fitted by ``model/wordlength.py``. The slope ``c1`` is the
rounded chord slope of the segment, and ``c0`` is chosen by exhaustive search
over the segment's 64 points to minimize the largest error of ``r`` after
every truncation. Over all 4,096 drive codes the largest error of
``sqrt(d)`` is 0.0025 (relative 7.6e-5).

Word lengths
------------

We set the widths with the word-length method of "AutoPC: An Open-Source
Framework for Efficient Probabilistic Reasoning on FPGA Hardware", section III
(resolution analysis, step 2). An analytic bound proposes the widths, and the
largest error measured on panel data checks them.

The target is on ``y``, the value before the final rounding. We require
``|y - x| <= 1/16`` LSB, where ``x`` is the exact real value. The code is
then within 0.5 LSB of ``x`` wherever ``x`` lies more than 1/16 LSB from a
half code, and within 0.5625 LSB everywhere in range. Closer to a half code
the 0.5 LSB cannot be guaranteed by any finite width, so we do not count it
as reachable.

The bound for a set of widths is

.. math::

   E = g_{max} \left( e_{seg} + 2^{-(C+2)} (2^{12-N} - 1)
       + 2^{-(F+G)} + 2^{-(F+1)} \right) + 2^{-T}

with ``g_max = 4095/256``. The terms are the minimax error of a straight line
on the worst segment (``(sqrt(b) - sqrt(a))^2 / (8 (sqrt(a) + sqrt(b)))`` for
a segment from ``a`` to ``b``), the rounding of the slope, the truncation of
the slope term and of ``c0``, the rounding of ``r``, and the truncation of
the product. The widths are:

==================  ====  =============================================
width               bits  meaning
==================  ====  =============================================
segment index N     6     top bits of ``m`` that select a segment
root fraction F     9     fraction bits of ``r``
slope fraction C    15    fraction bits of ``c1``
guard G             2     fraction bits of ``c0`` below those of ``r``
product fraction T  10    fraction bits of the product before the add
==================  ====  =============================================

These are the cheapest widths on a rough cell estimate whose bound meets the
target. We then run every candidate bit-exactly over every decoded panel
subpixel and every drive code (4,930 distinct parameter pairs, 20.1 million
samples). Each row changes one width by one bit from the chosen set:

============  ====  ======  ========  ========  ========  =========
width         bits  bound   measured  relative  max       codes not
                    (LSB)   (LSB)     error     abs(c-x)  nearest
============  ====  ======  ========  ========  ========  =========
N             5     0.1542  0.1084    1.78e-4   0.6008    367,498
N             6     0.0619  0.0345    5.60e-5   0.5323    137,808
N             7     0.0358  0.0218    3.55e-5   0.5192    110,854
F             8     0.0854  0.0537    8.79e-5   0.5478    229,648
F             10    0.0502  0.0314    5.06e-5   0.5283    106,126
C             14    0.0696  0.0345    5.60e-5   0.5323    147,492
C             16    0.0581  0.0345    5.60e-5   0.5317    133,702
G             1     0.0698  0.0380    6.21e-5   0.5358    143,962
G             3     0.0580  0.0352    5.72e-5   0.5323    136,494
T             9     0.0629  0.0345    5.60e-5   0.5323    137,808
T             11    0.0615  0.0345    5.60e-5   0.5323    137,808
============  ====  ======  ========  ========  ========  =========

The second row is the chosen set. The figures were made by
``python3 -m model.wordlength`` (about 30 s), which also fails when
``model/inversion.py`` does not hold the chosen widths and table, and when a
sample of its codes differs from the vectorized run. ``--emit`` prints the
table for the model and the RTL.

The measured error stays at about 55% of the bound, because the panel gains
stay below ``g_max`` and the worst terms rarely add up. Several narrower
widths (``F = 8``, ``C = 14``, ``G = 1``) also measure below 1/16 LSB on this
data. We keep the widths that meet the bound, because the generated panel
does not cover every parameter pair that a real panel can produce. The
codes that differ from the nearest integer (0.7% of samples) all have their
exact value within 0.035 LSB of a half code.

Panel data
----------

The measurements use ``tests/cases/panel_seed1.txt``. It is generated data,
not measured. ``python3 -m model.panel --seed 1 --lines 4 -o
tests/cases/panel_seed1.txt`` writes it with integer arithmetic only, so it is
the same on every machine. For each color it holds four lines of 480
subpixels with:

- a nominal Vth and gain per color, chosen so that full drive lands near code
  1000,
- a tilt across the slice and a smoothed random walk along the line,
- white spread of a few quarter codes and gain steps,
- about one subpixel in 400 shifted in Vth or aged in gain, far enough to
  clamp a tile delta.

Gains reach 15.3, close to ``g_max``. The data passes through the tile codec
before it reaches the lane model, as it does in hardware.

Lane pipeline
-------------

``inv_lane`` has a fixed latency of nine cycles from its inputs to its
registered outputs. Its first and last stages are plain registers that carry
the data across the band, so that with the input register of ``pix_in`` and
the code register at the top a pixel accepted at one edge leaves as a code
eleven cycles later.

=====  ==============================================  ================
stage  work                                            worst slack (ns)
=====  ==============================================  ================
1      capture drive, Vth and gain                     n/a
2      normalize, add half a code to Vth               4.7
3      segment table                                   4.4
4      slope term ``c1 * m[5:0]``                      2.2
5      ``r = c0 + slope``                              3.0
6      three 12 x 5 partial products                   1.7
7      sum of the partial products                     3.0
8      denormalize, add Vth, round and clamp           2.3
9      output register                                 6.4
=====  ==============================================  ================

Slack is from a sanity synthesis of the lane alone at the slow corner (1.08
V, 125 C) with scan flops, a 7.273 ns clock, 0.22 ns uncertainty and the
library's smallest wire-load model. These are estimates without placement.

Verification
------------

``make -C tests/unit/pix`` generates vectors into ``build/`` and runs the
unit testbench. It compares ``inv_lane`` with every vector written by
``python3 -m model.inversion`` (corner drives and parameters, a full drive
sweep at the largest gain, and 20,000 random panel samples), and runs
``pix_in``, four ``tile_dec`` and four ``inv_lane`` behind a model of the
pixel clock gate over three lines against codes from the model.
