Setup repair after legalization
===============================

The second synthesis of the full RTL, after a change to ``clk_rst``, came out at 53,892 cells
(``g_lane[0].u_upd_lane`` 21,093). Synthesis already estimated the clock missed by 1.07 ns with ideal
clocks, on the square-root steps of the update lane. With the flow of r01 (repair of slew and load,
then legalization) the placed design missed by 1.26 ns in func, mbist and capture:

::

   Startpoint: g_lane[0].u_upd_lane.current_0[0][11]
   Endpoint: g_lane[0].u_upd_lane.g_root[0].g_step[3].rem_q[4]
     3    0.156    0.980    0.788    3.116 ^ g_lane[0].u_upd_lane._20132_/Y (sg13g2_inv_1)
     2    0.153    1.985    1.546    4.898 ^ g_lane[0].u_upd_lane._20135_/Y (sg13g2_a22oi_1)
     1    0.150    2.147    2.388    7.286 ^ g_lane[0].u_upd_lane._20265_/Y (sg13g2_xnor2_1)
   slack -1.260

Three single-drive cells of the chain each drive about 0.15 pF, roughly 900 um of wire, with slews
up to 2.1 ns. The slews stay under the library's limit, so the slew and load repair left them, and
legalization (up to 147 um of displacement) stretched the nets further. One of the cells stood in
the north-west channel.

Fix
---

The flow now repairs setup on the legal placement and legalizes again (``repair_timing -setup``
between two ``detailed_placement`` runs, with the functional constraints). The second legalization
moved nothing.

=========  ====================  ==========================
mode       before fix            after repair and legalizing
=========  ====================  ==========================
func       -1.260 (TNS -2.437)   +0.219
mbist      -1.260                +0.219
capture    -1.260                +0.219
shift      +2.091                +2.020
=========  ====================  ==========================

Placed cell area is 1,025,192 um2 and utilization by the floorplan check 49.8%. The worst path is
now the SRAM read into its capture register:

::

   u_state_1.u_ram (A_DOUT) -> u_state_1.dout[63]                      +0.219
   g_lane[0].u_upd_lane.intercept_r[7] -> g_lane[0].u_upd_lane.vth_low[24]   +0.319

The read path will lose the early SRAM clock offset (about 0.8 ns at the slow corner) once the
tree is built, so the capture registers must sit at the macro pins, and the offset may have to be
smaller than planned. The square-root chain in ``upd_lane`` still needs a stage of pipelining in the
RTL: it met here only by repair, with no margin for the tree.

Not checked
-----------

As in r01: no hold, routing or DRC figures, unstitched chains, and shift-group clocks 1 to 3 with no
registers yet.
