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

Kept wiring on the mapping's edit
---------------------------------

The mapping's edit touches 97 nets. Twelve of those that D9 already has
reach Metal4 or Metal5, so routing them whole takes those masks with them.
``lp_eco/keep.py`` now sorts the touched nets against D9's DEF by their
pins, renamed spare flops included. A net that keeps every pin that it had
in D9 and only gains pins is kept, and gets D9's wiring back in
``kept.def``. The held session holds it like any untouched net, and the
routing session joins each of its new pins to it with a branch net of its
own. The branch starts at the old pin nearest the new one. The kept net's
Metal1 to Metal3 there (the via stack, and whatever it joins on those
layers) is taken off in that session only, together with the vias that
stand on it, one of its Metal2 or Metal3 shapes becomes the branch's only
pin, and the rest is blocked up to Metal3. ``lp_eco/splice.py`` then writes
the kept net as D9's wiring, text for text, with each branch after it, and
``make lp-eco-held`` checks exactly that. Nets that are new or lose a pin
are routed whole as before. Trimming their old wiring was not tried,
because every such net that reaches Metal4 loses the pins at the far end of
that wire.

The router refused two plainer ways. Held shapes lent to the branch as its
own special wiring shut the old pin in, and the route stopped before it
began. D9's wiring left as ordinary wiring of the kept net was kept where
it could stay, but the router tapped the Metal4 of four nets with new Via3
and moved Metal4 or Metal5 of three. A joint of two shapes counted as two
pieces that must each be wired, and a joint that touches a held shape of
its net counted as a short, so the joint is one shape and the vias on it go
with it.

