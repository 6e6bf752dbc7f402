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

The block's clock insertion delay, for the top's balancing, is measured on
the extracted wires of each revision's routed layout by ``make check-clock``
(base revision: run R6c; second stepping: run S4). The second stepping adds
six registers to four leaves of the ``clk`` tree, whose wires are routed
again, and changes nothing else in it. Where its figure differs, it is given
after the base revision's:

==============  ============  =========  ============  ============  ================
clock, corner   mean (ns)     max (ns)   min (ns)      skew (ns)     sinks
==============  ============  =========  ============  ============  ================
clk, slow       2.302, 2.303  2.486      1.958         0.528, 0.527  15,800, 15,806
clk, typical    1.467         1.615      1.245, 1.246  0.370, 0.369  15,800, 15,806
clk, fast       0.993         1.131      0.848         0.283, 0.282  15,800, 15,806
axi_clk, slow   2.561         2.567      2.558         0.009         95
axi_clk, typ.   1.621         1.625      1.619         0.006         95
axi_clk, fast   1.099         1.101      1.097         0.004         95
==============  ============  =========  ============  ============  ================

The low-power derivative ``pot_trigger_lp`` (run D6) drops in for the base
revision with the same outline, pins and pin order. Its tree is held to
within 0.1 ns of the base revision's mean and maximum at every corner, so a
top balanced for the base revision takes it unchanged:

==============  =========  ========  ========  =========  ======
clock, corner   mean (ns)  max (ns)  min (ns)  skew (ns)  sinks
==============  =========  ========  ========  =========  ======
clk, slow       2.381      2.575     2.162     0.413      15,800
clk, typical    1.517      1.638     1.380     0.258      15,800
clk, fast       1.027      1.094     0.938     0.156      15,800
axi_clk, slow   2.633      2.638     2.629     0.009      95
axi_clk, typ.   1.662      1.663     1.659     0.004      95
axi_clk, fast   1.123      1.124     1.120     0.004      95
==============  =========  ========  ========  =========  ======

The ``axi_clk`` tree ends about 0.26 ns after the mean of the ``clk`` tree at
the slow corner, and sign-off times every path between them. Each
revision's abstract carries its own table of these figures in its header,
and the timing models carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``axi_clk``.

Test
----

In scan shift both clocks run at 25 MHz from the tester, in phase, with
``scan_en`` and ``test_mode`` high. ``test_mode`` takes the reset
synchronizers out of the path, so ``rst_n`` and ``axi_rst_n`` reach the
registers directly and must be held high while shifting. Chains 0 to 14
are on ``clk`` and hold 1,051 or 1,052 registers each, and chain 15 holds
the 95 registers on ``axi_clk``. Outside test, ``scan_en`` and
``test_mode`` must be held low.

Views
-----

``make views`` writes the hand-off views of the base revision into
``build/pot_trigger/views/``, those of the second stepping into
``build/pot_trigger_eco/views/`` and those of the low-power derivative into
``build/pot_trigger_lp/views/``, under the same file names:

=========================  =================================================
file                       content
=========================  =================================================
``pot_trigger.gds``        layout, cells and SRAMs as references to the kit
``pot_trigger.lef``        abstract, with every used layer blocked over the
                           die except at the pins, and the clock insertion
                           delays in its header
``pot_trigger.v``          routed netlist
``pot_trigger.spef``       parasitics of the routed wires
``pot_trigger.sdc``        constraints of the ``func`` mode, as applied
``pot_trigger_slow.lib``   timing model at 1.08 V, 125 C
``pot_trigger_typ.lib``    timing model at 1.20 V, 25 C
``pot_trigger_fast.lib``   timing model at 1.32 V, -40 C
=========================  =================================================

Each timing model is written in a session that holds only its own corner,
and from the constraints without the input driving cell, which the model
would otherwise count into every arc. The models have not been checked
against the block's own timing at a chip top.
