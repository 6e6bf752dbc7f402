Roman-pot trigger block: specification
======================================

``pot_trigger`` is the whole trigger path of a near-beam pixel chip in IHP
SG13G2. It takes hit words from six planes of 3D pixel sensors, merges
adjacent pixels into clusters, finds straight tracklets across the six planes
with a bank of ``LANES`` search lanes, grants tracklets so that no cluster
serves two of them, fits every granted tracklet to a line, and flags showers
from hit and cluster multiplicity. Tracks and shower flags leave on one 64-bit
valid/ready port towards the serializer. Thresholds and fit coefficients load
over AXI4-Lite.

The block is one flat sign-off level. ``LANES`` is 6 (accepted range 6 to
20), set from the first synthesis so that the placed design comes nearest the
planned 110,000 instances (see Sizes and margins). The core clock ``clk`` runs at 150 MHz (6.666 ns), the AXI clock
``axi_clk`` at 75 MHz, divided from ``clk`` outside the block.

Ports and registers are listed in :doc:`interface`. This document gives the
behaviour, the pipeline, the clocking and the floorplan, and derives the main
sizes.

Data flow
---------

.. code-block:: text

   hitP  -> hit_ingress -> hit_buffer -> clusterizer -> cluster_store     (P = 0..5)
                 |                                          |
                 +-- counts --> shower_unit -- flag words --+--> trigger_output -> trig
                                                            |
   event_control -> seed_unit -> pass -> search_lane x LANES -> track_arbiter -> line_fitter
                                  ^                                               |
                    cluster_broadcast (planes 1..4)                       track and closing words

Word formats
------------

Hit and end-of-event words
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every plane port carries 32-bit words. A word whose column field holds the
end-of-event code ``0xFF`` closes an event; every other word is a hit.

=============  ======  ===================================================
field          bits    meaning
=============  ======  ===================================================
column         31:24   pixel column, 0 to 254
row            23:16   pixel row, 0 to 255
ToT            15:12   time over threshold
bunch ID       11:0    bunch crossing of the hit, 0 to orbit length - 1
=============  ======  ===================================================

=============  ======  ===================================================
field          bits    meaning
=============  ======  ===================================================
code           31:24   ``0xFF``
orbit          23:12   orbit count, modulo 4096
bunch ID       11:0    bunch crossing of the event
=============  ======  ===================================================

The periphery sends the hits of one event on one plane in column order, and
within a column in row order. Every port sends an end-of-event word for every
event, empty planes included. The pair (orbit, bunch ID) is the event key. The
bunch ID inside a hit word is stored with the hit and is not otherwise used.

A hit whose ToT is below ``CONTROL.tot_min`` is dropped at the port. It is
counted nowhere and never reaches a clusterizer.

After ``rst_n`` is released, each port discards words up to and including
its first end-of-event word, because the first event seen may have been cut
by the reset.

Cluster word
~~~~~~~~~~~~

=============  ======  ===================================================
field          bits    meaning
=============  ======  ===================================================
spare          31:30   0
size           29:26   pixels in the cluster, saturating at 15
ToT sum        25:18   sum of the pixels' ToT, saturating at 255
y              17:9    row min + row max (half-pitch units)
x              8:0     column min + column max (half-pitch units)
=============  ======  ===================================================

Output words
~~~~~~~~~~~~

Bits 63:62 give the kind: ``01`` track, ``10`` shower flag, ``11`` closing.

Track word:

=============  ======  ===================================================
field          bits    meaning
=============  ======  ===================================================
kind           63:62   ``01``
pattern        61:56   planes with a hit, bit p for plane p
bunch ID       55:44   event bunch ID
slope x        43:33   signed, saturated
intercept x    32:22   signed, saturated
slope y        21:11   signed, saturated
intercept y    10:0    signed, saturated
=============  ======  ===================================================

Flag word, one for every event:

=============  ======  ===================================================
field          bits    meaning
=============  ======  ===================================================
kind           63:62   ``10``
orbit          61:50   event orbit
bunch ID       49:38   event bunch ID
flags          37:34   window clusters, window hits, event clusters,
                       event hits (bit 37 down to 34)
