Implementation plan of ocmp
===========================

``ocmp`` is the threshold and mobility compensator of one 480-column slice of
a 4K 120 Hz WRGB timing controller. The controller carries eight of them. Each
takes one pixel a cycle, turns the four 12-bit linear drive codes of its
subpixels into 10-bit source-driver codes as Vth plus gain times the square
root of the code, and meanwhile refines Vth and gain from sense samples by
recursive least squares. The parameters live in DRAM as tiles and are staged
in twelve 256x64 single-port SRAMs. The block is built in IHP SG13G2 for
137.5 MHz at the slow corner (1.08 V, 125 C), from SystemVerilog to a GDS,
with about 32,000 instances.

What the ports and registers do is in "Interface of ocmp". The signals between
the units are in "Unit boundaries". The arithmetic is in "Inversion model and
word lengths" and "Update model and word lengths". Clock gating, resets and the
scan stagger are in "Clocks, resets and scan".

Numbers that size the design
----------------------------

=========================================  ===============  ==========================================
quantity                                   value            derivation
=========================================  ===============  ==========================================
clock period                               7.272 ns         137.5 MHz, rounded down
line time                                  509 cycles       137.5 MHz / (2,250 lines x 120 Hz)
pixels of a slice line                     480              one a cycle, 29 idle cycles a line
tiles of one color and line                120              four subpixels a tile
tile SRAM words used per slot              60               one parity of one color
prefetch load                              240 beats/line   47% of the line's AXI read cycles
batch read load                            181 beats        120 state, 1 header, 60 tiles
batch write load                           181 beats        same
batch time                                 1,407 to 1,475   bench workload over 40 seeds
=========================================  ===============  ==========================================

A batch has 480 samples, one a cycle, but must first read 181 beats and later
write 181 beats over an AXI port that prefetch already uses for 47% of its read
cycles. We fetch the header first, so the 449 cycles of the gains unit overlap
the state and tile reads, and display prefetch keeps the read port whenever
its line would otherwise end late. The write-back interleaves state bursts
with tile bursts, since the state SRAM gives only half a beat a cycle. With
read latencies of 40 to 60 cycles the testbench's sustained run retires a
batch in 1,407 to 1,475 cycles over 40 seeds, and the first sample then waits
mostly on the gains unit.

Size and update lanes
---------------------

The first synthesis of the full RTL (run r01) gave 53,692 cells and 8,557
flops with one update lane, against the 32,000 planned. The update lane alone
is 20,947 cells against an estimate of 11,000, because it holds about 2,200
pipeline flops with stall muxes, six multipliers and two 17-step square roots.
The pixel path is 12,200 against 7,300, mostly because each tile decoder holds
three tiles ahead of the pixels. A second lane would add about 21,000 cells
and move the count further from 32,000, so ``UPDATE_LANES`` is 1 and the planned
size is corrected to the measured one. The lock's ceiling of 64,000 cells and
sign-off's bar of 1.5 times that are met. Nothing was cut or added to reach a
size.

=====================  ============  ===============
unit                   estimate      synthesized (r01)
=====================  ============  ===============
``upd_lane``           11,000        20,947
``inv_lane`` x4        6,000         7,347
``tile_dec`` x4        1,000         5,078
``rls_gain``           1,500         3,060
``axi_mst``            2,000         2,631
``ram_port`` x12       2,400         4,651
``prefetch``           600           2,065
``writeback``          600           2,106
``batch_ctl``          500           1,823
``apb_regs``           1,200         814
``slot_mgr``           2,000         693
``pix_in``             300           341
``tap_ctl``            600           251
``mbist``              1,000         247
``clk_rst``            200           105
top-level glue                       1,533
total                  about 31,000  53,692
=====================  ============  ===============

Pipeline and latency
--------------------

