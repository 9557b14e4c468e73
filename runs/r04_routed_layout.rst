Routed layout and first sign-off
================================

This is the first run of the whole flow from synthesis to GDS with ``make layout``, on the RTL
with the added pipeline stage in ``upd_lane``. It took 9 minutes 18 seconds on 8 cores. Synthesis
gave 54,241 cells and 8,907 registers, and the outline followed at 2,614.56 x 1,765.26 um.

Placement
---------

The placer had put a buffer between each A_DOUT pin and its capture register and pulled the
register towards its loads (r02: ``u_state_1.u_ram`` A_DOUT[63] through a ``sg13g2_buf_1`` driving
0.148 pF). The placement step now moves the capture registers and the buffers ahead of them to the
pins before legalization (1,549 cells). With that and the new pipeline stage the worst setup slack
with ideal clocks rose from +0.219 ns to +1.075 ns.

Scan
----

======  ======  =============  ==============
group   flops   chains         tester edges
======  ======  =============  ==============
0       2,206   0 to 3         4n
1       2,206   4 to 7         4n+1
2       2,205   8 to 11        4n+2
3       2,205   12 to 15       4n+3
======  ======  =============  ==============

Group 3 holds the 92 APB flops. The 16 chains have 551 or 552 flops, and each was traced from
``scan_in[i]`` to ``scan_out[i]`` on the routed layout. The description is in the hand-off
(``build/ocmp/handoff/chains.txt``).

Clock tree
----------

==========================================  ===================  ===================
figure (functional mode, clk)               slow corner          fast corner
==========================================  ===================  ===================
register latency                            2.28 to 2.82 ns      1.07 to 1.35 ns
mean register latency                       2.48 ns              1.16 ns
spread of register latency                  0.55 ns              0.28 ns
SRAM clock pins ahead of the mean           0.74 to 0.89 ns      0.32 to 0.40 ns
worst gating setup and hold (GATE, SCE)     +3.69 ns, +0.46 ns   over all scenes
==========================================  ===================  ===================

These come from ``flow/clock_report.tcl`` on the repaired placement, with estimated wires.
``report_clock_skew`` reads 2.28 ns for ``clk`` because it counts the root gates' clock pins as
sinks, which the tree builder reports too (CTS-0927).

Repair and routing
------------------

=====================  ================  ================  ==================
scene                  after the tree    after repair      on global routes
=====================  ================  ================  ==================
func slow, setup       -0.596            +0.056            +0.188
func fast, hold        -0.235            +0.100            +0.100
shift slow, hold       -0.392            +0.245            +0.307
shift fast, hold       -0.245            +0.100            +0.100
=====================  ================  ================  ==================

Hold repair added 1,557 cells, 19,505 um2 or 1.77% of the 1,103,266 um2 of cells, against the 8%
limit. The global route left 1,320 tracks over the adjusted capacity on 658 gcell edges, each of
them with free tracks left, mostly at the south-west channel mouth and along the east edge.

The first detailed route on this run ended each call with one marker in front of the pins of
``u_tile_w_odd`` and without its antenna cure, which left 423 nets over the antenna ratio:

::

   Short  net:u_tile_w_odd._0297_ net:u_tile_w_odd.bist_addr_q[5]  (2197.52, 149.84) Metal2
   [WARNING DRT-9910] 1 violations are left after 20 rounds; this call does not close the route.

A further call goes on from the wires, so the step now calls the router again while markers are
left. The third call closed the route with no marker and no antenna violation.

The router's check on the final database found 36 markers that the power grid had before any
routing: TopVia1 cut shorts at y = 1,734.81 um on the VDD straps of the central column, where the
core grid's via stack on the top rail and the strap grid's via overlapped out of step. The grid
step now removes via arrays that lie inside a larger one of the same net (1,137 of them), and the
router's check on the final database is clean.

Sign-off
--------

The first whole sign-off run on this layout gave setup -0.145 ns at the slow corner (51
endpoints, from ``axi_rvalid``), hold +0.077 ns, register skew 0.610 ns, a mean clock latency of
2.654 ns, no router marker, no antenna violation and two DRC markers (NW.b1). Run r05 has its
failing lines and the fixes that followed. The figures above rest on estimated parasitics.