damaged        33      the event was not complete on every plane
hit sum        32:16   hits of the event over six planes, saturating
cluster sum    15:0    clusters of the event over six planes, saturating
=============  ======  ===================================================

Closing word, one for every event, after the event's last track word:

=============  ======  ===================================================
field          bits    meaning
=============  ======  ===================================================
kind           63:62   ``11``
orbit          61:50   event orbit
bunch ID       49:38   event bunch ID
damaged        37      as in the flag word
present        36:31   planes that took part, bit p for plane p
tracks         30:23   track words of the event, saturating at 255
seeds          22:15   seeds of the event, saturating at 255
unsearched     14:0    sum over the planes that took part of the clusters
                       beyond each plane's 32nd, stored or not, saturating
                       at 32,767
=============  ======  ===================================================

Flag words take priority at the output. Flag words leave in event order, and
track and closing words leave in event order, but a flag word can pass track
words of an earlier event.

Clustering
----------

A clusterizer holds one open cluster (column min and max, row min and max,
size, ToT sum). A hit at (c, r) joins it when

   c <= column max + 1,  r + 1 >= row min  and  r <= row max + 1.

Otherwise the open cluster is closed and the hit opens a new one. The
end-of-event word closes the open cluster. A cluster is written to the
current store half at the index of its order of closing, 0 first. Clusters
beyond 128 in one event are counted and not stored.

Because only one cluster is open, two clusters whose columns interleave in
readout order are split into more clusters. The reference model applies the
same rule, so the split is part of the specification.

Each ``hit_ingress`` runs a counting copy of this rule on the hits that it
accepts. Its hit and cluster counts for an event are final at most three
cycles after the end-of-event word is accepted, whatever backlog lies in the
hit buffer and the stores. The counts saturate at 65,535 per plane and
event.

Event matching
--------------

Events are matched across planes by key. ``event_control`` keeps, for every
plane, the closed store halves in arrival order, and the shower unit keeps the
same order in its count queues. When every plane has at least one closed
event (or count entry), the key of the lowest-numbered plane whose head no
other head precedes is chosen, or plane 0's key when every head is preceded
by another. Key ``a`` precedes ``b`` when the orbit difference
``(b.orbit - a.orbit)`` modulo 4096 lies in 1 to 2047, or when the orbits are
equal and ``a.bunch < b.bunch``. Keys exactly 2048 orbits apart have no order.

Planes whose head carries the chosen key take part in the event and their
heads are consumed. The other planes take no part and keep their heads. An
event in which any plane takes no part is damaged. A port that drops an
end-of-event word therefore costs one damaged event (the one it missed), and
the planes are back in step at the next key.

Store halves
------------

Every cluster store has two halves of 128 words. A clusterizer writes one
event into a free half and then waits for the other half to be free. A half
is released as soon as its event's last read is done:

- planes 0 and 5: when the seed unit has loaded them;
- planes 1 to 4: after the broadcast of the event's last pass, or at once
  for an event without seeds.

The lanes and the arbiter keep copies of all that they need, so a half is
never held through arbitration.

Seeding
-------

The seed unit takes events from ``event_control`` in order. It loads the
first 32 clusters of planes 0 and 5 (by store index), both at once, through
the read ports of their stores. Seeds are then formed in this order:

.. code-block:: text

   for i in 0 .. n0-1:                   (plane 0, store order)
     for j in 0 .. n5-1:                 (plane 5, store order)
       if |x5[j] - x0[i]| <= seed_x and |y5[j] - y0[i]| <= seed_y:
         emit seed (i, j)

where n0 and n5 are the plane's cluster counts limited to 32, and
``seed_x``, ``seed_y`` come from ``SEED_WINDOW``. This is the x order of the
plan, since clusters close in column order.

Seeds fill passes of ``LANES``. A pass holds the next ``LANES`` seeds of the
event, or fewer for its last pass, and marks whether it is the event's last.
A full pass is handed on as not last only once another seed is known to
follow, so the last pass is empty only for an event without seeds.
An event without a seed sends an empty last pass (the end-of-event token),
which loads no lane, releases the event's halves of planes 1 to 4, clears the
used-cluster bitmap in the arbiter, and makes the fitter emit the closing
word.