==========================  ======  ================================================
stage                       cycles  contents
==========================  ======  ================================================
input register              1       ``pix_in`` skid register, column count
square root                 3       segment select, slope multiply, add
gain multiply               2       12 x 14 product in two stages
Vth add and round           2       add, round, clamp to 10 bits
transport                   2       two register stages across the band
code register               1       ``code_*`` output flops
total                       11      specification limit 12
==========================  ======  ================================================

The tiles of a line are read from the displayed slot at least two tiles ahead
of the pixels, which costs one read every eight cycles on each SRAM of a
color. The decoded parameters wait in a short queue in ``tile_dec``, so the
SRAM read never sits on the pixel path.

The SRAM read path takes 5.15 to 5.45 ns of the 7.272 ns period at the slow
corner, so each ``A_DOUT`` bus goes into a capture register beside the macro
and nothing else is on that path. Addresses are driven in the cycle of the
request by two levels of arbitration logic at the channel mouth. The macro's
clock is tapped about 0.8 ns ahead of the registers (below), which gives the
read path those 0.8 ns and takes them from the address and data paths. Every
input path therefore starts at a register whose output is already decoded for
its corner: each tile SRAM has its own copy of the update lane's color match
and each state SRAM its own copy of the lane's SRAM select, loaded with the
central registers, and the state write data comes straight from registers.

Floorplan
---------

The die is a 3:2 rectangle with the long edges north and south. Pixels enter on
the west and codes leave on the east, so a horizontal band through the middle
carries the pixel path, with the four inversion lanes as a west-to-east
pipeline and the update lane at the center. A vertical column through the
middle carries AXI and APB from the south edge and sense, scan, test and TAP
from the north edge.

The twelve SRAMs stand in the four corners, three rows to a corner, flush with
the west or east core edge. Even tiles are on the west and odd tiles on the
east, so a 128-bit beat splits evenly between the halves. Every macro has its
pins on one long edge, which is the bottom edge in R0. The edge row and the
middle row of a corner face each other across a logic channel that opens into
the central column, and the inner row faces the band.

==============  ===================================  ===========  ==============================
corner row      macros                               orientation  pins face
==============  ===================================  ===========  ==============================
south edge      ``u_tile_w_even``, ``u_tile_w_odd``   MX           the south channel
south middle    ``u_tile_r_even``, ``u_tile_r_odd``   R0           the south channel
south inner     ``u_state_0``, ``u_state_1``          MX           the band
north inner     ``u_state_2``, ``u_state_3``          R0           the band
north middle    ``u_tile_g_even``, ``u_tile_g_odd``   MX           the north channel
north edge      ``u_tile_b_even``, ``u_tile_b_odd``   R0           the north channel
==============  ===================================  ===========  ==============================

Only R0 and MX are used, so the Metal2 signal pins and the Metal4 supply pins
keep their preferred directions.

Channel width
~~~~~~~~~~~~~

Each macro takes one write data bus (64), one read data bus (64), one address
(8), three enables and its BIST controls across the channel mouth. Write data
and requests are selected before the mouth, so two macros bring about 310
nets. The channel runs east to west, so these nets cross the mouth on the
horizontal layers Metal3 and Metal5 at a 0.42 um pitch. A channel of height h
offers 2 h / 0.42 tracks, less the share that the router keeps back on each
layer and the share of Metal5 that the straps take. The floorplan script counts
the nets of each pair of macros in the synthesized netlist and sizes the
channel so that they fill at most 70% of the tracks left. In release 1.2 each
mouth carries 325 nets, which gives channels of 128.5 um (34 rows), the band
731 um and the central column 1,006 um (run r16). The capture
registers and address drivers stand in the channel beside the pins.

The placer is kept out of the rest of each channel by a soft blockage, because
it filled them with band logic (an inversion lane, the AXI master) whose nets
then crowded the mouths. Partial blockages hold the placer's density to half at
each mouth, to 40% along the column's edges beside each macro stack, and to
30% around the clock root at the die centre, where the first global routes of
release 1.2 overflowed. Metal2 to Metal4 routes are kept out of the die margins
beside the macro stacks, whose few vertical tracks carried most of release
1.0's overflow.

