Clock tree and routing at six lanes
===================================

Run R6a took the placement of commit c508471 through the clock tree,
routing and the GDS, in about two minutes for the tree and one for the
route at four threads.

Clock tree
----------

The first build made each gated branch a tree of its own with
``clock_tree_synthesis -clk_nets`` below a trunk of our own. The builder
then left the 84 clock-gate branches unbalanced against the free ones and
padded the tree to 26 to 30 levels: 3.95 to 7.6 ns of insertion and 3.7 ns
of skew at the slow corner. Leaving the trunk's nets alone with
``dont_touch`` left the root net with no tree at all.

The stage now places the trunk itself (five ``sg13g2_buf_16`` at 300 um
steps on the gap between planes 2 and 3, held on Metal4 and Metal5 with a
double-width rule) and lets the builder balance everything below it in one
tree. One leaf size serves the whole tree, so every leaf takes at most six
sinks, which costs about 1,700 buffers more than eight but keeps the
arbiter's leaves open for the second stepping's flops. Three delay cells at
the root of ``axi_clk`` bring its tree up to the ``clk`` insertion.

==============  =============  ==========  =========
clock, corner   mean (ns)      max (ns)    skew (ns)
==============  =============  ==========  =========
clk, slow       2.188          2.266       0.341
clk, fast       0.962          1.007       0.164
axi_clk, slow   2.453          2.456       0.007
axi_clk, fast   1.062          1.064       0.005
==============  =============  ==========  =========

The 29 SRAM clock pins arrive first, from 1.93 to 2.04 ns at the slow
corner, so no SRAM is clocked after its capture register. These figures
are from the placement estimate of the wires (``make check-clock``). The
check failed as it should on a copy of the tree with 300 leaf buffers
removed::

   FAIL clk skew 0.848 ns over 0.6 ns

Repair after the tree took setup from -0.96 to +0.21 ns and hold from
-0.71 to +0.03 ns, with 2,698 buffers for setup and 2,170 for hold.

Routing
-------

With the stock layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, global routing left 818 tracks of overflow along the SRAM pin edges.
At 0.2 on every layer, 18 grid edges still exceed the adjusted capacity,
but none exceeds its real tracks, and the detailed router finished with no
marker. Timing repair on the global routes, followed by a reroute of the
touched nets, took setup from +0.31 to -0.98 ns on the shower's output
queue; we have not found why, and the step is left out.

=============================  ===========
figure                         R6a
=============================  ===========
instances (without fill)       113,451
fill cells                     403,711
wire length                    6.65 m
router markers                 0
antenna violations             0
setup WNS, slow, extracted     +0.32 ns
hold WNS, extracted            -0.07 ns
hold TNS                       -0.15 ns
=============================  ===========

The hold misses are the shower's history SRAM address pins and one store
address pin, at the fast corner, with the flow's extra 0.1 ns of margin on
SRAM clock pins. Without that margin the sign-off run's slack check passed
at every mode and corner.

R6b repeats the run once the layout flow stopped giving ``scan_en`` a
multicycle path: setup +0.26 ns, hold -0.05 ns, 113,821 instances, no
overflow and no marker, ``clk`` at 2.37 ns with 0.39 ns of skew and
``axi_clk`` at 2.39 ns at the slow corner. They are listed as open for a repair on the routed
database. Not run here: the scan shift simulation, IR drop and the
sign-off decks.
