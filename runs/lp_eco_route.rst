Metal-only stepping: routing of the touched nets
================================================

The derivative's metal-only stepping reuses D9's base layers as taped out,
so only the nets that the spare mapping touches may get new wiring, and
every other net must keep D9's wiring exactly. The router moves
neighbouring wires and clock trunks whatever their wire type, so the
routing runs in a session of its own. ``lp_eco/route_held.tcl`` reads the
edit's DEF (``edit.def``, with the spare pins reconnected and the touched
nets' old wires removed) and turns every net that is not in
``touched_nets.txt`` into a special net whose special wires are its routed
shapes, vias included. ``lp_eco/route.tcl`` reads that DEF with the
derivative's LEFs, tracks and global-route adjustment (0.2), routes the
touched nets alone on Metal2 and Metal3, and checks the result.
``lp_eco/splice.py`` puts their new wiring into the edit's DEF, and
``lp_eco/route_final.tcl`` reads the spliced DEF into ``final.odb`` and
writes ``final.v``. The GDS is D9's merge (``flow/gds.py``), and
``checks/gds_layers.py`` compares it with D9's GDS layer by layer.

Stand-in edits
--------------

The mapping's own edit was not there yet, so the scripts ran on two
stand-ins, made on D9's final database by a scratch script in the build
folder. Each takes island 0's inverter and NAND2 between two arbiter nets
into the island's first spare flop, and island 2's NOR2 between two other
arbiter nets into its second flop. Both flops are renamed
(``u_arbiter.standin_pointer[0]`` and ``[1]``) and join an arbiter clock
leaf, and the old wires of every net that gained or lost a pin are removed.
Stand-in A takes the nearest nets and leaf whatever their layers. Stand-in
B takes only nets whose D9 wiring stays on Metal1 to Metal3. The stand-in
logic has no function, so its timing shows only that the new wires are
timed.

Both ran at commit 7d3bcf4 with ``make lp-eco-route lp-eco-held
lp-eco-timing lp-eco-layers``.

==================================  =============  =============
figure                              stand-in A     stand-in B
==================================  =============  =============
touched nets                        12             11
held nets, wire shapes              102,699,       102,700,
                                    1,770,332      1,770,402
global route overflow               0              0
wire of the touched nets            745 um         557 um
vias                                105            75
router markers                      0              0
antenna violations                  0              0
open pins, shapes above Metal3      0, 0           0, 0
cells added or moved                0              0
untouched nets with D9's wiring     all            all
layers that differ                  8              4
layer comparison                    FAIL (held)    pass
==================================  =============  =============

Stand-in B differs from D9 on Metal2, Via1, Via2 and Metal3 only::

    layer  kit name             class   removed          um2    added          um2  texts
   10/0    Metal2.drawing       metal        22        6.840       31       20.331      0
   19/0    Via1.drawing         metal         4        0.085        7        0.193      0
   29/0    Via2.drawing         metal        12        0.400       25        0.869      0
   30/0    Metal3.drawing       metal         7       15.756       15       60.714      0
  layers compared: 34, differing: 4
  ok    no base or held layer differs

Metal1 does not differ, because the router's Metal1 under each Via1 lies
inside the cell's own pin shape.

Held layers and old wiring
--------------------------

Stand-in A's new wiring also stays on Metal2 and Metal3, but its layer
comparison fails on Via3, Metal4, Via4 and Metal5, where only shapes were
removed (41.7 um2 of Metal4 and 50.5 um2 of Metal5). They are the old
wires of its two clock leaves (``clknet_leaf_2_u_arbiter__00006_`` and
``clknet_leaf_4_u_arbiter__00001__copy1``), which D9 routed up to Metal5,
and of two data nets that reached Metal4 and Metal5. Removing a touched
net's old wires takes them off every mask they ran on, so a net whose D9
wiring reaches Metal4 changes the held layers however it is routed again. D9's
route stage put the clock nets on Metal4 and Metal5, and 167 of its 197
arbiter clock leaves and 866 of its 5,052 arbiter nets reach Metal4 or
Metal5. The mapping must therefore take nets and leaves that stay on
Metal1 to Metal3 (30 leaves do), or the held layers cannot hold. Keeping a
touched net's old wiring and routing only its new branch is not done by
these scripts.

