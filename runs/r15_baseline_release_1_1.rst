Release 1.1 by class, run r15
=============================

Release 1.2 must draw less power and take less cell area than release 1.1, so run r15 takes
release 1.1's signed-off layout apart by class. It changes no layout. It reads the ECO layout of
run r14 (``ocmp/eco/code_ceiling/layout/ocmp_final.def`` in release 1.1's build,
``/var/cache/rel-build``), the parasitics and report of its recorded sign-off run
(``signoff/ocmp_code_ceiling_r14_full``) and the sustained run's activity on the final netlist
(``ocmp/eco/code_ceiling/checks/workload.saif``, 42,195.78 ns, the run that the own check
``idle_power`` made). The congestion figures are release 1.0's global route, on which release 1.1
is an ECO. Each figure below comes from one of these commands, on one core::

   make power-by-class FINAL_DEF=$REL/ocmp/eco/code_ceiling/layout/ocmp_final.def \
     SIGNOFF_OUT=$REL/signoff/ocmp_code_ceiling_r14_full \
     LOAD_ACTIVITY=$REL/ocmp/eco/code_ceiling/checks/workload.saif          # 2 minutes
   make area-by-class FINAL_DEF=$REL/ocmp/eco/code_ceiling/layout/ocmp_final.def   # 30 s
   make congestion-picture FINAL_DEF=$REL/ocmp/layout/ocmp_final.def \
     CONGESTION_REPORT=$REL/ocmp/reports/5_1_global_route/congestion.rpt

with ``REL=/var/cache/rel-build``. The targets run ``scripts/power_by_class.tcl``,
``scripts/area_by_class.tcl`` and ``scripts/congestion_picture.py``, and the first two share the
classes of ``scripts/cell_classes.tcl``, so they can be run on release 1.2's layout unchanged.

Classes
-------

Every cell but fill falls in exactly one class, tried in the order of the table. The names are the
ones that the flow's stages give their cells, read from ``flow/*.tcl`` at commit 62d3e46 and from
the stage logs of release 1.0's build.

=========================================  ==========================================================
class                                      how a cell is found
=========================================  ==========================================================
SRAMs, antenna diodes, tie cells           by master
clock root gates                           ``u_clk_rst.*u_gate``
registers                                  a flip-flop master
clock buffers, delay cells on clock nets   the output net is a clock net (``USE CLOCK``), delay cells
                                           by their ``dlygate`` master
scan enable buffers                        ``scan_enable_*``, ``eco_scan_enable_*``, ``scan_en_buffer``
hold buffers                               ``hold<N>``, ``eco_ceiling_hold_*``
reset buffers                              a buffer or inverter whose loads are all reset pins or
                                           further such cells, whatever step added it
port buffers                               ``input<N>``, ``output<N>``, ``test_mode_buffer``,
                                           ``scan_in_buffer_*``, ``scan_out_buffer_*``
repair for slew and load, capacitance,     ``load_slew<N>``, ``max_cap<N>``, ``fanout<N>``
fanout
repair in placement                        ``rebuffer<N>`` numbered below the first port buffer
setup buffers                              ``rebuffer<N>`` numbered above it
setup logic rebuilt                        ``remap<N>``
code ceiling patch logic                   ``eco_ceiling_<N>``
synthesized logic                          synthesis names (``_<N>_``), by the unit in the name
=========================================  ==========================================================

Repair numbers its cells from one counter across the stages. The timing-driven global placement
runs a design repair of its own, which added 8.5% to the cell area (``3_1_global.log``), and
keeps its buffers as ``rebuffer1`` to ``rebuffer15930``.
``buffer_ports`` then starts at ``input15931`` in stage 3_2, and the setup repair of that stage
continues at ``rebuffer18127``. The later stages' setup repair also names its buffers
``rebuffer``, so the first port buffer divides the two uses of the name. No cell was left in
"other".

Power of the sustained run
--------------------------

