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
(east and west). Every revision has the pins of the release 1.1 layout, in
the same places and order (``lp/base_pins.txt``).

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
(base revision: run R7; second stepping: run S5). The second stepping adds
six registers to leaves of the ``clk`` tree, whose wires are routed again,
and changes nothing else in it. Where its figure differs, it is given after
the base revision's:

==============  ========  ============  ========  ============  ==============
clock, corner   mean      max           min       skew          sinks
==============  ========  ============  ========  ============  ==============
clk, slow       2.201     2.385, 2.386  1.866     0.519, 0.520  15,799, 15,805
clk, typical    1.403     1.512         1.195     0.316, 0.317  15,799, 15,805
clk, fast       0.953     1.024         0.822     0.202         15,799, 15,805
axi_clk, slow   2.468     2.471         2.463     0.009         95
axi_clk, typ.   1.559     1.561         1.557     0.004         95
axi_clk, fast   1.058     1.060         1.056     0.004         95
==============  ========  ============  ========  ============  ==============

Times are in ns.

The low-power derivative ``pot_trigger_lp`` drops in for the base revision
with the same outline, pins and pin order. Its tree is held to within 0.1 ns
of the base revision's mean and maximum at every corner, so a top balanced
for the base revision takes it unchanged. Run D10 gives these figures, with
the difference from the base revision in brackets:

==============  ================  ================  ========  =========  ======
clock, corner   mean (ns)         max (ns)          min (ns)  skew (ns)  sinks
==============  ================  ================  ========  =========  ======
clk, slow       2.201 (+0.000)    2.382 (-0.003)    1.832     0.550      15,799
clk, typical    1.404 (+0.001)    1.520 (+0.008)    1.164     0.356      15,799
clk, fast       0.955 (+0.002)    1.035 (+0.011)    0.794     0.241      15,799
axi_clk, slow   2.434 (-0.034)    2.438 (-0.033)    2.431     0.007      95
axi_clk, typ.   1.537 (-0.022)    1.540 (-0.021)    1.535     0.005      95
axi_clk, fast   1.032 (-0.026)    1.034 (-0.026)    1.030     0.004      95
==============  ================  ================  ========  =========  ======

Its 128 spare registers take their clock pins from tie cells and are not
counted as sinks.

The ``axi_clk`` tree ends about 0.27 ns after the mean of the ``clk`` tree
at the slow corner, and sign-off times every path between them. Each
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
islands, and on D9 and D10, so no tile is kept out. The spares were placed on free
sites around their island without moving a cell of the design, so an island
spreads over up to about 60 um.

.. Spare table, generated by lp/spare_table.py; do not edit down to its end.

The table below is generated by ``lp/spare_table.py`` from the routed DEF of layout D10
(``make lp-spare-table``). It lists 64 islands and 896 cells. An island's
place is the lower left corner of its cells, and its size is their extent.