Time and memory
---------------

Each step of stand-in B, with four threads, as ``times.txt`` records them.

==================  ========  ===========
step                time (s)  memory (GB)
==================  ========  ===========
held wiring         5.2       0.61
held routing        22.5      1.82
splice              2.8       0.01
final database      2.0       0.50
timing              9.6       1.32
GDS                 19.2      0.92
layer comparison    268       1.06
==================  ========  ===========

The held routing spends 1.6 s in global and 12.7 s in detailed routing.
The detailed route of the whole design took 19.6 s in D9's route stage, so
the held session saves little time with this router. What it buys is that
no other net can move. The layer comparison reads both 157 MB files and
XORs 34 layers in 250 um tiles.

Timing
------

``lp_eco/route_timing.tcl`` times the final database on extracted wires
at both corners with the derivative's own setup (``flow/timing.tcl``), as
power recovery does. D9's column is the same script on D9's final
database, through the stand-in's touched nets that D9 already has.

=====================================  ========  ===========
figure (ns)                            D9        stand-in B
=====================================  ========  ===========
slow setup, worst                      0.337     0.337
slow setup, through touched nets       1.324     1.290
slow hold, worst                       0.241     0.241
slow hold, through touched nets        0.839     0.511
fast setup, worst                      2.249     2.249
fast hold, worst                       0.045     0.045
fast hold, through touched nets        0.307     0.184
failing endpoints                      0         0
=====================================  ========  ===========

No hold miss came up, so no spare inverter pair or longer route was
needed.

Checks on bad inputs
--------------------

``make lp-eco-route-faults`` at commit d7aaa6a sees each of these checks
fail::

  ok    layer comparison fails on moved_cell: FAIL  Activ.drawing (1/0), a base layer, differs
  ok    layer comparison fails on missing: FAIL  build/pot_trigger_lp_eco/faults/missing.gds: no such file
  ok    layer comparison fails on cut_off: FAIL  Unexpected end-of-file (position=999996, ...
  ok    held wiring check fails on a moved wire: FAIL  _0373_: wiring differs
  ok    final database refused with a via taken out: FAIL  clknet_leaf_2_u_arbiter__00003_: not joined at u_arbiter.standin_pointer\[0\]$_DFF_P_/CLK

The moved inverter also shows on GatPoly, Cont and pSD, and on Metal1.

Not done or unchecked
---------------------

- The scripts ran on stand-ins only. The mapping's edit, its loop timing
  and its clock leaves are still to be routed.
- No layer above Metal3 is open to any net. A net that needs a Metal4
  jumper against an antenna stops the route with its antenna count, and
  opening Metal4 for that net alone is not written yet. Opening it for the
  whole route (``ECO_TOP_LAYER=Metal4``) is no jumper rule, since on
  stand-in B the router then put 43 shapes of 8 of the 11 nets on Metal4.
- The router marker count, the antenna count and the read-back of the held
  shapes were not seen failing on a bad input.
- A held shape odd in both sides (pin stubs at the die's edge) is written as
  two overlapping halves, since a special wire is a path of even width.
  The read-back sums cover the halves, not the original shape.
- The clock insertion of the touched leaves against the base revision's is
  left to the stepping's own checks.
- An early version of the layer rule named D9's GDS as a prerequisite, and
  an edit of ``tools/tools.mk`` then set D9's synthesis running through the
  stamps. It was stopped before it wrote a netlist. D9's GDS is now read as
  it stands, and the router option lives in ``tools/lp_eco.mk``.
