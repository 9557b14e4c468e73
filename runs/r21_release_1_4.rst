Release 1.4 laid out anew, run r21
==================================

Release 1.4 is the mainline with CLIPPED, which release 1.3 added as an ECO, and with four mends
of the RTL, laid out anew. Run r21 is ``make layout handoff THREADS=8`` at commit 26ab8e6 in an
empty build folder, followed by ``signoff run signoff/ocmp.toml --record`` with the views of
commit ebbf2ca and the own checks (``make own-checks``). Trials t15 to t21 came before it, on the
mainline with CLIPPED (the RTL of commit a3d1f99), with the flow changes of commit b037f22 taken one by one, each judged by sign-off's
parasitics and slack and by ``make coupling_glitch`` on sign-off's parasitics.

RTL mends
---------

Each mend has a bench run that fails on the RTL before it and passes after it, with one update
lane as built and, in a copy of the bench made for the purpose, with two.

================================================  ======================================  ================
defect on the RTL before the mend                 mend                                    bench run
================================================  ======================================  ================
CTRL.UPDATE cleared while a first sample waits    the opening of a batch whose first      ``update_clear``
for its fetch: the batch opened anyway, its lane  sample was discarded frees its state
waited for good (RETIRED stayed at 1 of 3)        SRAM instead (``batch_ctl``)
BIST drain at a line switch: the tile readers     a flush of the pixel path when a        ``bist_switch``
held their reads when the pixel gate closed, the  drain starts, and no line start on
fills starved and ``axi_rready`` fell for good    ``disp_go`` during a drain
(or the assertion "display read with no           (``pix_in``, ``tile_dec``)
displayed line" fired after the March)
BIST drain while a write-back waits for the       the prefetch reads a color that it has  ``bist_hold``
prefetch of its line and color: the prefetch      begun to the end, and the drain waits
stopped between bursts, and the block hung        for it (``prefetch``)
copy from the writing-back slot cut by a          the copy ends at the disable and frees  ``copy_disable``
disable: its writes landed after a new enable,    its slot when its writes are
and the copy-port assertion fired                 acknowledged; the assertion holds with
                                                  the display on or off (``prefetch``,
                                                  ``slot_mgr``)
================================================  ======================================  ================

Before the mends, ``update_clear`` ended with "batch 8 not retired within 8000 cycles" and
RETIRED reading 1 for 3, ``bist_switch`` with "display read of color 2 with no displayed line"
(``slot_mgr.sv``), ``bist_hold`` with "the write-back of batch 7, held for the prefetch of line 0
color 2, did not finish after START", and ``copy_disable`` with "copy port write of tile SRAM 0
outside a prefetch". On the merged RTL ``bist_switch`` first failed 11 of its drains, because its
monitor took the last bursts of the color under way for a read before the fresh prefetch; the
monitor now passes the rest of that color, as the drain rule says. The four runs stand beside the
twelve as an ``[[extra_bench]]`` of ``signoff/ocmp.toml``.

Quiet nets
----------

Release 1.3 found that release 1.2's layout had 65 reset and held-high nets over the own
coupling bound of 25% of the supply. The first trial on the new RTL, with release 1.2's flow,
had 67. The layout now gives every reset and held net whose pins span over 70 um a spacing rule
of 1.0 um on Metal2 to Metal5 before global routing, and again on the nets that repair makes
(``space_quiet_nets`` in ``flow/setup.tcl``). Where the detailed router had to rip such a net up
too often it drew parts of it at the default rule (TAPER in the DEF): in t19 a held net with 72%
of its 746 um so drawn read 58.6%, and in t20 a reset leaf with 70% of its 1,016 um read 35.1%.
The ECO stage therefore lists the quiet nets with over a quarter of their wire so drawn
(``scripts/tapered_nets.py``) and routes them again among the few nets that it reroutes.

Trials t16 to t18 also raised the ECO stage's setup margin from 0.2 to 0.4 ns: on t15 sign-off
read the worst path (``g_lane[0].u_upd_lane.tile_queue[19]`` into ``u_tile_b_even``'s ``A_DIN[19]``,
with slews of 0.6 to 1.2 ns) at +0.007 ns where the router's timer had +0.209 ns. t21 raised the
ECO's hold margin from 0.05 to 0.08 ns after t20's sign-off hold of +0.055 ns.

=======  ===============================================  ========  ======  ======  ================
trial    what changed                                     overflow  setup   hold    coupling bound
=======  ===============================================  ========  ======  ======  ================
t15      release 1.2's flow                               10        +0.007  +0.083  67 nets over
t16      rule on spans over 100 um (445 nets)             9         +0.111  +0.071  2 over (26.4%)
t17      t16, placement at 30% under the TopMetal1        98        +0.401  +0.074  1 over (25.4%)
         straps, ECO setup margin 0.4 ns
t18      spans over 50 um (1,502 nets), margin 0.4 ns     192       +0.232  +0.078  4 over, 3 clock
t19      spans over 70 um (930 nets)                      7         +0.261  +0.072  2 over (58.6%)
t20      t19, the rule again after each repair            17        +0.169  +0.055  1 over (35.1%)
t21      t20, tapered quiet nets routed again in the      17        +0.188  +0.095  none (22.9%)
         ECO stage, ECO hold margin 0.08 ns
=======  ===============================================  ========  ======  ======  ================

Overflow is the last global route's, in tracks over the router's adjusted capacity. Setup is
sign-off's worst over func, mbist and capture at the slow corner, hold sign-off's worst over
every mode and corner, in ns. The bound is the own check's worst receiver at any corner. t17's
placement under the straps, trial t9's change for release 1.2, raised the overflow from 9 to 98
tracks and was left out. t18's rule on 1,502 nets overflowed and pushed signal wires onto clock
nets (38.3% at ``clknet_6_12__f_u_clk_rst_g_group_2__u_mem__1_``). t21's sign-off checks of size,
placement, grid, antennas, macros, electrical rules, routing, LVS, DRC and clocks all passed.

Run r21
-------

The layout took 11 minutes through GDS on 8 threads and the views 25 more. Global routing gave 901
of the 1,663 quiet nets the rule and ended at 49 tracks over the router's adjusted capacity on 45
edges, with no edge short of real tracks, and the detailed router left no marker. The ECO stage
routed 2 tapered quiet nets again, changed 2,958 cells and routed 5,304 nets again, and took the
router's worst setup from -0.448 ns to +0.427 ns; ``reset_tree_core_1_351_net`` kept 26.7% of its
wire at the default rule.

Sign-off gave SIGNOFF PASS with 31 checks (frozen, levels and record not applicable; the record
written), ``runs/signoff_excerpt_release_1_4.txt``:

==========================================  ====================  ====================
figure                                      release 1.2 (r16)     release 1.4 (r21)
==========================================  ====================  ====================
setup, func, mbist and capture, slow        +0.155 ns             +0.389 ns
setup, shift, slow                          +1.336 ns             +1.766 ns
hold, worst (fast corner)                   +0.085 ns             +0.095 ns
setup and hold, typical                     +1.589 / +0.160 ns    +1.549 / +0.175 ns
sustained-run power, typical                68.93 mW              68.51 mW
standard-cell area                          1,210,433 um2         1,217,210 um2
cells synthesized, placed                   47,891, 67,918        47,772, 68,083
routed utilization                          52.70%                52.85%
wire length                                 7,059,880 um          6,976,900 um
static IR drop, sustained run               0.422%                0.455%
clock slew at the clock pins, typical       71.5 ps               73.4 ps
coverage, lines and branches                98.69%, 94.77%        98.86%, 95.39%
mutants, all and control                    28 of 30, 14 of 20    28 of 30, 14 of 20
==========================================  ====================  ====================

The worst setup path runs from ``u_pix_in.px_valid`` to ``g_color[2].u_tile_dec.ready``
(+0.389 ns), the worst hold path into ``u_tile_g_odd.u_ram`` in mbist (+0.095 ns)
(``runs/worst_paths_release_1_4.txt``). Coverage counts the runs beside the twelve; the twelve
alone reach 98.5% and 94.7%. The surviving mutants are those that the verification notes list.

The own checks ran on the final layout; those that read sign-off's parasitics and report ran on a
``signoff run signoff/ocmp.toml --only parasitics,slack --out build/signoff/ocmp_par`` of the same
layout, which gave the same slack (+0.389 ns, +0.095 ns). Every own check passes but
``clock_tree``:

======================  ==========================================================================
own check               run r21
======================  ==========================================================================
``chain_balance``       16 chains of 639 or 640 flops (0.16%), groups 2,557, 2,556, 2,556, 2,556
``utilization``         52.85%
``hold_buffers``        1.30% of the cell area
``reset_x``             every control output known 2 core cycles after the resets fall
``scan_shift``          16 of 16 chains flush, 2,556 or 2,557 flops on a shift edge, at most
                        1,736 on a capture edge, none held wrongly
``bist_netlist``        the bench's ``bist`` run passes on the final netlist
``clock_tree``          **fails**: clk insertion 2.616 ns, register skew 0.467 ns at the slow corner
                        in every mode, against 2.7 ns and 0.40 ns; fast corner 1.087 ns, 0.184 ns
``clock_nets``          no delay cell on 3,704 clock nets, no leaf of 2,258 across a macro
``reset_tree``          core 7 cells in series, 4.074 ns, recovery +2.257 ns (slow), removal
                        +0.655 ns (fast); APB 3 cells, TAP 4 cells
``coupling_glitch``     every receiver of 5,362 reset, held and clock nets within 25%; worst
                        24.2% (held ``net1015``, slow), reset 20.5%, clock 22.2% (fast)
``idle_power``          6.35% (3.98 of 62.64 mW, typical corner)
``shift_ir``            0.130% VDD, 0.140% VSS at 1.25 times 19.2 mW
``handoff_agreement``   621 ports, three modes, three corners, within 1.2 ps
``lef_antenna``         655 signal pins agree with the final netlist
``lef_pins``            657 of 657 pins on release 1.1's edges and in its order
======================  ==========================================================================

The skew comes from the stagger counter. The clock stage gives the root gate enables and the
stagger counter buffer chains of their own that bring their clock to the registers' mean latency,
and put ``u_clk_rst.stagger[1]`` at 2.339 ns against the mean of 2.288 ns; the routed layout
brought it to 2.616 ns, while the earliest register, ``u_batch_ctl.fetched``, sits at 2.149 ns.
Sign-off's setup and hold goals hold. The miss stands in ``signoff/pending``. A clock stage that
holds those chains to the registers' latency after routing needs a new layout, which this run
does not make.

Not run
-------

* The release run (``signoff run signoff/ocmp.toml --release``) and ``make signoff`` from a clean
  checkout were not made for release 1.4.
* ``make check-own-cases`` was not run on this build; the own checks are unchanged since run r20.
* The mends were tried with two update lanes only in copies of the bench made for the purpose.
