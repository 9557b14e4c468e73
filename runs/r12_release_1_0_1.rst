Release 1.0.1 on run r11's layout, run r12
==========================================

Release 1.0.1 changes no layout. Run r12 is ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of commit d3c6b65 with an empty build folder: synthesis, the layout, the views, the sign-off
command and the own checks, on 8 threads in 112 minutes beside other work. Its layout is run r11's
again. The final DEF and netlist are byte-identical to r11's, and the GDS differs only in the time
stamps of its records. What changed is the configuration, the test-mode constraints, the views and
their checks.

Registers listed as retimed
---------------------------

Release 1.0 listed 101 update-lane registers under ``[[retimed]]``, because run r09's RTL check had
not paired them in the final netlist. Without the entry, the ``rtl`` check on r11's layout passes::

   PASS  rtl          7 of 7 items passed, 767 s
         registers    9696 of 10234 registers' next states proved equal to the RTL
         note: not a full proof: 538 of 34412 compare points rest on 20000 random cycles

The 538 points are the inversion- and update-lane products that rested on the random runs before.
None of the 101 registers is unmatched, and 40 of them (``sum_slope``, ``sum_intercept``) are
among the 538. For ``g_root[0].g_step[3].current_q[0]`` the fan-in and fan-out in the synthesized
and the final netlists are the same gates (``_23122_`` inv_1, ``_23121_`` a22oi_1, five loads);
the layout's timing repair replaced two ``buf_2`` on the a22oi's inputs by ``rebuffer`` cells (a
``buf_1`` and an inverter pair), and the scan stitching added the SCD and SCE pins. Both are
within the rules of the ``logic`` comparison, so no step moved the register, and the entry was
not true. It is gone.

For the stand-in that the entry would have needed, we also ran the ``rtl`` check on a DEF that
OpenROAD wrote from the synthesized netlist, unplaced. There it left 691 registers on each side
unpaired and 101 update-lane registers with a different next state, all reached through the
unpaired ones. The equiv check proves the final netlist equal to the synthesized one
(10,228 of 10,228 registers), and the final netlist passes the ``rtl`` check, so we take the
unpaired registers to come from that unplaced DEF and did not pursue it.

Registers without a clock in capture and shift
----------------------------------------------

Every root gate's functional enable is masked by ``test_mode``. The timer takes an integrated
clock gate whose enable pin is constant low as a constant output, and does not read its test
enable, so in capture and shift every register behind the root gates was unclocked. Release
1.0's sign-off timed those modes on the TAP and clock-control flops alone::

   tree/capture  85 clock pins          (func: 10239)
   setup/capture/slow_1p08V_125C  4.2193 ns, u_tap_ctl.capture_group[0]$_DFFE_NP0P_/Q to
                                  u_clk_rst.g_group[1].u_pix.u_gate/SCE

Its audit counted 171 timed endpoints in each test mode at the slow corner, against 27,135 in
func. ``constraints/test_root_gates.sdc`` now holds the functional enables high in capture and
shift, which times the clock through each gate as its open test enable passes it. Sign-off, the
hand-off views and the own checks of the clock tree and the shift drop read it. Synthesis and the
layout flow do not, so that ``make layout`` still builds r11's layout, whose repair therefore never
saw the test-mode paths.

==============================================  =================  =================
r11's layout, slow corner unless named          release 1.0        release 1.0.1
==============================================  =================  =================
clock pins reached, capture and shift           85                 10,239
timed endpoints, each test mode                 171                28,651
capture setup, worst                            +4.219 ns          +0.208 ns
capture hold, worst (fast)                      +0.105 ns          +0.105 ns
shift setup, worst                              +4.512 ns          +1.698 ns
shift hold, worst (fast)                        +0.105 ns          +0.105 ns
recovery from ``rst_n``, capture                +3.405 ns          +1.214 ns
==============================================  =================  =================

The worst capture paths are the functional ones, and the worst shift setup is ``pix_sof`` against
the 5 ns tester budget. The worst hold in every mode is the TAP reset synchronizer. Run r12's
figures are in the table below and in ``runs/worst_paths.txt``.

Abstracts and their agreement
-----------------------------

The capture and shift abstracts of release 1.0 held timing groups on ``clk``, ``rst_n`` and the
five TAP pins only, and the agreement check passed them because its flat side left the same ports
untimed. Written with the test-mode constraints, each abstract now times 621 of 655 ports in every
mode. The writer drops the resets' maximum delay and hold exceptions, so each reset carries
recovery and removal against its clock, and the agreement check times the resets on both sides
from an input delay of zero. The check fails when a port that the mode's constraints give a
budget is untimed on either side::

   FIGURE handoff_capture_slow_budgeted_ports 619 (619 timed in the block and the abstract; 28 constant, 5 unread, 0 without a budget)
   PASS handoff_agreement: capture_slow, 621 timed ports of 652, 0 beyond 5 ps

   release 1.0's capture abstract (tests/cases/handoff_agreement_capture_release_1_0.make):
   FIGURE handoff_capture_slow_budgeted_ports 619 (5 timed in the block and the abstract; ...)
   FAIL handoff_agreement: capture_slow, 621 timed ports of 652, 1845 beyond 5 ps

