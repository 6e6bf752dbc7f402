Spare cells of the derivative
=============================

SP1 is the derivative's layout D6 with spare cells for metal-only changes
after tapeout. Its layout is that of commit 716c35f, where a new stage
(``lp/spares.tcl``) runs between placement and the clock tree. The stage reads
the placed database, adds 64 islands of 14 cells, legalizes them and writes
``spares.odb``, which the clock tree stage reads in place of ``place.odb``.
Everything before the new stage is D6's, and ``place.def`` came out byte for
byte the same as D6's with the scan stitcher's skip of ``spare_*``.

Islands
-------

Each island holds two ``sg13g2_sdfrbpq_1`` (the design's own scan flop, 15,780
of its 15,866 flops), two NAND2, two NOR2, an inverter, a MUX2, an AOI21 and an
OAI21 at the smallest drive, and four ``sg13g2_tielo``. The 28 inputs of an
island are held by its four tie cells, seven each, against the fanout limit of 8.
The flops' clock and reset pins are tied low as well. A flop with its clock
tied and its reset released would keep an unknown state for good, while one
held in reset shows 0 at its output in silicon and in the netlist
simulations, and a change that uses it rewires the reset pin to the unit's
reset net in any case.

=====================  =======  ==============================================
group                  islands  place
=====================  =======  ==============================================
arbiter                6        3 by 2, 50 um by 40 um apart, in the fence,
                                centred on the drivers of ``top_vec`` and
                                ``grant_vec`` (1408.9, 1170.9 um)
plane slice channels   12       two in each channel, spread along it
grid                   46       12 by 7 points of 241 by 258 um, less the
                                rows of the south band and two points deep
                                in the fence; two points at the fence's edge
                                moved 41 um north
=====================  =======  ==============================================

The arbiter group holds 60 cells besides its tie cells, 12 of them flops,
against the 52 cells and six flops that the second stepping added. The
channels take the grid's share of their area (178 by 703 um each, two
islands). The keep-out (``lp/spare_keepout.tcl``, from D6's route stage
congestion report by ``lp/spare_keepout.py``) holds the three tiles that
D6's global route left over capacity, all at the top of the band between
planes 4 and 5, and no island came near them.

The spares add 896 cells (128 flops, 512 gates, 256 tie cells) and
14,515 um2, 0.9% of SP1's 100,376 instances and 0.28% of the core.

Legalization
------------

Three ways of legalizing the islands were run through to recovery. In SP1
the design's cells are locked, so the spares take free sites around their
island and the design's placement stays as placed. Trial A let the legalizer
move design cells aside, and trial B locked only the registers and clock
gates, so that the tree's sinks stayed put.

==========================  ===========  ===========  ===========
figure                      trial A      trial B      SP1
==========================  ===========  ===========  ===========
design cells moved          978          786          0
their mean, largest move    3.1, 14.3    3.8, 24.8    --
island extent, largest      38.9 um      46.6 um      60.5 um
cell from island corner     35.4 um      36.4 um      79.1 um
clk insertion, slow, mean   2.460 ns     2.834 ns     2.328 ns
clk insertion, slow, max    2.656 ns     3.000 ns     2.513 ns
clock match (0.1 ns)        FAIL +0.17   FAIL +0.53   PASS +0.03
==========================  ===========  ===========  ===========

The tree builder moved the ``clk`` insertion by -0.05 to +0.45 ns against
D6's 2.381 ns for placements that differ by a few microns, and in trial B
even with every sink where D6 had it. The islands themselves are no sinks,
so SP1's pass of the clock match is the builder's, not a margin that the
spares keep. The tree rebuilt to the plan has to hold its insertion
against such changes, since a metal-only change moves nothing but the
spares are placed before the tree.

Routing
-------

Figures from the route stage's global route and the flow's timing on
extracted wires, D6 rebuilt at commit 38c4c38 (the same as its release
build) against SP1:

