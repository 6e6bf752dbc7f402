Second stepping on the routed database
======================================

The second stepping changes the arbiter's tie rule from lowest lane first to
round-robin. It goes in as an ECO on R6c, the routed and hold-repaired
database of the base revision, which ``make`` still rebuilds from the frozen
RTL and scripts. The RTL and bench change is ``eco/round_robin.patch``, which
``make stepping-source`` applies to a copy in ``build/pot_trigger_eco/src``.

Flow
----

=====================  ===================================================
step                   what it does
=====================  ===================================================
synthesis record       the base synthesis again, with the records of how
                       it built each operator; it must give the frozen
                       netlist byte for byte
synthesis              the patched copy, built like the base revision
cone                   ``eco/cone.py``: the cells of the new netlist that
                       drive ``grant_vec`` or a new register, back to the
                       nets that the database has (``top_vec``, register
                       outputs, nets that an unchanged register reads)
edit and route         ``eco/round_robin.tcl``: old cone out, new cells in
                       the arbiter's fence, pointer registers on clock
                       leaves and scan chains, touched nets rerouted;
                       writes ``edit``, ``place``, ``groute`` and ``route``
                       databases
repair                 ``eco/repair.tcl``: timing on extracted wires,
                       setup and hold repair only where a path misses,
                       fillers back; writes ``eco.odb``, DEF and netlist
GDS                    the same merge as the base revision
=====================  ===================================================

The old cone is found from the drivers of the ``grant_vec`` nets, with every
gate behind them that feeds nothing else, back to ``top_vec`` and the
registers. Every object of the new cone is found by name in the database,
and the script stops on a name that it can't find or that already exists.
Each pointer register takes the nearest clock leaf, reset net and scan
enable net of an unchanged arbiter register that has room under the fanout
limit of 8. The arbiter's clock leaves were built with six sinks for this.
Each register goes into a scan chain just ahead of the nearest arbiter scan
flop. Only the new cells are legalized, with every base cell locked.

Runs
----

S1 used a plain synthesis of the patched copy. The edit itself routed clean,
but two sign-off checks failed on it:

- ``parasitics`` found 31 nets with partial parasitics: the clock leaves,
  reset and scan enable nets that had gained a pin of a new register. The
  new cells' names had plain brackets (``u_arbiter.after_last[0]$_DFFE_PN0P_``),
  where the database writes the flattened hierarchy's brackets escaped, so
  the timer and the parasitics named the pin differently. ``eco/cone.py``
  now escapes them as the base layout does.
- ``equiv`` left 21 of the fitter's ``sum_part`` registers undecided. The
  plain synthesis had rebuilt the fitter's and lanes' arithmetic
  differently from the base netlist (the units' cell counts moved by up to
  400 cells), so the check had to prove two different multiplier structures
  equal.

