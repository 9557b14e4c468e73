Integration notes
=================

``ocmp`` is one compensator slice, and the chip carries eight of them. Each is
a hard block of one level with twelve 256x64 SRAMs and a supply grid of its
own, which the chip feeds from TopMetal2. The ports and registers are described
in "Interface of ocmp", the clocks and resets inside the block in "Clocking and
resets" and the March in "Memory BIST".

Outline and pins
----------------

The die is 2,635.20 x 1,776.60 um (4.682 mm2) with the long edges north and
south. The core is 2,574.72 x 1,716.12 um and sits 30.24 um inside every edge,
which leaves room for the pins and the supply ring. The outline was derived
from release 1.2's netlist at 53% utilization (see the implementation plan,
"Outline"), so it is smaller than release 1.1's 2,652.96 x 1,787.94 um. The
chip's pin map and taps are drawn on it, so the floorplan keeps it while the
routed utilization expected on it stays within 52.5% to 53.5%, and stops
otherwise. Run r22 is release 1.5's layout, at 52.71% utilization (own check
``utilization``). Positions are in um from the lower left corner of the die.

Pixels enter on the west edge and codes leave on the east, across the band
between the inner SRAM rows. AXI and APB use the south end of the central
column between the SRAM stacks, and sense, test and TAP its north end. Every
pin keeps the edge, the layer and the place in order along its edge that
release 1.1's LEF gives it, so the chip's pin map changes only in positions
(own check ``lef_pins``). The south and north pins are 0.93 times as far apart
as in release 1.1, since the column is narrower. Every pin region keeps 20 um
clear of the macros. The exact places are in the LEF.

==========================================================  =====  ==============  ==========================
ports                                                       edge   layers          position (um)
==========================================================  =====  ==============  ==========================
``pix_*``                                                   west   Metal3          y from 543.06 to 1,172.22
``code_*``                                                  east   Metal3          y from 543.06 to 1,097.46
``axi_*``, ``apb_*``                                        south  Metal2, Metal4  x from 834.72 to 1,752.48
``sns_*``, ``scan_*``, ``test_mode``, ``tap_*``, ``rst_n``  north  Metal2, Metal4  x from 834.72 to 1,752.48
``clk``                                                     north  Metal4          x = 1,317.60
==========================================================  =====  ==============  ==========================

The APB clock and reset are among ``apb_*`` and the TAP clock and reset among
``tap_*``. ``clk`` enters on the centre line of the die.

Supplies
--------

Each supply net is fed only at six TopMetal1 pins, three on each long edge, at
one sixth, one half and five sixths of the die width. The chip's TopMetal2 taps
must land on them. A pin is 16 um wide and reaches 10 um in from the die edge,
and each VSS pin stands 20 um east of its VDD pin. The table gives the pin
centres of release 1.5 (run r22), which are release 1.2's. ``make check-feeds``
holds them to the routed layout and to the sixths of its width.

=====  =========  ==============================  =================
net    layer      x (um)                          y (um)
=====  =========  ==============================  =================
VDD    TopMetal1  429.20, 1,307.60, 2,186.00      5.00 and 1,771.60
VSS    TopMetal1  449.20, 1,327.60, 2,206.00      5.00 and 1,771.60
=====  =========  ==============================  =================

Inside, the grid has Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps. Metal1 to TopMetal1 are obstructed over the whole block except
on the pin shapes, and the chip may route only TopMetal2 across it.

The block's own drop, from its TopMetal1 pins to its cells, adds to the drop of
the chip's grid up to the taps. Sign-off holds it within 1.6% of the supply at
the sustained run's power, which is 2% at 1.25 times that power. The scan
shift run is held to 2% on each rail at 1.25 times its own power by
``make shift_ir``. Run r22 gives, at the typical corner:

=========================================  =======  ==========  ==========
run r22                                    power    drop, VDD   drop, VSS
=========================================  =======  ==========  ==========
sustained run, at its power (sign-off)     68.9 mW  0.418%      0.458%
shift run, at 1.25 times its power         19.6 mW  0.134%      0.142%
=========================================  =======  ==========  ==========

The sustained run's worse rail gives sign-off's figure ``ir_drop_pct``.

Clocks and port budgets
-----------------------

The block is signed off in four modes. Function and memory BIST run with
``test_mode`` and ``scan_en`` low, capture with ``test_mode`` high and
``scan_en`` low, and shift with both high. ``apb_pclk`` and ``tap_tck`` are
asynchronous to ``clk`` in every mode. In capture and shift the APB registers
run on the group 3 root gate of ``clk`` instead of ``apb_pclk``.

