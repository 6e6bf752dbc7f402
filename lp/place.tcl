# Placement of the derivative
# The base revision's placement at a lower target density. At the base
# revision's 0.70 the derivative's netlist placed with -0.04 ns, and its
# shower unit then missed by 1.4 to 3.7 ns at global routing with either
# clock tree tried. At 0.76 routing missed by 0.30 ns, and at 0.65 it routed
# with 0.27 ns to spare.
set ::env(PLACE_DENSITY) 0.65
source flow/place.tcl
