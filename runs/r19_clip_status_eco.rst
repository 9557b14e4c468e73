Release 1.3: the CLIPPED register as a metal-only ECO, run r19
==============================================================

Release 1.3 adds CLIPPED, a one-bit W1C status register at APB offset 0x034, to release 1.2's
routed layout in metal only, from the spare cells that release 1.2 placed for such changes. The
mainline's RTL, testbench and layout scripts stay release 1.2's, so ``make layout`` still rebuilds
release 1.2's routed database byte for byte (DEF sha256 640616f5..., as in runs r17 and r18). The
change is a set of patches in ``eco/clip_status`` (RTL, interface and verification notes, bench)
that ``make eco-clip`` applies to a copy of the sources in the build folder; the copy's synthesized
netlist (``make eco-clip-synth``) is the reference of the ECO stage and of sign-off's equivalence
check. Run r19 is the ECO stage on that database (``make eco-clip-layout``), its views
(``make eco-clip-handoff``), ``signoff run signoff/ocmp_clip_status.toml --record`` and the own
checks on the ECO layout (``make eco-clip-checks``), all on the build of commit 4d919eb with 7 or 8
threads. Besides the change, the stage routes anew with a wider spacing the 65 reset and held-high
nets that the new coupling glitch bound found over its bar (below); 4 of them are still over it
on the released layout.

The stage
---------

``scripts/eco_clip_plan.py`` maps the patch onto the spare masters only (nand2, nor2, and2, or2,
inv, buf, mux2 and the scan flop sdfbbp) and gives each patch cell the free spare that adds the
least wire, judged from release 1.2's placement; it checks the planned netlist against the copy's
netlist on 32,768 random patterns for the next states of the flag, ``resp_error`` and
``resp_rdata[0]`` (0 differ) and writes which spare takes which role. ``flow/eco_clip_status.tcl``
then rewires the spares on the routed database and routes only the changed connections and the
respaced nets, in a scratch session in which every other net is held as fixed shapes, on Metal1 to
Metal4. ``scripts/eco_splice.py`` puts those wires into the patched layout, and
``flow/eco_clip_finish.tcl`` checks the result with the router's checker (0 violations) and writes
the netlist. The stage takes about two minutes on 8 threads and repeats exactly: the trial folder
and the build folder gave the same DEF (sha256 301191dc...).

=====================================================  ==========================================
spare gates used                                       23 (8 nand2, 5 nor2, 4 inv, 3 and2, 2 buf as
                                                       repeaters, 1 mux2)
spare scan flop used as the flag                       1 (spare_35_10, group 3)
nets routed anew                                       109: 44 of the patch (new nets and nets that
                                                       lose a pin) and 65 respaced reset and
                                                       held-high nets
nets that gain a pin, each by a branch from its        16 (18 branches)
nearest pin, their own wires kept
cells added, removed, moved, resized                   0, 0, 0, 0 (sign-off frozen figures)
nets rerouted (sign-off frozen figure)                 125 (goal: at most 500)
wire length (sign-off)                                 7,096,920 um against 7,059,880 um, +37.0 mm
wire routed by the stage                               90,601 um, 30,477 um of it on Metal1
Metal5 and Via4 shapes removed                         602 Metal5 wires and 649 Via4 vias, all of
                                                       the 43 respaced nets that had them
spare gates and flops left                             564 of 588, beside the 245 spare tie cells
                                                       (``views/clip_status/spares.txt``: 24 of
                                                       833 spare cells used, 809 left)
=====================================================  ==========================================

The flag takes its clock from ``clknet_leaf_17_u_clk_rst__006_``, a leaf of group 3's always-on
tree seven buffers deep (one sink before), and its scan enable from
``scan_enable_north_east_2_0_net``. Its reset comes from ``reset_tree_core_1_0_net``, the only
leaf of the core reset tree with a free load (7 flops; release 1.2 built the tree's 5,343 pins in
leaves of 8), so that the flag sits behind six cells like every other core reset pin. That leaf is
in the south-west corner, and the branch to the flag runs 2,116 um. The flag joins chain 15
between ``u_slot_mgr.up_wait[11]`` and ``up_wait[10]`` as its 429th flop (link net ``_1312_``,
440 um of wire added). Every chain then holds 639 flops and every group 2,556.