Search
------

A pass loads every lane in one cycle. Lane ``l`` holds seed
``(i0, x0, y0, i5, x5, y5)``. For each middle plane p = 1..4 it predicts

.. code-block:: text

   px[p] = x0 + floor(((x5 - x0) * w[p]) / 256)
   py[p] = y0 + floor(((y5 - y0) * w[p]) / 256)

with the weights ``w[p]`` from ``WEIGHTS`` (defaults 51, 102, 154, 205 for
planes at equal spacing). The products are signed.

``cluster_broadcast`` then reads the first 32 clusters of each middle plane,
one per plane per cycle, in store order, and sends each to every lane. A lane
takes cluster k of plane p when

.. code-block:: text

   |x - px[p]| <= window_x[p]  and  |y - py[p]| <= window_y[p]
   d = |x - px[p]| + |y - py[p]|  is below the best d kept for plane p

so the first of equal distances wins. At the end of the pass a lane's
tracklet has a hit bit, a cluster index and a position for each middle plane,
``hits`` = number of middle planes hit, and

.. code-block:: text

   total     = sum of d over the planes hit
   closeness = 7 - min(7, total / 8)            (integer division)
   quality   = hits * 8 + closeness             (6 bits)

The tracklet is valid when ``hits >= CONTROL.min_hits``. Lanes without a seed
in the pass are not valid.

Arbitration
-----------

Arbitration is pass by pass. When a pass ends and the arbiter has finished the
previous pass, it takes every lane's tracklet. Two tracklets conflict when
they share a cluster: the same plane 0 index, the same plane 5 index, or, in a
middle plane where both have a hit, the same index. Tracklet j beats i when
its quality is higher.

A tracklet is eligible when it is valid and none of its clusters is marked in
the used-cluster bitmap of its event (32 bits for each plane). The arbiter
then grants one tracklet a cycle while the fitter has room:

.. code-block:: text

   top[i]   = elig[i] and no elig[j] beats i
   grant    = one i with top[i], by the tie rule below
   elig     = elig without grant and without every lane in conflict with it
   used     = used plus the granted tracklet's clusters

until no tracklet is eligible. The bitmap is cleared when the event's last
pass is done. Clusters granted in an earlier pass of an event are therefore
unavailable to its later passes, even to a better tracklet. The grant order
depends on ``LANES``, and the grant traces of record are made at
``LANES`` = 6.

Lane ``l`` of a pass holds seed ``l`` of that pass, counted from 0 in the
order of Seeding. Tracklets of equal quality can be in ``top`` together, and the
two revisions break that tie differently:

- base revision: the grant goes to the lowest lane in ``top``.
- second stepping: the grant goes round-robin, to the first lane in ``top``
  after the event's last grant, in rising lane order and wrapping from lane
  ``LANES`` - 1 to lane 0. Before an event's first grant there is no last grant
  and the search starts at lane 0. The last grant carries across the passes of
  an event.

The second stepping keeps its pointer in ``after_last``, which marks the lanes
above the last grant. The grant goes to the lowest ``top`` lane so marked, or,
when no ``top`` lane is marked, to the lowest ``top`` lane, which gives the
wrap-around. A grant in the last lane leaves no lane marked. The register is
cleared by ``rst_n`` and when an event's last pass is done, together with the
used-cluster bitmap, so every event starts its search at lane 0.

Example with ``LANES`` = 6 over two events. In event A's first pass, lane 3
has quality 30, the other five lanes have 22, and lanes 1 and 4 share a
cluster. Its second and last pass holds lanes 0 to 3 at equal quality, and
event B's first pass holds lanes 0 to 5 at equal quality. No other tracklets
conflict and none uses a cluster granted before.

=====================  ===========================  ===========================
pass                   base revision grants         second stepping grants
=====================  ===========================  ===========================
event A, pass 1        3, 0, 1, 2, 5 (4 dropped)    3, 4, 5, 0, 2 (1 dropped)
event A, pass 2        0, 1, 2, 3                   3, 0, 1, 2
event B, pass 1        0, 1, 2, 3, 4, 5             0, 1, 2, 3, 4, 5
=====================  ===========================  ===========================

