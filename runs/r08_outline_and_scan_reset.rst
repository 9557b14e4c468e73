Outline at 53%, test-mode gate enables and the APB reset in test modes
======================================================================

Run r08 is the first layout on the fixed outline, with the gate enables masked by
``test_mode``. It was built with ``make layout`` on commit 9f43fc8 and signed off
with a whole ``signoff run signoff/ocmp.toml`` (43 minutes on 8 threads).

Outline
-------

The core was sized at 53% from the synthesized area plus 20% for the tree, repair and
hold buffers, which gave 51.24% on r07. That run routed 1,255,320 um2 of cells from
964,354 um2 synthesized and 10,215 flops, so the allowance over the scan-swapped area
is 12.8%. With it the core is 2,592.48 x 1,727.46 um and the die 2,652.96 x 1,787.94
um (4.743 mm2, limit 4.76 mm2). The outline is now a setting, the channels, mouths,
band and column follow from it, and the feed points moved with the die
(``make check-feeds``).

Scan flush from reset
---------------------

The own scan flush on r07's netlist (RTL before the fix) fails::

   FIGURE scan_shift_edge_flops_max 10130
   FAIL scan_shift: 2532 to 10130 scan flops on a shift edge, 2533 on a capture edge,
        limit a quarter (2532.50) within one flop

The enable registers in ``clk_rst`` leave reset at 1 and load ``!test_mode`` only at
the first edge, so that edge passes every root gate. Each gate's functional enable is
now ANDed with ``!test_mode``.

With the mask, the early check asked for an input delay on ``apb_presetn`` in capture
and shift, because the reset mux passes the port straight to the APB registers there.
The first attempt kept the one-period ``set_max_delay`` beside the new input delay,
which cut the path short (shift setup -14.4 ns after the tree). In test modes the port
now has only the APB input budget against the clock of those registers (``clk`` in
capture, ``shift_g3`` in shift), with recovery and removal checked, and the early check
passes 33 of 33 items. ``rst_n`` and ``tap_trst_n`` keep their bound by
``set_max_delay`` in every mode, which the check accepts with a note.

Results
-------

=================================  ===================  ===================
figure                             r07                  r08
=================================  ===================  ===================
die                                2,695.68 x 1,818.18  2,652.96 x 1,787.94
utilization, routed                51.24%               53.22%
setup after the tree, func slow    +0.472 ns            +0.631 ns
setup, sign-off, worst             -0.114 ns            +0.110 ns (func slow)
hold, sign-off, worst              +0.047 ns            +0.054 ns (mbist fast)
typical corner, setup / hold       not judged           +1.592 / +0.062 ns
clock latency, skew                2.50 / 0.350 ns      2.52 / 0.511 ns
power, IR drop                     89.2 mW, 0.47%       89.3 mW, 0.55%
gatesim                            2 runs failed        25 of 25
=================================  ===================  ===================

The shorter wires of the smaller die were worth more than the denser placement cost:
every mode meets setup and hold at the slow, typical and fast corners. The run passed
everything but these::

   OPEN  electrical  slew/func/slow_1p08V_125C: 32 pins over; worst
         u_tile_b_even.dout[19]$_DFF_PP0_/SCE 2.876 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 3 pins over; worst u_tile_r_odd.dout[27]$_DFF_PP0_/Q
         338.2 fF (at most 300)
   OPEN  rtl  registers: 119 of 9523 registers' next states differ from the RTL:
         g_lane[0].u_upd_lane.side_skip[0] ...
   FAIL  slack, gatesim  nothing fails under the pending rows (both pass)

The ``rtl`` miss is 18 registers that differ (``side_skip`` and ``side_valid`` with
their last stages) and 101 that are unmatched. The check's reading of the RTL stores a
one-bit unpacked array with element 0 at the top bit, so it pairs stage k of the
netlist with stage 7 - k. The next run packs those stages. The electrical misses are
the scan enable along the macro rows and the capture outputs, taken up in run r09.

Not run on this layout: the project's own checks, which wait for the layout with the
scan enable tree.