=============================  ========  ========  ========  ===========================
clock, period in ns            func      mbist     capture   shift
=============================  ========  ========  ========  ===========================
``clk``                        7.272     7.272     7.272     10.0, the tester clock
``shift_g0`` to ``shift_g3``                                 40.0, group g rises at 10g
``apb_pclk``                   20.0      20.0      20.0      20.0
``tap_tck``                    50.0      50.0      50.0      50.0
=============================  ========  ========  ========  ===========================

The constraints take 0.22 ns of uncertainty for setup and 0.05 ns for hold,
5% early and late derates on cells and nets, a ``sg13g2_buf_4`` driving every
input and 10 fF on every output. The insertion delay of ``clk`` at the slow
corner must stay under 3.0 ns and the register skew under 0.6 ns, to match the
other seven slices. The own check ``clock_tree`` also holds the layout to
2.7 ns and 0.40 ns, to leave room for later changes. On sign-off's parasitics
run r22 has 2.707 ns and 0.391 ns, so it misses the insertion goal, with
``u_prefetch.cp_buf[63]`` as the latest register. The SRAM clock pins lead the
registers by 0.910 ns on average.

A port budget is the chip's share of the period, the external delay set on the
port. It counts from the mean clock arrival at the block's registers on that
port, and the block meets timing in the rest of the period. The minimum is
0 ns on every port. The figures below are maxima in ns.

=============================  ==========================  ==========================  ====================================
ports                          func, mbist                 capture                     shift
=============================  ==========================  ==========================  ====================================
``pix_*``, ``sns_*``           2.9 at ``clk``              2.9 at ``clk``              5.0 at ``clk``
``code_*``                     3.3 at ``clk``              3.3 at ``clk``              5.0 at ``clk``
``axi_*``                      4.0 at ``clk``              4.0 at ``clk``              5.0 at ``clk``
``apb_*``                      10.0 at ``apb_pclk``        3.636 at ``clk``            20.0 at ``shift_g3``
``apb_presetn``                asynchronous                3.636 at ``clk``            20.0 at ``shift_g3``
``tap_tms``, ``tap_tdi``       25.0 at ``tap_tck``         25.0 at ``tap_tck``         25.0 at ``tap_tck``
``tap_tdo``                    25.0 at ``tap_tck`` fall    25.0 at ``tap_tck`` fall    25.0 at ``tap_tck`` fall
``scan_in``, ``scan_out``      3.636 at ``clk``            3.636 at ``clk``            20.0 at the group clock of the chain
``scan_en``, ``test_mode``     3.636 at ``clk``            3.636 at ``clk``            5.0 at ``clk``
``rst_n``, ``tap_trst_n``      asynchronous                asynchronous                asynchronous
=============================  ==========================  ==========================  ====================================

``tap_tdo`` changes on the falling edge of ``tap_tck``. An asynchronous
reset is released through a synchronizer, and the block bounds its own path
from the port to one period of the clock that it releases (``clk``, 20 ns for
the APB reset, 50 ns for the TAP reset). The chip's side has no budget to
meet. In capture and shift a mux after the synchronizer passes ``apb_presetn``
straight to the APB registers, and there the chip must time it as an APB input
(``constraints/resets.sdc``).

Resets
------

Each reset clears its own domain and leaves the other two running.

* ``rst_n`` resets the core. The registers return to their reset values, so
  display and updates stop until the host writes CTRL again. Every open batch
  is lost, and a batch that was writing back is lost part way, with each DRAM
  beat that it addresses wholly old or wholly new. No AXI request is made while
  ``rst_n`` is low. It is also ARESETn of the AXI port, and the fabric's end
  of the link must be reset with it. An APB access ends at once with
  ``apb_pslverr`` while the APB side still sees the core in reset.
* ``apb_presetn`` resets the APB side of the register bridge. The core and the
  register values are kept, and a write in flight lands whole or not at all.
  ``apb_pready`` is low during the reset.
* ``tap_trst_n`` resets the TAP. The instruction becomes IDCODE, and START and
  CAPTURE_GROUP become 0. A running memory BIST stops early with DONE clear.