Outline
~~~~~~~

Utilization is the placed standard-cell area (no fill or decap) plus the macro
area, over the core area, on the routed layout. The specification asks for 53%.
The floorplan derives the outline from its own netlist at every run: the
synthesized area, plus the scan swap (14.5 um2 a flop), grown by the share
that the tree, repair and hold buffers add, plus 1% of spare cells, is held
with the macros' 1,118,166 um2 at 53% in a 3:2 rectangle on the site and row
grid. The die adds 30.24 um on each side for the pins and the supply ring, so
it stays under the limit of 4.76 mm2. Since release 1.2 the chip's pin map and
supply taps stand on that release's outline (core 2,574.72 x 1,716.12 um), so
the floorplan keeps it while the routed utilization expected on it stays
within 52.5% to 53.5%, and stops when it does not.

The growth share is measured on a routed layout of the same flow. Run r07 gave
12.8% for release 1.0's netlist. With the inferred clock gates it is 18.0%,
measured on the third trial layout of run r16. The buffers that the tree puts
behind the gates (13,229 um2 there) are part of it. The feed points and the
chip's taps follow the outline (see Power grid).

Pins
~~~~

=======================================  =====  =================  ========================
ports                                    edge   layers             place
=======================================  =====  =================  ========================
``pix_*``                                west   Metal3             band
``code_*``                               east   Metal3             band
``axi_*``, ``apb_*``                     south  Metal2, Metal4     central column
``sns_*``, ``scan_*``, ``test_mode``     north  Metal2, Metal4     central column
``tap_*``, ``clk``, ``rst_n``            north  Metal2, Metal4     central column
=======================================  =====  =================  ========================

``clk`` enters on the center line of the column.

Clock tree
----------

The tree root is at the die center, with the root gates beside it. The root
gates see the clock about 2 ns before the leaf registers, which would leave
the gating check about 5 ns if a leaf register drove the enable through logic.
We compute each enable a cycle ahead and launch it from a register placed
beside its gate and clocked from a balanced leaf of the ungated branch, so the
check sees only clock to Q and a short wire. The shift stagger counter sits on
the same ungated branch. Insertion delay at the slow corner must stay under
3.0 ns and register skew under 0.6 ns; release 1.2 keeps them under 2.7 ns
and 0.40 ns, to leave room for later changes.

The tree builder uses plain buffers only, and no leaf spans more than 110 um,
less than a macro's height of 118.8 um, so a leaf never has sinks on both
sides of a macro's long edges. A leaf near a macro's corner can still take a
sink above the macro and one beside it, so the clock stage gives the sinks
that see the leaf's driver only across a macro a buffer of their own, before
repair and routing (two leaves in run r16), and no clock net is mended after
routing. The clock gates that synthesis infers are sinks of the tree like
registers, and the builder gives each its own small tree. The root gate
enables and the stagger counter get plain buffer chains that bring their
clock to the registers' mean latency, because the wake logic that loads them
starts at registers behind the gates. No delay cell stands on a clock net,
which the own check ``clock_nets`` holds on the final layout.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM inputs need hold of about 0.85 to 1.0 ns at the slow corner and 0.3
to 0.5 ns at the fast corner (clock slew 0.1 to 0.2 ns, kit Liberty of the
256x64 macro). A register driving a macro input directly gives a minimum delay
of clock to Q and wire, about 0.35 ns slow and 0.15 ns fast. We clock the
macros about 0.6 to 0.8 ns ahead of the register sinks at the slow corner,
which becomes about 0.3 ns at the fast corner because tree stages scale with
the corner. That covers most of the hold at both corners, and hold repair adds
the rest.