At the typical corner (``typ_1p20V_25C``) with sign-off's parasitics and the functional
constraints, every pin annotated from the SAIF:

========================================  ======  ========  =========  =======  ========  ======
class                                     cells   internal  switching  leakage  total mW  share
========================================  ======  ========  =========  =======  ========  ======
clock root gates                              20     0.068      0.012    0.000     0.080   0.09%
clock buffers                              1,821    10.709      7.624    0.001    18.334  20.18%
delay cells on clock nets                     27     0.120      0.048    0.000     0.168   0.19%
register and SRAM clock pins                         0.000      5.007    0.000     5.007   5.51%
registers                                 10,308    48.912      2.299    0.007    51.218  56.36%
SRAMs                                         12     5.554      0.000    0.002     5.557   6.12%
synthesized logic                         44,774     1.937      4.085    0.005     6.027   6.63%
code ceiling patch logic                     437     0.017      0.048    0.000     0.065   0.07%
repair in placement (slew, load, fanout)   6,957     0.256      2.405    0.001     2.662   2.93%
repair for slew and load                     493     0.025      0.126    0.000     0.151   0.17%
repair for capacitance                        66     0.009      0.152    0.000     0.161   0.18%
repair for fanout                            984     0.041      0.212    0.000     0.254   0.28%
setup buffers                              2,648     0.093      0.517    0.000     0.610   0.67%
setup logic rebuilt                          720     0.023      0.088    0.000     0.110   0.12%
hold buffers                               2,197     0.167      0.084    0.000     0.251   0.28%
scan enable buffers                        1,481     0.000      0.000    0.001     0.001   0.00%
reset buffers                              2,013     0.001      0.003    0.000     0.004   0.00%
port buffers                                 587     0.044      0.166    0.000     0.210   0.23%
tie cells and antenna diodes               4,198     0.000      0.000    0.000     0.000   0.00%
total                                               67.976     22.875    0.019    90.870
========================================  ======  ========  =========  =======  ========  ======

The timer gives a net's switching power to its driver, so the clock cells carry the clock pins
that they drive. We move each clock net's switching power to the pin row in the ratio of the
register ``CLK`` and SRAM ``A_CLK`` and ``A_BIST_CLK`` pin capacitance to the net's whole
capacitance, and the wire and other pins stay with the driver. All of the 5.007 mW comes from the
clock buffers, whose own switching power is 12.631 mW before the split. A register's internal
power stays with the registers, including what its clock pin draws inside the cell. With every
register pin but ``CLK`` held still, the registers still draw 40.248 mW of their 48.912 mW
internal power, which is the part that the clock alone causes.

The clock network (the first four rows) draws 23.589 mW, as in sign-off. The classes add up to
90.870 mW, 0.439 mW under sign-off's 91.309 mW, and 8 uW above ``report_power`` in the same
session. We joined the target's ``instance_power.tsv`` with sign-off's ``power/instances.tsv`` on
the instance name. Every class agrees within 0.02 mW but the registers, whose internal power is
49.361 mW there against 48.912 mW here. Sign-off annotates activity from a simulation of its own
(``activity/activity.tcl`` of its run). Its toggle rates on the register pins match the SAIF's
(``CLK`` exactly, ``D``, ``Q`` and ``SCD`` 0.4% lower), but the share of time that each pin is
high differs by 0.044 on average. The own check's gate-level run starts every register at a
random value, so the two runs most likely hold different data in registers that are never
reset. The flops' internal power depends on their state, and we take that to be the difference.

Enable registers
----------------

Synthesis names a register with an enable ``$_DFFE_``. Release 1.0's synthesized netlist holds
7,420 of them among 10,227 registers. The ECO's synthesis has 7,500 of 10,308, and so has the
final netlist. A register's clock edges in the run are half its ``CLK`` toggles in the SAIF, and
each change of ``Q`` takes one edge. An edge without a change is one that clock gating could save.

====================================  ==========  ==========  ==================  ===============
registers                             count       power mW    with data held mW   edges without
                                                                                   a change of Q