The block needs no order among the three releases, because each passes a
synchronizer of its own domain. The clock of a domain must run for its release.
The core leaves reset on the second ``clk`` edge after ``rst_n`` rises, the APB
side on the second ``apb_pclk`` edge and the TAP on the third ``tap_tck`` edge.
At power-up we assert all three with the clocks running and go on in this
order:

1. ``tap_trst_n`` and ``apb_presetn``, at any time.
2. ``rst_n`` together with the fabric's ARESETn, after at least three APB
   cycles (60 ns) low. A shorter pulse can add two APB edges to the bounds
   below.
3. The first APB access, set up at the seventh ``apb_pclk`` edge after the
   later of the ``rst_n`` and ``apb_presetn`` releases or after it, takes the
   usual five wait states. One set up earlier is held and completes by edge 13,
   or ends at once with ``apb_pslverr`` while the core still appears in reset.
4. TILE_BASE, STATE_BASE, NUM_LINES and SENSE_V, which take writes only while
   CTRL is 0, then CTRL.

A chip simulation should start the resets high and drive them low after time
zero, so that every asynchronous clear sees an edge.

Test
----

A chip test runs memory BIST at speed and then the scan test, both through
the TAP described in "Interface of ocmp". Memory BIST needs ``test_mode`` and
``scan_en`` low, the resets high and ``clk`` at 137.5 MHz:

1. Load MBIST_CTRL (IR 0x8) with 1. The block drains its ports and AXI traffic
   and then runs March C- on all twelve SRAMs. The first AXI read after the
   March comes at most 41.0 us after the drain's last AXI response ("TAP and
   memory BIST" in "Interface of ocmp" gives the bounds in cycles).
2. Poll MBIST_STATUS (IR 0x9) until DONE, then read PASS and the FAIL bits.
   The display restarts at line 0 when the March ends, with START still set,
   and the frame should restart with it.
3. Load MBIST_CTRL with 0, so that another run can start.

In the scan test every flop but the TAP, the root gate enable registers and the
stagger counter is on one of 16 chains, four in each of four scan groups.
Chains 4g to 4g+3 form group g and are clocked only by that group's root gates.
The tester clocks ``clk`` at 10 ns while shifting. A stagger counter, cleared by
``rst_n`` and advanced by every ``clk`` rising edge with ``scan_en`` high, opens
one group per edge. Tester edge k after the clear therefore clocks group k mod 4,
and each group shifts at 25 MHz in a 40 ns cycle, 10 ns after the previous one.

=========================  =====  =====  =====  =====
group                      0      1      2      3
=========================  =====  =====  =====  =====
chains                     0-3    4-7    8-11   12-15
tester edges               4n     4n+1   4n+2   4n+3
first edge after clear     0 ns   10 ns  20 ns  30 ns
flops in run r22           2,557  2,556  2,556  2,556
=========================  =====  =====  =====  =====

``scan_in[i]`` of group g is sampled on edges 4n+g, and ``scan_out[i]``
changes after them. A load or an unload takes four tester edges for each flop
of the longest chain, and shorter chains take leading filler bits. In run r22
chain 0 holds 640 flops and the other chains 639, so a load takes 2,560 edges
(25.60 us). The
counter holds while ``scan_en`` is low, and a load of a multiple of four edges
leaves it where it began. Edge k therefore counts from the clear throughout a
test. Each load shifts in while the previous capture shifts out.

A capture edge (``scan_en`` low) clocks only the group held in CAPTURE_GROUP,
at the functional period. To choose group g, shift the instruction 0xA through
Shift-IR and Update-IR, shift g (2 bits, bit 0 first) through Shift-DR and
Update-DR, and return to Run-Test/Idle. The register is not synchronized to
``clk``, so it must be loaded before the capture clock starts and held while it
runs. A TAP reset clears it. Capturing all four groups takes four passes.

==============  =========  =======  =========  ===========  ==========  ==========================  ===============
phase           test_mode  scan_en  rst_n      apb_presetn  tap_trst_n  ``clk``                     ``tap_tck``
==============  =========  =======  =========  ===========  ==========  ==========================  ===============
memory BIST     0          0        1          1            1           7.272 ns                    IR and DR scans
choose group    1          0        1          1            1           stopped                     IR and DR scans
clear stagger   1          0        pulse low  1            1           stopped                     stopped
load            1          1        1          1            1           4 x longest chain at 10 ns  stopped
capture         1          0        1          1            1           capture pulses              stopped
unload          1          1        1          1            1           4 x longest chain at 10 ns  stopped
==============  =========  =======  =========  ===========  ==========  ==========================  ===============

