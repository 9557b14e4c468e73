Release 1.2 laid out anew, run r16
==================================

Release 1.2 takes the code ceiling into the mainline and lays the block out anew, with the cuts in
power and area and the changes to the 1.0 layout's weaknesses that the plan describes. Run r16 is
``make layout`` (8 threads) and ``make handoff`` (10 threads) at commit c78e1f1, in the build folder
of trial t8, which had redone every layout stage of trial t7's build, so that run r16 redid the
stages from the clock tree on,
followed by ``signoff run signoff/ocmp.toml --record`` on that build with its views committed
(commit 9df5122), and the own checks. Trials t1 to t7 are ``make layout`` on 8 threads in the
mainline's build, on the commits from 776777a to 28a2f52, and t8 on 6 threads at commit 874f741,
each judged at global route and at the ECO stage's report.

What each change cuts
---------------------

Each line names the line of run r15's baseline (release 1.1) that it cuts.

===========================================  ===============================  ===========================
change                                       baseline line (r15)              where
===========================================  ===============================  ===========================
clock gates inferred for enable registers    registers 51.22 mW; synthesized  ``tools/synth.tcl``,
(921 gates, 7,039 of 7,500 registers)        logic 416,817 um2 (hold muxes)   ``flow/scan_*.tcl``
clock tree by structure, no delay cells      delay cells on clock nets        ``flow/cts.tcl``
                                             (27 cells, 0.168 mW)
reset trees as a stage before repair         reset buffers 15,542 um2         ``flow/reset_tree.tcl``
scan enable tree sized for 0.5 ns            scan enable buffers 22,357 um2   ``flow/scan_enable.tcl``
outline from the netlist at 53%              utilization 53.74%               ``flow/floorplan.tcl``
blockages, channel height, router reserve    overflow 3,102 tracks            ``flow/floorplan.tcl``,
                                                                              ``flow/settings.tcl``
===========================================  ===============================  ===========================

Trial layouts
-------------

The first global route, the global route after each of the two reroutes of the repaired nets, and
the last one, in tracks over the router's adjusted capacity (every edge of every trial had free
tracks left in its real capacity), the ECO stage's worst slow-corner setup over func, mbist and
capture, and the own utilization check on the final DEF.

======  ==================================================  ==================  ==========  ===========
trial   what changed                                        global route        ECO setup   utilization
======  ==================================================  ==================  ==========  ===========
t1      clock gates, clock tree, outline, spares            480, 681, 491       0.105 ns    not run
t2      t1 with the reset trees and every mode              460, 406, 352       0.101 ns    not run
t3      column-edge blockages, reserve 0.5/0.3/0.1,         204, 332, 239       0.171 ns    53.94%
        ECO setup margin 0.2 ns
t4      reserve 0.3/0.2/0, growth 0.180, scan enable        10, 14, 13          0.198 ns    52.73%
        0.5 ns
t5      clock root blockage, column edges at 40%            34, 4, 23           0.208 ns    52.65%
t6      channels at 70% of the tracks                       13, 14, 9           0.216 ns    52.78%
t7      pin order kept on the shorter edge                  4, 22, 14           0.205 ns    52.57%
t8      clock leaves round a macro split at the tree        18, 18, 13          0.125 ns    52.56%
r16     root gate enables and stagger counter at the        11, 15, 10          0.206 ns    52.70%
        registers' mean latency
======  ==================================================  ==================  ==========  ===========

Sign-off's slack and electrical checks on t2 gave setup +0.018 ns (the flow read +0.101 ns) and on
t3 +0.233 ns (the flow +0.171 ns), so the ECO stage now repairs setup to 0.2 ns.

The congestion maps led each step. In t1 the overflow lay along the column's edges beside the macro
stacks and at the channel mouths, mostly on the vertical layers. In t3 it had moved to single tracks
in lines under the TopMetal1 strap vias, where the router's reserve left no room. In t4 a few tracks
were left at the clock root and at the stacks' inner corners, and in t5 all of them stood inside
the south-west channel, which the lower reserve had made 15 um lower, so t6 sized the channels at
70% of the tracks. From t4 on, what is left moves between a few edges from one placement to the
next. The map of run r16 is ``runs/congestion_release_1_2.png``.

Sign-off
--------

The first sign-off run on run r16's layout passed 30 checks and failed one: the RTL check passed 7
of its 8 items and failed on the pending row ``ocmp:rtl`` itself, which the seventh trial's run had
called for (101 update-lane registers it could not pair) and which nothing failed under any more.
The row was dropped (commit f06c366), and the run was made again on the same build:
SIGNOFF PASS with 31 checks (frozen, levels and record not applicable), and the figures went to
``runs/signoff.csv``. Excerpts of both are in ``runs/signoff_excerpt_release_1_2.txt``.

The seventh trial's whole run had failed the goals on setup, +0.149 ns against +0.15 ns, on a path
from ``u_writeback.state[1]`` to ``u_clk_rst.enable_mem``, whose clock the tree gave earlier than
the registers behind the gates. Run r16's clock stage brings the enable registers and the stagger
counter to the registers' mean latency, and the worst setup path is now +0.155 ns from
``u_prefetch.fq_count[1]`` into ``u_tile_w_odd.u_ram``, the next +0.308 ns
(``runs/worst_paths_release_1_2.txt``).

Figures
-------

========================================================  ==================  ==================
figure                                                    release 1.1 (r14)   run r16
========================================================  ==================  ==================
sustained-run power, typical corner (sign-off)            91.31 mW            68.93 mW
standard-cell area (sign-off)                             1,288,420 um2       1,210,433 um2
die                                                       2,652.96 x          2,635.20 x
                                                          1,787.94 um         1,776.60 um