====================================  ==========  ==========  ==================  ===============
enable registers                      7,500       33.631      27.886              95.8%
other registers                       2,808       17.586      12.362              84.0%
====================================  ==========  ==========  ==================  ===============

The enable registers draw 65.7% of the registers' 51.218 mW, and they saw 34,024,756 clock edges
for 1,432,923 changes of ``Q``. On average one of them saw 4,537 edges in a run of 5,802 ``clk``
cycles, because the root gates already stop some clocks and a few of these registers run on the
slower APB and TAP clocks. By unit, the largest are:

===========================  ======  ========  ================  =============
unit                         enable  power mW  with data held    edges without
                                               mW                a change
===========================  ======  ========  ================  =============
``g_lane[0].u_upd_lane``      2,520     8.271             6.374          92.1%
``u_writeback``               1,105     5.447             5.107          99.6%
``u_prefetch``                  842     4.811             3.897          95.1%
``g_color[*].u_tile_dec``       940     4.619             4.177          95.9%
(four)
``u_axi_mst``                   576     3.469             2.664          94.7%
``u_batch_ctl``                 436     2.442             2.072          99.6%
``u_rls_gain``                  448     1.364             1.132          97.6%
``u_slot_mgr``                  202     1.112             0.934          99.9%
``u_apb_regs``                  211     1.062             0.859         100.0%
===========================  ======  ========  ================  =============

The four inversion lanes have no enable registers. Their 1,415 pipeline registers draw
10.243 mW, and 72% to 74% of their edges change nothing. The whole table by unit is in the
target's log.

Cell area
---------

The standard cells of the ECO layout add up to 1,288,420 um2, sign-off's ``cell_area_um2``.
Fill is left out, 174,928 fill cells of 1,947,310 um2. The layout has no decap cells.

=========================================  ======  ==========  ======
class                                      cells   area um2    share
=========================================  ======  ==========  ======
registers                                  10,308     654,000  50.76%
synthesized logic                          44,774     416,817  32.35%
code ceiling patch logic                      437       3,794   0.29%
clock root gates                               20         617   0.05%
clock buffers                               1,821      33,274   2.58%
delay cells on clock nets                      27         441   0.03%
repair in placement (slew, load, fanout)    6,957      51,217   3.98%
repair for slew and load                      493       5,418   0.42%
repair for capacitance                         66         570   0.04%
repair for fanout                             984       7,301   0.57%
setup buffers                               2,648      19,196   1.49%
setup logic rebuilt                           720       6,904   0.54%
hold buffers                                2,197      22,148   1.72%
scan enable buffers                         1,481      22,357   1.74%
reset buffers                               2,013      15,542   1.21%
port buffers                                  587       4,500   0.35%
tie cells                                     812       5,893   0.46%
antenna diodes                              3,386      18,431   1.43%
standard cells                             79,731   1,288,420
=========================================  ======  ==========  ======

The clock buffers are the tree's 1,714 ``clkbuf`` cells, 57 SRAM clock chain buffers, the 27
``buf_8`` of the register delay chains, 21 ECO clock buffers, the APB clock mux and the TAP
clock inverter. The reset buffers were all added by repair, none by design: 1,605 in placement,
204 for slew and load, 189 for fanout, 9 for setup and 6 for capacitance. The antenna diodes are
3,348 SRAM diodes of the global route stage and 38 from antenna repair. Of the tie cells, 780
hold the SRAMs' tied pins.

Synthesized logic and registers by unit, with the repeated units summed:

