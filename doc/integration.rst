Integration notes
=================

``pot_trigger`` is delivered as a hard block for the chip top. This page
collects what the top needs to know to place it, clock it and connect it.
The ports and registers are in :doc:`interface`.

Outline and pins
----------------

The die is 2936.00 by 1852.20 um. The six hit ports sit on the south edge
in plane order from west to east, with ``clk`` and ``rst_n`` at the south
centre. The trigger port is on the north edge, towards the east. The AXI4-Lite
port, ``axi_clk`` and ``axi_rst_n`` are on the east edge, and the scan and test
pins on the west edge. Signal pins are on Metal2 (north and south) and Metal3
(east and west).

Supplies
--------

The block grid uses Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps. The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps,
so the top connects from TopMetal2, which the block leaves free. The static
IR drop limit of 3% per rail is shared between the block and the top, since
their drops add.

Clocks and resets
-----------------

``axi_clk`` must be ``clk`` divided by two, with every rising edge on a rising
edge of ``clk`` at the block's pins. Paths between the two clocks are timed as
synchronous paths, so the top must balance the two pins to the same arrival.
Both clocks must run while a reset is asserted. Each reset is synchronized
inside the block on its own clock, for both edges.

The block's clock insertion delay for the top's balancing is given in the
abstract once the clock tree is built. The plan holds it at 3.0 ns at most at
the slow corner.

Test
----

In scan shift both clocks run at 25 MHz from the tester with ``scan_en`` and
``test_mode`` high. Chains 0 to 14 are on ``clk`` and chain 15 on ``axi_clk``.
Outside test, ``scan_en`` and ``test_mode`` must be held low.