S2 builds the patched copy like the base revision (``synthesize -like`` on
the base run's records; see ``tools/README.rst``). 590 of 595 operators were
built as in the base netlist, and the cone shrank from 57 to 53 cells.

=============================  ===========  ===========
figure                         S1           S2
=============================  ===========  ===========
cells added                    57           53
of them registers              6            6
cells removed                  11           11
cells moved, resized           0, 0         0, 0
touched nets, wires removed    95, 42       85, 36
router markers                 0            0
setup WNS, slow, extracted     +0.26 ns     +0.26 ns
hold WNS, flow margin          +0.03 ns     +0.03 ns
worst path through grant_vec   +0.48 ns     +1.09 ns
repair cells                   0            0
sign-off parasitics            31 nets      pass
sign-off equiv                 21 undec.    16 undec.
=============================  ===========  ===========

The worst path through ``grant_vec`` runs from ``elig[5]`` through the new
tie logic into ``grant_pattern[3]`` at the slow corner. The repair step
found no setup or hold miss and added nothing. An earlier version of it ran
hold repair unconditionally, and the tool then padded 21 endpoints of the
base layout that meet hold narrowly (the history SRAM's write enable among
them), which the edit never touched. It now repairs only what misses. The
edit, route and repair steps take about a minute at four threads, and the
synthesis steps about five.

Whole sign-off runs of S2
-------------------------

``make signoff`` from the clean clone of commit 518510d ran the second
stepping's whole sign-off after the base revision's. The machine ran out of
memory 26 minutes into it, while the deck's extra rules were also running
on the second stepping's GDS, and the kernel stopped the sign-off command.
The checks that had ended until then passed, with ``equiv`` open as below.

The run was started again alone. It was stopped after 42 minutes, when the
``electrical`` check had failed in every mode and corner::

   FAIL  electrical   13 of 19 items passed, 2496 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_arbiter._05142_/Y 11 (at most 8)

The cone's boundary net ``u_arbiter._01068_`` of the base layout drives five
loads there, and six gates of the new cone read it too. The flow's own
reports hold no fanout check, so the ECO's repair did not see it.
``eco/round_robin.tcl`` now moves the new cone's loads of such a net behind
a buffer of their own on that net. Everything else that had ended by then
passed: lock, design, size, structure, placement, grid, antenna, frozen,
crossings, lvs, bench, drc, power, parasitics, slack, corners and coverage.

S3 is S2 with that buffer (``u_arbiter.eco_rr_fanout_1``, six loads; the
base net keeps six), commit 2368279: 54 cells added, 11 removed, none moved
or resized, 0 router markers, setup +0.26 ns and hold +0.03 ns in the flow,
and +1.22 ns on the worst path through ``grant_vec``.

Equivalence
-----------

``make equivalence-stepping`` proves the ECO's netlist equal to the patched
RTL in two jobs, like the base revision's: the patched RTL against the
resynthesized netlist, guided by its stages, and that netlist against the
ECO's, register by register. Both ended ``EQUIVALENT (exit 0)`` on S2 and again on S3, in
about 90 s together.

Sign-off's ``rtl`` check passes on S2 (592 of 52,822 compare points, the
lanes' prediction arithmetic, rest on random cycles). Its ``equiv`` check
compares the same pair as the second job but leaves 16 registers of the
fitter's sums undecided (``u_fitter.sum_part[24]`` to ``[39]``) after its
SAT solver's conflict limit, so it fails. The item stands in
``signoff/pending`` with a reason that starts with ``tool:``, and the
equivalence check of the project stands in for it.

Sign-off of S3
--------------

``signoff run signoff/pot_trigger_eco.toml --record`` ran on S3 in the same
clean clone (10 cores, 41 minutes), then ``make check-stepping``. The
verdict is **SIGNOFF OPEN**: 29 checks passed in both modes at the slow,
typical and fast corners, and ``equiv`` is open on the pending row above.
Every own check passed. The report lines are in
``runs/excerpts/signoff_release_stepping.txt``.

==============================  ================  ================
figure                          base (R6c)        second (S3)
==============================  ================  ================
setup, worst                    +0.058 ns         +0.058 ns
hold, worst                     +0.020 ns         +0.020 ns
arbiter loop, ``elig``          +3.006 ns         +1.444 ns
SRAM read                       +0.414 ns         +0.415 ns
hold into SRAMs                 +0.115 ns         +0.115 ns
cells added + moved (goal 300)  --                54 + 0
cells removed, resized          --                11, 0
nets rerouted                   --                108
placed instances                114,144           114,187
static IR drop                  0.075%            0.075%
power, typical corner           123.7 mW          123.7 mW
line, branch coverage           99.32%, 98.17%    99.33%, 98.19%
mutants, control                28/30, 20/20      28/30, 20/20
``rtl`` random points           598 of 52,804     592 of 52,822
==============================  ================  ================

The round-robin search costs the arbiter loop 1.56 ns of its slack, and
the loop still closes in one cycle with no timing exception. The same two
mutants survive as in the base revision.

The deck's extra DRC rules were started once on S3's GDS (``make
drc-extra-stepping DRC_JOBS=1``, one part at a time so that the sign-off run
beside it kept its memory). They had not finished when these records were
written; the base revision's run of the same rules took 3 h 36 min on four
cores. A first start with four cores was stopped when the machine ran out of
memory with S2's sign-off run beside it.

S4: a reference that sign-off decides, and the revision in the ID
-----------------------------------------------------------------

Sign-off's ``equiv`` compares the ECO's netlist with the resynthesized
patched netlist. The ECO's netlist keeps the base layout's cells outside the
cone, so every unit that the patch leaves alone has to be proved equal to
another synthesis of the same RTL. The patched run's log says that 590 of
595 operators were built as the base run's records tell, and its register
names equal the base run's (15,866, plus the six new pointer registers; 90
of them took another flop size). Its gates, though, are drawn anew in every
unit, which the unit-level netlists show:

=========================  ==========  ============  ===========
unit                       base cells  patched run   in the S4
                                       cells         reference
=========================  ==========  ============  ===========
search lanes 0 to 5        3,011 to    2,980 to      base
                           3,113       3,011
plane slices 0 to 5        3,619 to    3,611 to      base
                           3,654       3,670
line fitter                13,327      13,451        base
event control              3,828       4,035         base
seed unit                  10,387      10,445        base
shower unit                16,036      16,021        base
cluster broadcast          695         702           base
trigger output             674         678           base
AXI slave                  355         350           base
top level                  289         312           base
track arbiter              5,444       5,461         patched
configuration registers    2,202       2,214         patched
=========================  ==========  ============  ===========

Registers per unit are equal in both runs, but for the arbiter's 1,352 and
1,358. The fitter's sum registers sit behind adders that the two runs map
to different gates, which is where the 16 undecided points came from.

``eco/reference.py`` now builds the reference from the unit-level netlists
of both synthesis runs: the track arbiter and the configuration registers,
which the patch changes (the package's ID constant is read only in the
configuration registers), come from the patched run, and every other unit
from the base run. The script flattens the base run's units alone first and
stops unless that gives every cell and connection of the frozen netlist;
with one input pin of the fitter moved to another net in a copy of that
netlist, it stopped as it should (``2 and 2 nets of their own``).

The cone script now also stops at nets that a unit outside the change
drives, and takes a net of the base layout where a gate of the same unit
there gives the same values under random simulation from the same
registers and ports (3 nets). The old cone's gates keep what the new cone
still reads.

The ID register's revision byte (0x01 to 0x02) first went in as a cone of
the read data registers' bits 0 and 1 from the patched run. That cone held
127 gates for two bits, because the new read multiplexer shares no
decoded address with the base layout, and its loads on the AXI slave's
address registers slowed the base layout's configuration writes:
sign-off's ``slack`` failed at -0.278 ns (56 endpoints, from
``u_axi.req_addr[11]`` into ``u_config.ack_rdata[0]``). In the base
netlist the ID select reaches bit 0 of the read multiplexer on one gate
input (``u_config._2723_/B1``, net ``u_config._0784_``) and bit 1 not at
all, so the ECO script now moves it with two cells: a tie-low cell on that
input, and an OR gate that adds the select to bit 1's read value ahead of
``u_config._2979_/B1``. A random simulation of both read data cones, with
the address bits biased towards zero, showed the patched base cone equal to
the reference in all 32 bits and the unpatched one different in bits 0 and
1, before the equivalence checks proved it.

=============================  ===========  ===========
figure                         S3           S4
=============================  ===========  ===========
cells added                    54           52
of them registers              6            6
cells removed                  11           10
cells moved, resized           0, 0         0, 0
touched nets, wires removed    95, 42       89, 41
router markers                 0            0
setup WNS, slow, flow          +0.26 ns     +0.26 ns
hold WNS, flow margin          +0.03 ns     +0.03 ns
repair cells                   0            0
sign-off ``equiv``             16 undec.    pass, 6 of 6 items
=============================  ===========  ===========