``scan_en`` must rise at least half a tester period (5 ns) before the first
shift edge of a load, because the clock gates that synthesis inferred take it
into their latches while ``clk`` is low. A capture edge clocks only those flops
of the chosen group whose clock gate is open, that is, whose functional enable
is set.

In test modes each reset port reaches its flops directly through the reset
muxes, so a reset held low while shifting clears its domain in the middle of a
load. The ``rst_n`` pulse that clears the counter also clears the core flops.

Views
-----

``make handoff`` writes the chip's views of the final layout into
``build/ocmp/handoff/``, beside ``chains.txt`` from the layout's scan stitching
and the IR maps from ``make shift_ir``. The LEF and the Liberty abstracts are
also committed under ``views/`` with the spare list, and sign-off holds them
equal to the rebuilt ones.

=======================================================  ==============================================================
view                                                     contents
=======================================================  ==============================================================
``ocmp.gds``                                             layout with the kit's cell and SRAM layouts, top cell ``ocmp``
``ocmp.v``                                               final netlist without fill and decap cells (antenna diodes kept)
``ocmp_supplies.v``                                      final netlist of every cell, with ``VDD`` and ``VSS`` pins
``ocmp.lef``                                             outline, pins with antenna areas, obstructions
``ocmp_{func,capture,shift}_{slow,typ,fast}.lib``        timing abstracts
``ocmp_{func,mbist,capture,shift}_{slow,typ,fast}.sdc``  constraints of each mode as signed off
``ocmp_{slow,typ,fast}.spef``                            parasitics of the final layout
``chains.txt``                                           scan chains with their ports, groups and flops in order
``scan_protocol.txt``                                    tester edges, capture group and port states by phase
``spares.txt``                                           spare cells for metal-only changes, with master and place
``ir_{sustained,shift}.csv``                             static IR maps at 1.25 times each run's power (``make shift_ir``)
``ir_{sustained,shift}_{VDD,VSS}.png``                   pictures of the maps, with the worst drop and its place
=======================================================  ==============================================================

The LEF has 655 signal pins on Metal2 to Metal4 at the die edges and the six
TopMetal1 pins of each supply net.

Each timing abstract is written with only its own corner loaded, without
derates, port drivers or output loads, and with each input taking the slew
that a ``sg13g2_buf_4`` gives it. It holds setup and hold of each input, clock
to output over the load, pin capacitances and the insertion delay of each
clock. The functional abstract times 622 of the 655 signal ports, and the
capture and shift abstracts time the same ports but ``apb_pclk``, which no
register uses in the test modes. The others are ``scan_en`` and ``test_mode``
(held by the mode), the 26 tied AXI outputs and the unread ``apb_penable`` and
``axi_bid``. Memory BIST times its ports exactly as the functional mode and
has no abstract of its own.

==========================  ==============================================================
abstract                    what it times
==========================  ==============================================================
functional                  every port against the clock that the mode's constraints give it
capture                     as functional, with the APB ports and ``apb_presetn`` against ``clk``
shift                       every port against ``clk``, the scan ports included
==========================  ==============================================================

The shift abstract folds the four group clocks into ``clk``, so a scan port's
arcs are against the ``clk`` edge that clocks its group, and
``scan_protocol.txt`` gives which tester edge that is. The insertion delay of
``clk`` is the same in every abstract. In release 1.5's abstracts (run r22) it
is 1.529 to 2.674 ns at the slow corner, 0.984 to 1.685 ns at the typical
corner and 0.672 to 1.116 ns at the fast corner, the earliest being the SRAM
clock pins.

The capture and shift abstracts are written with the root gates' functional
enables held high (``constraints/test_root_gates.sdc``). The enables are masked
by ``test_mode``, and the timer takes a gate with a constant-low enable as a
constant output without reading its test enable. Without that file every
register behind the gates is unclocked in those modes, as it was in the
abstracts of release 1.0. A chip that times the block flat in a test mode must
read the file with the mode's constraints.

