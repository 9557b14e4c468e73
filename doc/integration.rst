Integration notes
=================

These notes are for the chip integrator who places eight ``ocmp`` slices.
The ports and registers are described in "Interface of ocmp".

Views
-----

``make handoff`` builds the views into ``build/handoff/``:

================================  ==================================================
view                              contents
================================  ==================================================
``ocmp.gds``                      layout, top cell ``ocmp``
``ocmp.lef``                      abstract with pins, obstructions and the six supply pins per net
``ocmp_{slow,typ,fast}.lib``      timing abstract, one corner a file, each written in a session of its own
``ocmp.v``                        final netlist
``ocmp_{slow,fast}.spef``         parasitics of the final layout
``ocmp_{func,mbist,capture,shift}.sdc``  constraints by mode
``chains.txt``                    scan chain order, group and length, and the stagger
``ir_{sustained,shift}.csv``      static IR maps for the two workloads
================================  ==================================================

Clocks and resets
-----------------

* ``clk`` is 137.5 MHz in function and memory BIST, and the 10 ns tester clock
  in scan shift. ``apb_pclk`` (50 MHz) and ``tap_tck`` (20 MHz) are
  asynchronous to it.
* ``rst_n`` is also ARESETn of the AXI port. The fabric's port must be reset
  together with it, as AXI4 requires of both ends of a link. A core reset
  during a write-back loses that batch, and each beat in DRAM is then old or
  new and whole.
* The clock insertion delay is held under 3.0 ns to match the other seven
  slices.

Port budgets
------------

The block meets these budgets at its ports, measured from the mean clock
arrival at its port registers. The integrator's side must fit in the rest of
the period.

=====================================  ==========================  ===================
ports                                  budget inside the block     against
=====================================  ==========================  ===================
``pix_*``, ``sns_*``                   2.9 ns in and out           ``clk``
``code_*``                             3.3 ns out                  ``clk``
``axi_*``                              4.0 ns in and out           ``clk``
``apb_*``                              half of 20 ns               ``apb_pclk``
``tap_*``                              half of 50 ns               ``tap_tck``, TDO on the falling edge
``scan_*``, ``test_mode``              half the port clock's period
=====================================  ==========================  ===================

Power
-----

Each supply net is fed at six TopMetal1 pins, at one sixth, one half and five
sixths of the width on the north and south edges, where the chip's TopMetal2
taps must land. The block's static drop stays within 1.6% at the sustained
run's power, which is 2% at 1.25 times that power. The chip's own share of the
drop comes on top of it.

Test
----

* Scan: hold ``test_mode`` high. With ``scan_en`` high, group g is clocked on
  tester edges 4n+g after the first edge with ``scan_en`` high following
  ``rst_n`` release, so each group shifts at 25 MHz, 10 ns after the previous
  one. Hold ``rst_n`` inactive while shifting. A capture pulse clocks only the
  group chosen by the TAP's CAPTURE_GROUP, which resets to group 0.
* Memory BIST: load MBIST_CTRL with 1 through the TAP, poll MBIST_STATUS until
  DONE, read PASS and the FAIL bits, then load MBIST_CTRL with 0. The display
  restarts at line 0 afterwards, so the frame should restart with it.