routed utilization (own check)                            53.74%              52.70%
worst setup, func and capture, slow (sign-off)            +0.140 ns           +0.155 ns
worst setup, mbist, slow (sign-off)                       +0.208 ns           +0.416 ns
worst hold, every mode and corner (sign-off)              +0.048 ns           +0.085 ns
clock insertion, register skew, slow (own clock_tree)     2.937, 0.485 ns     2.592, 0.342 ns
SRAM clock lead, slow (own clock_tree)                    not recorded        0.634 ns
clock slew at the clock pins, typical (sign-off)          88.7 ps             71.5 ps
delay cells on clock nets (own clock_nets)                27                  0
core reset, cells in series and latency, slow             28, 5.18 ns (r11)   6, 2.955 ns
(own reset_tree)
core reset recovery, removal, worst corner                +1.130 ns (r11)     +3.160, +0.592 ns
static IR drop, sustained run (sign-off)                  0.486%              0.422%
idle power over full load (own idle_power)                9.38%               6.71%
hold buffers (own hold_buffers)                           1.72%               0.93%
hand-off abstracts against the flat block                 within 4.5 ps       within 1.5 ps
global route overflow before detailed routing             3,102 tracks (r11)  10 tracks, 10 edges
========================================================  ==================  ==================

Every own check passed on run r16's layout, each on the first sign-off run's parasitics: chain
balance (16 chains of 638 or 639), utilization, hold buffers, the four-state reset, the scan flush
(2,555 or 2,556 flops a shift edge, at most 1,834 a capture edge), memory BIST on the final netlist,
the clock tree, the clock nets, the reset trees, idle power, shift IR (0.148% VDD, 0.149% VSS at 1.25 times 19.8 mW), the
abstracts' agreement, and the LEF's antenna areas and pins (657 pins on release 1.1's edges and in
its order).

Power and area by class
-----------------------

Sustained-run power by class at the typical corner (``make power-by-class`` on run r16's layout
with the first sign-off run's parasitics and the activity of the own check ``idle_power``), beside
run r15's release 1.1. The classes add up to 68.620 mW against sign-off's 68.93 mW; run r15 gives
the reason for the small difference.

=========================================  ==========  ==========
class                                      r15 mW      r16 mW
=========================================  ==========  ==========
clock root gates                               0.080       0.105
clock gates inferred by synthesis          none            2.297
clock buffers and delay cells                 18.502      16.033
register and SRAM clock pins                   5.007       2.644
registers                                     51.218      31.912
SRAMs                                          5.557       5.557
synthesized logic (with the ECO's patch)       6.092       5.568
repair (placement, slew, load, fanout)         3.228       3.152
setup buffers and logic rebuilt                0.720       0.886
hold buffers                                   0.251       0.153
port buffers                                   0.210       0.307
other classes                                  0.005       0.005
total                                         90.870      68.620
=========================================  ==========  ==========

The registers draw 19.3 mW less, because the clocks of 7,039 of them now stop while their enables
are low; the gates themselves draw 2.3 mW. The registers' clock pins and the tree draw less too,
since the gated branches switch only when open.

Standard cells of the final layout by class (``make area-by-class`` on run r16's DEF), beside run
r15's release 1.1. Synthesized logic of release 1.1 includes the ECO's patch logic (3,794 um2).

=========================================  ==================  ==================
class                                      r15 cells, um2      r16 cells, um2
=========================================  ==================  ==================
registers                                  10,308   654,000    10,308   654,180
synthesized logic                          45,211   420,611    33,451   319,040
clock gates inferred by synthesis          none                   923    28,470
clock root gates                               20       617        20       617
clock buffers                               1,821    33,274     2,847    41,067
delay cells on clock nets                      27       441    none
repair in placement (slew, load, fanout)    6,957    51,217     5,295    39,908
repair for slew, load, capacitance,         1,543    13,289     1,646    16,006
fanout
setup buffers and logic rebuilt             3,368    26,100     3,375    27,127
hold buffers                                2,197    22,148     1,223    11,193
scan enable buffers                         1,481    22,357     1,601    16,878
reset buffers                               2,013    15,542     1,619    14,062
port buffers                                  587     4,500       611     4,674
tie cells                                     812     5,893       808     5,864
antenna diodes                              3,386    18,431     3,358    18,278
spare cells and their ties                 none                   833    13,069
standard cells                             79,731 1,288,420    67,918 1,210,433
=========================================  ==================  ==================

The clock gates take out 7,039 hold multiplexers, so synthesized logic falls by 101,571 um2 and the
gates add 28,470 um2 back. The reset buffers class counts every buffer whose loads are all reset
pins, the reset trees' cells among them.

Not met, not run
----------------

* Global route ends at 10 tracks over the router's adjusted capacity on 10 edges, not at none.
  Every edge had free tracks in its real capacity, and the detailed route is clean.
* The setup margin is +0.155 ns against the goal of +0.15 ns, on one path.
* The router's crosstalk estimate flags 25 to 27 nets of the core reset tree (up to 0.77 of the
  supply on ``reset_tree_core_2_83_net``). Sign-off has no such check.
* The scan flush's capture rule (a capture edge clocks at most a quarter of the flops, all of one
  group) has no bad case of its own yet.
* Not run: the clean-checkout ``make signoff`` and the release run of release 1.2, and the own
  checks' bad cases together on this layout (``make check-own-cases``).