The edit also leaves four new pins under D9's Metal2 of an untouched net
(the spares' outputs were open in D9, and wires run over them), and the
router then stops before it routes anything. The held session now finds
such pins from the held Metal2, which gives the same four that the router
names, and routes the nets over them anew. They are listed, and ``make
lp-eco-held`` holds every other untouched net to D9.

=============================  =====  ===============  ==================
class                          nets   reach Metal4/5   wired as
=============================  =====  ===============  ==================
keeps every D9 pin, gains      17     12               D9 and 18 branches
loses and gains pins           15     2                whole
loses pins only (tie nets)     24     0                whole
new                            41     0                whole
untouched, over a shut pin     4      3                whole
=============================  =====  ===============  ==================

All figures here are from commit e61e6cb with ``make lp-eco-route lp-eco-held``.
The 18 branches take 784 um of wire and 67 vias, all on Metal1 to Metal3,
and the held routing reads the held DEF, routes and checks in 16 to 20 s
(1.7 GB), of which about 9 s is detailed routing. It ends with no router
marker, no antenna violation, no open pin and no shape above Metal3, and the
spliced layout has every pin of a touched net joined and no antenna
violation. The layer comparison was run by hand, because the final
database step refuses the layout (below). It compared
``final_unchecked.gds``, streamed with the same merge from the
``final.def`` of the run just before commit e61e6cb, which changed
comments only and gave the same branches::

    layer  kit name             class   removed          um2    added          um2  texts
   10/0    Metal2.drawing       metal       262      107.094      361      406.808      0
   19/0    Via1.drawing         metal        48        1.194       82        2.422      0
   29/0    Via2.drawing         metal       112        3.899      308       10.974      0
   30/0    Metal3.drawing       metal        54       83.956      142      462.867      0
   49/0    Via3.drawing         held         12        0.433        0        0.000      0
   50/0    Metal4.drawing       held          8       17.528        0        0.000      0
   66/0    Via4.drawing         held          4        0.144        0        0.000      0
   67/0    Metal5.drawing       held          2       27.764        0        0.000      0
  layers compared: 34, differing: 8

Metal1 and Cont do not differ. On the held layers only shapes are removed,
and they are exactly the old wires of five nets that are routed whole:

=====================================  =====================  ========================
net                                    D9 above Metal3        why it is routed whole
=====================================  =====================  ========================
``u_config._1064_``                    2 Metal4, 1 Metal5     its driver moves to the
                                                              spare OAI
``u_arbiter.top_vec[0]``               1 Metal4               loses all three old loads
``u_arbiter._01211_``                  3 Metal4, 1 Metal5     shuts in the Q pin of
                                                              ``after_last[5]``
``u_arbiter.g_store[2].store_q[139]``  1 Metal4               shuts in the output of
                                                              ``spare_arbiter2_inverter``
``u_arbiter.grant_vec[3]``             1 Metal4               shuts in the output of
                                                              ``spare_arbiter4_oai``
=====================================  =====================  ========================

Their sums (12 Via3, 8 Metal4, 4 Via4 and 2 Metal5 shapes) are the
comparison's counts. None of the twelve kept nets changes above Metal3.

Failed and unchecked
^^^^^^^^^^^^^^^^^^^^

- ``make lp-eco-route`` fails at the final database. The router's check
  with fixed pairs, in a box round each routed net, finds two Metal2
  spacing markers on one net each, at the joints of
  ``clknet_leaf_237_clk_trunk_025995`` and
  ``clknet_leaf_562_clk_trunk_025995`` (0.13 um between an old and a new
  via pad on the old stack's Metal2). They are counted once for each box
  that holds them, 13 in all. The routing session saw no marker there,
  although the old pad was a blockage in it, so the router either keeps
  less than the spacing from a blockage or took the pad for part of the
  joint. Which one was not found out. Widening every blockage by 0.1 um
  left 294 markers in the routing session and was dropped.
- No ``final.odb`` was written, so ``lp-eco-timing`` and ``lp-eco-gds``
  did not run, and the clock leaves' insertion is unchecked.
- The shut-pin rule looks at Metal2 over a pin's centre line only. It
  matched the router's four pins here and was not seen failing on a bad
  input.
- ``make lp-eco-route-faults`` was not run again.
- The five nets in the table still take Metal4 and Metal5 out. Moving only
  the Metal2 that shuts a pin in, or mapping onto spares whose outputs are
  free, would hold the three lower rows.

Joints that hold their via pads
-------------------------------

The two markers came from the joint itself. At both clock leaves the joint
is D9's Metal2 patch under an old Via1 and Via2 stack, and each of those
vias has a Metal2 pad 0.21 um wide, 5 nm wider than the 0.2 um patch on
each side. The vias are taken off with the joint, and the blockage step
skipped every shape that touches the joint on its layer, so their Metal2
pads were neither pin nor blockage and the routing session never saw them.
The branch then came in on Metal2 across the patch, and in the final DEF
the 5 nm step of the old pad faces the new wire's edge across a notch of
0.175 um (leaf 237) and 0.13 um (leaf 562), against 0.21 um.

The joint's pin now holds, besides the chosen shape, every shape taken off
with it that touches it on its layer, grown shape by shape (three to eleven
rectangles of one pin in this run). The router takes them as one piece and
fills the notch with a 5 nm patch of the branch's own Metal2 at both
leaves (one side at leaf 237, both at leaf 562). Nothing else about the
branches changed: 18 branches, no shape above Metal3, and every kept net
still starts with D9's wiring text for text.

===========================================  ==============  =======
figure                                       e61e6cb         9529e18
===========================================  ==============  =======
router markers, routing session              0               0
antenna violations, routing session          0               0
markers round the routed nets, final check   13, 2 distinct  0
open pins, unrouted nets                     0, 0            0, 0
``final.odb`` and ``final.v`` written        no              yes
===========================================  ==============  =======

All figures below are from commit 9529e18 with ``make lp-eco-route
lp-eco-held lp-eco-timing lp-eco-gds lp-eco-layers``, then ``make
lp-eco-clock`` and ``make lp-eco-route-faults``. For the clock check make
was given ``-o build/pot_trigger/clock_insertion.log``, because through its
stamps it wanted to rebuild the base revision from synthesis. That log is
the base revision's own, as its release build wrote it. Nothing upstream
of the edit was rebuilt, and D9's files were read as they stand.

The held wiring check passes::

  ok    held wiring: 102646 untouched nets keep D9's wiring and pins; 97 touched, 17 of them on D9's wiring with new wire on Metal1 to Metal3 only; 4 untouched nets routed anew for a way into a pin

The layer comparison still fails on the held layers, and only through
removed shapes::

    layer  kit name             class   removed          um2    added          um2  texts
   10/0    Metal2.drawing       metal       257      107.924      361      411.148      0
   19/0    Via1.drawing         metal        51        1.229       85        2.457      0
   29/0    Via2.drawing         metal       115        3.936      322       11.409      0
   30/0    Metal3.drawing       metal        59       72.268      147      452.139      0
   49/0    Via3.drawing         held         12        0.433        0        0.000      0
   50/0    Metal4.drawing       held          8       17.528        0        0.000      0
   66/0    Via4.drawing         held          4        0.144        0        0.000      0
   67/0    Metal5.drawing       held          2       27.764        0        0.000      0
  layers compared: 34, differing: 8

No base layer differs. Counted from the two DEFs, the five nets routed
whole in the table above are the only nets whose wiring above Metal3
changes, and their old shapes add up to exactly 12 Via3, 8 Metal4, 4 Via4
and 2 Metal5. No clock leaf and no kept net changes above Metal3.

Timing on extracted wires (``route_timing.txt``)::

  slow  setup worst    0.337 ns  through touched nets    0.812 ns  failing endpoints 0
  slow  hold  worst    0.241 ns  through touched nets    0.351 ns  failing endpoints 0
  fast  setup worst    2.249 ns  through touched nets    2.615 ns  failing endpoints 0
  fast  hold  worst    0.045 ns  through touched nets    0.096 ns  failing endpoints 0

The worst figures equal D9's, as on the stand-ins. The clock
check passes. The ``clk`` and ``axi_clk`` insertion at each corner is the
same as D9's to the picosecond, so the two maxima that miss the 0.05 ns
aim (slow +0.054 ns, fast -0.057 ns against the base revision) are D9's
and stay within the 0.1 ns window. The SRAM clock order passes. The taken
flops are clocked at 2.332 to 2.368 ns, within 0.017 ns of the loop
registers (2.343 to 2.351 ns), and the touched leaves stay within the
fanout limit:

====================================  =====  =====  ==========================
clock leaf                            D9     now    taken flops
====================================  =====  =====  ==========================
``clknet_leaf_237_clk_trunk_025995``  4      6      ``after_last[4]``, ``[5]``
``clknet_leaf_346_clk_trunk_025995``  6      8      ``after_last[0]``, ``[3]``
``clknet_leaf_555_clk_trunk_025995``  6      7      ``after_last[2]``
``clknet_leaf_562_clk_trunk_025995``  4      5      ``after_last[1]``
====================================  =====  =====  ==========================

``make lp-eco-route-faults`` first failed on its own open-pin case,
because the fault's folder lacked ``access_nets.txt``, which the final
database step has read since the shut-in pins were routed anew. The file
is now copied there, and ``make lp-eco-open-fault`` was run again alone.
The other four cases came from the first run::

  ok    layer comparison fails on moved_cell: FAIL  Activ.drawing (1/0), a base layer, differs
  ok    layer comparison fails on missing: FAIL  build/pot_trigger_lp_eco/faults/missing.gds: no such file
  ok    layer comparison fails on cut_off: FAIL  Unexpected end-of-file (position=999996, ...
  ok    held wiring check fails on a moved wire: FAIL  _0373_: wiring differs
  ok    final database refused with a via taken out: FAIL  clknet_leaf_237_clk_trunk_025995: not joined at u_arbiter.after_last\[5\]$_DFFE_PN0P_/CLK

Still open
^^^^^^^^^^

- The layer comparison fails on Via3, Metal4, Via4 and Metal5 through the
  old wires of the five nets routed whole. Holding them needs the Metal2
  that shuts a pin in to move alone, or spares whose outputs are free.
- The joint's pin grows over touching shapes on its own layer only. A pad
  that comes near the branch without touching the joint is still a
  blockage, which keeps the branch further off than the final DEF needs.
- The final check's marker count was seen failing on real input (the two
  markers above), not on a made-up one.

Attempt E2: Metal4 and Metal5 held
----------------------------------

E2 removes both causes of the five nets above. The mapping (run LE6 in
``runs/lp_eco.rst``) now leaves out every spare whose output D9's Metal2
shuts in, so no untouched net has to be routed anew for a way into a pin.
The two nets that lose pins and reach Metal4 are no longer routed whole.
``lp_eco/keep.py`` trims them instead: the Metal1 and Via1 access at each
lost pin goes, with the Metal2 and Metal3 that then lead only to it, and
the Metal3 on which a kept Via3 stands stays, since a Via3 pad alone is
below Metal3's minimum area. Everything above Metal3 stays as part of the
net, whether it still leads anywhere or not. The held session holds the
trimmed wiring like a kept net's, and the new pins are joined to it by
branches. ``make lp-eco-held`` checks a trimmed net against D9's wiring
element for element, in order, less the listed shapes, none of which may
lie above Metal3.

============================  ===========================  ==================================
net                           taken off                    left dead in the net
============================  ===========================  ==================================
``u_arbiter.top_vec[0]``      3 Via1, 3 Via2, 4 Metal2     the Metal4 jumper and one of its
(loses its three old loads)   wires and a Metal2 patch     Via3, with 4.8 and 1.0 um of
                                                           Metal3 under the two Via3
``u_config._1064_``           1 Via1, 1 Via2 and 1 Metal2  34.6 um of Metal3, the Via3,
(driver moves to the grid     wire at ``u_config._2340_``  Metal4 and Via4 above it and the
island's OAI21)                                            129 um of Metal5 to the D pin
============================  ===========================  ==================================

Two faults of the routing session came up on the way and were fixed in
``lp_eco/route.tcl``. With the new assignment two pointer flops take
``net12225``, and the second new pin's nearest old pin lay on wiring that
the first branch had already taken off, so the session stopped with no
held Metal2 or Metal3 at that pin. Such pins now join the nearest earlier
branch of the same net, whose joint holds that wiring (20 new pin groups,
19 branches). At ``u_config._1064_``'s joint the Via3 was taken off with
the joint, and the short Metal4 above it then showed as a Metal4 minimum
area marker in that session alone. A lent via that reaches Metal4 now
leaves its Metal4 pad on the kept net.

All figures below are from ``make lp-eco-estimate lp-eco-route lp-eco-held
lp-eco-timing lp-eco-gds lp-eco-layers``, ``make lp-eco-clock`` and ``make
lp-eco-route-faults`` on the commits of this section. Make was given ``-o``
on ``build/pot_trigger_lp/synth.v``, ``build/pot_trigger_lp/final.odb`` and
``build/pot_trigger_lp_eco/synth.v``, and for the clock check also on
``build/pot_trigger/clock_insertion.log``, so that nothing upstream of the
mapping was rebuilt. D9's files were read as they stand.

==========================================  ===========  ===========
figure                                      E1           E2
==========================================  ===========  ===========
touched nets                                97           100
kept on D9's wiring, of them trimmed        17, 0        19, 2
routed whole                                80           81
untouched nets routed anew over a pin       4            0
branches (new pins)                         18 (22)      19 (25)
held nets                                   102,667      102,668
wire of the routed nets, vias               4,831 um,    5,171 um,
                                            662          642
router markers, antennas, open pins         0, 0, 0      0, 0, 0
shapes above Metal3 in the routed nets      0            0
markers round the routed nets, final        0            0
antenna violations, final                   0            0
layers that differ                          8            4
layer comparison                            FAIL (held)  pass
==========================================  ===========  ===========

The held wiring check passes::

  ok    held wiring: 102649 untouched nets keep D9's wiring and pins; 100 touched, 19 of them on D9's wiring with new wire on Metal1 to Metal3 only (2 less the shapes at lost pins); 0 untouched nets routed anew for a way into a pin

The layer comparison passes, with Metal2, Via1, Via2 and Metal3 alone
changed. Metal1 and Cont do not differ::

    layer  kit name             class   removed          um2    added          um2  texts
   10/0    Metal2.drawing       metal       234       56.651      348      553.584      0
   19/0    Via1.drawing         metal        51        1.374       86        2.637      0
   29/0    Via2.drawing         metal        98        3.409      324       11.567      0
   30/0    Metal3.drawing       metal        34       38.713      151      429.054      0
  layers compared: 34, differing: 4
  ok    no base or held layer differs

Timing on extracted wires (``route_timing.txt``)::

  slow  setup worst    0.337 ns  through touched nets    0.526 ns  failing endpoints 0
  slow  hold  worst    0.241 ns  through touched nets    0.354 ns  failing endpoints 0
  fast  setup worst    2.249 ns  through touched nets    2.639 ns  failing endpoints 0
  fast  hold  worst    0.045 ns  through touched nets    0.101 ns  failing endpoints 0

The worst figures are D9's. The worst setup path through the touched nets
is the ID read, from ``u_axi.req_addr[7]`` into ``u_config.ack_rdata[1]``,
which now drives the dead Metal3 to Metal5 of ``u_config._1064_`` as well
(E1 read 0.812 ns through the touched nets, with that net routed whole).
The loop itself, read with the same setup in a scratch script on the final
database, has +1.362 ns into ``elig``, +1.482 ns into the pointer and
+0.788 ns into ``grant_pattern`` at the slow corner, and +0.262 and
+0.277 ns of hold at the fast corner. No hold fix was needed.

The clock check passes, and the ``clk`` and ``axi_clk`` insertion is D9's
to the picosecond at every corner, so the two maxima beyond the 0.05 ns aim
(slow +0.054 ns, fast -0.057 ns) are D9's and stay inside the 0.1 ns
window. The taken flops are clocked at 2.331 to 2.365 ns against the loop
registers' 2.343 to 2.351 ns:

====================================  =====  =====  ==========================
clock leaf                            D9     now    taken flops
====================================  =====  =====  ==========================
``clknet_leaf_237_clk_trunk_025995``  4      5      ``after_last[3]``
``clknet_leaf_346_clk_trunk_025995``  6      7      ``after_last[4]``
``clknet_leaf_552_clk_trunk_025995``  6      7      ``after_last[5]``
``clknet_leaf_555_clk_trunk_025995``  6      7      ``after_last[1]``
``clknet_leaf_562_clk_trunk_025995``  4      6      ``after_last[0]``, ``[2]``
====================================  =====  =====  ==========================

``make lp-eco-route-faults`` passes on every case::

  ok    layer comparison fails on moved_cell: FAIL  Activ.drawing (1/0), a base layer, differs
  ok    layer comparison fails on missing: FAIL  build/pot_trigger_lp_eco/faults/missing.gds: no such file
  ok    layer comparison fails on cut_off: FAIL  Unexpected end-of-file (position=999996, ...
  ok    held wiring check fails on a moved wire: FAIL  _0373_: wiring differs
  ok    final database refused with a via taken out: FAIL  clknet_leaf_237_clk_trunk_025995: not joined at u_arbiter.after_last\[3\]$_DFFE_PN0P_/CLK

The trimmed nets' check was seen failing once each way on copies of the
final DEF outside the repository, with a Via3 of ``u_arbiter.top_vec[0]``
taken out and with a Metal4 wire added to ``u_config._1064_``::

  FAIL  u_arbiter.top_vec\[0\]: trimmed net does not begin with the rest of D9's wiring
  FAIL  u_config._1064_: trimmed net gains wiring above Metal3

Failed and unchecked
^^^^^^^^^^^^^^^^^^^^

- The trimming's own refusal, when a shape left on the net still touches a
  lost pin, was not seen failing on a bad input. The final database's
  router check round both nets finds no marker, so no shape of theirs
  touches another net's pin.
- The dead Metal3 to Metal5 of ``u_config._1064_`` costs the ID read path
  some of its margin (0.526 ns on extracted wires). Routing the net whole
  would give it back but change Via3, Metal4, Via4 and Metal5.
- Sign-off has not run on E2; the figures above are the flow's.

Attempt E3: on D10
------------------

E3 routes LE7's edit (``runs/lp_eco.rst``) on D10, which carries the
mended AXI port. The held session, trimming and splice are E2's. Three
nets lose pins and are trimmed (``u_arbiter.g_store[0].below_row_q[2]``,
whose scan successor changes, and the read values ``u_config._0825_`` and
``u_config._0830_``, which now feed the ID's MUX2 spares), 20 keep D10's
wiring with a branch each, and 80 are routed whole.

E2's ``parasitics`` failure came back on three of the clock leaves that
took pointer flops (``clknet_leaf_208``, ``_209`` and ``_532``, from a
quick sign-off run of ``parasitics``, ``frozen``, ``routing`` and
``antenna``)::

   fail slow_1p08V_125C: 3 of 100405 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_208_clk_trunk_023719, ...

Cause. The router ends a branch anywhere on its joint, and on those three
the branch starts on a Metal2 or Metal3 patch of the old wiring (a ``RECT``
element) rather than on one of its wires or vias. In the layout the metal
touches, but the extractor joins two paths of a net only where a point of
one lies on a wire or via of the other, and a patch joins nothing. Of the
20 branches exactly those three had no such point, as a scan of
``final.def`` showed, and the other 17 were whole in the extraction.

Fix. ``lp_eco/splice.py`` now checks each branch in that way, and where
it finds no join it adds the shortest straight wire from a path point of
the old wiring to one of the branch that lies wholly on metal that the net
already has, so the layout keeps its shapes. It stops where there is none.
On E3 it joined four branches, the three leaves and the trimmed
``u_config._0825_``::

   joined: branch lp_eco_branch_2 of clknet_leaf_208_clk_trunk_023719 by the wire Metal3 ( 1351680 1245720 ) ( 1352145 * ) over metal already there
   joined: branch lp_eco_branch_3 of clknet_leaf_209_clk_trunk_023719 by the wire Metal2 ( 1382400 1241520 ) ( * 1241940 ) over metal already there
   joined: branch lp_eco_branch_5 of clknet_leaf_532_clk_trunk_023719 by the wire Metal2 ( 1454400 1170120 ) ( * 1170540 ) over metal already there
   joined: branch lp_eco_branch_19 of u_config._0825_ by the wire Metal2 ( 2069760 1407420 ) ( * 1407640 ) over metal already there

The layer comparison counts the same shapes on every layer before and
after the fix. The refusal was seen once on a copy of ``routed.def`` in
which branch 2 starts 0.255 um further from its joint, with its notch
patch taken out::

   FAIL  branch lp_eco_branch_2 of clknet_leaf_208_clk_trunk_023719 meets the old wiring on no wire or via, and no straight wire within the metal joins them

All figures below are from ``make lp-eco-route lp-eco-gds lp-eco-held
lp-eco-layers lp-eco-timing lp-eco-checks lp-eco-clock lp-eco-spare-faults
lp-eco-route-faults`` on D10 (``build/pot_trigger_lp/final.def`` sha256
8a3f3bd0...).

==========================================  ===========  ===========
figure                                      E2 (D9)      E3 (D10)
==========================================  ===========  ===========
touched nets                                100          100
kept on the derivative's wiring, trimmed    19, 2        20, 3
routed whole                                81           80
untouched nets routed anew over a pin       0            0
branches                                    19           20
held nets                                   102,668      100,810
wire of the routed nets                     5,171 um     4,721 um
router markers, antennas, open pins         0, 0, 0      0, 0, 0
shapes above Metal3 in the routed nets      0            0
branches joined by a wire over old metal    --           4
layers that differ                          4            4
layer comparison                            pass         pass
==========================================  ===========  ===========

The held wiring check and the layer comparison pass::

  ok    held wiring: 100790 untouched nets keep the derivative's wiring and pins; 100 touched, 20 of them on the derivative's wiring with new wire on Metal1 to Metal3 only (3 less the shapes at lost pins); 0 untouched nets routed anew for a way into a pin

    layer  kit name             class   removed          um2    added          um2  texts
   10/0    Metal2.drawing       metal       195       36.280      330      359.682      0
   19/0    Via1.drawing         metal        34        0.914       70        2.214      0
   29/0    Via2.drawing         metal        65        2.235      294       10.502      0
   30/0    Metal3.drawing       metal        27       44.158      136      528.949      0
  layers compared: 34, differing: 4
  ok    no base or held layer differs

Timing on extracted wires (``route_timing.txt``)::

  slow  setup worst    0.294 ns  through touched nets    0.671 ns  failing endpoints 0
  slow  hold  worst    0.164 ns  through touched nets    0.239 ns  failing endpoints 0
  fast  setup worst    2.129 ns  through touched nets    2.588 ns  failing endpoints 0
  fast  hold  worst    0.036 ns  through touched nets    0.068 ns  failing endpoints 0

The clock insertion of ``clk`` and ``axi_clk`` is D10's to the picosecond
at every corner, with six more sinks. The taken flops are clocked at 2.163
to 2.201 ns against the loop registers' 2.165 to 2.170 ns:

====================================  =====  =====  ==========================
clock leaf                            D10    now    taken flops
====================================  =====  =====  ==========================
``clknet_leaf_207_clk_trunk_023719``  6      7      ``after_last[5]``
``clknet_leaf_208_clk_trunk_023719``  2      3      ``after_last[4]``
``clknet_leaf_209_clk_trunk_023719``  6      7      ``after_last[3]``
``clknet_leaf_521_clk_trunk_023719``  5      7      ``after_last[0]``, ``[1]``
``clknet_leaf_532_clk_trunk_023719``  5      6      ``after_last[2]``
====================================  =====  =====  ==========================

``make lp-eco-route-faults`` and ``make lp-eco-spare-faults`` fail on
their bad inputs as they must, ``make lp-eco-checks`` passes (16 chains of
2,110 bits shift, the grants equal the round-robin model on 4 runs), and
``make lp-eco-power`` gives 70.201 mW, every group within 0.1 mW of the
report.

E3's whole sign-off run (``signoff run signoff/pot_trigger_lp_eco.toml -j
8 --record``, final.def sha256 95bb6aaa...) ended **SIGNOFF PASS** with 30
checks (``runs/excerpts/signoff_lp_eco_e3.txt``)::

   PASS  frozen       12 of 12 items passed, 992 s
   PASS  parasitics   3 of 3 items passed, 1588 s
   PASS  slack        39 of 39 items passed, 1593 s
   SIGNOFF PASS pot_trigger_lp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst setup and hold paths are D10's own (+0.023 ns and +0.033 ns). By
class (``runs/excerpts/path_classes_lp_eco_e3.txt``), the arbiter loop
keeps +1.144 ns into ``elig`` and +1.754 ns into the pointer, 0.38 ns and
0.47 ns below the estimate, the ID read +0.843 ns, and hold into the
pointer +0.148 ns at the fast corner. That run's configuration did not yet
hold the own AXI reset bench; ``coverage`` and ``mutants`` with it are in
``runs/bench.rst``.

``doc/fence_lp_eco.png`` (``make doc/fence_lp_eco.png``) shows the
arbiter's fence on E3 with a margin of 60 um: the spare cells and the
taken flops in yellow, the 100 touched nets highlighted, Metal5 and
TopMetal1 hidden.

Failed and unchecked on E3
^^^^^^^^^^^^^^^^^^^^^^^^^^

- The deck's extra DRC rules gave no verdict on E3: in ``make
  drc-extra-lp-eco``'s run, the part ``extra0`` was killed by the
  out-of-memory killer while other runs overlapped it, so the run ended in
  ERROR (``runs/excerpts/drc_extra_lp_eco_e3.txt``). They passed on E2.
- The join finds only straight wires. A branch that meets the old wiring
  on a patch with no straight way onto metal would stop the splice; none
  did on E3.
