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
synchronous paths, so the top must deliver ``axi_clk`` within 0.1 ns of
``clk`` at the block's pins, early or late. The block is timed over that whole
range. Both clocks must run while a reset is asserted. Each reset is
synchronized inside the block on its own clock, for both edges.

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

The low-power derivative ``pot_trigger_lp`` drops in for the base revision
with the same outline, pins and pin order. Its tree is held to within 0.1 ns
of the base revision's mean and maximum at every corner, so a top balanced
for the base revision takes it unchanged. Run D9 (release 1.3 candidate)
gives these figures, with the difference from the base revision in
brackets:

==============  ================  ================  ========  =========  ======
clock, corner   mean (ns)         max (ns)          min (ns)  skew (ns)  sinks
==============  ================  ================  ========  =========  ======
clk, slow       2.294 (-0.008)    2.540 (+0.054)    1.999     0.541      15,800
clk, typical    1.459 (-0.008)    1.609 (-0.006)    1.281     0.328      15,800
clk, fast       0.989 (-0.004)    1.074 (-0.057)    0.877     0.197      15,800
axi_clk, slow   2.563 (+0.002)    2.571 (+0.004)    2.559     0.011      95
axi_clk, typ.   1.623 (+0.002)    1.628 (+0.003)    1.621     0.007      95
axi_clk, fast   1.098 (-0.001)    1.101 (+0.000)    1.096     0.004      95
==============  ================  ================  ========  =========  ======

Its 128 spare registers take their clock pins from tie cells and are not
counted as sinks. Release 1.2's layout D6 read 2.381/2.575, 1.517/1.638 and
1.027/1.094 ns on ``clk`` (mean and maximum at slow, typical and fast).

The ``axi_clk`` tree ends about 0.26 ns after the mean of the ``clk`` tree at
the slow corner, and sign-off times every path between them. Each
revision's abstract carries its own table of these figures in its header,
and the timing models carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``axi_clk``.

Spare cells
-----------

The low-power derivative carries spare cells for metal-only changes after
tapeout. They stand in islands of 14 cells, and every island holds the same
set:

=========================  =====  ==============================================
cell                       count  instance names
=========================  =====  ==============================================
``sg13g2_sdfrbpq_1``       2      ``flop0``, ``flop1``
``sg13g2_nand2_1``         2      ``nand0``, ``nand1``
``sg13g2_nor2_1``          2      ``nor0``, ``nor1``
``sg13g2_inv_1``           1      ``inverter``
``sg13g2_mux2_1``          1      ``mux``
``sg13g2_a21oi_1``         1      ``aoi``
``sg13g2_o21ai_1``         1      ``oai``
``sg13g2_tielo``           4      ``tie0`` to ``tie3``
=========================  =====  ==============================================

A cell is named ``spare_<island>_<name>``, for example ``spare_plane2_channel0_mux``,
and the net of each tie cell ``spare_<island>_low<n>``. Every input of an
island is held low by one of its tie cells, seven inputs to a tie cell, and
every output is left open. The flops' clock and reset pins are tied low as
well, so each spare flop is held in reset with its output at 0. A change
that uses a spare flop connects its clock pin to a leaf of the ``clk`` tree
with room under the fanout limit of 8, its reset pin to the unit's reset
net and its scan pins into a chain, since the spares are on no chain.

Every spare cell is ``dont_touch`` in the routed database. One island
stands on each point of a grid of about 250 um over the standard cells north
of the plane slices, two stand in the channel of each plane slice, and six
stand in the arbiter's fence around the drivers of ``top_vec`` and
``grant_vec``. Those six hold 60
cells besides their tie cells, 12 of them flops, so that a change the size of
the second stepping's round-robin tie rule (52 cells, six of them flops) can
go in by metal alone. The islands on the grid keep out of the routing tiles
that overflow at the layout's first global route (``lp/spare_keepout.tcl``).
That route ended with no tile over capacity on D7, the same tree without
islands, and on D9, so no tile is kept out. The spares were placed on free
sites around their island without moving a cell of the design, so an island
spreads over up to about 60 um.

