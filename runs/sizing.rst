Sizing run: lane count from the first synthesis
================================================

The first full synthesis ran at the planned 16 lanes and came out far above
the plan's 95,000 cells. We synthesized and placed the same RTL at 6 and 8
lanes to set ``LANES`` by the rule of the plan: the lane count whose placed
instance count comes nearest 110,000. The 16-lane row comes from a netlist
with the older seed unit, which paired two plane 0 rows a cycle; the 6 and
8 lane rows pair one row a cycle, which saves about 7,000 cells and costs
about 3 cycles per event once the lanes, not seeding, bound the event rate.

Synthesis at the slow corner, cells by unit (macros counted as cells):

==================  ========  ========  ========
unit                16 lanes  8 lanes   6 lanes
==================  ========  ========  ========
lanes (all)         46,992    23,701    18,084
plane slices (6)    21,998    21,869    21,835
seed unit           12,131    10,818    10,344
arbiter             20,002     7,965     5,426
shower unit         16,101    16,066    16,182
line fitter         13,442    13,449    13,348
event control        3,905     3,911     3,843
configuration        2,214     2,197     2,206
other                3,711     3,502     3,465
total               139,494   102,276    93,288
flops               21,772    16,991    15,825
==================  ========  ========  ========

Placement (floorplan sized for 16 lanes, slow corner, estimated wires):

==========  ===========  ========  ======
lanes       instances    WNS (ns)  util.
==========  ===========  ========  ======
16          162,490      -0.01     63%
8           117,071      -0.30     53%
6           107,807      -1.87     50%
==========  ===========  ========  ======

The clock tree and hold repair add some 3,000 to 5,000 instances, so 6
lanes ends nearest 110,000 (about 111,000) and 8 lanes about 121,000.
``LANES`` is therefore 6. A lane with its share of the arbiter costs about
4,300 placed instances.

With 6 lanes the reference event of 16 seeds needs three passes, so the
event figure of the bench can no longer meet a goal stated for one pass of
16 lanes, and that goal must be restated for the new lane count.

The 6-lane placement showed two long paths, both fixed in the RTL before the
next run: the shower unit's 64-bit running totals (-1.87 ns, the path needs
8.5 ns) and the recovery of the core reset, which placement buffered into a
chain of 24 buffers from the synchronizer to 16,000 reset pins (-0.90 ns).
