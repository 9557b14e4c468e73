# SUPPLY STRAPS
# Sustained power, from the planned 32,000 cells of which about 11,000 are flops, at 137.5 MHz:
# flops and their clock 11,000 x 60 fJ = 91 mW, logic 21,000 x 0.15 x 25 fJ = 11 mW, SRAMs three
# accesses a cycle of 55 pJ = 23 mW, about 125 mW or 104 mA at 1.2 V. The drop limit at that power is
# 1.6%, 19 mV a net.
#
# Each net is fed at six TopMetal1 pins, three on each long edge, so a fed strap carries 104/6 = 17 mA
# in from each end and sheds it evenly over half the height (H/2 = 800 um). Its drop is
# I/6 x 0.021 ohm/sq / w x H/4 = 0.146 / w V, 9 mV for w = 16 um.
# From a fed strap the current spreads at most W/6 = 400 um sideways on the horizontal layers, with a
# drop of J x R x (W/6)^2 / 2 at J = 104 mA / 3.84 mm2. Metal5 straps of 5 um every ten rows (37.8 um)
# give 0.103 x 37.8 / 5 = 0.78 ohm/sq and 1.7 mV, less with the Metal1 rails in parallel. Vertical
# TopMetal1 straps of 6 um every W/15 tie the rows together between the feeds. The sum, about 11 mV
# or 0.9%, leaves room for a power estimate that is off by half.
#
# Each Metal5 strap is centred on a rail of its own net, so that the via stacks from the rails to
# TopMetal1 never pass through a strap of the other net.
set rail_width 0.44
set feed_width 16.0
set feed_spacing 4.0
set top_width 6.0
set strap_width 5.0
set strap_pitch 37.8
set strap_share [expr {2.0 * $strap_width / $strap_pitch}]