Both revisions grant lane 3 first on quality. The second stepping then
searches from lane 4, grants it and drops lane 1 with it. Its next search
starts after the grant, at lane 5. After that grant in the last lane the search
wraps to lane 0, and lane 1, now dropped, is passed over for lane 2. The pointer
stays at lane 2 into pass 2, so that pass starts at lane 3. Event B starts at
lane 0 because the pointer was cleared when event A's last pass was done. Note
that the tie rule decides which of two conflicting tracklets leaves as a track
(lane 1 in the base revision, lane 4 in the second stepping). Software
tells the two apart by the ID register's revision byte, 0x01 in the base
revision and 0x02 in the second stepping (:doc:`interface`, Registers).

The loop holds no timing exception. When the pass is taken, the conflict
matrix, the order matrix and the initial eligibility are registered, and the
arbiter keeps this state:

==============  ============  ===================================================
register        bits          content
==============  ============  ===================================================
pass copy       per lane      every lane's tracklet and its rows of the conflict
                              and order matrices, loaded when the pass is taken
``elig``        ``LANES``     tracklets of the pass still eligible
``used``        6 x 32        used-cluster bitmap of the event
``after_last``  ``LANES``     second stepping only: lanes above the event's last
                              grant
==============  ============  ===================================================

In the base revision ``elig`` is the only register in the loop, and the second
stepping adds ``after_last``. One grant per cycle is about 15 gate levels on
``LANES``-bit vectors. ``trig_ready`` never enters the loop, because the fitter grants
credit from the free space of the output queue.

Line fit
--------

Each granted tracklet has a hit pattern ``P`` (bits 0 and 5 always set, bit p
set for each middle plane hit) and positions ``x[p]``, ``y[p]`` (0 for a plane
without a hit). The coefficient set at address ``P`` holds 24 signed 8-bit
coefficients ``ax[0..5]``, ``bx[0..5]``, ``ay[0..5]``, ``by[0..5]``, and

.. code-block:: text

   slope_x     = sat11( (sum ax[p] * x[p]) >>> 4 )
   intercept_x = sat11( (sum bx[p] * x[p]) >>> 4 )
   slope_y     = sat11( (sum ay[p] * y[p]) >>> 4 )
   intercept_y = sat11( (sum by[p] * y[p]) >>> 4 )

where ``>>>`` is an arithmetic shift and ``sat11`` clamps to -1024..1023.
Coefficient ``c[n]``, n = 0..23 in the order above, lies in SRAM ``n / 8`` at
byte ``n % 8`` of word ``P``. Track words of one event leave in grant order,
and the closing word follows the last of them.

Shower veto
-----------

Each event gives a hit sum and a cluster sum over the six planes (planes that
took no part count 0). Four flags are raised:

- event hits: hit sum >= ``EVENT_HITS``;
- event clusters: cluster sum >= ``EVENT_CLUSTERS``;
- window hits: window hit sum >= ``WINDOW_HITS``;
- window clusters: window cluster sum >= ``WINDOW_CLUSTERS``.

A threshold of 0 disables its flag.

The window sums cover the events of the last ``W`` crossings (``W`` from
``SHOWER_WINDOW``), the current event included.
They are kept as follows. A running hit total and a running cluster total, each
64 bits, count every event since reset. A crossing number ``C`` (8 bits)
advances by the gap between an event and the one before it:

.. code-block:: text

   dorbit = (orbit - last_orbit) mod 4096
   dorbit = 0       : gap = bunch - last_bunch   (gap < 0 is read as 256)
   dorbit = 1       : gap = orbit_length - last_bunch + bunch
   dorbit >= 2      : gap = 256 or more

With ``L`` the orbit length from ``SHOWER_WINDOW`` (default 3564, at least
256), an event one orbit after another has the right gap however the bunch IDs
compare, and an event two or more orbits later clears the history. The first
event after reset starts with an empty history.

