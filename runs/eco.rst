Hold ECO on the routed layout
=============================

Run R6c is the hold repair of R6b's routed database, as the stage
``make eco`` (``flow/eco.tcl``) of commit 59dbbad. R6b met sign-off hold,
but the flow's own check, which puts 0.1 ns more hold uncertainty on the
SRAM clock pins, missed at eight ends at the fast corner::

   u_shower.u_cluster_history.u_macro/A_ADDR[7]  1.35  1.28  -0.07 (VIOLATED)
   u_shower.u_hit_history.u_macro/A_ADDR[6]      1.34  1.30  -0.04 (VIOLATED)
   u_shower.u_hit_history.u_macro/A_ADDR[0]      1.36  1.33  -0.02 (VIOLATED)

The history SRAMs' address registers sit in the channel right under the
pins, so their paths are short. The stage extracts the routed wires, takes
the fillers out, runs hold repair with the flow's 0.02 ns margin, and
legalizes the new cells with every existing cell locked. Each net whose
pins changed, or that reaches a cell that was resized, loses its wires and
is routed again around the rest. Fillers then go back in, and the stage
fails on a router marker or a net left without wires.

Hold repair added 340 delay buffers and resized 20 cells. It pads ends
that meet narrowly as well as those that miss, which is why it added more
cells than there were failing ends. 676 nets were touched and 40 existing
wires were removed. The whole stage took 21 s at four threads.

=============================  ===========  ===========
figure                         R6b          R6c
=============================  ===========  ===========
instances (without fill)       113,821      114,161
setup WNS, slow, extracted     +0.26 ns     +0.26 ns
hold WNS, flow margin          -0.05 ns     +0.03 ns
hold TNS, flow margin          -0.11 ns     0
router markers                 0            0
antenna violations             0            0
unrouted nets                  --           0
=============================  ===========  ===========

The closest hold end is now the hit history's write enable at the fast
corner (+0.03 ns). The clock tree was left alone. ``make check-clock``,
which now reads the extracted wires of a routed layout and every sign-off
corner, gives these figures on R6c:

==============  ==========  =========  =========
clock, corner   mean (ns)   max (ns)   skew (ns)
==============  ==========  =========  =========
clk, slow       2.302       2.486      0.528
clk, typical    1.467       1.615      0.370
clk, fast       0.993       1.131      0.283
axi_clk, slow   2.561       2.567      0.009
==============  ==========  =========  =========

The 29 SRAM clock pins arrive from 1.958 to 2.204 ns at the slow corner,
the first of all sinks. On the placement estimate of the same tree the
figures were 2.366 ns and 0.386 ns of skew for ``clk``, so the routed
wires add about 0.12 ns to the latest leaves and 0.14 ns of skew.

A first try of the stage ran on a stale routed database of R6a, which had
been routed while the constraints still gave ``scan_en`` a multicycle
path. Read with the current constraints, its ``scan_en`` tree missed setup
by 0.45 ns at the arbiter's store registers. R6b, routed with the current
constraints, has no such path, and R6c was made from a fresh build of it.
