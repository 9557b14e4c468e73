Layout of the current RTL and its whole sign-off run
====================================================

This run rebuilds the layout with ``make layout`` on the RTL of commit 1f49c51 (the throughput
fixes), which is the RTL that sign-off reads, and runs ``signoff run signoff/ocmp.toml`` on it in
full. Synthesis gave 60,408 cells. The die is 2,695.68 x 1,818.18 um, the routed utilization 51.24%, and the feed points of
``[power]`` were moved to it (``make check-feeds`` had failed on the old ones and printed the new
ones).

Layout
------

=====================================  =========================================
figure                                 value
=====================================  =========================================
scan groups                            2,533, 2,533, 2,532, 2,532 flops
chains                                 16, of 633 or 634 flops
register latency, slow                 2.330 to 2.574 ns, mean 2.430, spread 0.244
register latency, fast                 1.089 to 1.227 ns, spread 0.138
setup after the tree, func slow        +0.472 ns
hold after the tree, fast              +0.100 ns
hold cells after the tree              4,467 um2 of 1,219,329 um2 (0.37%)
setup on the global routes, func slow  +0.271 ns
detailed route                         0 violations
=====================================  =========================================

Sign-off
--------

The run passed lock, design, size, structure, placement, grid, antenna, crossings, equiv,
macros, routing, parasitics, corners, power, ir, drc and lvs. The drop at the sustained run's
power is 0.45% on VDD and 0.47% on VSS, against 1.6%. The misses:

::

   OPEN  slack   setup/func/slow_1p08V_125C: -0.1136 ns, u_batch_ctl.lcolor[0] to
                 u_tile_g_even.u_ram/A_ADDR[4]; 2 of 21258 endpoints miss
   OPEN  electrical  slew 2.596 ns (at most 2.507) on u_tile_r_even.dout[9] SCE and 6 more pins;
                 capacitance 350.6 fF (at most 300) on u_tile_r_odd.dout[54] Q and 2 more
   OPEN  rtl     18 of 10222 registers' next states differ from the RTL:
                 g_lane[0].u_upd_lane.side_skip[0] ...
   OPEN  gatesim hazards fails on the synthesized and the final netlist from every start:
                 batch 7 did not reach column 100 within 12000 cycles

The setup miss is again a path into an SRAM pin, which loses the macro's early clock; the address
now comes from the batch controller's color register through the slot manager's arbitration.
The slew and load misses are on the SRAM capture registers, whose scan enable and output nets run
the length of the macro row. The ``rtl`` and ``gatesim`` misses were not diagnosed in this
session; both point at the update lane's skip pipeline, which the hazards run's held write-back
exercises, and the RTL simulation of the same run passes. The bench and coverage items of this
run read a testbench that was being edited at the time and are not counted; the bench passes all
twelve runs in CI on the committed files.

Not checked
-----------

Mutants, coverage and the goals were judged in separate runs (``signoff/pending``). The project's
own checks of idle power, shift IR, chain flush and the four-state reset were not run on this
layout.