For a gap below 256, ``C`` becomes ``(C + gap) mod 256`` and the occupancy bits
of the slots passed over, ``C+1`` to the new ``C``, are cleared. For a gap of
256 or more every occupancy bit is cleared. Each event then writes the running
totals from before the event into slot ``C`` of the two history SRAMs (hits in
one, clusters in the other) and sets its occupancy bit. An event at the same
crossing as the one before it (gap 0) keeps the slot's older total, so both
events stay in later window sums. A one-orbit gap that comes out negative
(a bunch ID at or above the orbit length) clears the history. The window starts at
slot ``C - W + 1``; its oldest occupied slot ``s`` is found by a first-one
search of the occupancy register from there, and

.. code-block:: text

   window sum = running total after the event - stored total of slot s

(for ``s = C`` the stored total is the slot's, which after a gap of 0 is the
older one, so the sum covers both events). The orbit count wraps at 4096
orbits (about 0.36 s): a pot that sees no event for exactly a multiple of 4096
orbits, within less than the window, would keep stale history.

Each event needs one read and one write of each single-port history SRAM, so
the shower unit takes an event every two cycles. To keep to that rate each
port holds ``hitP_ready`` low for the cycle after it accepts an end-of-event
word.

The flag word of an event leaves at most 12 cycles after the last
end-of-event word of that event is accepted, when ``trig_ready`` stays high
from that word until the flag leaves and no earlier flag is waiting. Flags
that waited behind a low ``trig_ready`` leave in event order, ahead of track
and closing words, and the 12-cycle bound does not apply to them.
Events can also become ready together: when a plane skips an end-of-event
word, the events queued on the other planes are formed in a burst once that
plane's next key arrives. A flag queued in such a burst leaves at most two
cycles after the flag before it.

Configuration in mid-event
--------------------------

A unit reads each setting at a fixed point. ``tot_min`` is applied to each
word as it is accepted. The seed windows are read when the seed unit starts an
event. Weights, middle-plane windows and ``min_hits`` are read when a pass
loads. Shower thresholds, window length and orbit length are read when the
shower unit takes an event. A write that lands between two such points takes
effect at the next one. Coefficient writes are covered in :doc:`interface`.

Clocks, resets and modes
------------------------

=========  ============  =========  ======  ================================================
clock      source        func       shift   notes
=========  ============  =========  ======  ================================================
clk        port clk      6.666 ns   40 ns   every SRAM and all logic but the AXI engine
axi_clk    port axi_clk  13.332 ns  40 ns   AXI engine, rising edges on every other ``clk``
                                            rising edge at the pins
=========  ============  =========  ======  ================================================

The two clocks are related, so paths between them are timed as synchronous
paths. The AXI engine (about 100 flops) and the core exchange a four-phase
request and acknowledge. The two clock pins may differ in arrival by up to
0.1 ns either way, and the constraints time every path between the two clocks
over that range.

``rst_n`` and ``axi_rst_n`` each pass a two-flop synchronizer on their own
clock, for both edges. The core reset then passes one reset stage per unit (a
flop placed with the unit, which keeps the reset net of each unit short). The
edges at which it takes effect and ends are given in :doc:`interface` (Port
behaviour). The reset stage of the configuration registers is a flop on
``axi_clk`` that samples the synchronized core reset, and the AXI engine reads
that same stage output, so the engine and the registers agree exactly on when
the core is in reset. The AXI engine takes its own reset straight from its
synchronizer. Every reset of the block is therefore timed, and a reset that
falls in mid-traffic cannot change a register feeding the other domain or an
SRAM pin at an arbitrary time. Both clocks must run while a reset is asserted.
In ``shift`` mode ``test_mode`` bypasses both synchronizers.

The coefficient handshake (the request state of the configuration registers
and the access tracker of the line fitter) is cleared only when both resets
are in effect. An access is thus carried to its end through a reset of either
domain alone.

Reset of one domain alone:

- ``rst_n`` alone clears the whole core but the coefficient handshake: ports,
  buffers, stores, event state, lanes, arbiter, fitter, shower history,
  counters and configuration. While it is in effect every ``hitP_ready`` and
  ``trig_valid`` is low. The AXI ready outputs and an open AXI access behave
  as :doc:`interface` gives under Where requests meet. After release the ports
  discard up to their first end-of-event word.
