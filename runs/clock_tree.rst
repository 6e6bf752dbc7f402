Clock tree of the derivative
============================

D6's tree left the gated flops one to three levels below the free ones, put
14 of the 17 SRAM clock pins after their first capture register, and held
its insertion to the base revision's only through the builder's skew limit.
This record covers the tree that replaces it: every clock gate copied by
placement, the builder balancing through the copies at the base revision's
skew limit, SRAM clock pins moved up where the builder leaves them late, and
a trim at the top of the trunk. D9 is the resulting layout, with the spare
islands of ``runs/spares.rst``.

How the tree is built
---------------------

``lp/gate_copies.tcl`` runs in the tree stage before the builder. A gate
whose flops fill more than four of the base tree's leaves (24 flops) is
copied once for each further cluster of up to 24 flops, split across the
longer side of the flops' spread, and the gate and each copy stand at the
centre of their cluster. A copy shares the gate's ``GATE`` and ``SCE`` nets,
so ``scan_en`` opens it in ``shift`` as it opens the gate, and the clock net
sees one sink per cluster. The 259 gates get 363 copies.

The builder then runs with the base revision's settings, skew limit 0.3 ns
included. It builds the leaves under each copy and reaches the copy earlier
by their delay, so the gated branch takes the gate's delay back itself.
After it, every SRAM clock pin that comes later than the earliest register
capturing its read data, less 0.03 ns for routing, moves up one level to the
net that feeds its buffer (two pins in D9). The closing stage measures the
routed tree at the slow and fast corners, routes each trim candidate alone
in front of the first trunk buffer, and builds the chain of up to three
that brings the mean and the maximum nearest the base figures. It measures
the result again on extracted wires. Power recovery keeps every clock cell,
the trim included, so nothing moves the tree after the trim.

Trial trees
-----------

Each trial ran the tree stage on D6's placement and stopped after the AXI
delay cells, before any repair. The figures are ``make clock-tree`` and the
clock check on placement estimates, untrimmed. The base revision's tree at
the same stage reads 2.285/2.366, 1.469/1.526 and 1.008/1.057 ns (mean and
maximum at slow, typical and fast).

=====  ==============================================  ===================  ===========  ===========  ==================
trial  tree                                            slow mean/max (ns)   typ          fast         levels free, gated
=====  ==============================================  ===================  ===========  ===========  ==================
TT1    D6's tree, skew limit 0.12 ns                   2.357/2.419          1.517/1.564  1.041/1.082  15; 14 to 18
TT2    own leaves under 363 copies, ``-clk_nets``      3.798/3.951          2.418/2.544  1.637/1.737  25 to 27; 16 to 27
TT3    own leaves, copies split to 80 um (3,742)       3.539/3.607          2.253/2.299  1.543/1.581  26 to 27; 24 to 27
TT4    own leaves, split to 200 um (1,508 copies)      3.671/3.759          2.332/2.392  1.590/1.636  26 to 29; 26 to 30
TT5    as TT4 with ``-clk_nets``, no insertion delay   3.344/3.800          2.132/2.420  1.453/1.643  20 to 22; 22 to 24
TT6    as TT4 with ``-clk_nets``, skew limit 0.12 ns   3.447/3.534          2.200/2.264  1.510/1.573  25 to 28; 23 to 28
TT7    as TT6 without timing, skew limit 0.3 ns        3.141/3.224          2.007/2.069  1.361/1.417  19 to 21; 17 to 21
TT8    split to 200 um, builder's leaves, 0.12 ns      2.908/2.976          1.849/1.900  1.260/1.302  20 to 21; 19 to 21
TT9    as TT8 at the limit of 0.3 ns                   2.814/2.888          1.793/1.858  1.229/1.297  21 to 22; 20 to 22
TT10   363 copies, builder's leaves, limit 0.3 ns      2.274/2.352          1.465/1.529  1.006/1.061  14 to 15; 14 to 17
=====  ==============================================  ===================  ===========  ===========  ==================

Leaves of our own under each copy (TT2 to TT7), a buffer for six flops, are
the plan's first way of handing the builder sinks that carry their own
delay. The builder did count that delay and reached the copies two levels
earlier than the free flops, but it padded the whole tree to the slowest
copy. In TT2 a copy with its leaves took 0.43 to 1.40 ns (median 0.52 ns),
the longest on the seed unit's slots, whose flops spread over the unit.
Splitting the copies by span as well (TT3, TT4) brought that to 0.25 to
0.64 ns but tripled the copies, and the tree stayed over 3.1 ns. Without the
builder's timing (TT7) it came 0.3 ns earlier, still 0.86 ns late. With
``-clk_nets`` and no copies the builder leaves every gate's net unbuffered,
so that variant was dropped at once.