===============  ===============  ======  ======  ===========  ====================
island           place            x (um)  y (um)  size (um)    flops / gates / ties
===============  ===============  ======  ======  ===========  ====================
arbiter0         arbiter fence    1317.1  1175.6  37.9 x 18.9  2 / 8 / 4
arbiter1         arbiter fence    1377.1  1168.0  31.7 x 26.5  2 / 8 / 4
arbiter2         arbiter fence    1431.4  1171.8  22.6 x 15.1  2 / 8 / 4
arbiter3         arbiter fence    1330.1  1209.6  33.6 x 26.5  2 / 8 / 4
arbiter4         arbiter fence    1379.0  1209.6  32.6 x 26.5  2 / 8 / 4
arbiter5         arbiter fence    1426.6  1205.8  26.4 x 22.7  2 / 8 / 4
plane0_channel0  plane 0 channel  248.6   173.9   28.8 x 37.8  2 / 8 / 4
plane0_channel1  plane 0 channel  232.8   533.0   40.8 x 18.9  2 / 8 / 4
plane1_channel0  plane 1 channel  718.6   158.8   28.3 x 45.4  2 / 8 / 4
plane1_channel1  plane 1 channel  715.2   533.0   27.8 x 26.5  2 / 8 / 4
plane2_channel0  plane 2 channel  1191.4  192.8   29.8 x 15.1  2 / 8 / 4
plane2_channel1  plane 2 channel  1171.2  533.0   44.2 x 26.5  2 / 8 / 4
plane3_channel0  plane 3 channel  1710.2  189.0   34.6 x 18.9  2 / 8 / 4
plane3_channel1  plane 3 channel  1710.2  529.2   39.8 x 30.2  2 / 8 / 4
plane4_channel0  plane 4 channel  2175.4  170.1   40.8 x 37.8  2 / 8 / 4
plane4_channel1  plane 4 channel  2189.3  540.5   38.4 x 22.7  2 / 8 / 4
plane5_channel0  plane 5 channel  2658.2  189.0   28.3 x 22.7  2 / 8 / 4
plane5_channel1  plane 5 channel  2660.2  540.5   32.6 x 26.5  2 / 8 / 4
row3_column0     grid             128.6   914.8   29.8 x 26.5  2 / 8 / 4
row3_column1     grid             362.4   914.8   34.1 x 26.5  2 / 8 / 4
row3_column2     grid             605.8   907.2   33.6 x 37.8  2 / 8 / 4
row3_column3     grid             848.2   914.8   41.8 x 18.9  2 / 8 / 4
row3_column4     grid             1091.5  914.8   37.4 x 26.5  2 / 8 / 4
row3_column5     grid             1323.4  918.5   45.6 x 30.2  2 / 8 / 4
row3_column6     grid             1572.0  914.8   34.1 x 22.7  2 / 8 / 4
row3_column7     grid             1801.4  907.2   41.8 x 30.2  2 / 8 / 4
row3_column8     grid             2049.1  907.2   37.4 x 34.0  2 / 8 / 4
row3_column9     grid             2295.4  918.5   81.6 x 37.8  2 / 8 / 4
row3_column10    grid             2543.0  918.5   86.4 x 22.7  2 / 8 / 4
row3_column11    grid             2750.9  918.5   60.0 x 22.7  2 / 8 / 4
row4_column0     grid             127.7   1175.6  23.5 x 18.9  2 / 8 / 4
row4_column1     grid             360.0   1179.4  44.6 x 22.7  2 / 8 / 4
row4_column2     grid             588.5   1175.6  45.1 x 18.9  2 / 8 / 4
row4_column3     grid             836.2   1175.6  40.8 x 15.1  2 / 8 / 4
row4_column4     grid             1094.9  1137.8  30.7 x 60.5  2 / 8 / 4
row4_column7     grid             1816.3  1179.4  28.3 x 11.3  2 / 8 / 4
row4_column8     grid             2041.0  1175.6  43.7 x 22.7  2 / 8 / 4
row4_column9     grid             2294.4  1175.6  37.0 x 26.5  2 / 8 / 4
row4_column10    grid             2533.0  1175.6  34.1 x 22.7  2 / 8 / 4
row4_column11    grid             2777.8  1171.8  29.8 x 26.5  2 / 8 / 4
row5_column0     grid             129.6   1436.4  22.1 x 11.3  2 / 8 / 4
row5_column1     grid             368.6   1436.4  25.4 x 11.3  2 / 8 / 4
row5_column2     grid             596.2   1425.1  41.3 x 34.0  2 / 8 / 4
row5_column3     grid             853.0   1425.1  35.0 x 26.5  2 / 8 / 4
row5_column4     grid             1084.3  1436.4  41.3 x 15.1  2 / 8 / 4
row5_column5     grid             1320.5  1481.8  53.8 x 15.1  2 / 8 / 4
row5_column6     grid             1577.8  1481.8  38.9 x 18.9  2 / 8 / 4
row5_column7     grid             1811.5  1425.1  32.6 x 30.2  2 / 8 / 4
row5_column8     grid             2054.9  1409.9  30.7 x 64.3  2 / 8 / 4
row5_column9     grid             2295.4  1432.6  30.2 x 18.9  2 / 8 / 4
row5_column10    grid             2536.3  1428.8  34.1 x 22.7  2 / 8 / 4
row5_column11    grid             2782.1  1436.4  23.0 x 15.1  2 / 8 / 4
row6_column0     grid             126.2   1693.4  25.0 x 11.3  2 / 8 / 4
row6_column1     grid             367.2   1685.9  30.7 x 26.5  2 / 8 / 4
row6_column2     grid             610.6   1693.4  23.0 x 11.3  2 / 8 / 4
row6_column3     grid             852.0   1693.4  24.0 x 15.1  2 / 8 / 4
row6_column4     grid             1096.8  1689.7  21.1 x 15.1  2 / 8 / 4
row6_column5     grid             1335.4  1693.4  37.9 x 18.9  2 / 8 / 4
row6_column6     grid             1566.7  1693.4  34.6 x 18.9  2 / 8 / 4
row6_column7     grid             1808.2  1689.7  36.0 x 15.1  2 / 8 / 4
row6_column8     grid             2062.1  1697.2  21.6 x 15.1  2 / 8 / 4
row6_column9     grid             2286.7  1682.1  39.4 x 26.5  2 / 8 / 4
row6_column10    grid             2518.1  1682.1  44.6 x 26.5  2 / 8 / 4
row6_column11    grid             2783.0  1693.4  26.4 x 11.3  2 / 8 / 4
===============  ===============  ======  ======  ===========  ====================

.. End of the spare table.

The table gives D10 as laid out, with every spare free.

Metal-only stepping
-------------------

The metal-only stepping ``pot_trigger_lp_eco`` (round-robin tie rule and ID
0x504F5402) is D10 with Metal1 to Metal3 of 100 nets changed. Its ports,
pins, outline, abstract and clock insertion are D10's, so a top built for
the derivative takes it unchanged apart from its timing views. It uses 6
flops and 35 gates of the arbiter's six fence islands and the MUX2 of the
grid islands ``spare_row5_column7`` and ``spare_row5_column8``. Every other
spare of the table above stays free for a later change. The fence keeps 6
NOR2, 4 AOI21, one NAND2, one inverter, one OAI21, no MUX2 and 5 flops whose
outputs D10's wiring leaves open (``runs/lp_eco.rst``).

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
``build/pot_trigger_eco/views/``, those of the low-power derivative into
``build/pot_trigger_lp/views/`` and those of its metal-only stepping into
``build/pot_trigger_lp_eco/views/``, under the same file names:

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
