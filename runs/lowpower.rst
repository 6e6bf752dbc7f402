Low-power derivative
====================

``pot_trigger_lp`` is the base revision with clock gates on every register
group that the RTL already loads on a common condition, in the units where
the base revision's power run shows that it pays. Its RTL is its own copy of
the changed units in ``lp/rtl``, its layout runs the base stages in
``build/pot_trigger_lp`` with its own floorplan pins, placement density,
clock tree and a closing stage, and sign-off holds it to the base
revision's limits, pins, pin order and outline, and to at most 100 mW.

Runs D1 to D6 below are the derivative's layouts. D6 is release 1.2's
(commit fc1174b for its layout, RTL of commit ceef952). The tree built to
the plan and the spare cells of the next release follow in
``runs/clock_tree.rst`` (D7 to D9) and ``runs/spares.rst``.

Base power
----------

Sign-off's power check on the base revision's layout
(``signoff run signoff/pot_trigger.toml --only power``, on a DEF that is
byte for byte the release build's) gave 123.73 mW at the typical corner.
``make power-breakdown`` splits the run's own ``power/instances.tsv`` by
group, unit and clock branch, and checks that every group adds up to the
report's figure within 0.1 mW:

=====================  =======  =========
group                  cells    mW
=====================  =======  =========
clock network            3,867      28.07
flops                   15,866      73.75
combinational logic    494,628       7.12
SRAMs                       17      14.79
total                  514,378     123.73
=====================  =======  =========

A flop on the ungated ``clk`` tree takes 6.12 uW on average, one behind a
gate 0.84 uW. 11,412 flops are on the free clock and take 69.8 mW, and the
tree's leaf buffers above them another 18.2 mW. By unit, the plane slices
take 41.1 mW (14.5 of it in their SRAMs), the shower unit 15.9, the fitter
11.1, the seed unit 10.0, the lanes 4.4, the arbiter 3.2, the configuration
registers 3.1, and the broadcast, event control and output stage about 1.5
each.

The workload run gives each SRAM port's enable against its reads and
writes. Every enable of every SRAM falls in a cycle that reads or writes
(0.00% enabled while idle), so the SRAM wrappers leave nothing to gate. The
two-port SRAMs of the hit buffers and cluster stores are enabled in 23.6 to
24.1% of the cycles on each port, except the read port of the cluster
stores of planes 1 to 4 (74.3%, 2.5 mW each). The coefficient SRAMs are
enabled in 12.4% of the cycles and the history SRAMs in 1.5%.

Expected savings, from the flops that load on an existing condition, their
share of the leaf buffers and each register's load share in the workload
(an estimate from the flops' toggles), ranked:

=========================================  =====  ==========
change                                     flops  saving mW
=========================================  =====  ==========
gate the plane slices                      3,486       22.0
gate the shower unit                       2,391       16.2
gate the seed unit                         1,706       11.6
gate the fitter                              924        6.3
gate the configuration registers             488        3.3
gate event control, broadcast and output     473        3.1
recovery on the routed database               --   under 1
=========================================  =====  ==========

The gates themselves and their branches took 0.26 uW per gated flop in the
base run, about 2.6 mW for the new ones.

Gates
-----

Each gate is the RTL's ``clock_gate`` wrapper with ``scan_en`` as its test
enable, and its enable is the group's existing load condition. Groups that
load on a condition formed in the same cycle from ``trig_ready``, a grant,
an SRAM's read data or a port's ``valid`` stay on the free clock, as do
groups with a nonzero reset value, groups under eight flops, the fitter's
coefficient capture registers, products and ``sum_part``, and groups that
load in every cycle.

=========================  =====  ======  =====================================================
unit                       gates  flops   left on the free clock
=========================  =====  ======  =====================================================
plane slices (6)              60   2,652  ``port_word`` (loads on the hit port's ``valid``)
shower unit                   18   2,243  SRAM wrappers' registers
seed unit                     75   1,679  control and counters under eight flops
fitter                         8     512  capture registers, products, ``sum_part``, stages
configuration registers       11     351  settings with a nonzero reset, ``tot_min``
event control                  2     239
broadcast                      1      94
output stage                   0       0  ``trig_data`` and ``skid_data`` load on ``trig_ready``
=========================  =====  ======  =====================================================

With the base revision's 84 gates on the hit buffers, lanes and arbiter, the derivative has 259, ahead of 12,129
of the 15,771 flops on ``clk``. Every gate is open in at most 31% of the
workload's cycles (``make gate-activity``).

Layouts
-------

======  ==============================================  ==========  ===========  ===========================
run     change                                          setup (ns)  clk slow     result
                                                                    mean / max
======  ==============================================  ==========  ===========  ===========================
D1      first units gated, pins from the pin placer      -0.150     2.259/2.419  FAIL: pins, rtl, slack   
D2      all units, base pins, skew limit 0.3             -0.083     2.430/2.587  clock match FAIL (+0.128)
D3      local trees of our own under the gates           --         --           global route overflow
D4      seed banks as registers, density 0.70            --         --           global route -1.4 to -3.7
D5      density 0.65, skew limit 0.15                    +0.206     2.580/2.797  clock match FAIL (+0.278)
D6      skew limit 0.12                                  +0.089     2.381/2.575  **SIGNOFF PASS**, 69.46 mW
======  ==============================================  ==========  ===========  ===========================

Setup is sign-off's, at the slow corner, and the ``clk`` insertion is the
project's clock check on extracted wires (base revision 2.302/2.486 ns).

**D1.** The first sign-off run of the derivative gave 77.05 mW, but failed
``frozen`` (407 pins moved by the pin placer), ``rtl`` (the seed unit's
banks, written from one gated clock per entry, read as a memory) and
``slack``: the fitter's coefficient read into ``sum_part[97]`` missed by
0.150 ns. The recovery had timed with derates that the layout tool left
without effect (0.24 ns before and after), so a margin of 0.03 ns let it
downsize that path. Its ``axi_clk`` insertion came out 0.146 ns early at the
slow corner. The floorplan now puts every signal pin back from a table of
the base layout's pins (``lp/base_pins.txt``, generated by
``lp/base_pins.py``), recovery keeps 0.4 ns of margin without derates, and
the closing stage trims the AXI tree's root when it is more than 0.07 ns
short of the base figure.

**D2.** With every unit gated and the base pins, the tree builder placed each
gate's clock pin at the leaf level of the tree and padded the free branches
up to the gated ones. ``clk`` came out 0.128 ns late in mean and 0.101 ns in
maximum at the slow corner (typical and fast within 0.1 ns). The gates'
clock pins sat 11 to 15 levels deep at 1.34 to 1.86 ns, with 3 to 8 levels
below each.

**D3.** A trial with local trees of our own under each gate (leaf buffers of
six flops split by place, a middle level above eight leaves) put the gated
flops at the free flops' levels (15 to 16), but its 2,120 leaf buffers
raised the first global route's overflow from 13,712 to 17,221 tracks and
the route stage stopped at -2.5 ns in the shower unit. It was not kept.

**D4 and D5.** The seed unit's banks became one register per entry. That
netlist placed with -0.04 ns at the base density of 0.70, and its shower
unit then missed by 1.4 to 3.7 ns at global route with either tree. At 0.76
routing missed by 0.30 ns, and at 0.65 the placement had +0.31 ns and
routed clean (D5). D5's tree, at a skew limit of 0.15 ns, was 0.278 ns late.

**D6.** On D5's placement, limits of 0.10, 0.12, 0.15, 0.20 and 0.30 ns gave
mean arrivals of 2.84, 2.36, 2.54, 2.45 and 2.55 ns on placement estimates
(the base revision's tree: 2.31 ns), and gate cloning by the builder changed
nothing. At 0.12 ns the routed tree is within 0.1 ns at every corner:

=========  ======  =====  ============  =============  =====  =======
clock      corner  mean   against       max            skew   result
=========  ======  =====  ============  =============  =====  =======
clk        slow    2.381  2.302 +0.079  2.575 +0.089   0.413  ok
clk        typ     1.517  1.467 +0.050  1.638 +0.023   0.258  ok
clk        fast    1.027  0.993 +0.034  1.094 -0.037   0.156  ok
axi_clk    slow    2.633  2.561 +0.072  2.638 +0.071   0.009  ok
axi_clk    typ     1.662  1.621 +0.041  1.663 +0.038   0.004  ok
axi_clk    fast    1.123  1.099 +0.024  1.124 +0.023   0.004  ok
=========  ======  =====  ============  =============  =====  =======

The margins are thin (0.079 and 0.089 ns at the slow corner), and the
builder's response to its skew limit is not monotonic, so a change of the
netlist or placement can move them past 0.1 ns.

Trial tree
----------

The trial tree was built on the partly gated netlist (plane slices, shower
unit, seed unit, event control and broadcast gated; fitter and
configuration registers not yet), on placement estimates, and compared
with the base revision's tree at the same stage (``make clock-tree``):

==========  ===========================  ===========================
branch      base revision                trial
==========  ===========================  ===========================
free        11,412 sinks, levels 14-16,  4,841 sinks, levels 15-16,
            2.272 (2.129-2.346) ns       2.235 (2.171-2.295) ns
gated       4,359 sinks, levels 14-18,   10,930 sinks, levels 14-17,
            2.319 (2.214-2.366) ns       2.242 (2.174-2.314) ns
SRAM pins   29, 1.981-2.091 ns           29, 1.992-2.081 ns
==========  ===========================  ===========================

Every SRAM clock pin came before its first capture register in both, by
0.07 to 0.27 ns in the base tree and 0.09 to 0.22 ns in the trial (for
example the fitter's bank 1: 1.995 against 2.260 ns, and 2.081 against
2.221 ns). In D6, with a tighter skew limit, the SRAM clock pins are at
2.162 to 2.376 ns against a ``clk`` mean of 2.381 ns, and on 14 of the 17
SRAMs the clock pin now comes after the first of its capture registers (for
example plane 1's cluster store: 2.356 against 2.243 ns), so the SRAM read
paths lost that early clock (``runs/excerpts/clock_tree_lp_d6.txt``).
Sign-off's setup slack on D6 is given below.

The trial passed where the full netlist did not: gating the fitter's queue
and the configuration registers, and the base pins, added the late gated
branches that D2 shows. The architecture's fix, a gate in place of a buffer
of the kept base tree, was not built: the tree builder places gates as
leaf sinks and balances through them, and a tree of our own (D3) did not
route. In D6 a free flop sits 15 levels deep, and gated flops 14 to 18
(1,328 of them at 17 or 18).

Release candidate
-----------------

``signoff run signoff/pot_trigger_lp.toml -j 8 --record`` on D6 gave
**SIGNOFF PASS** with 30 checks in 2,753 s, beside other runs
(``runs/excerpts/signoff_lp_d6.txt``). Power is 69.46 mW at the typical
corner against the goal of 100 mW, and 123.73 mW for the base revision:

=====================  =======  =======  ==========
group                  base mW  D6 mW    difference
=====================  =======  =======  ==========
clock network            28.07    17.07      -11.00
flops                    73.75    30.70      -43.05
combinational logic       7.12     6.90       -0.22
SRAMs                    14.79    14.79        0.00
total                   123.73    69.46      -54.27
=====================  =======  =======  ==========

=============  =======  =======
unit           base mW  D6 mW
=============  =======  =======
plane slices     41.10    26.68
clock tree       28.07    17.07
fitter           11.07     8.52
lanes             4.40     4.34
arbiter           3.22     3.24
shower unit      15.87     2.06
seed unit        10.00     1.80
broadcast         1.57     1.01
configuration     3.11     0.93
output stage      0.81     0.82
event control     1.54     0.05
=============  =======  =======

A flop behind a gate now takes 0.59 uW on average and one on the free
clock 6.37 uW. The 3,642 flops left on the free clock take 23.2 mW, a third
of the total, most of them in the fitter (capture registers, products,
``sum_part`` and its pipeline stages, which load in every cycle) and in the
lanes and arbiter. The 259 gates take 0.67 mW and their branches 1.79 mW.
The plane slices' SRAMs (14.5 mW) are unchanged, since every enable already
falls on a read or a write. The closing stage changed 146 cells on D6 (setup repair and recovery
together, at a margin of 0.4 ns), too few to show in these figures.

Worst paths by class (``make path-classes`` on the run; setup at the slow
corner, hold at the fast one):

=====================  ===========  ===========  =================================================================
class                  base (R6c)   D6           D6 path
=====================  ===========  ===========  =================================================================
any setup              +0.058       +0.089       plane 2 store ``read_pointer`` to ``u_event.event_data[3]``
fitter read to sum     +0.058       +0.211       ``u_fitter.g_bank[1].u_sram.read_data[62]`` to ``sum_part[117]``
SRAM read              --           +0.234       plane 3 hit buffer ``B_DOUT[15]`` to its ``read_data[15]``
gate enables           --           +0.318       lane 0 ``predict_y[10]`` to its plane 1 gate's ``GATE``
arbiter loop           +3.006       +3.017       ``elig[4]`` to ``elig[1]``
input ports            +0.504       +0.722       ``rst_n`` to the core reset synchronizer
output ports           +2.350       +2.160       ``trig_data[7]``
reset recovery         --           +1.633       plane 0 reset stage to the ingress ``reserved[2]``
any hold               +0.020       +0.034       ``scan_in[10]`` to a seed bank entry's scan input
hold into SRAMs        --           +0.124       fitter bank 2 ``enable_q`` to ``A_MEN``
hold, gate enables     --           +0.286       lane 3 ``predict_near`` to its near gate's ``GATE``
=====================  ===========  ===========  =================================================================

Sign-off's ``slack`` check times every gate's setup and hold in both
modes and all corners, and passes (39 of 39 items). The own checks on D6
pass: ``make lp-checks`` (floorplan and scan targets, slack, the arbiter's
nets, control outputs through reset, 16 chains shifting 2,104 bits each
with every one of the 15,866 flops on a chain, grant traces of the RTL and
the netlist equal to the model's) and ``make lp-clock``. The cell area is
1.847 mm2 against 1.813 mm2 on D1, with 74,777 cells in synthesis, buffers
and ties aside, and 259 clock gates. Sign-off's ``coverage`` gives 99.40%
of lines and 98.17% of branches, and ``gatesim`` passes on the netlist. The
IR drop is 0.073% on ``VDD``.

Mutants and equivalence
-----------------------

Sign-off's ``mutants`` on the first gated units passed with 26 of 30
(86.7%, bar 85) and 18 of 20 in control (bar 70), survivors 2, 5, 10, 18,
93 and 100; on D6 it passed with 27 of 30 (90%) and 19 of 20 in control (95%), two more proved equivalent (5 and 29) and one set aside (99). On the first units the check could not try survivors for equivalence,
because its prover did not model the clock gate cell. The bench is locked,
so each survivor on D6 gets an argument here instead of a test:

=========  ====================================================  ================================================================
mutant     change                                                argument
=========  ====================================================  ================================================================
2          ``u_fitter.g_bank[1].u_sram.enable_q`` held at 1      the base revision's known survivor: an idle coefficient SRAM
                                                                 reads its last address again, which costs only power
10         constant bit 7 inverted in the fitter's ``entry``     a plane outside the track's pattern gets position 128 instead
           multiplexer, ``line_fitter.sv`` line 183              of 0, and the sums weight each plane by the pattern, so that
                                                                 position never reaches a result (an argument, not proved)
18         clock inverted at the fitter's queue slot 5 gate      slot 5 is written half a cycle early, and a slot is never read in
                                                                 the cycle in which it is written (an argument, not proved)
93         ``slot == SLOT_W'(s)`` held at 1 in the seed unit's   slots fill in order from 0 (``slot`` is ``fill``), and a buffer is
           ``slot_load``                                         handed over and cleared before slot 0 is written again. On the
                                                                 last slot the extra loads all come before its own load, which
                                                                 overwrites them. A buffer handed over short leaves the last
                                                                 slot's valid bit clear, so its lane stays inactive
                                                                 (``active <= seed_valid``). The mutated netlist of the run
                                                                 below puts the drawn term on ``g_slot[5].u_slot_gate``, the
                                                                 last of six slots (an argument, not proved)
=========  ====================================================  ================================================================

``make equivalence-lp`` proved D6's routed netlist equal to the derivative's
RTL (both jobs, exit 0). The first ``make equivalence-lp-rtl``, one job from
the base RTL to the derivative's whole netlist, ended INCONCLUSIVE (exit 2)
within its 1,200 s budget, with 7,370 registers without a partner by name,
because the derivative holds the seed unit's banks, the hit queue entries
and the fitter's queue slots in per-entry registers of their own.

Seed unit slot registers and the base RTL
-----------------------------------------

The six pass-seed slots of the seed unit were written by six gated always
blocks into slices of the one output ``pass_seed``, which the lint reported
as MULTIDRIVEN. Commit f6daa0f gives each slot its own register
``g_slot[s].slot_seed``, written only on its own gated clock, with the same
load condition and gate, and assigns ``pass_seed`` from the six. The lint
of sign-off's design check, run with ``--lint-only``, is then clean on the
derivative's units. Synthesis gives the same cells, flops and area in every
unit, and only the names of the 276 slot flops change
(``u_seed.pass_seed[k]`` becomes ``u_seed.g_slot[s].slot_seed[b]`` with
k = 46 s + b). The previous and the new netlist were proved equal register
by register in 1.4 s, with all 16,125 registers paired, and the previous
RTL equal to the new netlist in 19 s. D6 was built from the RTL of commit
ceef952, so a layout from the new RTL is not D6. D9
(``runs/clock_tree.rst``) is the layout of the new RTL with the new tree
and the spare islands.

Sign-off on the new RTL
(``signoff run signoff/pot_trigger_lp.toml --only lock,design,bench,coverage,mutants -j 3``)
gives the same figures as D6:

=====================  ===========================  ===========================
check                  D6                           new RTL
=====================  ===========================  ===========================
bench                  15 of 15                     15 of 15
coverage, lines        99.40%                       99.40% (1,320 of 1,328)
coverage, branches     98.17%                       98.17% (483 of 492)
mutants                27 of 30, control 19 of 20   27 of 30, control 19 of 20
proved equivalent      5, 29                        5, 29
set aside              99                           99
survivors              2, 10, 18, 93                2, 10, 18, 93
=====================  ===========================  ===========================

The second ``make equivalence-lp-rtl`` proves the derivative's RTL equal to
the base RTL. A copy of each derivative netlist names every per-entry
register as the base register bit that holds the same entry, so that the
two designs pair by name (4,208 registers in the whole netlist). Even so a
job on the whole netlist found no relation between the registers within
its budget (474 registers still without a partner, 175 of them clock
gates), so the check runs unit by unit: each changed unit against the base
unit and against its own RTL, and the top with those units as black boxes.
All 28 jobs pass in 103 s. Without the base names the fitter's job ended
INCONCLUSIVE after 779 s, and a copy of the seed unit whose slot gates load
the wrong slot fails against the base. The jobs hold ``scan_en`` and
``test_mode`` at 0, glitches and crossings are not checked there, and the
base units get the derivative's ``scan_en`` input unused. The tools' README
gives the jobs and the attempts on the whole netlist.

D6's netlist is tied to the base RTL through the RTL of ceef952 (``make
equivalence-lp``), the equal netlists of ceef952 and f6daa0f, and this
check.

Open
----

These were open on D6. The first three are taken up by D9
(``runs/clock_tree.rst``).

- The architecture's tree, a gate in place of a buffer of the kept base
  tree, was not built (review case L2). The tree builder places each gate
  as a leaf sink, so a gated flop is up to three levels deeper than a free
  one (18 against 15), and the clock match rests on the builder's skew limit with 0.079 and
  0.089 ns of its 0.1 ns used at the slow corner.
- The SRAM clock pins no longer come early: 2.162 to 2.376 ns against a
  ``clk`` mean of 2.381 ns, where the base tree gave them 0.07 to 0.27 ns
  ahead of their capture registers. The SRAM read class keeps +0.234 ns.
- The seed unit's pass seeds gave the lint's MULTIDRIVEN warning (six gated
  processes writing one variable). Each slot now has its own register
  (RTL of commit f6daa0f), proved equal to the previous netlist register by
  register, and the derivative's bench, coverage (99.40%, 98.17%) and
  mutants (27 of 30, 19 of 20, the same survivors) came out as before.
- Survivors 10, 18 and 93 rest on arguments, not proofs. The mutated
  netlist shows that survivor 93 drew slot 5, the last slot, which is the
  case the argument covers.
- ``count_flag``, the flag counter's gate enable, is formed across three
  units (shower unit queue, output stage skid register, configuration
  registers); sign-off times it and it passes, but it is the longest enable
  route.
- Groups on the free clock that could be gated under the rules but are not:
  the two-port SRAM wrappers' write and read address and data registers (576
  flops, about 2.6 mW by estimate), because the wrapper has no test enable
  port; none is needed for the power goal.
- The deck's extra DRC rules on D6's GDS: see the README's status.