The builder's own leaves under the copies (TT8 to TT10) balance gated and
free flops at the same level. With copies split by span as well (1,508) the
tree came 0.53 to 0.62 ns late. With copies split only by count (TT10), the
free flops sit at 14 and 15 levels and the gated ones at 14 to 16, 89 at 17,
and every SRAM clock pin comes 0.12 to 0.28 ns before its earliest capture
register. TT10 is at or below the base revision at the slow corner, and its
maxima at the typical and fast corners are 3 and 4 ps above. We took it on
with that difference, below what the estimates resolve, and the routed
trees below hold the untrimmed figures at or below the base revision's.

The overflow of D3
------------------

D3's database was not kept. We rebuilt its tree on D6's placement, one gate
per enable where the placer left it, a buffer for six flops split by place
and a middle buffer above eight leaves: 2,120 leaf buffers and 207 middle
ones, as in D3. Through the tree stage's repair, its first global route
overflowed by 10,128 tracks, against 8,803 for D6 and 10,094 for D9. We
binned the congestion reports of the global route on this rebuild, on TT1
(D6's tree) and on TT10 into 300 um tiles. All three have the same hottest
tiles, in the shower unit (x 2,100 to 2,700 um, y 900 to 1,200 um), the
rebuild the least congestion of the three (489 against 545 and 715), and
clock nets are 5.6 to 6.7% of the nets through the congested edges. D3's own overflow (13,712
tracks without the tree and 17,221 with it) came at a density of 0.70 on
the netlist before the seed banks became registers, where D4 shows the
shower unit overflowing with either tree. The crowding of the shower unit
at that density, not the leaf buffers, was the cause. The tree built to
the plan then no longer needed leaves of our own.

Layouts
-------

D7 is TT10 through routing and recovery, on D6's RTL and without spare
islands. D8 adds the islands, and D9 also takes the seed unit's per-slot
pass seeds (RTL of commit f6daa0f), which renames 276 registers. Figures
are the clock check on extracted wires after recovery (``make lp-clock``),
against the base revision's 2.302/2.486, 1.467/1.615 and 0.993/1.131 ns.

=====  ==================  =================  =================  =================  ===========  ============
run    clk trim            slow mean/max      typ mean/max       fast mean/max      SRAM order   first routes
=====  ==================  =================  =================  =================  ===========  ============
D7     none (not built)    2.299/2.460        1.468/1.592        0.993/1.096        pass         9,515
D8     none (not built)    2.098/2.274        1.338/1.442        0.906/0.975        1 late       9,186
D9     untrimmed           2.207/2.452        1.404/1.554        0.951/1.036        pass         10,094
D9     ``sg13g2_buf_8``    2.294/2.540        1.459/1.609        0.989/1.074        pass         10,094
=====  ==================  =================  =================  =================  ===========  ============

