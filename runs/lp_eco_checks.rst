Checks of the derivative's metal-only stepping
==============================================

The metal-only stepping ``pot_trigger_lp_eco`` carries the round-robin tie
rule into the derivative on D9's routed database, with D9's base layers as
taped out. Its sign-off configuration, ``signoff/pot_trigger_lp_eco.toml``,
includes the derivative's limits and reads the patched copy of the
derivative's RTL and bench, the reference netlist and the final DEF and GDS
of ``build/pot_trigger_lp_eco``. Its ``[frozen]`` table starts from D9's
``final.def`` and keeps the base layers, pins, pin order, outline and clock
tree, with TopVia1, TopMetal1, Metal4, Via3, Via4 and Metal5 held whole. The
lane pointer's six flops are the one list under ``except``, and the own
checks below read their names from there.

The mapping onto the spares and the held routing were not ready when these
checks were written, so every target was tried on D9's own files as a
stand-in: a folder of links to D9's ``final.odb``, ``final.def``,
``final.v`` and ``final.gds``, named by ``LP_ECO_LAYOUT``. On D9 a check
that needs the change must fail, and did. All runs were made on 2026-12-23
at four threads, beside a whole sign-off run and a DRC run.

Bench on the patched derivative
-------------------------------

``signoff run signoff/pot_trigger_lp_eco.toml --only lock,design,bench -j 3
--out build/signoff/ci_lp_eco`` (``make lp-eco-bench``) ran the locked bench
with its round-robin model on the patched copy: ``design`` 14 of 14 items,
``bench`` 15 of 15 items, in 653 s, nearly all of it the bench's build. The
lock was not compared, because the worktree has no locked copy beside it
(``N/A``).

=======================  =======  ==================================
figure                   value    goal of the derivative's limits
=======================  =======  ==================================
``bench_pass_cycles``    37       at most 38
``bench_event_cycles``   177      at most 190
``bench_event_spacing``  111      at most 114
``bench_shower_cycles``  11       at most 12
=======================  =======  ==================================

These are the second stepping's figures at S4 (177 and 111 cycles), as they
should be, since the derivative keeps the function.

Grant traces
------------

``make grant-traces REVISION=lp_eco`` runs the tie-heavy and workload runs
on the patched copy and on the final netlist. The RTL gave the model's
traces in both runs (592 grants with 343 ties, and 1,648 with 1,119), the
same counts as the second stepping's. D9's netlist, which keeps the
lowest-lane rule, differed from the round-robin model in 142 and 494 lines
and failed, as it must.

Layout checks on D9's files
---------------------------

=========================  ========================================  ==========================
target                     on D9's files                             time
=========================  ========================================  ==========================
``lp-eco-checks``          floorplan and spares, slack (+0.34 and    44 s
                           +0.05 ns, 128 spares unclocked and no
                           other register), kept nets, control
                           outputs through reset, 16 chains of
                           2,104 bits with 15,866 of 15,866 scan
                           flops on them pass; grant traces of
                           the netlist fail
``lp-eco-clock``           insertion and SRAM order pass, match to   20 s, and 10 s for the
                           the base revision passes (the 0.05 ns     taken flops' clock
                           aim missed on 2 of 12 figures, as on
                           D9); the taken flops and the leaves fail,
                           since D9 has no ``u_arbiter.after_last``
``lp-eco-views``           every view written, and each equal byte   28 s
                           for byte to D9's own (the GDS is a copy
                           of ``final.gds``)
``lp-eco-spare-faults``    PASS, all eight checks fail on both       76 s
                           copies for the renamed flop
``equivalence-lp-eco``     reference of the patched RTL written;     1 s
                           stops at the missing reference netlist
``lp-eco-power``           not run, see below                        --
=========================  ========================================  ==========================

The slack check of the new layout reads a log of its own
(``checks/layout_slack.tcl``), since the routing of the touched nets is a
session outside the flow's stages. On D9 its figures equal those of D9's
final stage.

Two scripts are new and were seen to fail once on a bad input.
``checks/clock_leaves.py`` compares the clock nets of D9's netlist and the
new one: the tree's nets and drivers must stay, no sink may leave a net,
and the nets that gained a sink may carry only the taken flops, within the
fanout limit of 8. On a copy of D9's netlist with six spare flops renamed to
``u_arbiter.after_last[0]`` to ``[5]`` and spread over four arbiter leaves
it passed (leaves of 4 and 3 loads going to 6, 6, 4 and 5). With four of
them on ``clknet_leaf_561_clk_trunk_025995`` it failed at 9 loads.
``checks/taken_clock.tcl`` holds each taken flop's clock at the slow corner
within 0.05 ns of the range of the loop registers ``u_arbiter.elig`` (2.343
to 2.351 ns on D9). ``u_arbiter.held`` passed at 2.329 ns, and
``u_shower.clusters_carry`` failed at 2.251 ns, 0.092 ns early.

``make lp-spare-faults`` now takes the layout it copies from
``SPARE_FAULT_LAYOUT``, D9 by default, and reads the flop's new name from
the copy's log, since the first spare on the new layout will be another
one once the pointer has taken some. Each expected failure is still matched
for that flop, and a copy without a rename line fails. On the new layout
the design flop that the second copy renames is likely to be a pointer
flop (``u_arbiter.after_last[0]`` sorts first), which exercises the
renamed flops.

Frozen layers
-------------

``signoff validate`` accepts the configuration but does not read layer
names. A run of ``--only frozen`` from a copy of the configuration that
compares D9 with a copy of its own DEF (a comment line added, since a start
equal to the final layout is refused) took 154 s and listed the layers by
the kit's names, ``layer/TopVia1``, ``layer/TopMetal1``, ``layer/Metal4``,
``layer/Via3``, ``layer/Via4`` and ``layer/Metal5``, each with 0 changes.
It failed only on ``listed``, because the six exception names match no
change of D9. A name that is not one of the kit's layers is an error of
that item, which lists the layers the check knows (Cont, Metal1 to Metal5,
Via1 to Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2). They must be set to the names that the frozen check prints
for the taken flops once the edit has renamed them.

Not run yet
-----------

- Every check on the real layout, and ``equivalence-lp-eco`` past its
  reference: the reference netlist (``synth.v``) and the final database,
  DEF, netlist and GDS have not landed. The equivalence job's guide is
  set to ``like/stages`` and ``base/stages`` below the new build folder,
  as for the second stepping, and must follow the folders that the
  reference's synthesis writes.
- ``lp-eco-power``: the breakdown needs a whole sign-off run of the new
  layout (``build/signoff/pot_trigger_lp_eco`` by default), which is left
  to the full run. Against an older partial run of the derivative it
  stopped on the mismatch of instances, as it should. The 100 mW goal is
  sign-off's own figure, which the breakdown only splits.
- CI was not run whole. Its derivative's stream now builds the metal-only
  bench beside the derivative's bench and flow, then the metal-only stage,
  its own checks and its equivalence. The checks measured above add about
  80 s, and the clock comparisons after both streams about 15 s. The
  bench took 653 s on a loaded machine, against 543 s for the derivative's
  bench and flow in the last timed CI, so that step may grow by up to
  some 100 s. The time of the metal-only stage and of its equivalence is
  not known yet. The derivative's stream had about 780 s in hand against
  the base stream's 1,461 s.
- An edit of ``tools/tools.mk`` changes the sums of every synthesis stamp,
  D9's among them, so the next make of any layout target resynthesizes
  D9 once before the later stamps stop the rebuild. No layout of D9 was
  rebuilt here, and ``lp-spare-faults`` on D9 itself was therefore not
  run again after the change.