.. Spare table, generated by lp/spare_table.py; do not edit down to its end.

The table below is generated by ``lp/spare_table.py`` from the routed DEF of layout D9
(``make lp-spare-table``). It lists 64 islands and 896 cells. An island's
place is the lower left corner of its cells, and its size is their extent.

===============  ===============  ======  ======  ============  ====================
island           place            x (um)  y (um)  size (um)     flops / gates / ties
===============  ===============  ======  ======  ============  ====================
arbiter0         arbiter fence    1332.5  1145.3  34.1 x 18.9   2 / 8 / 4
arbiter1         arbiter fence    1381.9  1137.8  31.7 x 30.2   2 / 8 / 4
arbiter2         arbiter fence    1432.8  1145.3  30.2 x 18.9   2 / 8 / 4
arbiter3         arbiter fence    1337.8  1183.1  31.7 x 15.1   2 / 8 / 4
arbiter4         arbiter fence    1386.2  1183.1  32.2 x 18.9   2 / 8 / 4
arbiter5         arbiter fence    1436.2  1186.9  24.0 x 18.9   2 / 8 / 4
plane0_channel0  plane 0 channel  245.8   192.8   22.6 x 15.1   2 / 8 / 4
plane0_channel1  plane 0 channel  221.8   540.5   47.5 x 22.7   2 / 8 / 4
plane1_channel0  plane 1 channel  711.8   181.4   34.1 x 34.0   2 / 8 / 4
plane1_channel1  plane 1 channel  721.4   533.0   45.6 x 22.7   2 / 8 / 4
plane2_channel0  plane 2 channel  1176.0  192.8   44.2 x 22.7   2 / 8 / 4
plane2_channel1  plane 2 channel  1188.0  548.1   37.9 x 15.1   2 / 8 / 4
plane3_channel0  plane 3 channel  1705.9  192.8   36.0 x 15.1   2 / 8 / 4
plane3_channel1  plane 3 channel  1712.6  544.3   22.1 x 15.1   2 / 8 / 4
plane4_channel0  plane 4 channel  2173.9  189.0   41.3 x 34.0   2 / 8 / 4
plane4_channel1  plane 4 channel  2189.3  521.6   24.5 x 34.0   2 / 8 / 4
plane5_channel0  plane 5 channel  2663.5  192.8   22.1 x 15.1   2 / 8 / 4
plane5_channel1  plane 5 channel  2657.8  540.5   35.5 x 37.8   2 / 8 / 4
row3_column0     grid             124.8   926.1   43.7 x 11.3   2 / 8 / 4
row3_column1     grid             355.2   911.0   37.4 x 37.8   2 / 8 / 4
row3_column2     grid             610.1   922.3   25.9 x 15.1   2 / 8 / 4
row3_column3     grid             852.0   918.5   39.4 x 18.9   2 / 8 / 4
row3_column4     grid             1090.1  918.5   32.2 x 22.7   2 / 8 / 4
row3_column5     grid             1321.9  922.3   37.0 x 18.9   2 / 8 / 4
row3_column6     grid             1574.9  922.3   26.9 x 11.3   2 / 8 / 4
row3_column7     grid             1790.9  911.0   54.7 x 26.5   2 / 8 / 4
row3_column8     grid             2053.4  907.2   44.2 x 34.0   2 / 8 / 4
row3_column9     grid             2295.8  922.3   42.7 x 22.7   2 / 8 / 4
row3_column10    grid             2535.8  922.3   28.8 x 18.9   2 / 8 / 4
row3_column11    grid             2746.1  729.5   62.4 x 211.7  2 / 8 / 4
row4_column0     grid             116.6   1179.4  46.6 x 22.7   2 / 8 / 4
row4_column1     grid             366.2   1179.4  49.9 x 22.7   2 / 8 / 4
row4_column2     grid             601.4   1179.4  35.0 x 22.7   2 / 8 / 4
row4_column3     grid             845.3   1171.8  34.6 x 22.7   2 / 8 / 4
row4_column4     grid             1093.9  1175.6  30.2 x 26.5   2 / 8 / 4
row4_column7     grid             1817.8  1179.4  22.6 x 11.3   2 / 8 / 4
row4_column8     grid             2057.8  1175.6  22.6 x 18.9   2 / 8 / 4
row4_column9     grid             2291.0  1171.8  37.4 x 18.9   2 / 8 / 4
row4_column10    grid             2544.0  1175.6  22.6 x 15.1   2 / 8 / 4
row4_column11    grid             2783.0  1175.6  24.0 x 18.9   2 / 8 / 4
row5_column0     grid             129.6   1436.4  22.1 x 11.3   2 / 8 / 4
row5_column1     grid             368.6   1436.4  25.4 x 11.3   2 / 8 / 4
row5_column2     grid             606.2   1436.4  31.7 x 37.8   2 / 8 / 4
row5_column3     grid             847.2   1417.5  29.3 x 37.8   2 / 8 / 4
row5_column4     grid             1089.1  1432.6  33.1 x 22.7   2 / 8 / 4
row5_column5     grid             1332.0  1474.2  27.8 x 30.2   2 / 8 / 4
row5_column6     grid             1576.8  1481.8  24.5 x 15.1   2 / 8 / 4
row5_column7     grid             1822.1  1432.6  36.5 x 22.7   2 / 8 / 4
row5_column8     grid             2057.8  1432.6  27.4 x 49.1   2 / 8 / 4
row5_column9     grid             2288.2  1440.2  33.6 x 11.3   2 / 8 / 4
row5_column10    grid             2532.0  1425.1  38.4 x 26.5   2 / 8 / 4
row5_column11    grid             2786.4  1436.4  25.9 x 18.9   2 / 8 / 4
row6_column0     grid             126.2   1693.4  25.0 x 11.3   2 / 8 / 4
row6_column1     grid             372.0   1693.4  21.6 x 11.3   2 / 8 / 4
row6_column2     grid             609.6   1693.4  25.4 x 11.3   2 / 8 / 4
row6_column3     grid             851.5   1689.7  25.4 x 18.9   2 / 8 / 4
row6_column4     grid             1095.4  1693.4  23.0 x 11.3   2 / 8 / 4
row6_column5     grid             1289.8  1693.4  68.2 x 18.9   2 / 8 / 4
row6_column6     grid             1567.2  1674.5  34.6 x 37.8   2 / 8 / 4
row6_column7     grid             1818.7  1693.4  24.0 x 18.9   2 / 8 / 4
row6_column8     grid             2057.8  1693.4  26.9 x 18.9   2 / 8 / 4
row6_column9     grid             2298.7  1685.9  26.9 x 30.2   2 / 8 / 4
row6_column10    grid             2518.1  1685.9  46.6 x 30.2   2 / 8 / 4
row6_column11    grid             2783.0  1693.4  26.4 x 11.3   2 / 8 / 4
===============  ===============  ======  ======  ============  ====================

.. End of the spare table.

The table gives D9 as taped out. The metal-only stepping (layout E2) takes
from it the fence's spare cells and one MUX2 of ``row3_column5`` for the
round-robin rule, and one OAI21 and a tie-low net of ``row5_column8`` for
the ID change. After it the fence holds 5 spare flops, 6 NOR2 and 4 AOI21
that can still be reached, and no NAND2, inverter, MUX2 or OAI21; five more
spares there have outputs under D9's Metal2. Every other island is as
listed.
``runs/lp_eco.rst`` gives the cells taken by type and island.

Metal-only stepping
-------------------

``pot_trigger_lp_eco`` drops in for the derivative with the same ports,
pins, outline, cells and base layers. Its ID register reads 0x504F5402,
and its arbiter grants ties round-robin as the second stepping does. Against
D9's GDS, the masks of Metal2, Via1, Via2 and Metal3 change and no other
(``make lp-eco-layers``). Its clock insertion equals D9's at every corner.
Its views are made as D9's (``make lp-eco-views``) and were not written for
layout E2 yet, which is not signed off.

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
