Release 1.1: the code ceiling ECO, run r14
==========================================

Release 1.1 adds the per-color code ceiling (CODE_MAX_W, R, G and B) to run r11's routed layout
as an ECO. The RTL, interface and testbench changes are the patches in ``eco/code_ceiling``; the
layout change is ``flow/eco_ceiling.tcl`` on stage 6_1_finish, with the patch that
``scripts/eco_patch.py`` derives from the patched copy's synthesized netlist. Run r14 is
``make eco-ceiling-signoff`` on the build of run r13 (commit 05f7aaf, 8 threads): the copy and its
synthesis, the patch, the ECO stage, the GDS and the views. We stopped it as its sign-off began,
committed the views (commit ac0336d), and ran ``signoff run signoff/ocmp_code_ceiling.toml
--record``, the own checks and the release run on the same build. The ECO layout that make built
is byte-identical to a scratch run of the same script, so the stage repeats exactly.

Size of the change
------------------

=====================================================  ==========
synthesis of the patched copy against release 1.0      +371 cells (60,786 against 60,415), 81 of them registers
patch: new registers                                   81 (40 CODE_MAX bits, 40 active ceilings, the line flag)
patch: new gates (synthesis's buffers left out)        437
patch: registers whose input is rewired                51 (40 ``code_data``, ``resp_error``, ``resp_rdata[9:0]``)
clock buffers (four trunks with three leaves each)     21
scan enable buffers                                    11
repair: buffers for slew, load and fanout              190 on 145 nets
repair: buffers for setup                              59
hold delay cells                                       1
start cells moved or removed                           0
=====================================================  ==========

The patch rests on functional signatures: both netlists are simulated on 262,144 random patterns
with the same values on registers, ports and macro outputs, a reference register whose next state
has no match in the routed netlist is rewired, and its fan-in cone is copied back to the first
nets that the routed layout already has. The sign-off's equivalence check then proves the result.

What decided the stage
----------------------

Each scratch run below is the same script on run r13's database, judged at its timing before and
after repair.

* The first runs placed every new gate at the mean of what it joins, with each old net anchored at
  the pin nearest the code port. The register bridge's decode and read mux were then pulled 1,700
  um east of the bridge, and before repair the worst path was -8.2 ns (``hold_addr[1]`` into
  ``resp_rdata[8]``, five gates on 0.1 to 0.2 pF each), and the repair added 624 to 669 cells.
  The first of these runs also repaired with ideal clocks, because the stage did not declare the
  tree built before reading the constraints.
* The new registers and gates now stand on one of two sides: the bridge's registers and the gates
  that feed them beside the bridge's response registers (201 cells), the rest beside the code port
  (317). Only the ceilings cross, on their own 40 wires. Before repair the worst path was then
  -2.6 ns, and the repair's slew, load and setup buffers fell from 470 to 267.
* A trunk from an upper tree net loaded that net with up to 400 um of wire, which delayed the
  tree's own registers and opened hold paths. The trunk's first buffer now stands at the tree
  net's driver.
* Hold repair to the 0.05 ns margin of release 1.0's ECO stage added 157 hold buffers for the two
  endpoints that this extraction read under it, and to 0.02 ns still 94 for the one scan input at
  0.019 ns. Each scan input under 0.03 ns now gets one delay cell at its pin (one in r14), and no
  other endpoint was under the margin.
* The first sign-off run found two start cells of the bridge moved by 0.48 um: the antenna
  repair's legalization had moved them after the repair released them. Start cells now stay
  locked until the layout is written.

Clocks and scan
---------------

Every new register is on the always-on gate, as the patched RTL gives it. The groups take 20, 20,
20 and 21 of them, chosen by the nearest tree, so that each holds a quarter of the flops within
one (2,556, 2,556, 2,556 and 2,555). Each group's aon tree has no leaf near either side, so each
group gets a trunk at the leaves' depth from an upper net of its own tree, and a leaf buffer for
each cluster of at most eight. Each chain takes five new flops in one run between two neighbours,
or six for chain 11, which gives 15 chains of 639 and one of 638. Chains 12 to 15 (group 3) take
2,300 to 2,670 um more scan wire, since the group's sector is the northwest quarter, far from both
sides.

Sign-off
--------

``signoff run signoff/ocmp_code_ceiling.toml --record`` on the ECO layout, with release 1.1's
views committed (ac0336d)::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
         registers    10309 of 10309 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
         cells_added 800 (at most 900), cells_moved 0 (at most 0), nets_rerouted 1346 (at most 1500)
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS ocmp_code_ceiling: 32 passed; not applicable: levels, record

======================================  ======================  ======================
slow corner unless named                release 1.0.1 (r12)     release 1.1 (r14)
======================================  ======================  ======================
setup, worst (func)                     +0.208 ns               +0.140 ns
setup, mbist / capture / shift          +0.208 / +0.208 /       +0.208 / +0.140 /
                                        +1.698 ns               +1.700 ns
hold, worst (fast corner)               +0.105 ns               +0.048 ns
recovery, worst                         +1.130 ns               +0.858 ns
register skew (sign-off)                0.321 ns                0.485 ns
clock slew, typical                     70.8 ps                 88.7 ps
power, sustained run                    90.08 mW                91.31 mW
static IR drop                          0.479%                  0.486%
cell area                               1,275,663 um2           1,288,420 um2
utilization                             53.45%                  53.74%
timed endpoints                         112,050                 113,022
DRC, LVS, antennas                      clean                   clean
======================================  ======================  ======================

The worst setup path is an existing one, ``u_mbist.state[3]`` into the inputs of
``u_tile_g_odd.u_ram`` in the functional mode: +0.140 ns, against +0.210 ns in release 1.0.1,
through the same two dominating stages, now 1.449 and 1.033 ns against 1.436 and 1.006 ns. We did
not find the rest of the loss. The worst hold path is an existing scan hop without a hold buffer,
``u_state_1.dout[0]`` into the scan input of ``g_color[0].u_inv_lane.s2_norm[2]`` (+0.048 ns). The
worst recovery is the core reset into the new ceiling registers, through the buffers that the
repair built from the root of the reset tree. The ten worst paths of each kind are in
``runs/worst_paths_code_ceiling.txt``.

Own checks
----------

The project's checks on the ECO layout (``make eco-ceiling-checks``, on the parasitics of the
recorded sign-off run):