===========================  ======  ==============  =========  ==============  ===========
unit                         logic   logic um2       registers  registers um2   total um2
===========================  ======  ==============  =========  ==============  ===========
``g_lane[0].u_upd_lane``     17,394         164,517      2,537         161,257      325,774
``g_color[*].u_inv_lane``     5,738          54,149      1,415          89,884      144,033
(four)
``u_writeback``               3,068          26,461      1,129          71,714       98,175
``g_color[*].u_tile_dec``     3,691          32,964        984          62,494       95,457
(four)
``u_prefetch``                2,734          25,164        914          58,064       83,228
``u_tile_*`` (eight)          2,144          21,789        640          40,819       62,610
``u_axi_mst``                 2,221          21,259        594          37,787       59,046
``u_rls_gain``                2,238          20,700        449          28,513       49,214
``u_batch_ctl``               1,468          13,309        461          29,297       42,606
``u_state_*`` (four)            904           8,445        320          20,429       28,872
``u_apb_regs``                  515           4,585        272          17,298       21,883
``u_slot_mgr``                  488           4,171        269          17,090       21,261
top level                     1,533          13,601         84           5,334       18,935
``u_pix_in``                    225           2,003         86           5,465        7,468
``u_mbist``                     170           1,526         63           4,010        5,536
``u_tap_ctl``                   169           1,432         76           3,723        5,155
``u_clk_rst``                    74             742         13             695        1,437
``u_bist_start_sync``             0               0          2             127          127
total                        44,774         416,817     10,308         654,000    1,070,817
===========================  ======  ==============  =========  ==============  ===========

Congestion of release 1.0's global route
----------------------------------------

Release 1.1 routes only its ECO's nets incrementally on release 1.0's routes, so its congestion
is release 1.0's (``ocmp/layout/5_1_global_route.log``). The flow derates each layer (Metal2 by
65%, to keep it light for detailed routing), and the router counts overflow against the derated
capacity. Demand, usage and overflow are those of the first route.

======  =========  =========  =======  =========  ======  =====================
layer   original   derated    derated  demand     usage   overflow
        tracks     tracks     by                          (H / V / total)
======  =========  =========  =======  =========  ======  =====================
Metal2    936,428    313,303   66.54%    137,563  43.91%  0 / 13 / 2,578
Metal3  1,173,123    749,496   36.11%    280,405  37.41%  2 / 0 / 40
Metal4    935,003    746,919   20.12%    266,367  35.66%  0 / 2 / 471
Metal5  1,130,400    917,882   18.80%    221,148  24.09%  1 / 0 / 13
total              2,727,600             905,483  33.20%  3 / 15 / 3,102
======  =========  =========  =======  =========  ======  =====================

The first routes were over by 63,427 tracks on 33,579 gcell edges, and 17 extra passes brought
that to 3,102 tracks on 1,031 edges, with free tracks left on every one. The tightest area the
router found is (2606.4, 475.2) to (2635.2, 504.0) um, at 124% of what detailed routing can fill,
and 0.4% of the die was above 100%.

The repairs on the routes then rerouted incrementally, which left 924 edges over by 2,255 and
then 2,200 tracks. The router prints its table by layer only for the first route, and its
congestion report has no layer, so the last state is known only as a whole. Detailed routing
ended with no violation. Release 1.0's ECO stage left 3 edges over by 3 tracks, and release
1.1's ECO 5 and then 10 edges over by one track each.

.. image:: congestion_release_1_0.png

``runs/congestion_release_1_0.png`` maps the last congestion report (754 gcells, 93 tracks
horizontal and 2,107 vertical). The worst gcells lie in the 30 um strip between the east macros'
ends and the die edge, where the tightest area of the log is. Smaller groups lie at the west
edge beside the southwest macros, around the root clock cluster at the die centre and at the
mouths of the macro channels.

Not measured
------------

* The overflow by layer after the repairs' reroutes, for the reason above, and a congestion map
  of release 1.1's incremental routes, which the ECO stage does not report.
* How much of a flop's internal power its clock causes is only estimated, by holding the other
  pins still. That estimate does not enter the class table.
* The cause of the 0.439 mW to sign-off rests on the pin comparison above. Running our script on
  sign-off's own activity would settle it.
* The scripts report and do not judge, so they have no limit and no bad input in
  ``tests/cases``.