We check the abstracts with ``make handoff_agreement``. A top that holds
``ocmp`` as its LEF and Liberty is timed against the flat block port by port,
with the same edge at every port, in the three modes at the three corners. A
port that the mode's constraints give a budget must be timed on both sides, and
the check prints their count. On run r22's layout 621 ports are timed on both
sides. At the typical and fast corners they agree within 5 ps, but at the slow
corner the abstracts' hold arcs of the 34 APB outputs (``apb_prdata``,
``apb_pready``, ``apb_pslverr``) are 5.9 to 6.4 ps later than the flat
block's in all three modes, so a top that reads them sees up to 6.4 ps more
hold margin on those outputs than the block has. The check fails on it. A changed setup arc, a missing pin and the capture abstract of release
1.0 each fail the check (``tests/cases/handoff_agreement_*``).

Resets in the abstracts
~~~~~~~~~~~~~~~~~~~~~~~

Each abstract gives every reset a recovery and a removal arc against the clock
of the registers that it releases: ``rst_n`` against ``clk``, ``tap_trst_n``
against ``tap_tck``, and ``apb_presetn`` against ``apb_pclk`` in the functional
abstract and against ``clk`` in the test-mode ones. The agreement check times
each reset on both sides from an input delay of zero against that clock and
compares them like the other ports. The table gives the block's figures from
that check on release 1.0's layout (run r11): the release must reach the pin
at least the removal figure after a clock edge at the clock pin and at most the
recovery figure after it. These windows are not available for release 1.5,
because the agreement check does not print them.

=================  ==========  =================  =================
reset              mode        slow, ns           fast, ns
=================  ==========  =================  =================
``rst_n``          func        2.039 to 8.533     0.903 to 7.716
``rst_n``          capture     2.039 to 3.808     0.903 to 5.872
``rst_n``          shift       2.039 to 6.536     0.903 to 8.600
``apb_presetn``    func        0.026 to 19.716    0.061 to 19.776
``apb_presetn``    capture     1.405 to 7.751     0.662 to 7.401
``apb_presetn``    shift       1.405 to 10.479    0.662 to 10.129
``tap_trst_n``     every mode  0.116 to 23.283    0.105 to 24.231
=================  ==========  =================  =================

In the functional mode every reset is released through a synchronizer of its
own domain, so the chip takes the three resets as asynchronous and need not
meet these windows. A release outside the window only moves the block's own
release by one clock. Sign-off bounds the block's part of each path to one
period of its clock (``constraints/resets.sdc``). In capture and shift the
reset muxes pass each reset straight to every register of its domain, so a
release with the domain's clock running must fall in the window. The scan
protocol releases ``rst_n`` with ``clk`` stopped and holds the other two high,
which needs no window.

Antenna areas
-------------

Every signal pin of the LEF carries the antenna areas of the block's side of
its net, so that the chip's router can judge the wire it brings to the pin. The
areas are in um2 and stand on the layer of the pin's shape. We sum them from
the kit's cell views over the cell pins on the port's net in the final netlist:

* ``ANTENNAGATEAREA`` is the gate area of the cell inputs that the pin reaches
  before the first driver, which for an input is its buffer or delay cell.
* ``ANTENNADIFFAREA`` is the diffusion of the driver of an output, and of the
  antenna diodes (``sg13g2_antennanp``) and any other diffusion on the net.

An area that would be zero is left out, as in the cell views, and each is
written to the four decimals of the cell views. Release 1.5's LEF (run r22)
gives:

=============================  =====  ================  ================
pins                           count  gate area (um2)   diffusion (um2)
=============================  =====  ================  ================
inputs                         304    0.1092 to 1.4508
inputs with a diode            2      0.1092, 0.3146    2.0154
unused inputs                  5
outputs                        318                      0.7086 to 1.4136
outputs tied off in the block  26                       0.2992, 0.3927
=============================  =====  ================  ================

The smallest input gate area is 0.1092 um2, on the 35 inputs whose first cell
is a hold delay cell (``apb_presetn`` among them). The largest is 1.4508 um2,
on ``clk``, ``apb_pclk`` and ``scan_en``, which enter a ``sg13g2_buf_16``.
The diodes sit on ``tap_tck`` and ``scan_in[13]``, where the block's router
found the wire inside the block too long for its gate. The unused inputs are
``apb_penable`` and ``axi_bid[3:0]``. No port reaches an SRAM pin.

The chip must take these areas into the antenna check of every net that ends
at the block. A long top-level wire into an input with only a small gate area
needs a diode near the pin or a jump to a higher layer before the pin. Note that
the LEF gives no metal areas of the wires inside the block, so the chip's check
sees only its own wire.

