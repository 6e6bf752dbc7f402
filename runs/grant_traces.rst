Grant traces against the model
==============================

The arbiter's grant order is compared with the reference model's on two
runs of the bench: ``ties``, which is built to make ties common, and
``workload``. Each run writes two grant traces in the format that the
interface document gives under "Where requests meet", one from the arbiter's
kept nets (``grant_vec``,
``top_vec``, ``held``, the pass's last flag and the fitter's credit register)
and one from the model, and ``make grant-traces`` runs both on the RTL and on
a netlist of one revision and requires equal traces. The probe sits in
``checks/grant_trace.sv`` beside the bench, not in it, because the bench as
sign-off runs it may neither reach inside the design nor write files.

All runs below were made on 2026-12-21 in four states with the kit's cell
and SRAM models and no timing, at four threads.

========  ===========================================  ========  ======  ====  ======
revision  source                                       run       grants  ties  result
========  ===========================================  ========  ======  ====  ======
base      RTL                                          ties      595     344   same
base      RTL                                          workload  1648    1130  same
base      ``build/pot_trigger/eco.v`` (R6c, 11:25)     ties      595     344   same
base      ``build/pot_trigger/eco.v`` (R6c, 11:25)     workload  1648    1130  same
eco       RTL with ``eco/round_robin.patch``           ties      595     338   same
eco       RTL with ``eco/round_robin.patch``           workload  1646    1128  same
eco       ``build/pot_trigger_eco/eco.v`` (S2, 15:53)  ties      595     338   same
eco       ``build/pot_trigger_eco/eco.v`` (S2, 15:53)  workload  1646    1128  same
========  ===========================================  ========  ======  ====  ======

The bench of commit 3463fd1 gives each process a random stream of its own
(:doc:`bench`), so its events changed. ``make signoff`` in a clean clone of
that commit gave, again with equal traces in every row: base 592 grants and
348 ties on ``ties`` and 1,648 and 1,122 on ``workload``; second stepping
(S4) 592 and 343, and 1,648 and 1,119.

"ties" counts the grants made among two or more lanes of the best quality.
The second stepping's netlist is the one that its ECO wrote (run S2). Each
netlist run
took 3 to 6 s with compilation, so the workload is not shortened.

The tie-heavy run
-----------------

The events hold up to 14 straight tracks, one seed each or two that share
the plane 0 cluster, at quality 39, 38 or 31, and go in batches of eight back
to back. The run fails unless the model reaches every case below. Both tie
rules are evaluated at every tie, so the counts show where they would part.

==============================================  ======================  ======================
case                                            base                    stepping
==============================================  ======================  ======================
ties                                            344                     338
ties where the two rules pick different lanes   43                      59
ties after a grant in lane 0, 1, 2, 3, 4, 5     71, 53, 51, 32, 34, 40  65, 42, 52, 40, 34, 42
ties where the round-robin search wraps         74                      80
first grant of an event, pointer would matter   37                      40
first grant of a later pass, pointer carried    24                      27
the same in a third pass                        8                       8
tie just after a drop of equal quality          22                      23
events of three or more passes                  24                      24
==============================================  ======================  ======================

The run requires at least 2 ties after a grant in each lane, 20 where the
rules differ, 5 wrapped, 3 at an event's first grant, 3 at a later pass's
first grant, 1 in a third pass, 5 after a drop and 5 events of three passes.

The sign-off bench (``--only design,bench``) passed all eleven runs on both
revisions, the second one from a copy of the design description that lists
the patched RTL and bench. The figures below are those of commit 3463fd1;
the second stepping's ``event_cycles`` read 175 before the bench's race
was mended. ``ties`` took 0.08 s and 0.14 s. The workload's
figures are within their goals:

==================  ====  ========  ====
figure              base  stepping  goal
==================  ====  ========  ====
``event_cycles``    177   177       190
``event_spacing``   111   111       114
``pass_cycles``     37    37        38
==================  ====  ========  ====

Failing cases
-------------

``make grant-traces-mismatch`` compares the base revision's arbiter with the
second stepping's model on ``ties`` and passes only if the traces differ and
the first difference is the lane granted at a tie::

   run                                 grants         ties  result
   base-arbiter/eco-model/ties      595 / 595    344 / 338  124 lines differ
     line 16: arbiter event 2 pass 1 cycle 0 lane 0 tied 4
              model   event 2 pass 1 cycle 0 lane 4 tied 4
   PASS  every run differs, first in the lane granted at a tie

Fed the base revision's traces alone, the same comparison fails with
``1 of 1 runs do not differ first at a tie``. A copy of the R6c netlist in
which lane 1's grant ignores the lower lanes makes the bench fail, and the
traces part at the first tie of lanes 0 and 1::

   base/netlist/ties       206 / 219    116 / 127  219 lines differ, ERROR  ... has no BENCH PASS line
     line 1: arbiter event 0 pass 0 cycle 0 lane 000011 tied 4
             model   event 0 pass 0 cycle 0 lane 0 tied 4
   FAIL  1 of 1 runs can't be judged

An empty, missing or cut trace, or a log without the bench's PASS line or the
probe's closing count, also ends as "can't be judged". The run's own case
counts failed on a copy of the bench whose events hold one to five tracks::

   ties: 106 ties, 5 where the rules differ, 18 wrapped, 28 at an event's first grant, 0 at a later pass's first grant, ...
   ERROR at cycle 3154: tie cases not reached

Not checked
-----------

No run stalled the fitter's credit inside a pass, so the credit count in the
trace's cycle was never different from the cycle count. The netlist probes
name six lanes and stop the run at elaboration for any other ``LANES``.