Respaced nets against crosstalk glitches
----------------------------------------

The own check ``coupling_glitch`` bounds the peak glitch at every receiver of the asynchronous
reset nets, of the nets that hold working flops' clear pins high, and of the clock nets, at each
corner, from sign-off's coupling capacitances: the smaller of charge sharing and the aggressors'
coupled current at their fastest transitions through the driver's holding resistance and the
wire's, against 25% of the supply. On release 1.2's layout, and on the ECO layout without the
respacing, 65 nets were over the bar: 39 reset nets, most of them the core reset tree's, worst
51.5% on ``reset_tree_core_1_204_net`` at the slow corner (198.5 fF of coupling against 187.0 fF
to ground), and 26 held-high nets behind repair buffers, worst 50.8% on ``net197``. Every clock
net stayed under it (23.4% worst). For 30 of the 65 the coupled current through the wire's own
resistance, with no driver resistance at all, was over the bar as well as the charge sharing, so
no stronger driver could have mended them; less coupling lowers both bounds.

The ECO stage therefore routes these nets anew under a rule of 1.0 um spacing on Metal2 to
Metal4 (``eco/clip_status/respaced.txt``), two free tracks or more to each side. Trials, each
judged by sign-off's parasitics and the own check:

* Trial t11 respaced only the 22 of the 65 that have no wire on Metal5, so that Metal5 and Via4
  stayed release 1.2's. All 22 fell under the bar (the worst of them to 13.2%), with setup
  +0.154 ns and hold +0.085 ns; 43 nets stayed over, each with wires on Metal5.
* Trial t12 respaced all 65, which takes the 43 off Metal5, since the router routes a whole net
  between its pins and the scratch session routes on Metal1 to Metal4. No receiver of the 5,461
  nets was then over the bar at any corner (worst 24.5%), setup read +0.283 ns and hold
  +0.084 ns.
* Trial t13 kept the router off Metal1 (bottom routing layer Metal2), since t12 ran 34 mm of the
  new wire on Metal1 over the cells; the router then found no access point for a spare's output
  pin and for a register's output pin among the held wires, and stopped. Trial t14 gave the
  respaced nets 0.6 um spacing on Metal1 as well; they still ran 30 mm there. Metal1 stays open
  to the router.

Release 1.3 takes t12's respacing. The 43 nets lose 602 Metal5 wires and 649 Via4 vias, each
listed with its place in ``runs/r19_held_layer_changes.txt`` (written by the stage), and are named
under ``except`` of sign-off's ``[frozen]`` table; every other net's Metal5 and Via4 shapes stay
release 1.2's, and so do all shapes on TopVia1, TopMetal1, TopVia2 and TopMetal2. Why: spacing
alone takes these reset nets under the bar, and an asynchronous reset that can glitch clears
working flops, while the two masks' change removes shapes only. A respacing that kept the nets'
Metal5 wires and rerouted only their lower parts was not built.

Layers of the touched nets
--------------------------

Before the stage writes anything it prints each touched net's layers in the start database
(``eco.log``). Of the patch's 60 touched nets, one carries Metal5 and Via4: ``net13654``, which only
gains a pin, keeps every wire and gets a branch on Metal1 to Metal4. No net that the patch routes
anew had Metal5 wiring. The Metal5 and Via4 shapes that change are the respaced nets' above, and
sign-off's ``frozen`` check holds every other shape on Metal5, Via4 and the top layers to release
1.2's. The masks that change are Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5; every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay.

What decided the stage
----------------------

Each item is a try of the stage on release 1.2's database, judged by sign-off's checks on it.

* The first plan put the flag on a leaf of group 0's tree beside the code register. Frozen, equiv,
  electrical, slack (setup +0.155 ns, hold +0.085 ns), routing, antenna and clocks passed, but the
  own ``chain_balance`` failed: the flag's chain held 640 flops against 638, beyond one flop. The
  flag now joins one of the shortest chains, which are all in group 3, and takes a leaf of group
  3's tree.
