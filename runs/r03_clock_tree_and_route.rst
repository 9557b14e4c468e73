Clock tree, SRAM clock offset and first route
=============================================

This run takes the placement of r02 (53,892 cells) through the new layout steps: scan groups and
chains, the clock tree, repair at both corners in all four modes, global route and a first
detailed route. It decided the SRAM clock structure, the routing layer adjustments and the
clearance in front of the macro pins.

Scan groups and chains
----------------------

Every scan flop moved to its group's copy of its function's root gate, by its angle about the die
centre, and the APB flops stayed in group 3. The groups came out at exactly 2,118 flops each and
the 16 chains at 529 and 530 flops. No chain ends on a synchronizer's first stage. The placement's
repair had already given ``scan_en`` a buffer tree, whose widest net drives 8 SCE pins.

SRAM clock offset
-----------------

The hold tables of the macro (``scripts/sram_hold.py``, data slew 0.1 ns, clock slew 0.1 to 0.2 ns)
give:

==========================  ===============  ===============
pins                        slow corner      fast corner
==========================  ===============  ===============
A_DIN, A_BM, BIST data      0.91 to 1.00 ns  0.27 to 0.35 ns
A_ADDR, A_BIST_ADDR         0.75 to 0.85 ns  0.25 to 0.34 ns
enables                     0.28 to 0.41 ns  0.09 to 0.19 ns
==========================  ===============  ===============

A register's clock to Q is about 0.3 ns slow and 0.13 ns fast, so an offset of 0.8 ns at the slow
corner covers the data and address hold there, and the 0.3 to 0.4 ns that it becomes at the fast
corner covers the fast hold. We kept 0.8 ns.

The tree builder put the root gates about 0.4 ns after the clock port and built 9 to 11 levels
behind them. Two ways of tapping the macros failed to come early enough:

======================================================  ==================================
tap                                                     macro clock against registers
======================================================  ==================================
one buffer at the macro, fed from the nearest tree net  0.2 to 1.3 ns late
chain of buffers from the memory root gate's output     0.1 ns early to 0.5 ns late
======================================================  ==================================

The root gate's own output arrives at 1.0 ns and the registers at a mean of 1.62 ns, so no tap
behind the gate can lead the registers by 0.8 ns. We therefore put a delay chain
(``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_8``) between each root gate and its register tree, and
the same chain ahead of the ungated enable and stagger registers, and clocked each macro through
a chain of ``sg13g2_buf_16`` every 400 um from its group's memory gate. Register latency rose to a
mean of 2.38 ns (2.18 to 2.75 ns) at the slow corner, within the 3.0 ns limit, and the macros led
the registers by 0.53 to 0.88 ns at the slow corner and 0.23 to 0.39 ns at the fast corner.

Repair after the tree
---------------------

With the tree built and the constraints read again, setup and hold were repaired in all four
modes at both corners at once, with a hold margin of 0.1 ns:

==============  ==================  ==================
scene           before repair       after repair
==============  ==================  ==================
func slow       setup -0.358        setup +0.085
func fast       hold -0.217         hold +0.101
shift slow      hold -0.302         hold +0.134
shift fast      hold -0.209         hold +0.100
==============  ==================  ==================

Hold repair added 814 buffers, 11,703 um2 or 1.10% of the cell area, against the 8% limit.

Global route
------------

With the closing notes' adjustments (Metal2 0.65, Metal3 0.5, above 0.15) the route ended with
1,887 tracks over the adjusted capacity on 1,301 gcell edges, all of them with free tracks. The
congestion report put nearly all of it at the mouth of the south-west channel (x 600 to 1,000 um,
y 0 to 400 um) and along the east edge beside the south-east macros. With Metal3 at 0.35 the
excess fell to 993 tracks on 586 edges, again with no edge short of real tracks, and we kept that.

Detailed route
--------------

The router went from 1,022 markers to 10 to 24 within a minute and then stayed there over nine
minutes of new starts, so we stopped it. Every marker lay in front of the pins of
``u_tile_w_odd`` and ``u_tile_b_odd`` near their clock pins:

::

   Short  net:net17333 net:sram_clock_11_5_net         (2171.42, 149.42) Metal3
   Short  net:u_tile_b_odd._0287_ net:sram_clock_5_4_net  (2169.94, 1604.30) Metal3
   Short  net:u_tile_b_odd.bist_addr_q[2] ...[4]       (2183.63, 1603.88) Metal3

The last buffer of each macro's clock chain and the antenna diodes of the macro inputs stood in
the first row in front of the pins, where the router needs the rows to reach them. Both now stand
three rows off the macro edge (``macro_pin_clearance``).

Not checked
-----------

No GDS came from this run, and sign-off did not run on it. The register capture of each A_DOUT
was found not to stand at its pin, because the placer had put a buffer between them, so the
placement step now moves the buffers and the registers to the pins together (run r04).
