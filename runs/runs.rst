Runs
====

Every run of the flow that decided something. Timing is setup at the slow
corner (1.08 V, 125 C) with 5% derate, 0.2 ns uncertainty and estimated
wires; hold before the clock tree is not repaired and is shown only for
reference. Overflow and router figures start with global routing.

======  ==========  =========  ========  ========  ========  =========  =====  ==========  =========================
run     stage       instances  WNS (ns)  TNS (ns)  hold      overflow   DRC    die (mm2)   record
======  ==========  =========  ========  ========  ========  =========  =====  ==========  =========================
P16     placement   162,490    -0.01     -0.02     -0.67     not run    --     6.85        :doc:`sizing`
P8      placement   117,071    -0.30     -1.77     -0.67     not run    --     6.85        :doc:`sizing`
P6a     placement   107,807    -1.87     -13.51    -0.66     not run    --     6.85        :doc:`sizing`
P6b     placement   --         +0.34     0         --        not run    --     5.44        :doc:`placement`
P6c     placement   --         +0.04     0         --        not run    --     5.44        :doc:`placement`
P6d     placement   --         -3.18     --        --        not run    --     5.44        :doc:`placement`
P6e     placement   --         +0.51     0         --        not run    --     5.44        :doc:`placement`
P6f     placement   109,587    +0.40     0         -0.66     not run    --     5.44        :doc:`placement`
R6a     routing     113,451    +0.32     0         -0.07     0          0      5.44        :doc:`route`
R6b     routing     113,821    +0.26     0         -0.05     0          0      5.44        :doc:`route`
R6c     hold ECO    114,161    +0.26     0         +0.03     0          0      5.44        :doc:`eco`
G6a     routing     --         +0.11     --        -0.01     --         --     5.44        :doc:`grt_repair`
G6b     routing     --         -0.13     --        +0.03     --         --     5.44        :doc:`grt_repair`
S1      stepping    114,207    +0.26     0         +0.03     --         0      5.44        :doc:`stepping`
S2      stepping    114,203    +0.26     0         +0.03     --         0      5.44        :doc:`stepping`
S3      stepping    114,204    +0.26     0         +0.03     --         0      5.44        :doc:`stepping`
S4      stepping    114,203    +0.26     0         +0.03     --         0      5.44        :doc:`stepping`
D1      recovery    --         -0.150    -2.61     +0.03     0          0      5.44        :doc:`lowpower`
D2      recovery    --         -0.083    --        +0.04     0          0      5.44        :doc:`lowpower`
D3      routing     --         -2.50     --        --        32         --     5.44        :doc:`lowpower`
D4      routing     --         -3.70     --        -0.10     16         --     5.44        :doc:`lowpower`
D5      recovery    --         +0.206    0         +0.03     0          0      5.44        :doc:`lowpower`
D6      recovery    102,021    +0.089    0         +0.034    0          0      5.44        :doc:`lowpower`
SP1     recovery    100,376    +0.29     0         +0.04     0          0      5.44        :doc:`spares`
TT1     tree        --         --        --        --        not run    --     5.44        :doc:`clock_tree`
TT2-9   tree        --         --        --        --        not run    --     5.44        :doc:`clock_tree`
TT10    tree        --         --        --        --        not run    --     5.44        :doc:`clock_tree`
D3r     tree        --         -0.38     --        -1.00     --         --     5.44        :doc:`clock_tree`
D7      recovery    102,101    +0.36     0         +0.04     0          0      5.44        :doc:`clock_tree`
D8      recovery    --         +0.38     0         +0.05     0          0      5.44        :doc:`clock_tree`
D9      recovery    101,989    +0.34     0         +0.05     0          0      5.44        :doc:`clock_tree`
LE5     edit        101,989    +0.34     0         +0.05     not run    --     5.44        :doc:`lp_eco`
E1      held route  101,989    +0.34     0         +0.05     0          0      5.44        :doc:`lp_eco_route`
LE6     edit        101,989    +0.34     0         +0.05     not run    --     5.44        :doc:`lp_eco`
E2      held route  101,989    +0.34     0         +0.05     0          0      5.44        :doc:`lp_eco_route`
R7a     hold ECO    --         +0.20     0         +0.02     0          0      5.44        :doc:`axi_reset`
R7b     routing     --         -0.37     --        --        1          --     5.44        :doc:`axi_reset`
R7c     hold ECO    114,822    +0.37     0         +0.05     0          0      5.44        :doc:`axi_reset`
R7      hold ECO    114,138    +0.40     0         +0.04     0          0      5.44        :doc:`axi_reset`
S5      stepping    114,182    +0.40     0         +0.04     --         0      5.44        :doc:`axi_reset`
D10a    recovery    --         +0.00     0         +0.05     0          0      5.44        :doc:`axi_reset`
D10b    recovery    --         -0.00     0         +0.02     0          0      5.44        :doc:`axi_reset`
D10c    recovery    100,285    +0.32     0         +0.04     0          0      5.44        :doc:`axi_reset`
D10     recovery    100,122    +0.29     0         +0.04     0          0      5.44        :doc:`axi_reset`
LE7     edit        100,122    +0.29     0         +0.04     not run    --     5.44        :doc:`lp_eco`
E3      held route  100,122    +0.29     0         +0.04     0          0      5.44        :doc:`lp_eco_route`
======  ==========  =========  ========  ========  ========  =========  =====  ==========  =========================