* A group 3 flag on a shallow leaf (``spare_24_10``) failed setup by -0.295 ns (``code_ceiling[23]``
  into the flag) and hold by -0.134 ns (the flag into ``up_wait[10]``'s scan input): the shallow
  leaf clocked it about a nanosecond early. The planner now takes only leaves as deep as their
  tree's deepest.
* Sign-off's parasitics found two nets, ``_1329_`` and ``net13654``, only partly annotated. Both
  gain a branch whose via lands inside a held wire of the net, and the extractor joins wires only
  at their ends. The splice now cuts such a held wire in two at the via and leaves out a branch
  wire that lies within the net's own. A first rule that dropped branch vias near held ones left
  opens of the same kind.
* With the parasitics whole, setup read +0.135 ns against the goal of +0.15 ns, on release 1.2's
  worst path (``u_prefetch.fq_count[1]`` into ``u_tile_w_odd.u_ram``), whose data nets the ECO does
  not touch. The loss was in the launch clock: patch nets ran beside two trunk nets of group 0's
  register tree at the least spacing and added 23 fF to ``clknet_2_0_0__4095_`` (from
  ``eco_clip_rdata_d``) and 9 fF to ``clknet_0__4095_``. As fixed shapes the clock nets lose their
  double-spacing rule in the scratch session. The routed nets now keep the clock rule's spacing
  (0.56 um on Metal2 and Metal4, 0.44 um on Metal3) from every held wire, and setup reads
  +0.153 ns with no coupling left between a patch net and those trunks.
* With t12's respacing and the flag's reset on ``reset_tree_core_3_5_net``, sign-off's frozen,
  routing, antenna, parasitics, slack, electrical and clocks passed (setup +0.283 ns), but the own
  ``reset_tree`` failed: that net drives the tree's buffers, so the flag sat behind 4 cells and
  every other core reset pin behind 6. The planner now takes only a leaf of the tree, and the one
  with a free load is ``reset_tree_core_1_0_net``. A spare buffer as a new leaf near the flag
  would have put a cell that the reset stage did not build into the tree, which the same check
  fails.
* A branch start beside VDD's held wires (``u_apb_regs._0676_/Y``), found when the respaced nets
  changed the router's order, is listed in ``eco/clip_status/avoided.txt``.
* Three buffer spares whose pins the router could not reach past held wires are listed in
  ``eco/clip_status/avoided.txt``; the stage names such a spare and stops.

Timing
------

Sign-off's slack by mode, the worst setup at the slow corner and the worst hold at any corner,
against release 1.2's sign-off (run r16, the same figures in run r17):

==========  ======================  ======================  =============================
mode        setup, slow             hold, worst corner      path of release 1.3's setup
==========  ======================  ======================  =============================
func        +0.282 ns (1.2: 0.155)  +0.090 ns (1.2: 0.085)  ``u_prefetch.fq_count[1]`` to
                                                            ``u_tile_w_odd.u_ram``
mbist       +0.385 ns (1.2: 0.416)  +0.084 ns (1.2: 0.085)  ``u_writeback.state[1]`` to
                                                            ``u_clk_rst.enable_mem``
capture     +0.282 ns (1.2: 0.155)  +0.084 ns (1.2: 0.085)  as func
shift       +1.357 ns (1.2: 1.336)  +0.090 ns (1.2: 0.090)  ``pix_valid`` to a clock gate
==========  ======================  ======================  =============================

The typical corner reads +1.589 ns of setup and +0.158 ns of hold. The worst setup path is
release 1.2's, and its data nets are untouched, yet it gains 0.127 ns: trial t11, which moved no
reset tree net, read +0.154 ns on it, and trial t12, which moved them all, +0.283 ns, so the gain
follows the respaced reset nets, whose coupling capacitance the timer counts as load on their
neighbours; which wires of that path's clocks or data lost it was not traced. The memory BIST path into ``enable_mem`` lost 0.031 ns and is now the second mode's worst. The ten
worst setup and hold paths are in ``runs/worst_paths_release_1_3.txt`` (``make worst-paths``).

The respaced reset nets run longer and off Metal5: the core reset reaches its farthest pin through
the same 6 cells in 4.585 ns at the slow corner, against 2.955 ns in release 1.2, with recovery
+0.989 ns (release 1.2: +3.160 ns) and removal +0.663 ns at the fast corner (own ``reset_tree``).

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

``make flow-paths`` times the ten worst setup paths of func, mbist and capture on the hand-off's
parasitics, which the flow extracts with the kit's rules, and ``make worst-paths`` times them on
sign-off's extraction. On the ECO layout the two lists are the same paths with the same slack to
the picosecond, from +0.282 ns (``u_prefetch.fq_count[1]`` into ``u_tile_w_odd.u_ram``) to
+0.522 ns (a BIST compare into ``u_tile_b_odd.bist_fail``). Run r16's +0.206 ns against +0.155 ns
was the slack that the layout flow's own ECO stage read; release 1.3's ECO stage does not time,
so the flow's figure here is the hand-off's extraction.

Coupling glitches
-----------------

``make coupling_glitch`` on the released ECO layout and sign-off's parasitics of run r19: 5,461
victim nets (815 reset, 856 held-high, 3,790 clock) with 26,109 receivers. It fails: 4 of the 65
respaced nets are over 25% of the supply, ``reset_tree_core_2_25_net`` 48.4% (190.2 fF of coupling
against 203.2 fF to ground), ``reset_tree_core_3_7_net`` 47.2%, ``reset_tree_core_2_83_net`` 44.4%
and the held net ``net392`` 36.9%, all at the slow corner; the coupling of the first is spread
over many signal nets, the largest 18 fF. The other 61 respaced nets and every clock net (23.5%
worst) are under the bar. On the candidate layout before the flag's reset moved to a leaf (same
respacing, same router settings; setup +0.283 ns), the same check passed with 24.5% worst, and
these four read 0.2%, 1.1%, 0.7% and 5.1%. The ECO stage's only change between the two was the
flag's reset net, which altered the order and the result of the scratch routing; why these four
lost their spacing is not yet diagnosed, and the item stands in ``signoff/pending``. Both bad
cases of the check fail it as expected.