- ``axi_rst_n`` alone clears the AXI engine. A request that the core has
  already taken completes in the core, and its answer is discarded. The engine
  accepts no new access until the core has dropped that answer.

Modes are ``func`` and ``shift``. In ``shift`` both clock ports run at 25 MHz,
``scan_en`` and ``test_mode`` are 1, the reset synchronizers are bypassed and
every clock gate is open through its test enable. Every flop is on one of 16
chains, kept apart by clock: 15 chains on ``clk`` and one on ``axi_clk``.

Pipeline and cycle targets
--------------------------

Every SRAM read costs two cycles: the address register loads at one edge, the
macro samples it at the next, and its data is captured at the third edge in a
register at the macro's pin edge with no logic between. A pass runs:

===========  =========================================================
cycle        step
===========  =========================================================
0            lanes load; broadcast address 0 in the address registers
1            SRAM reads cluster 0
2            cluster 0 in the capture registers at the SRAM edge
3            cluster 0 in the broadcast registers at the lane centre
4            lanes compare cluster 0
35           lanes compare cluster 31
36           arbiter takes the pass with its matrices and eligibility
37 to 52     16 grants, one a cycle, each registered with its SRAM address
53 to 58     fitter (SRAM, capture, products, sums) and output stage
59           last track word on ``trig``
===========  =========================================================

The bench sees only the ports, so it measures four figures from port timing:

- ``pass_cycles``: the largest spacing between the first track words of
  consecutive passes of an event with four or more passes and 32 clusters on
  every middle plane. This is the load-to-load period of the lanes, one cycle
  more than the load-to-take time of the table above (goal 38).
- ``event_cycles``: in an idle block, from the reference event's last
  end-of-event word (16 seeds, 32 clusters on each plane) to its last track word
  on ``trig``. Unlike the count from the first lane load, this includes
  clustering and seeding (goal 190).
- ``event_spacing``: the median spacing of closing words while reference events
  arrive back to back, which shows whether the block keeps up with its input
  (goal 114, design review R2).
- ``shower_cycles``: the longest time from the last end-of-event word of an
  event to its flag word leaving on ``trig``, over every event of the workload
  during which ``trig_ready`` stayed high and whose flag did not queue behind
  the one before it (goal 12).

At ``LANES`` = 6 the 16 seeds of the reference event fill three passes (6, 6
and 4 seeds), so the two event goals are built from the one-pass figures:

==================================================  ==========
step, from the last end-of-event word               cycles
==================================================  ==========
close the event on six planes and match its key     6
seed unit loads 32 clusters of planes 0 and 5       34
pair seeds until the first pass is handed on        16
first pass, from lane load to its last track word   58
second and third pass, at the pass bound            2 x 38
``event_cycles`` goal                               190
==================================================  ==========

The first pass is allowed 58 cycles, the goal that the 16-lane plan set for a
whole event of one pass (about 55 cycles). At 6 lanes a pass grants at most six
tracklets, so by the table above its last track word comes 49 cycles after the
lanes load. Each later pass loads at most 38 cycles after the one before it and
takes no longer than the first, so it moves the last track word by at most 38.

Back to back, the lanes set the rate. The seed unit loads and pairs the next
event while the lanes work through the passes of the current one, so closing
words follow each other three passes apart, and ``event_spacing`` is held to
3 x 38 = 114 cycles.

Sizes and margins
-----------------

SRAM read margin. The 2P 256x32 macro gives read data 5.26 to 5.50 ns after
its clock at the slow corner, 5.5 to 5.8 ns with the 5% derate. The capture
register needs about 0.2 ns of setup and the clock uncertainty is 0.2 ns, so
the margin is 6.666 - 0.2 - 0.2 - 5.8 = about 0.45 ns, and only if the macro's
clock arrives no later than the capture register's. Nothing can stand between
the macro and the capture register.