``make equivalence-stepping`` now proves the patched RTL equal to the
reference, guided by the stages of both synthesis runs, and the reference
equal to the ECO's netlist register by register; both ended ``EQUIVALENT
(exit 0)``. A job from the patched run's own netlist to the reference,
register by register, left ``u_fitter.sum_part[39]`` undecided after its
1,200 s budget (exit 2), so that step is not part of the chain.

The arbiter loop lost margin. The patched run draws the round-robin logic
anew whenever the text around it moves, and the package's new ID constant
was enough: the new search has seven gates of the cone in a row on the
worst path, several of them single-drive gates on 0.03 to 0.05 pF of fence
wiring. The flow reads +0.50 ns there and sign-off +0.193 ns, against
+1.444 ns on S3. The loop still closes in one cycle with no exception. A
repair of the new cells alone, with every base cell held, gained nothing
and was not kept.

Sign-off of S4 and of the base revision
---------------------------------------

``make signoff STEPPING_SIGNOFF_FLAGS=--record`` in a clean clone of commit
3463fd1 rebuilt both revisions from the committed files (the base layout's
DEF came out byte for byte as R6c's), ran the base revision's whole
sign-off with its record compared, the second stepping's with
``--record``, and every own check of both layouts, in 103 minutes on 15
cores beside the deck's extra rules. Both ended **SIGNOFF PASS** with 30
checks, in both modes at the slow, typical and fast corners, and every own
check passed. The report lines and the worst paths by class are in
``runs/excerpts/signoff_release_1_1_base.txt`` and
``runs/excerpts/signoff_release_1_1_stepping.txt``.

==============================  ================  ================
figure                          base (R6c)        second (S4)
==============================  ================  ================
setup, worst                    +0.058 ns         +0.058 ns
hold, worst                     +0.020 ns         +0.020 ns
arbiter loop, ``elig``          +3.006 ns         +0.193 ns
SRAM read                       +0.414 ns         +0.415 ns
hold into SRAMs                 +0.115 ns         +0.115 ns
cells added + moved (goal 300)  --                52 + 0
cells removed, resized          --                10, 0
nets rerouted                   --                106
placed instances                114,144           114,186
static IR drop                  0.075%            0.075%
power, typical corner           123.7 mW          123.8 mW
line, branch coverage           99.32%, 98.17%    99.33%, 98.19%
mutants, control                28/30, 20/20      28/30, 20/20
``equiv``                       pass              pass, 6 of 6 items
``rtl`` random points           598 of 52,804     603 of 52,822
reference event, spacing        177, 111 cycles   177, 111 cycles
grants on ties and workload     592 + 1,648       592 + 1,648
==============================  ================  ================

The base revision's figures all lie within 2% of its record (``record``,
21 of 21 items). The own checks of S4 gave the same clock insertion as S3
(``clk`` 2.486 ns at most, 0.527 ns skew at the slow corner), 15,872 scan
registers in 16 chains that shift 2,116 bits each, the twelve control
outputs known and held through reset with unknown and with random inputs,
``top_vec`` and ``grant_vec`` kept, and the grant traces of RTL and
netlist equal to the model's. The pending list is empty.

``signoff run signoff/pot_trigger_eco.toml --release`` in the same clone
then gave **SIGNOFF PASS** with 31 checks, ``record`` 22 of 22 items
(``runs/excerpts/signoff_release_1_1_stepping_release.txt``). The base
revision's ``--release`` run there gave **SIGNOFF PASS** with 30 checks,
``record`` 21 of 21 items
(``runs/excerpts/signoff_release_1_1_base_release.txt``).

The deck's extra rules ran once to completion on S4's GDS, with
``extra_rules = true`` in a copy of the configuration and ``--only drc``
in its own folder, three jobs beside the runs above: **PASS**, no marker,
in 2 h 19 min (``runs/excerpts/drc_extra_stepping_s4.txt``). The GDS was
streamed from the DEF that the clean clone rebuilt byte for byte
(``eco.def``, sha256 84c2102a...). The runs on S3's GDS at release 1.0 had
not finished.