=====================  ========================================  ==================================
own check              release 1.0.1 (r12)                       release 1.1 (r14)
=====================  ========================================  ==================================
chain_balance          0.16%, 1 flop apart                       0.16%, 1 flop apart
utilization            53.45%                                    **53.74%, FAIL** (band 52.5 to 53.5%)
hold_buffers           1.73% of the cell area                    1.72%
reset_x                no control output unknown                 the same
scan_shift             2,535 to 2,536 flops a shift edge,        2,555 to 2,556, and 2,556 on a
                       2,536 on a capture edge                   capture edge
bist_netlist           passes                                    passes
clock_tree             2.758 ns insertion, 0.321 ns skew         2.937 ns insertion, 0.485 ns skew
idle_power             8.33% (7.00 of 84.04 mW)                  9.38% (8.01 of 85.34 mW)
shift_ir               0.126% VDD, 0.130% VSS at 1.25 x 17.8 mW  0.128% VDD, 0.131% VSS at 1.25 x 18.0 mW
handoff_agreement      621 ports within 4.6 ps                   621 ports within 4.5 ps
lef_antenna            655 pins agree                            655 pins agree
lef_pins                                                         657 of 657 as release 1.0's LEF
=====================  ========================================  ==================================

The utilization miss is structural: the ECO adds 12,757 um2 of cells to the frozen outline, which
release 1.0 filled to 53.45%, and the band's upper edge leaves 0.05 points. It stands in
``signoff/pending``. The insertion delay grew because group 2's trunk taps the output of the delay
cell (``register_delay_10_0``, a ``sg13g2_dlygate4sd3_1``) at the head of that group's aon tree,
and the trunk's first buffer, a ``sg13g2_buf_16``, loads that weak net: the latest register,
``u_pix_in.px_data[42]``, arrives at 2.937 ns. A tap behind the delay chain, with a small first
buffer, is the fix for the next ECO run. Idle power grew by 1.0 mW: the new registers and the four
trunks are on the always-on clock, which runs while the display is off.

Not run
-------

* The unit benches (``make unit``) on the patched copy. The copy changes ``apb_regs`` and
  ``ocmp``, which the full bench covers, and the unit benches stay on release 1.0's sources.
* A clean-checkout ``make signoff`` of the whole chain with the ECO: run r14 built the ECO with
  ``make eco-ceiling-signoff`` on run r13's build, whose 1.0 layout a clean checkout rebuilds byte
  for byte (runs r12 and r13).

Release run
-----------

``signoff run signoff/ocmp_code_ceiling.toml --release`` on the same build, with the record of
commit cceebd5, gave SIGNOFF PASS with 33 checks, the record 18 of 18
(``runs/release_excerpt_code_ceiling.txt``). As in every release run of a design of this size,
the kit's extra DRC rules were not run.

``runs/units_code_ceiling.png`` is the ECO layout by unit (``scripts/unit_picture.py`` on its
DEF). The new bridge registers count with ``u_apb_regs``, and the other new cells with the buffers
and top level.