The islands moved no design cell, yet D8's tree came 0.2 ns earlier than
D7's. The builder answers small changes of its input with whole levels, so
the trim at the top of the trunk does the matching and the tree only has to
land at or below the base figures. In D8 one SRAM clock pin (plane 4's hit
buffer) came 4 ps after its earliest capture register at the fast corner,
and the move of late SRAM pins was added to the tree stage for D9, where it
moved two (plane 2's hit buffer and cluster store).

In D9 the free flops sit at 15 levels and the gated ones at 15 (11,680 of
12,129), 14 (156), 16 (261) and 17 (32), one more everywhere with the trim.
The SRAM clock pins come at 1.999 to 2.180 ns at the slow corner, each before
its earliest capture register. ``axi_clk`` is within 0.004 ns of the base
revision's at every corner, with a ``sg13g2_dlygate4sd3_1`` at its root.

The trim's step
---------------

Untrimmed, D9's ``clk`` maximum at the slow corner is 0.245 ns above its
mean, against 0.184 ns in the base tree, and at the fast corner 0.085 ns
against 0.138 ns. A cell at the top of the trunk moves every sink by the
same delay, which is 0.42 times as long at the fast corner as at the slow
one. The slow corner's maximum then wants at most 0.084 ns and the fast
corner's at least 0.107 ns at the slow corner's scale, so no trim brings all
four figures within 0.05 ns. The chosen ``sg13g2_buf_8`` (0.088 ns at the
slow corner, 0.038 ns at the fast) leaves the slow maximum 0.054 ns above
and the fast maximum 0.057 ns below the base revision's, and the other eight
``clk`` figures within 0.01 ns. The smallest delay cell, the only candidate
at first, added 0.18 ns, so the buffers were added to the candidates.

What limits it is where each tree's latest sinks lose their time. The base
tree's maximum lies 0.138 ns above its mean at the fast corner, three
quarters of its 0.184 ns at the slow corner, so its latest sinks lag by
wire, whose delay changes little between corners. D9's lie 0.085 ns above at
the fast corner against 0.245 ns at the slow one, so they lag by cells: the
293 gated flops one or two levels below the rest, behind copies on the
lanes' seed registers and the seed unit's slots, whose flops spread widely.
Pulling those copies a level earlier would narrow the spread at both
corners, and at the fast corner D9 is already narrower than the base tree,
so it was not tried. The aim of 0.05 ns stays missed by 4 and 7 ps on the
two maxima, and the specification's window of 0.1 ns is kept with 0.043 ns
to spare.

Sign-off of D9
--------------

``signoff run signoff/pot_trigger_lp.toml -j 8 --record`` on D9 gave
**SIGNOFF PASS** with 30 checks in 2,402 s, ``lock`` and ``frozen``
included (``runs/excerpts/signoff_lp_d9.txt``). It ran from a clone of
commit b6d38e5 with D9's layout copied in, not from a clean ``make
signoff``. The clock-gating checks of all 622 gates and copies pass in
``slack`` at every corner, and ``equiv`` and ``rtl`` pass with the copies.

Paths by class (``make path-classes``, ``runs/excerpts/path_classes_lp_d9.txt``):

=====================  ===========  ===========  ===================================
class                  D6 (ns)      D9 (ns)      D9's worst path
=====================  ===========  ===========  ===================================
SRAM read              +0.234       +0.571       plane 2's hit buffer, ``B_DOUT[11]``
fitter read to sum     +0.211       +0.236       bank 1 into ``sum_part[77]``
gate enables           +0.318       +0.385       broadcast into a lane's plane gate copy
arbiter loop           +3.017       +3.119       ``elig`` to ``elig``
input ports            +0.722       +0.664       ``hit3_valid``
output ports           +2.160       +2.274       ``trig_data[47]``
any setup              +0.089       +0.064       AXI address into ``window_clusters``
hold into SRAMs        +0.124       +0.134       bank 2's enable
hold, gate enables     +0.286       +0.346       shower stage 4's gate copy
any hold               +0.034       +0.058       a scan input of the shower unit
=====================  ===========  ===========  ===================================

The SRAM read class gains 0.34 ns, since every SRAM clock pin again comes
ahead of its capture registers (T5). Power at the typical corner is
72.30 mW against 69.46 mW for D6 (``runs/excerpts/power_lp_d9.txt``):

=======================  =======  =======  ==========
group or part            D6 mW    D9 mW    difference
=======================  =======  =======  ==========
clk ungated tree           14.36    16.41       +2.05
clk clock gates             0.67     1.59       +0.91
clk gated branches          1.79     1.54       -0.25
axi_clk tree                0.25     0.25        0.00
flops                      30.70    30.73       +0.03
combinational logic         6.90     6.99       +0.09
SRAMs                      14.79    14.79        0.00
total                      69.46    72.30       +2.84
=======================  =======  =======  ==========

The copies cost 2.8 mW: 363 more gate clock pins toggle in every cycle, and
the ungated tree that reaches them at their clusters' centres is larger.
That is the price of gated flops at the free flops' depth and early SRAM
clocks, within the goal of 100 mW. D9 has 101,989 instances without fill
(D6 102,021), 4,628 clock buffers from the builder (D6 4,551), a cell area
of 1.850 mm2 (D6 1.847 mm2), a first global route overflow of 10,094
tracks (D6 8,803), and none at the end of global routing or after
detailed routing. Its static IR drop is 0.105% (1.26 mV, D6 0.073%).

Not checked
-----------

- ``make signoff`` from a clean clone of the release 1.3 commit was not run.
- The deck's extra DRC rules on D9's GDS were started once, after D9's
  whole sign-off run, and had not ended after 2 h 16 min, with the part
  ``extra4`` still running. No result.
- The trial trees were judged on placement estimates. TT10's typical and
  fast maxima were 3 and 4 ps above the base revision's there.
