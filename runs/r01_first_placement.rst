First placement of the full RTL
===============================

This run takes the complete RTL with one update lane through synthesis, floorplan, scan swap, grid,
timing-driven global placement, repair and legalization, and times the four modes at the slow corner
with ideal clocks, 5% derates and 0.22 ns setup uncertainty.

Synthesis gave 53,692 cells (8,557 flops) and 840,800 um2 of standard cells. That is well above the
planned 32,000 cells, mostly because ``g_lane[0].u_upd_lane`` alone holds 20,947 cells against an
estimate of 11,000. The outline follows from the measured area: a core of 2,538.24 x 1,693.44 um, a
band of 739 um and a column of 969 um. Each channel mouth carries 325 nets, which need 112.4 um of
channel at 70% of the Metal3 and Metal5 tracks left beside the straps.

Global placement
----------------

One path missed the clock after global placement, in func and capture only:

::

   Startpoint: u_prefetch.cp_color[0]$_DFFE_PP0P_
   Endpoint: u_tile_r_odd.u_ram (rising edge-triggered flip-flop clocked by clk)
   slack -0.573

The net fans out across the south channel to the macro's functional port, whose checks the mbist
mode leaves out, which is why mbist met. ``repair_design`` buffered it and the path met after
legalization. Nothing was changed for it.

Detailed placement
------------------

After repair and legalization every mode meets with ideal clocks. The worst paths:

::

   g_lane[0].u_upd_lane.g_root[1].g_step[16].root_q[0] -> g_lane[0].u_upd_lane.error_e[1][9]   +0.140
   g_color[1].u_inv_lane.s5_root[7] -> g_color[1].u_inv_lane.s6_part1[16]                      +0.571
   axi_rvalid -> u_axi_mst.rd_out[5]                                                            +0.591

The first one runs through 29 cells of the square-root step in ``upd_lane`` and arrives at
6.42 ns. It has too little margin for the clock tree, and should lose a stage of logic in the RTL
(``upd_lane``) before the tree is built.

=========  ================  ===================
mode       global placement  detailed placement
=========  ================  ===================
func       -0.573            +0.140
mbist      +0.220            +0.140
capture    -0.573            +0.140
shift      +2.081            +2.071
=========  ================  ===================

TNS is 0 in every mode after legalization. Placed cell area is 1,032,259 um2 with the scan swap,
and utilization by the floorplan check is 50.0% against the routed target of 53%.

Not checked
-----------

Hold is not timed with ideal clocks, and there is no global route yet, so the table has no routing
overflow or DRC figure. The shift mode warns that the group 1 to 3 clocks reach no register, because
every flop still hangs on copy 0 of its root gate until the layout moves flops to their group's
copy. Scan chains are not stitched.