Sign-off
--------

``signoff run -j 7 signoff/ocmp_clip_status.toml --record`` on this build: SIGNOFF PASS with 32
checks (levels and record not applicable), 4,201 s on 7 cores beside a clean-clone run. The
frozen figures: cells added, removed, moved and resized 0, nets rerouted 125 (the goal allows
500), and Metal5 and Via4 changed only on the 43 nets under ``except``. The other goals: power
68.92 mW (release 1.2: 68.93 mW), cell area 1,210,433 um2, setup +0.282 ns, hold +0.084 ns and
utilization 52.70%. Wire length 7,096,920 um against release 1.2's 7,059,880 um (+37.0 mm), of
which 30,995 um on Metal1; 0 DRC violations, LVS, antenna and IR drop (0.419%) passed. The record
wrote 17 figures of ``ocmp_clip_status`` to ``runs/signoff.csv``. Output:
``runs/signoff_excerpt_release_1_3.txt``.

Own checks
----------

Run r20 ran every own check on the same ECO layout from a clean build (``runs/r20_release_1_3_clean.rst``).
On run r19's build, the bad cases of ``coupling_glitch`` (no coupling capacitance at all; one
reset net given more) and of ``scan_shift`` (groups swapped, short chains, a flop wrongly held
on a capture edge) each failed the check as expected.

Not run or open
---------------

* Run r19's build ran sign-off in full, ``make coupling_glitch`` and ``make reset_tree`` on the
  trial layouts, and the bad cases of ``coupling_glitch`` and ``scan_shift`` on the ECO layout
  (5 cases, each failing as expected). The whole set of own checks on the released layout is run r20's, on a clean build
  that gave the same ECO DEF.
* 30,995 um of the ECO's wire runs on Metal1 over the cells (trials t13 and t14 above).
* The flag's reset branch runs 2,116 um from the core reset tree's only free leaf.
* 43 respaced nets lose their Metal5 wires, which changes Metal5 and Via4; keeping those wires
  and respacing only the nets' lower parts was not built.
* Trials t11 to t14 were judged by sign-off's parasitics with slack, routing or frozen, and the own
  ``coupling_glitch``; no trial ran the whole sign-off.
