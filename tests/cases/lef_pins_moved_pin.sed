# Moves axi_araddr[0] to the west end of the south edge, out of release 1.1's order. The pin is
# found by name, so the case holds for any outline.
/PIN axi_araddr\[0\]$/,/END axi_araddr\[0\]/s/RECT  [0-9.]* 0 [0-9.]* 0.72 ;/RECT  10.34 0 10.54 0.72 ;/
