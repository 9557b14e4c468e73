Release 1.5 laid out anew, run r22
==================================

Release 1.5 is release 1.4's RTL with the start of a batch tied to its first sample in
``batch_ctl``, laid out anew. Run r22 is ``make layout handoff THREADS=8 PIN_FIRST_CORE=0`` at
commit 9181014, followed by ``signoff run signoff/ocmp.toml --record`` with the views of commit
9ca2724 and the own checks (``make own-checks``).

RTL mend
--------

In release 1.4 an opening was dropped through ``o_lost``, a register set one cycle after a
discard. In the cycle in which the opening completed, a first sample that waited at the buffer
head with no batch owing samples was classified as a discard when CTRL.UPDATE had just been
cleared, and popped at the same edge that set ``own`` and ``await_first``. The lane then waited
for a first sample that had gone, and every later batch was refused until ``rst_n``. The start
now also needs ``o_first``: the head is a first sample of the batch's line and color that the
classification lets start a batch. Otherwise the batch is dropped and its state SRAM freed.

Bench run ``update_start`` takes the first sample of line 0 color R while the write setting
CTRL.UPDATE is served, so that its batch is fetched while it waits in the buffer, and clears
UPDATE at each cycle from 440 to 470 after the header (the opening ends 458 cycles after it),
then does the same with the sample waiting at the port. After each clear the rest of the batch
follows and a whole batch of line 1 color B must write back. On release 1.4's RTL it fails at
the clear served at 457:

::

   ERROR cycle 78608: clear at 457, first sample at the buffer: the batch of line 1 color B did
   not write back within 8000 cycles

After the mend the clears served up to 458, with the sample at the buffer or at the port, discard
the sample with no batch, and those from 459 on leave it to the batch, which writes back. All 17 bench runs pass in Verilator, and ``update_start`` also passes in the
four-state simulator.

Outline
-------

The mended netlist is a little smaller (47,703 cells synthesized against 47,772), and the
outline, which followed the netlist, came out one site narrower (core 2,574.24 um). The feed
straps then moved 0.08 um off the chip's supply taps, and the hand-off LEF stopped at its supply
pin check. The floorplan now keeps the chip's outline of release 1.2 (die 2,635.20 x 1,776.60 um)
while the routed utilization expected on it stays within 52.5% to 53.5% (52.99% here), and stops
otherwise. With the band narrowed to 53.05% it stopped with "the netlist no longer fits the
chip's outline at 52.99%".

Run r22
-------

The layout took about 15 minutes through GDS on 8 threads and the views about 20 more. Global
routing gave 906 of the 1,679 quiet nets the 1.0 um rule and ended at 23 tracks over the
router's adjusted capacity on 14 edges (release 1.4: 49 on 45), and the detailed router left no
marker. The ECO stage routed 2 tapered quiet nets again and took the router's worst setup from
-0.374 ns to +0.236 ns and its worst hold from +0.079 ns to +0.104 ns.

Sign-off gave SIGNOFF PASS with 31 checks (frozen, levels and record not applicable; the record
written) (``runs/signoff_excerpt_release_1_5.txt``):

==========================================  ====================  ====================
figure                                      release 1.4 (r21)     release 1.5 (r22)
==========================================  ====================  ====================
setup, func and capture, slow               +0.389 ns             +0.252 ns
setup, mbist, slow                          +0.389 ns             +0.263 ns
setup, shift, slow                          +1.766 ns             +1.614 ns
hold, worst (fast corner)                   +0.095 ns             +0.101 ns
setup and hold, typical                     +1.549 / +0.175 ns    +1.501 / +0.184 ns
sustained-run power, typical                68.51 mW              68.87 mW
standard-cell area                          1,217,210 um2         1,211,019 um2
cells synthesized, placed                   47,772, 68,083        47,691, 68,067
routed utilization                          52.85%                52.71%
wire length                                 6,976,945 um          7,075,340 um
static IR drop, sustained run               0.455%                0.458%
clock slew at the clock pins, typical       73.4 ps               73.5 ps
coverage, lines and branches                98.86%, 95.39%        98.86%, 95.39%
mutants, all and control                    28 of 30, 14 of 20    28 of 30, 14 of 20
faults caught                               10 of 10              10 of 10
==========================================  ====================  ====================

