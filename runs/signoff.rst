First whole sign-off run
========================

The sign-off command ran once in full (``make signoff``, 8 cores) on the
routed layout of run R6a (commit a7eea2a), in both modes and at the slow,
typical and fast corners. It took about an hour, most of it in the
netlist simulations and the DRC deck with the extra rules.

=============  ========  ====================================================
check          result    notes
=============  ========  ====================================================
lock           pass
design         pass
bench          pass      ten runs
coverage       pass
mutants        pass
gatesim        fail      every run, at cycle 1 (see below)
size           pass      88,895 synthesized cells of the 220,000 allowed
equiv          pass      routed against synthesized netlist
rtl            pass      routed netlist against the RTL
structure      fail      two constant and ten unread AXI port bits, unlisted
crossings      pass      ``rst_n``, ``axi_rst_n`` into their synchronizers
placement      pass
macros         pass
grid           pass
routing        pass
antenna        pass
power          pass      activity of the ``workload`` run
ir             pass      0.06% on ``VDD``, fed over its 77 TopMetal1 pin shapes
lvs            pass      SRAMs compared at their pins
drc            --        not finished (see below)
corners        pass
parasitics     pass
slack          pass      setup and hold, both modes, every corner
clocks         pass
electrical     pass
sdc            pass
constrained    pass
exceptions     fail      read while the constraint file was being edited
=============  ========  ====================================================

Gate-level simulation. From a random start and from all ones, the
netlist's output register held a valid word in the first cycle, before the
reset had reached it, and the bench judged it. Sign-off starts netlists in
any state, so the bench now ignores the trigger port until the first reset
has been asserted for four edges. Not rerun yet.

Structure. The AXI response bit 0 is always 0 (the slave answers only OKAY
and SLVERR), and address bits 1:0 and the protection inputs are not read.
They are now listed by name with the reason.

Exceptions. The constraint file lost its flow-only multicycle path on
``scan_en`` while the run was going, and the check read line numbers of the
old file against the text of the new one. The early run of the current file
passes the same check (four exceptions, each with its reason and its
paths).

DRC. The deck runs in parts. After about 80 minutes the back-end rules,
the well rules and three of the six extra-rule parts had finished with no
marker; the tiled main deck and two extra-rule parts were still running
when the session's time ran out, so the run has no DRC verdict and no
final verdict. Goals, record and faults had not been reached either.

The static IR drop figure feeds each rail over all its TopMetal1 pins, which
shows little; the drop at the chip top's bumps adds to it.

Whole run on the routed layout after the hold ECO
=================================================

