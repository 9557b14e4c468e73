Macro clock fanout and routed margins
=====================================

This run answers the three failures of the second whole sign-off (r05) that the layout decides,
on the RTL of that hour (61,845 cells and 10,487 registers after synthesis, a die of
2,713.92 x 1,829.52 um). Sign-off ran only the checks that the changes touch
(``--only slack,electrical,clocks,crossings,equiv,routing,antenna,drc``).

Changes
-------

- The twelve macro clock chains share one ``sg13g2_buf_2`` at the memory gate, which drives one
  ``sg13g2_buf_16`` for each corner of the die, and each of these starts the chains of its
  three macros. The gate drives two loads and no cell of the chains more than four.
- On the global routes slew and load are repaired with 25% of each limit in hand, before and
  after setup repair, and setup is repaired to +0.3 ns.

Results
-------

=========================================  ==================  ==================
figure                                     r05                 this run
=========================================  ==================  ==================
register latency, slow (estimated)         2.39 to 2.72 ns     2.33 to 2.57 ns
spread of register latency, slow           0.33 ns             0.24 ns
SRAM clock ahead of registers, slow        0.62 to 0.77 ns     0.66 to 0.81 ns
SRAM clock ahead of registers, fast        0.28 to 0.35 ns     0.28 to 0.35 ns
worst gating setup and hold slack          +3.15 ns, +0.77 ns  +3.28 ns, +0.72 ns
func slow setup on global routes           +0.403 ns           +0.651 ns
global route, tracks over adjusted         539 on 489 edges    246 on 225 edges
hold cells, share of cell area             1.06%               0.41% after the tree
sign-off setup, func slow                  -0.390 ns (5)       -0.094 ns (1)
sign-off electrical failures               fanout, load        one port
=========================================  ==================  ==================

::

   FAIL  electrical   36 of 37 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]
   FAIL  slack        76 of 78 items passed
           fail setup/func/slow_1p08V_125C: -0.094098 ns, u_prefetch.hw_step[0]$_DFFE_PP0P_/Q to u_state_1.u_ram/A_DIN[5]; 1 of 21802 endpoints miss

Crossings, equivalence and antennas passed. The repair on the global routes had taken out the
buffer of ``scan_in[8]``, which drives one SCD pin and looked of no use to it, so the scan
chain step now keeps its port buffers (dont_touch). The last setup miss is again a path into a
macro's data pin, which loses the macro's early clock; the setup margin on the global routes is
now +0.4 ns.

Not checked
-----------

Routing passed in this partial run; its clocks and DRC results were not in when this record was
written. The flow with both last changes ran once more on a newer RTL (60,408 cells) in a scratch
build: +0.496 ns of setup on the global routes, 2,803 tracks over the adjusted capacity on 1,419
gcell edges (none short of real tracks), a clean detailed route in one call with no antenna
violation, and every scan port buffered. That layout was not signed off. The bench, power, IR
and RTL checks did not run on this layout (``signoff/pending``).