P6f is the placement of commit f51d9c0. R6a is the routed layout of commit
a7eea2a (RTL of commit c508471), on which the whole sign-off run was made.
R6b is the same design after the layout flow stopped giving ``scan_en`` a
multicycle path (commit cd8f17a); a clean clone gave the same figures in
CI. R6c is R6b after the hold ECO on the routed database (commit
59dbbad), with hold read with the flow's extra 0.1 ns on SRAM clock
pins. G6a is the frozen clock tree of R6b routed with setup repair at
global route, and G6b the tree of R6a with the earlier trial's order; both
are read on extracted wires and were not kept. S1 and S2 are the second
stepping's ECO on R6c (commit ff0c5fd for S2), S1 from a plain synthesis of
the patched copy and S2 from one built like the base revision; S3 (commit
2368279) adds a buffer where S2 broke the fanout limit. S4 (commit 3463fd1)
takes its cone from a reference of the patched arbiter and configuration
units joined with the base run's other units, and adds the ID register's
revision. D1 to D6 are the low-power derivative's layouts (D6 of commit
fc1174b, signed off); the instance count is the DEF's less its fill cells; their WNS,
TNS and hold are sign-off's on extracted wires where sign-off ran (D1, D2,
D5, D6) and the route stage's at global route where it stopped (D3, D4).
SP1 is D6 with the
spare cell islands (layout of commit 716c35f), with the flow's setup and
hold on extracted wires after recovery, since sign-off's timing has not run
on it. TT1 to TT10 are trial trees on D6's placement, stopped after the
tree (``runs/clock_tree.rst``), and D3r is D3's tree rebuilt there through
the tree stage's repair, with that stage's slack before routing. D7 to D9
are the derivative's layouts with the gate copies (D9 of commit 0153153,
with spare islands and the RTL of commit f6daa0f); their figures are the
flow's on extracted wires after recovery until sign-off runs on them.
LE5 is the metal-only stepping's edit of D9 before its touched nets are
routed (``runs/lp_eco.rst``), timed with those nets estimated from the
places and every other net extracted. E1 is LE5 with its touched nets
routed in the held session (commit 9529e18), and E2 the same for LE6, whose
spares leave no new pin under D9's Metal2 and whose two nets that lose pins
keep their wiring above Metal3. Their figures are the flow's on extracted
wires, the router's markers are the final database's check round the
routed nets, and E2 alone holds Metal4 and Metal5.
Overflow counts use beyond
the real tracks. A dash marks a figure
that the run did not keep.

R7a to D10 are the layouts of the mended reset at the AXI port
(``runs/axi_reset.rst``), with the flow's figures on extracted wires. R7a is
the base revision under the first form of the clock pin offset (a source
latency range), R7b the first run under its final form, which stopped at
global route with one track over, and R7c the run with the repair at global
route and the setup repair in the ECO stage, whose pins the placer had
moved. R7 keeps the released pins (commit c8e84f3), and S5 is the second
stepping's ECO on it. D10a is the derivative under the first constraints
(clock skew 1.014 ns), D10b with the SRAM clock pin move bounded (0.723
ns), D10c with the spread and insertion steps of the closing stage, matched
to R7c, and D10 the same matched to R7 (commit a5b4bb1). LE7 and E3 are the
metal-only stepping's edit and held routing on D10. Sign-off's figures of
R7, S5, D10 and E3 are in the README.