The second whole run (``signoff run ... --record``, 8 cores, 56 minutes)
judged run R6c, the hold ECO's database of commit af70055, with the
deck's extra DRC rules left out as at a release. Every check passed except
three that failed only because their pending rows were now stale::

   FAIL  gatesim      20 of 21 items passed, 2834 s
           fail pending/*: nothing fails under the pending row pot_trigger:gatesim: remove the row
   FAIL  drc          3 of 4 items passed, 3339 s
           fail pending/*: nothing fails under the pending row pot_trigger:drc: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           note: 19 figures were written to runs/signoff.csv, not compared
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_event_cycles: 177 (at most 58)

The bench now passes on both netlists from any start, and the DRC deck
found no marker in the main rules (tiled, 13 minutes), the back-end rules
or the well rules. The rows were removed and the figures committed as
``runs/signoff.csv``.

=============================  ===========
figure                         R6c
=============================  ===========
setup slack, worst             +0.058 ns
hold slack, worst              +0.020 ns
timed endpoints                70,200
exceptions                     4 (4,004 endpoints)
power, workload activity       123.7 mW
synthesized cells              93,415
cell area                      1.916 mm2
wire length                    6.69 m
=============================  ===========

Notes that the run printed, and what they leave out: the SRAMs are black
boxes in LVS and DRC; the extraction rules are nominal, so the slow and
fast corners scale capacitance by 1.12 and 0.88; power leaves out glitch
power; IR drop feeds each rail at all its TopMetal1 pin shapes; the rtl
check rests 598 of 52,804 compare points (the lanes' prediction
arithmetic) on 20,000 random cycles, while the equivalence check of the
project proves the whole netlist; the crossing check took the reset
bypass of the ``shift`` mode on its listed reason.

Whole run with the stale rows removed
=====================================

The third whole run (``signoff run signoff/pot_trigger.toml -j 8``, 65
minutes) on the same layout, commit c1f9cda, ended with::

   SIGNOFF OPEN pot_trigger (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every check passed, the record check found the figures within 2% of
``runs/signoff.csv``, and the only open item is the event goal. The
report's check lines and notes are kept in ``runs/excerpts/signoff_r6c.txt``.

===========================  ===========  ===========  ===========
worst slack (ns)             slow         typical      fast
===========================  ===========  ===========  ===========
setup, ``func``              +0.058       +1.718       +2.255
hold, ``func``               +0.165       +0.095       +0.020
setup, ``shift``             +13.245      +15.968      +17.458
hold, ``shift``              +0.165       +0.095       +0.020
===========================  ===========  ===========  ===========

The worst setup path runs from a coefficient SRAM's capture register into
the fitter's partial sums, and the worst hold path into the shower's
cluster history read data at the fast corner.

===========================  =========================================
figure                       value
===========================  =========================================
line coverage                99.32% (1,318 of 1,327)
branch coverage              98.17% (535 of 545)
mutants                      28 of 30 caught, control 20 of 20
static IR drop               0.075% on ``VDD``, 0.073% on ``VSS``
power, typical corner        123.7 mW (clock 28.1 mW, SRAMs 14.7 mW)
DRC                          590 rules of the main deck, no marker
===========================  =========================================

The two surviving mutants are the idle coefficient SRAM's registered
enable held at 1 and a changed default position of a plane that the track
pattern leaves out. Neither shows at the ports, as the README explains.

Sign-off of the base revision from a clean checkout
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
518510d, with the restated limits (event goal 190 cycles, event spacing
114 cycles, die area at most 5,440,000 um2). It rebuilt the base revision
from the RTL to the GDS, which gave run R6c again, ran the whole sign-off
(8 cores, 61 minutes on a machine shared with other runs) and then the
project's own checks. The verdict is **SIGNOFF PASS**: 29 checks passed,
and frozen, rebuilt, levels, faults and record had nothing to judge (the
record was written, not compared). The event goal passes at 177 cycles
and ``signoff/pending`` holds no row of the base revision. The report lines
are in ``runs/excerpts/signoff_release_base.txt``.

===========================  ===========  ===========  ===========
worst slack (ns)             slow         typical      fast
===========================  ===========  ===========  ===========
setup, ``func``              +0.058       +1.717       +2.255
hold, ``func``               +0.165       +0.095       +0.020
setup, ``shift``             +12.885      +15.680      +17.253
hold, ``shift``              +0.165       +0.095       +0.020
===========================  ===========  ===========  ===========

``make path-classes`` reads the run's own layout, parasitics and
constraints and gives the worst path of each class:

=====================  ========  ===============================================
class                  slack     path
=====================  ========  ===============================================
SRAM read (slow)       +0.414    cluster history ``A_DOUT[8]`` to its read
                                 data register
fitter sums (slow)     +0.058    coefficient SRAM read data register to
                                 ``u_fitter.sum_part[57]``, the worst setup path
arbiter loop (slow)    +3.006    ``u_arbiter.elig[5]`` to ``elig[3]``
input ports (slow)     +0.504    ``hit3_valid`` into plane 3's ingress
output ports (slow)    +2.350    ``trig_data[9]``
reset recovery (slow)  +1.121    plane 5's reset stage to its ingress registers
hold into SRAMs        +0.115    hit history write enable (fast)
hold, input ports      +0.062    ``s_axi_wvalid`` (fast)
reset removal          +0.181    lane 4's reset stage (fast)
any hold               +0.020    cluster history read data into a scan input
                                 of plane 5's ingress queue (fast)
=====================  ========  ===============================================

===========================  =========================================
figure                       value
===========================  =========================================
line coverage                99.32%
branch coverage              98.17%
mutants                      28 of 30 caught, control 20 of 20
static IR drop               0.075% on ``VDD`` (0.90 mV)
power, typical corner        123.7 mW (clock 28.1 mW, SRAMs 14.7 mW)
DRC                          main deck, no marker; extra rules left out
LVS                          pass, SRAMs compared at their pins
placed instances             114,144 without fill
===========================  =========================================

The own checks that followed passed: floorplan and scan targets, the
flow's slack (+0.26 ns setup, +0.03 ns hold with its SRAM margin), clock
insertion, kept nets, control outputs through reset with unknown and with
random inputs, the unreset ``trig_valid`` copy failing that check as it
must, the scan shift through all 16 chains, and the grant traces of RTL and
netlist against the model, with the base arbiter against the round-robin
model differing as it must.

The deck's extra rules on the base revision
-------------------------------------------

``make drc-extra`` ran the DRC check alone (``--only drc``, 4 cores, its
own ``--out``) on the base revision's GDS, from a copy of the configuration
with ``extra_rules = true``, in the background of the runs above. It passed
after 12,945 s (3 h 36 min): the back-end, front-end and well rules and all
six parts of the extra rules finished with no marker. Density was not
checked, because the block has no metal fill. The release configuration
keeps the extra rules out, as the command does at a release of a block over
10,000 cells::

   PASS  drc          3 of 3 items passed, 12945 s
           note: density was not checked

Release run of the base revision
--------------------------------

``signoff run signoff/pot_trigger.toml --release`` ran afterwards in the
same clone (12 cores, 40 minutes). It applies the release bars, with
nothing open allowed, and compares the main figures with
``runs/signoff.csv``::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pot_trigger: 30 passed; not applicable: frozen, rebuilt, levels, faults