We hold the areas to the final netlist with ``make lef_antenna``, which sums
them again with code of its own and allows 0.001 um2 per area.
A pin with an area missing, extra or different fails it, and so does a cell pin
on a port's net that has no area in the cell views
(``tests/cases/lef_antenna_*``).

Release 1.1
-----------

Release 1.1 adds the code ceiling registers CODE_MAX_W, CODE_MAX_R, CODE_MAX_G
and CODE_MAX_B at APB offsets 0x024 to 0x030 (bits 9:0, reset 1023, writable at
any time). The code of each color leaves as the lower of the model's code and
its ceiling, and a write takes effect at the next line. The register map and
the line boundary are in "Interface of ocmp". With every ceiling at 1023 the
block behaves exactly as release 1.0.

The change is an ECO on release 1.0's routed layout, so the outline, the pins
and their antenna areas, the supplies and the port budgets are release 1.0's:
``make lef_pins`` found all 657 pins of release 1.1's LEF as release 1.0 has
them. At commit 62d3e46, ``make eco-ceiling-handoff`` writes release 1.1's
views into ``build/ocmp/eco/code_ceiling/layout/handoff/``, and the LEF and
the Liberty abstracts are committed there under ``views/code_ceiling/``. What differs for the
chip:

* The scan chains hold 81 more flops: 15 chains of 639 and one of 638, and
  groups of 2,556, 2,556, 2,556 and 2,555 flops. A load or an unload takes
  2,556 tester edges (25.56 us). The ECO's ``chains.txt`` and
  ``scan_protocol.txt`` give the order and the edges.
* The insertion delay of ``clk`` in the abstracts is 1.785 to 2.894 ns at the
  slow corner, 1.150 to 1.826 ns at the typical corner and 0.779 to 1.230 ns
  at the fast corner. The latest leaves are the new registers' branches.
* The abstracts agree with the flat ECO block within 4.5 ps over the same 621
  ports (run r14).
* The block draws 91.3 mW in the sustained run, against 90.1 mW.

Release 1.3
-----------

Release 1.3 is an ECO of release 1.2 that adds CLIPPED in metal only. It is
not signed off, and release 1.4 supersedes it. Its views stay under
``views/clip_status/``, and its patches, scripts and configuration run at
commit 3f81f6f.

Release 1.4
-----------

Release 1.4 is the mainline RTL, with CLIPPED and four mends, laid out anew by
run r21 on release 1.2's outline. What differs for the chip from release 1.2:

* CLIPPED is at APB offset 0x034 (bit 0, write 1 to clear, reset 0 by
  ``rst_n`` alone, kept by the other two resets). Every code word sampled with
  ``code_valid`` high sets it when the code of some color is at or above the
  ceiling that limits the line. A code equal to its ceiling therefore sets it,
  and so does a full-scale code with the reset ceilings of 1023. Its timing is
  in "Code ceilings" of "Interface of ocmp". The rest of the register map is
  release 1.2's.
* Every mask is new, because the block is laid out anew from the netlist, so a
  metal-only change made on release 1.2's layout does not apply to it. Reset
  and held-high nets whose pins span over 70 um are routed at 1.0 um spacing.
  Sign-off's wire length is 6,976,945 um in run r21, against 7,059,880 um in
  release 1.2 (run r16).
* Every pin keeps release 1.1's edge, layer and order (own check
  ``lef_pins``, 657 pins compared and none changed). The LEF differs from
  release 1.2's only in the antenna areas ("Antenna areas"), so the pin and
  supply shapes and the obstructions are release 1.2's. The constraints and
  port budgets are release 1.2's.
* The scan chains are stitched anew. Chain 0 holds 640 flops and chains 1 to
  15 hold 639, so the groups hold 2,557, 2,556, 2,556 and 2,556 flops and a
  load or an unload takes 2,560 tester edges (25.60 us), against 2,556 in
  release 1.2. The order differs from release 1.2's throughout, so the
  patterns must come from release 1.4's ``chains.txt`` and
  ``scan_protocol.txt``. CLIPPED is the 408th flop of chain 2 (group 0),
  between ``u_pix_in.err_sof`` and ``u_apb_regs.error_flags[1]``.
* ``spares.txt`` lists 833 spare cells (13,069 um2) in 49 groups at new
  places, with release 1.2's masters and counts. None is used.

  ==================  =====
  master              cells
  ==================  =====
  sg13g2_nand2_2         98
  sg13g2_nor2_2          98
  sg13g2_inv_2           98
  sg13g2_and2_1          49
  sg13g2_or2_1           49
  sg13g2_buf_2           49
  sg13g2_mux2_1          49
  sg13g2_sdfbbp_1        98
  sg13g2_tiehi           49
  sg13g2_tielo          196
  ==================  =====