The worst setup path runs from ``u_prefetch.fq_count[0]`` into ``u_tile_g_odd.u_ram``'s
``A_DIN[21]`` (+0.252 ns), and the worst hold path from ``scan_in[11]`` to a scan input of the
update lane (+0.101 ns, fast corner). ``make worst-paths`` was not run on this build. The
surviving mutants are those that the verification notes list.

The own checks ran on the final layout; those that read sign-off's parasitics and report ran on a
``signoff run signoff/ocmp.toml --only parasitics,slack --out build/signoff/ocmp_par`` of the same
layout, which gave the same slack (+0.252 ns, +0.101 ns). Eleven own checks pass and four miss
their bars:

======================  ==========================================================================
own check               run r22
======================  ==========================================================================
``chain_balance``       16 chains of 639 or 640 flops (0.16%), groups 2,557, 2,556, 2,556, 2,556
``utilization``         52.71%
``hold_buffers``        1.32% of the cell area
``reset_x``             every control output known 2 core cycles after the resets fall
``scan_shift``          16 of 16 chains flush, 2,556 or 2,557 flops on a shift edge, at most
                        1,488 on a capture edge, none held wrongly
``bist_netlist``        the bench's ``bist`` run passes on the final netlist
``clock_tree``          **fails**: clk insertion 2.707 ns against 2.7 ns at the slow corner in every
                        mode; skew 0.391 ns (bar 0.40 ns); fast corner 1.129 ns, 0.165 ns
``clock_nets``          **fails**: no delay cell on a clock net, but one leaf,
                        ``clknet_leaf_12_u_clk_rst_g_group_1__u_mem__1_``, with sinks on both sides
                        of ``u_state_1.u_ram``
``reset_tree``          core 7 cells in series, 3.344 ns, recovery +2.820 ns (slow), removal
                        +0.636 ns (fast); APB 4 cells, TAP 4 cells
``coupling_glitch``     **fails**: held ``net942`` (driver ``rebuffer942``, ``sg13g2_inv_1``) at
                        25.7% (typical) and 25.5% (slow) against 25%; reset worst 17.7%, clock
                        18.0% (fast), over 813 reset, 866 held and 3,967 clock nets
``idle_power``          6.36% (4.01 of 63.04 mW, typical corner)
``shift_ir``            0.134% VDD, 0.142% VSS at 1.25 times 19.6 mW
``handoff_agreement``   **fails**: at the slow corner in func, capture and shift, 34 of 621 ports
                        beyond 5 ps, the hold arcs of ``apb_prdata``, ``apb_pready`` and
                        ``apb_pslverr`` 5.9 to 6.4 ps later in the abstract; typical and fast
                        within 5 ps
``lef_antenna``         655 signal pins agree with the final netlist
``lef_pins``            657 of 657 pins on release 1.1's edges and in its order
======================  ==========================================================================

The clock tree's register skew, 0.467 ns in release 1.4, is 0.391 ns, from
``u_clk_rst.u_core_rst.u_sync.q`` at 2.316 ns to ``u_prefetch.cp_buf[63]`` at 2.707 ns, and that
latest register is 7 ps over release 1.2's insertion bar of 2.7 ns. The four misses stand in
``signoff/pending``. Each is small, and each needs an ECO on the routed layout (a shorter clock
branch, a leaf moved off the macro, a stronger driver on ``net942``) or, for the abstracts, a
cause not yet found, and then a new sign-off run, which this run does not make.

Not run
-------

* The release run (``signoff run signoff/ocmp.toml --release``) and ``make signoff`` from a clean
  checkout were not made for release 1.5.
* ``make check-own-cases`` was not run on this build; the own checks are unchanged since run r20.
* ``update_start`` was not run with two update lanes.
* No run withdraws a waiting first sample; that the start's compare drops such a batch follows
  from the RTL.