The offset comes from the trees' structure. Each macro is tapped straight from
the output of its root gate by a chain of strong buffers (one ``sg13g2_buf_8``
at the gate, one ``sg13g2_buf_16`` for each corner of the die and then one
every 700 um), and every chain of a gate has as many stages as its longest, so
near and far macros arrive together. Every register branch starts with a
trunk of ``sg13g2_buf_4`` stages, and the clock stage adds stages to all trunks
together until the registers' mean latency trails the macros' by 0.62 ns at
the slow corner. Release 1.0 put a delay cell at the head of each register
tree instead (27 cells, 0.64 ns of the 2.67 ns insertion delay). The offset is
reported beside the register skew, not inside it.

Power grid
----------

The grid has Metal1 rails, horizontal Metal5 straps that also cross the
macros' Metal4 supply pins, and vertical TopMetal1 straps. Each net is fed
only at six TopMetal1 pins, at one sixth, one half and five sixths of the width
on the north and south edges, where the chip's TopMetal2 taps land. The drop
budget is 2% at 1.25 times the sustained run's power, that is 1.6% at the
power that sign-off measures. The strap widths and pitches are derived in the
grid script from the sustained power and these six feed points. The outline
follows the netlist, so ``make check-feeds`` holds the feed points of the
sign-off configuration to the routed layout, and ``FEED_WRITE=1`` writes them
from it.

Scan
----

Every core and APB flop is a scan flop except the TAP, the stagger counter and
the root gate enable registers. There are four scan groups of four chains.
After placement each flop is moved to its group's copy of its root gate, by
location and count, so each group holds a quarter of the scan flops to within
one flop. Chains are stitched by location within a group and are within one
flop of each other. In shift mode group g's gates open on tester edge 4n+g, so
each group shifts at 25 MHz, 10 ns after the previous one. Chains never cross
groups, so the quarter-period offset appears only on functional paths between
groups, which the shift constraints time with the generated group clocks.

An inferred clock gate moves to a scan group together with all of its flops,
and hangs on that group's copy of its root gate. Where its flops lie in two
groups, the gate is copied for the second.

The scan enable is held by case analysis in every mode, so the layout's timer
never sees its nets. The flow builds its tree itself once the chains are
stitched: one subtree for each corner and channel, clusters of at most eight
loads (flops and inferred gates) by location, buffers sized for 0.5 ns of
slew, kept from later repair. Release 1.0 sized them for 0.35 ns, which no
timed path needs, and their area was 1.7% of the cells in release 1.1 (run
r15).

Reset trees
-----------

The core, APB and TAP resets are buffered by a stage of their own after global
placement and before timing repair. From each synchronizer's ``test_mode``
mux, a tree of fanout 8 reaches every clear pin with the same number of
buffers, each buffer at the centre of its loads and sized for 0.6 ns of slew at
the slow corner. The tree's cells and nets are kept from repair, while the
muxes stay free so that repair still buffers the reset ports at their inputs.
Release 1.0's core reset reached the SRAM capture registers through 28 buffers
and inverters in series that repair had built, 5.18 ns at the slow corner. The
own check ``reset_tree`` reports the cells in series, the latency, and the
recovery and removal slack of each reset at every corner, and fails on any
cell in a tree that the stage did not build.

Spare cells
-----------

For metal-only changes after tape-out, the flow places spare cells after global
placement on an even lattice over the band and the column: at each point two
``nand2``, two ``nor2``, an ``and2``, an ``or2``, two inverters, a buffer, a
``mux2`` and two scan flops with set and reset (``sg13g2_sdfbbp_1``). Their
inputs are tied, eight to a tie cell, and all but the flops are kept from
repair. The flops are held in reset with their clocks tied low, so they are no
clock sinks and join no chain. The set is about 1% of the cell area and is
counted in the area and utilization. ``make handoff`` lists every spare cell
with its place in ``spares.txt``.

Closing figures
---------------

These are the figures of run r11, the layout that signed off. Run r12 rebuilt
it from a clean checkout for release 1.0.1 and signed it off in every mode.