LEF antenna areas
-----------------

Each signal pin now carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on its layer, summed from
the kit's cell views over the final netlist: gate areas on 306 pins (0.1092 to 1.4508 um2) and
diffusion on 380, 36 inputs with a diode. ``make lef_antenna`` sums them again apart from the
writer and fails on a pin with its gate area removed (``tests/cases/lef_antenna_no_gate_area``).

Run r12
-------

The first clean run, on commit f89e4b1, failed shift hold on ``scan_in`` (-1.120 ns at the slow
corner) and removal on ``apb_presetn`` (-0.664 ns). It read the root gate constraints after the
mode's own, so the shift port budgets had already chosen their reference registers while the gates
were shut, and counted from the clock port. They are now read first (commit d3c6b65), as in the
timing run above, and the run was started again from an empty folder.

Run r12 gave SIGNOFF PASS with 30 checks (``runs/signoff_excerpt.txt``) and wrote
``runs/signoff.csv``::

   PASS  slack        84 of 84 items passed, 1059 s
   PASS  clocks       47 of 47 items passed, 2125 s
   PASS  rtl          7 of 7 items passed, 1357 s
   PASS  rebuilt      10 of 10 items passed, 6 s
   SIGNOFF PASS ocmp: 30 passed; not applicable: frozen, levels, faults, record

=================================================  ===============  ===============
figure                                             r11 (1.0)        r12 (1.0.1)
=================================================  ===============  ===============
setup func, mbist / capture / shift (slow)         +0.208 / +3.405  +0.208 / +0.208
                                                   / +4.512 ns      / +1.698 ns
hold, every mode (fast)                            +0.105 ns        +0.105 ns
timed endpoints, all modes and corners             55,090           112,050
clock pins in the tree, capture and shift          85               10,239
power, IR drop                                     90.1 mW, 0.479%  90.1 mW, 0.479%
own clock tree, capture and shift (slow)           not measured     2.758 ns, 0.321 ns
=================================================  ===============  ===============

The own checks after it:

=====================  ================================================================
own check              run r12
=====================  ================================================================
chain_balance          0.16%, 1 flop apart
utilization            53.45%
hold_buffers           1.73% of the cell area
reset_x                every control output known 2 core cycles after the resets fall
scan_shift             2,535 to 2,536 flops on every shift edge, 2,536 on a capture edge
bist_netlist           passes
clock_tree             2.758 ns insertion, 0.321 ns skew at the slow corner in func, mbist
                       and capture, 0.320 ns in shift; SRAM clock 0.691 ns ahead
idle_power             8.33% of full load (7.00 of 84.04 mW)
shift_ir               0.126% VDD, 0.130% VSS at 1.25 times 17.8 mW
handoff_agreement      619 of 619 budgeted ports timed on both sides, within 4.6 ps, in
                       every mode and corner
lef_antenna            655 pins agree with the final netlist
=====================  ================================================================

The ten worst setup paths at the slow corner and hold paths at the fast one are in
``runs/worst_paths.txt``. The thinnest setup margins are the update lane's products (+0.208 ns)
and the BIST state into an SRAM's inputs (+0.210 ns, 1.4 ns in one ``a221oi_1`` after repair);
the thinnest hold margins are the two-flop synchronizers and a prefetch copy register, each with
its hold buffer (+0.105 ns).

The release run ``signoff run signoff/ocmp.toml --release`` on the same build, with the record of
commit 9beedfb, is in ``runs/release_excerpt.txt``: SIGNOFF PASS with 31
checks, the record 18 of 18.

Not run: the kit's extra DRC rules and density rules, which the sign-off command leaves out for a
block of over 10,000 cells, in the release run too, and the unit benches (``make unit``), which no
file of this release touches.

Run r13
-------

``make signoff`` ran again from a clean clone of commit d46e8e8, the last commit of release
1.0.1's documents, with an empty build folder, on 8 threads in 132 minutes beside other work. It
gave SIGNOFF PASS with 31 checks (the record 18 of 18, the views rebuilt 10 of 10), and every own
check passed with run r12's figures: setup +0.208 ns, hold +0.105 ns, 60,415 cells, 90.08 mW, IR
0.479%, utilization 53.45%, scan flush 2,535 to 2,536 flops an edge, agreement 621 ports within
5 ps, 655 LEF pins agreeing. Its layout is run r11's again.