The mends change the behaviour at the ports as "Interface of ocmp" gives it:

* A first sample that waits for the fetch of its batch and is then discarded,
  because CTRL.UPDATE was cleared, opens no batch.
* A memory BIST drain flushes the pixel path and starts no line, so a line
  whose tiles arrive during the drain is not shown.
* During a drain the prefetch reads a color that it has begun to the end, and a
  read that the AXI port had queued is still presented, so at most five
  prefetch bursts, of two colors at most, follow START.
* A disable stops a copy from a writing-back slot, and the slot is released
  once its writes are acknowledged.

Release 1.5
-----------

Release 1.5 is release 1.4's RTL with one change in ``batch_ctl``, laid out
anew by run r22 on the same outline. The sections above describe it. What
differs for the chip from release 1.4:

* A batch starts only in a cycle in which its first sample is still at the
  head of the sense buffer or at the port and may start it. A clear of
  CTRL.UPDATE up to and including that cycle discards the waiting first sample
  and opens no batch, and after a later clear the sample stays the first of
  the batch ("Sense samples and batches" in "Interface of ocmp", bench run
  ``update_start``). In release 1.4 a clear in the start cycle itself could
  leave the lane waiting for a sample that had been discarded, and every later
  batch was then refused until ``rst_n``.
* The outline, the pins and the supply pins are release 1.4's, and so are the
  constraints and the port budgets. The LEF differs only in the antenna areas
  ("Antenna areas"). The gate areas of 81 inputs change, and the diodes have
  moved from 11 ``axi_rdata`` inputs to ``tap_tck`` and ``scan_in[13]``.
* Every mask is new again. Sign-off's wire length is 7,075,340 um in run r22,
  against 6,976,945 um in run r21.
* The Liberty abstracts are written from the new layout, so their arcs and the
  insertion delay of ``clk`` ("Views") change with it.
* The scan chains keep release 1.4's lengths and groups, so a load still takes
  2,560 tester edges, but they are stitched anew. The patterns must come from
  release 1.5's ``chains.txt`` and ``scan_protocol.txt``. CLIPPED is the 229th
  flop of chain 3 (group 0), between ``u_apb_regs.code_max[20]`` and
  ``u_apb_regs.code_max[19]``.
* ``spares.txt`` lists the same 833 spare cells (13,069 um2) in 49 groups,
  with release 1.4's masters and counts at new places. None is used.
* Four own checks miss their goals on run r22 (below): ``clock_tree`` its
  insertion goal instead of its skew goal, ``clock_nets``,
  ``coupling_glitch`` and ``handoff_agreement``.

Known limits
------------

* The views under ``views/`` are release 1.5's, from run r22's layout. Release
  1.0.1's are under ``views/`` at commit d46e8e8, release 1.1's under
  ``views/code_ceiling/`` at commit 62d3e46, release 1.2's under ``views/`` at
  commit 3f81f6f and release 1.4's under ``views/`` at commit ebbf2ca.
  Sign-off holds each set equal to the views that ``make handoff`` (and, at
  62d3e46, ``make eco-ceiling-handoff``) rebuilds from its layout. The views
  under ``views/clip_status/`` are release 1.3's, which is not signed off, and
  ``views/release_1_1/`` holds release 1.1's LEF, the reference of
  ``lef_pins``.
* Release 1.5 is not yet signed off, because four own checks miss their
  goals on run r22.
* The insertion delay of ``clk`` at the slow corner, 2.707 ns, is over the
  goal of 2.7 ns of ``clock_tree``. The insertion delay and the skew stay
  within what the chip needs ("Clocks and port budgets").
* The slow-corner hold arcs of the 34 APB outputs in the abstracts are up to
  6.4 ps later than the flat block's ("Views"). A top should keep 7 ps of hold
  margin on those outputs at the slow corner.
* One clock leaf has sinks on both sides of ``u_state_1.u_ram``, and one held
  net inside the block reaches 25.7% of the supply in the crosstalk bound
  against the goal of 25%. Neither reaches the ports.
* Sign-off leaves the kit's extra rules and its density rules out for a block
  of over 10,000 cells, and it checks no SRAM inside. The chip's checks must
  cover them.
