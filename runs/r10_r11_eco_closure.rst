ECO stage on the routed database, runs r10 and r11
==================================================

Run r10 is a clean build of commit 1417b3f in an empty build folder, and run r11 repeats its ECO
stage and what follows with commit b758bc9. Both were signed off with a whole
``signoff run signoff/ocmp.toml --record``; r11's run is the one recorded in
``runs/signoff.csv``.

ECO stage
---------

r09 missed setup on four paths into the state SRAM data pins by up to 0.144 ns. The worst spent
3.2 ns in three size-1 inverters and an o21ai that drive 190, 87 and 32 fF after detailed
routing, which the repair on the global routes had judged short. The flow now has a stage 5_3
between detailed routing and the finish:

- it extracts the routed layout with the kit's rules and scales the capacitance by 1.12 and 0.88
  for the slow and fast corners, as sign-off does,
- it gives a buffer of its own to any register whose clock leaf driver lies across a macro (r09's
  clocks check found 402 ps of clock slew at the typical corner on ``u_state_1.dout[55]``, whose
  leaf served ``u_tile_r_odd``'s capture registers on the other side of two macros),
- it repairs slew and load (from r11 on), then setup and hold, on those parasitics,
- it routes again only the nets of new, resized or moved cells, repeats the antenna cure and
  refills.

On r09's routed database the stage's own timing went from -0.127 to +0.123 ns of setup, within
17 ps of sign-off's -0.144 before it. Port buffers are now also kept from repair, which had taken
out the buffer of ``pix_data[33]`` in r09.

=================================================  ===============  ===============  ===============
figure                                             r09              r10              r11
=================================================  ===============  ===============  ===============
ECO: cells new, resized or moved / nets routed     none             910 / 1,499      1,161 / 1,960
ECO: setup / hold on its own extraction, worst     none             +0.164 / +0.089  +0.164 / +0.089
sign-off setup, worst                              -0.144 ns        +0.191 ns        +0.208 ns
sign-off hold, worst                               +0.076 ns        +0.105 ns        +0.105 ns
sign-off electrical                                1 port buffer    2 loads over     37 of 37
sign-off clocks                                    1 pin over       32 of 32         32 of 32
rtl (update-lane registers listed as retimed)      101 unmatched    7 of 7           7 of 7
sign-off verdict                                   FAIL             FAIL             PASS
utilization, own script                            53.23%           53.43%           53.45%
=================================================  ===============  ===============  ===============

r10 failed only ``electrical``::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_tile_g_odd.dout[52]$_DFF_PP0_/Q
        340.7 fF (at most 300), u_tile_r_odd.dout[40]$_DFF_PP0_/Q 323.3 fF (at most 300)

Two capture register outputs again came out longer after detailed routing than on their global
routes. r11's ECO stage repairs slew and load on the extracted wires with the flow's 25% margin
(12 slew misses found, 45 buffers, 202 cells resized) before it repairs timing.

The ``rtl`` check passes on r10 once the 101 update-lane registers that it could not pair in the
final netlist are listed under ``[[retimed]]``. On the synthesized netlist the same check leaves no
register unmatched, and the ``equiv`` check proves the final netlist equal to the synthesized one.

Release 1.0.1 drops that entry: on r11's layout the check pairs every register without it, and
the claim about the synthesized netlist above was not run again as stated (``r12_release_1_0_1.rst``).

The ECO's hold repair aims at 0.05 ns and added 812 hold buffers in r11. The hold-buffer figure of
the own script stays at 1.73% of the cell area.

r11's whole sign-off run passed every check (``runs/signoff_excerpt.txt``)::

   PASS  electrical   37 of 37 items passed
   PASS  slack        78 of 78 items passed
   PASS  clocks       32 of 32 items passed
   SIGNOFF PASS ocmp: 30 passed; not applicable: frozen, levels, faults, record

Setup is +0.208 ns at the slow corner (typical +1.399, fast +1.963) and hold +0.105 ns at the
fast corner, in every mode. The clock insertion delay is 2.67 ns and the register skew 0.321 ns;
the sustained run draws 90.1 mW with 0.479% of drop.