==========================================  ====================================================
quantity                                    run r11
==========================================  ====================================================
synthesized cells                           60,415, of which 10,227 registers
largest units (cells)                       update lane 21,611, write-back 4,714, prefetch
                                            4,025, AXI 3,224, gains 3,059, each inversion
                                            lane about 1,830, each tile decoder about 1,280
placed cells                                78,930 (1,275,663 um2, fill excluded)
die, core                                   2,652.96 x 1,787.94 um, 2,592.48 x 1,727.46 um
utilization, routed                         53.45%
channels                                    113.4 um each, 325 nets at each mouth
band, central column                        773 um, 1,024 um
scan enable tree                            1,470 cells, 7 levels, fanout 8 at most
clock insertion, register skew (sign-off)   2.67 ns, 0.321 ns at the slow corner
scan groups, chains                         2,536, 2,536, 2,535, 2,535 flops; 16 chains
                                            1 flop apart
power, IR drop (sign-off, sustained run)    90.1 mW, 0.479%
worst setup, hold (sign-off)                +0.208 ns, +0.105 ns
capture, shift setup (sign-off, r12)        +0.208 ns, +1.698 ns, with every register clocked
==========================================  ====================================================

Weaknesses of release 1.0's layout
----------------------------------

Release 1.0.1 keeps run r11's layout, and release 1.1 is an ECO on it. Release
1.2 lays the block out anew, and each weakness that the README listed for that
job is designed out as follows (figures of run r16).

* The core reset reached the SRAM capture registers through 28 buffers and
  inverters in series that repair built, 5.18 ns at the slow corner (r11).
  The resets now have trees of their own (see Reset trees).
* Each register tree started with a delay cell that put the SRAM clocks ahead
  of the registers, 27 such cells on the clock nets and 0.64 ns of the 2.67 ns
  insertion delay (r11). The offset now comes from the trees' structure (see
  SRAM clock offset), and no delay cell stands on a clock net.
* Global routing ended at an overflow of 3,102 tracks on 1,031 edges before
  detailed routing (r11), most of it in the die margins beside the east macro
  stacks and at the channel mouths. The blockages and channel sizes above bring
  it to a few tracks on a few edges, each inside the edge's real capacity but
  not yet zero (see the run record). Most of what is left lies under the
  TopMetal1 strap pairs, whose via stacks down to the rails take the Metal2
  tracks; a trial after the release that held the placer to 30% density
  there left 4 tracks at the inner corners of the south macro stacks
  (run r17's record, trial t9).
* Clock leaves that served registers across a macro were mended after
  routing. Leaves now span at most 110 um, so none can, and the ECO stage no
  longer mends them.
* Synthesis and the layout flow did not read the test-mode root gate
  constraints. Every layout stage now reads each mode's files in the order
  that sign-off does, and placement and its repair time all four modes instead
  of the functional one alone.

Release 1.1: the code ceiling ECO
---------------------------------

Release 1.1 adds the code ceiling to run r11's routed layout as an ECO
(``flow/eco_ceiling.tcl`` at commit 62d3e46, run r14), with the outline, the pins and every start
cell where they were. The new logic stands on two sides about 1,700 um apart:
the bridge's 40 ceiling bits, their write decode and the read mux beside the
bridge's response registers, and the 40 active ceilings, the line flag and the
limit beside the code register. Only the 40 ceiling bits cross. Each scan group
takes a quarter of the 81 new flops, so each group's always-on tree gets a new
trunk to one of the two sides. The ECO's weaknesses, for the next ECO run or
layout:

* Group 2's trunk taps the delay cell at the head of its aon tree, and its
  first buffer loads that net. The latest register then arrives at 2.937 ns
  against the 3.0 ns limit (2.758 ns in release 1.0.1). A tap behind the delay
  chain with a small first buffer would leave the tree as it was.
* The 16 chains each take five or six new flops in one run, and chains 12 to
  15 run 2,300 to 2,670 um out to them and back.
* Utilization rises to 53.74%, over the 53.0% +/- 0.5% band, since the outline
  is frozen.