=============================================  ==============  ==============
figure                                         D6              SP1
=============================================  ==============  ==============
overflow of the first routes (tracks, edges)   8,803, 5,510    9,498, 5,539
edges over adjusted capacity at the end        3 (3 tracks)    1 (1 track)
overflow beyond the tracks                     0               0
setup at global route                          +0.20 ns        +0.11 ns
router markers, route and recovery             0, 0            0, 0
setup, hold after recovery (flow)              +0.20, +0.03    +0.29, +0.04
instances less fill                            102,021         100,376
clock buffers                                  4,648           4,709
repair buffers and inverters after the tree    17,254          15,753
=============================================  ==============  ==============

The first routes' overflow moved by +695 tracks in SP1, -332 in trial A and
+353 in trial B, so the spares' own share is within what the different
trees give. The instance count fell because the tree's setup repair placed
about 1,500 fewer buffers and inverters, not because of the spares. The
flow's slew, capacitance and fanout report after recovery lists no
violator.

Checks
------

``make lp-checks`` passed on SP1, with the placement check on ``spares.def``:
128 spare flops off the chains with their clocks tied and outputs open,
15,866 of 15,866 design flops on the chains, setup +0.29 ns and hold +0.04 ns
with the 128 spares as the only unclocked registers, 16 chains shifting 2,104
bits, the control outputs known through reset, and the grant traces equal
to the model's. ``make lp-clock`` passed (above), and ``make equivalence-lp``
proved the routed netlist equal to the RTL with the spares in it. Every
spare cell is in the same place in the routed database as after its own
stage, all 896 are ``dont_touch`` after recovery, and no spare cell outside
the arbiter group lies in the keep-out.

Sign-off's electrical check passed on SP1
(``signoff run signoff/pot_trigger_lp.toml --only electrical -j 2``, 388 s),
with slew, capacitance and fanout in both modes at the three corners, so no
tie cell breaks the fanout limit of 8::

   PASS  electrical   19 of 19 items passed, 388 s

``make lp-spare-faults`` renames a spare flop out of ``spare_*`` in one copy
of the final layout and an arbiter register into it in another, and each of
the four checks failed on both, each for that register
(``runs/excerpts/spare_faults_sp1.txt``)::

   ok    floorplan check fails on spare_renamed: FAIL  15866 of 15867 scan flops on the chains
   ok    clock check fails on design_renamed: FAIL spare_arbiter9_flop0/CLK is named as a spare but has the clock clk
   PASS  every spare check fails on both bad inputs

On D9 (``runs/clock_tree.rst``) the same target passed again: every check
failed on both bad inputs. ``checks/power_breakdown.py`` now takes the
spare flops out by name as well, and fails on a spare that a clock reaches.
A copy of D9's DEF with ``spare_arbiter0_flop0``'s clock pin moved onto a
leaf of the ``clk`` tree gave, on D9's sign-off power run::

   FAIL  1 flops named as spares have a clock (first ['spare_arbiter0_flop0'])

Taken up on D9
--------------

- Sign-off's whole run on D9, ``constrained`` (19 of 19) and ``power``
  among its 30 checks, passed with the 128 spare flops in the layout. The
  spares' leakage is within D9's 72.30 mW.
- The keep-out was written again from D7, the new tree without islands,
  whose global route ended with no tile over capacity, so it keeps no tile
  out. D9's own global route, with the islands, also ended with none.
- The power breakdown and the tree stage's count of leaves leave the spares
  out by name.

Not checked on SP1
------------------

- The spare flops' clock pins are unclocked register pins to the timer, and
  its setup check lists all 128. Sign-off's ``constrained`` item, which
  wants that check clean, was not run on SP1.
- Sign-off's items other than ``electrical`` were not run, power among
  them. Only leakage is expected from the spares, since none of their
  inputs can switch.
- The keep-out is D6's, as the stage had no layout of its own yet. It must
  be written again from the new layout's route stage (``make
  lp-spare-keepout SPARE_LAYOUT=...``), and the route stage's report lists
  only the tiles still over capacity when its global route ends, not those
  of the first routes.
- ``checks/power_breakdown.py`` stops on flops with no traced clock, so it
  will stop on the 128 spare flops until it takes them out by name.
- The clock tree stage counts each tie net that holds a spare flop's clock
  pin as a leaf of one sink in its report of leaves (154 leaves of one sink
  against 33 in D6).
