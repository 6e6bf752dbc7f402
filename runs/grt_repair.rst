Setup repair on the global routes
=================================

The route stage routes the block without timing repair at global route. An
earlier trial of that repair took setup from +0.31 to -0.98 ns on the
shower's output queue, for a cause that was not found (record of the clock
tree and routing at six lanes, section Routing). These runs look for the
cause. They start from ``build/pot_trigger/cts.odb`` of the frozen flow
and change nothing in ``flow/``.

Runs
----

Each run repeats the first part of the route stage in a scratch folder,
with the stage's settings, constraints and layer adjustment of 0.2, in the
layout tool's shell (``$(LAYOUT)`` of ``tools/tools.mk``) at four threads.
Setup is read at the slow corner. The first run wrote a database after
each step.

.. code-block:: tcl

   global_route -allow_congestion -verbose
   estimate_parasitics -global_routing
   report_checks -scenes slow -path_delay max -group_path_count 20 \
     -fields {slew cap fanout} -digits 3
   repair_timing -setup -verbose
   report_checks ...
   global_route -start_incremental
   detailed_placement
   global_route -end_incremental
   estimate_parasitics -global_routing
   report_checks ...

The rest of the stage then follows as in ``flow/route.tcl`` (antennas,
fillers, detailed routing, extraction with the platform's rules). A second
order repeats the earlier trial. There, antennas are repaired first,
``repair_timing -setup`` and ``repair_timing -hold -hold_margin 0.02``
follow, and the incremental session is opened only after the edits.

The earlier trial ran on the tree of run R6a. To see it again, commit
a7eea2a was exported to a clean folder and built with ``make cts``. Its
tree reproduced the figures of R6a (setup +0.21 ns, hold +0.03 ns after
repair), and both orders were routed from it.

Cause
-----

Global routing leaves no setup violation on the frozen database (+0.262
ns), so the repair has no failing path to work on. It still sizes the
whole design for slack and area, and that also touches paths that meet. On
the frozen database it resized 3,457 cells (1,224 of them down, such as 620
``sg13g2_buf_2`` to ``sg13g2_buf_1``) and added 1,662 buffers, 272 of them
in the ``scan_en`` tree. The estimate of the global routes read this as a
gain (+0.262 to +0.328 ns). After detailed routing and extraction, setup
fell from +0.264 to +0.113 ns.

The loss sits on the drivers of long nets that were made smaller. The
global-route estimate reads these nets' capacitance 19 to 27% below the
extraction, and a weak driver turns that into slew and delay. The fitter's
SRAM read registers drive such nets, up to 570 um long, into the sum
logic. With ``rebuffer5119`` taken from ``sg13g2_buf_2`` to ``sg13g2_buf_1``,
the path into ``u_fitter.sum_part[17]`` read +0.395 ns on the global
routes and +0.135 ns once extracted (before repair the two readings were
+0.484 and +0.460 ns)::

   global route:  5  0.117  0.741  0.609  3.428 ^ rebuffer5119/X (sg13g2_buf_1)
   extracted:     5  0.145  0.916  0.738  3.539 ^ rebuffer5119/X (sg13g2_buf_1)

The same happened on the tree of R6a, where the earlier trial's order with
the flat adjustment of 0.2 gave a real setup miss. The setup repair added
1,854 buffers and resized 2,578 cells (1,559 down). Hold repair then added
384 hold buffers and took the estimate from +0.364 to +0.262 ns. After
extraction one endpoint failed, where the estimate had shown +0.401 ns.
``remap23464`` had gone from ``sg13g2_nand2_2`` to ``sg13g2_nand2_1`` and
drives some 320 um of wire to the register::

   global route:  1  0.032  0.307  0.324  7.876 v remap23464/Y (sg13g2_nand2_1)
   extracted:     1  0.044  0.415  0.410  8.272 v remap23464/Y (sg13g2_nand2_1)
                                           -0.132  slack (VIOLATED)  u_event.chosen_key[1]

The slower edge also raises the register's setup time from 0.411 to 0.451 ns.

The other suspects were ruled out on the frozen database. No clock net
gained or lost a pin. Detailed placement moved no cell, and every cell of
the arbiter's group stayed inside its fence (128 new buffers joined it). No
cell of another group entered the fence. The repair strung no ``rebuffer``
chain. The ``scan_en`` tree grew from 3,081 to 3,353 buffers and inverters.
That tree is held constant in the ``func`` mode and has 40 ns in ``shift``.

The -0.98 ns of the earlier trial was not reproduced, and no log of that
run is left. Neither order, with the flat adjustment of 0.2 or the stock
adjustments, gave it on the frozen database or on the rebuilt R6a. The
shower's output queue was among the worst endpoints of no run, and
``u_shower.out_queue[229]``, its worst at placement, read +0.66 ns
extracted with and without the repair. The mechanism above is the one
that the runs show, and the earlier figure is taken to be a larger case
of it. That is not proven.

Figures
-------

Setup WNS and hold WNS at both corners, in ns. The global-route figure is
the last one before detailed routing. Cells are those that the repairs
added.

=====================================  =========  =========  =========  ==================================  =========
run                                    global     extracted  hold       worst setup endpoint                cells
=====================================  =========  =========  =========  ==================================  =========
frozen, no repair                      +0.262     +0.264     -0.045     ``g_lane[4].u_lane.predict_y[26]``  0
frozen, setup repair                   +0.328     +0.113     -0.011     ``u_fitter.sum_part[77]``           1,664
frozen, earlier order                  +0.324     +0.131     +0.027     ``u_fitter.sum_part[17]``           2,107
R6a, no repair                         +0.342     +0.315     -0.066     ``u_fitter.sum_part[59]``           0
R6a, earlier order                     +0.262     -0.132     +0.030     ``u_event.chosen_key[1]``           2,241
R6a, earlier order, stock adjustments  +0.320     +0.298     +0.031     ``u_fitter.sum_part[134]``          460
=====================================  =========  =========  =========  ==================================  =========

With the stock adjustments on R6a, the repair's own final timing found its
result worse than the start and took it back. Only the hold buffers
stayed.

Trials of a fix
---------------

Two settings that keep the repair off paths that meet were tried once
each on the frozen database. The first confines setup repair to the cells
of failing paths. The second forbids smaller cells.

=============================  =========  =========  =========  ==========================
run                            global     extracted  hold       cells changed
=============================  =========  =========  =========  ==========================
failing paths only             +0.262     +0.211     +0.026     10 added, 8 resized
no smaller cells               +0.262     +0.206     -0.039     none, 3 moved
=============================  =========  =========  =========  ==========================

Neither changed setup on the global routes, because no path fails there.
Both still lost 0.05 to 0.06 ns of WNS once extracted, at
``u_fitter.sum_part[57]`` (+0.289 ns without repair, about 0.08 ns less
with). Moving three cells was enough to change the detailed route of the
fitter's read nets. These nets are driven by
single-strength cells (``rebuffer5389``, ``sg13g2_buf_1``, drives 0.19 pF
with a slew of 1.2 ns), so their slack moves by that much from one route to
the next. The router gives the same result twice on the same input, so the
figure is not noise of the tool.

Conclusion
----------

The flow goes without the stage. On the frozen database, setup meets at
global route with no failing endpoint, so the repair has nothing to mend.
In its plain form it spends that slack on an estimate that reads long nets
too light, and it loses 0.15 ns after extraction. Confined to failing paths
or kept from smaller cells, it does nothing for setup and only moves the
detailed route. Hold repair on the global routes did clear hold (+0.026 ns),
but the hold ECO on the routed database already does that on extracted
wires. Should a later netlist miss setup at global route, the repair should
be confined to failing paths and kept from smaller cells, and judged on the
extracted result. That case was not run.

Not checked
-----------

Setup was compared at the slow corner, where it binds. Slew, capacitance and
fanout limits were read with ``report_check_types`` after extraction, which
listed no violator in any run. No sign-off run, DRC deck, IR drop or
equivalence check was made on these databases, since none of them replaces
the frozen route.