SRAM hold. Address, data and mask pins need up to 1.09 ns of hold at the slow
corner and 0.40 ns at the fast one. Each such pin is driven from a register
and gets about two delay cells, some 2,000 cells in all. Unused mask pins are
tied.

Outline. Utilization counts standard cells and macros over the core. The 17
macros take 1.493 mm2 (12 x 2P 256x32, 3 x 1P 64x64, 2 x 1P 256x64). With the
scan-inserted cell area ``A``, the core is ``(A + 1.493) / 0.62`` at an aspect
of about 1.6:1, and the die adds a 20 um margin on each side. At 6 lanes the
scan-inserted cells take 1.737 mm2, so the core needs (1.737 + 1.493) / 0.62 =
5.210 mm2, about 2887 by 1805 um. On the site and row grid this is 6032 sites
of 0.48 um by 478 rows of 3.78 um, a core of 2895.36 by 1806.84 um (5.231 mm2,
61.7% utilized, aspect 1.60), and a die of 2936.00 by 1852.20 um (5.44 mm2).
The 0.3% left below 62% keeps small netlist changes from tipping the
floorplan check. Each south slice is 475.68 um wide with a channel of 198 um
between the SRAM pin edges, so the six slices need 2248 um of the 2895 um
core width.

Clock insertion. The farthest sink lies about 3.5 mm of Manhattan distance from
the ``clk`` pin. A Metal4 trunk runs from the south-centre pin through the gap
between planes 2 and 3 to the centre of the die, and a balanced tree spreads
from there within the fanout limit of 8. At roughly 0.5 ns per millimetre of
buffered trunk and 0.25 ns per tree level over five levels, the slow-corner
insertion is about 1.8 + 1.2 = 3.0 ns, at the cap. The tree is therefore built
with a buffered trunk rather than the builder's default clustering, and the
insertion is measured at the first clock tree run.

Cell count. The plan estimated 95,000 synthesized cells at 16 lanes. The
first synthesis gave about 140,000 at 16 lanes (each lane about 2,900 cells,
the arbiter 20,000), and placement about 162,000 instances. Placement gave
107,807 instances at 6 lanes and 117,071 at 8, so ``LANES`` is 6: with the
clock tree and hold cells still to come, 6 lanes lands nearest 110,000. The
run records hold the counts by unit. With 6 lanes the reference event of 16
seeds takes three passes, so the cycle counts of the table above are for one
pass, and the event goals of Pipeline and cycle targets are set for three.

Floorplan
---------

The outline is a rectangle of about 1.6:1, wider than tall. It is frozen
together with the RTL:

==========  =====================  ==========================================
area        width x height (um)    corners (um)
==========  =====================  ==========================================
die         2936.00 x 1852.20      (0, 0) to (2936.00, 1852.20), 5.44 mm2
core        2895.36 x 1806.84      (20.16, 22.68) to (2915.52, 1829.52)
==========  =====================  ==========================================

The RTL is frozen as of commit c508471 (the testbench changed once more,
in eaeefe0). From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, written in its commit, and the outline
stays as above.

- South band: six plane slices in port order, west to east. Each slice holds
  its hit buffer and its cluster store turned on their side, pin edges facing a
  channel in the middle of the slice that holds the ingress unit, the
  clusterizer and the SRAM capture registers. Neighbouring slices abut back to
  back, except for a gap between planes 2 and 3 that carries the clock trunk.
- Middle band: the seed unit and the broadcast registers at the centre, the
  lanes around them in two rows, and the arbiter at the centre of the lanes,
  with spare room around it for the second stepping.
- North band: the three coefficient SRAMs along the north edge, pins facing
  south over the fitter. The output stage sits under the trigger pins.
- East side: the AXI pins, the configuration registers, the shower unit and its
  two history SRAMs.

Signals route on Metal1 to Metal5. The block grid has Metal1 rails, horizontal
Metal5 straps and vertical TopMetal1 straps, which carry the supply pins.
TopMetal2 is left to the chip. The turned 2P macros have their Metal4 supply
bars running east to west, parallel to Metal5, so vertical TopMetal1 straps
over them reach the bars through via stacks. Static IR drop stays within 3% on
each rail at the typical corner.
