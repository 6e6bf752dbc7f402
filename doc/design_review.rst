Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second reading of the plan added
cases S1 to S5. Every row gives the failing case, the fix that went into
:doc:`plan`, and the bench run or flow step that shows the fix holds.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Shower counts taken from the clusterizers stall behind full store halves. After a 48-seed event the flag of the event two later came 87 cycles after its end-of-event word.
     - Each ingress unit counts hits and clusters with its own copy of the merge rule, so the counts are final three cycles after the end-of-event word. Flag words go first at the output.
     - ``multipass``: a 48-seed event and two more, every flag within 12 cycles. ``workload``: ``shower_cycles``. Every run compares the flag words, whose sums come from the ingress counts, with the model.
   * - R2
     - serious
     - Two store halves held through seeding, search and grants (about 125 cycles) made the clusterizers stall and the hit buffers fill after about 35 events.
     - The lanes and the arbiter keep copies, so a half is released after seeding (planes 0 and 5) or after the last broadcast (planes 1 to 4).
     - ``workload``: ``event_spacing`` of back-to-back reference events (111 cycles at 6 lanes, three passes each). The stall cycles of the clusterizers cannot be seen at the ports and are not counted.
   * - R3
     - serious
     - An event without a plane 0 or plane 5 cluster never released its halves, and the ports stalled for good after two of them.
     - Every event sends an end-of-event token down the seed, pass and arbiter path, which releases the halves and emits the closing word.
     - ``damaged``: seedless events, then normal ones, checked against the model.
   * - R4
     - serious
     - Events paired by position stayed one event apart for good after a core reset in mid-event.
     - Events are matched by key (orbit and bunch ID), and every port discards words up to its first end-of-event word after reset.
     - ``core_reset``: resets in mid-traffic, events after them checked. ``damaged``: a port skips an end-of-event word.
   * - R5
     - serious
     - Six 10-bit per-plane totals in one history word wrapped at 1,024, so a large shower was missed.
     - Running totals of 64 bits over the six planes, one SRAM for hits and one for clusters.
     - ``showers``: window sums above 65,535 hits.
   * - R6
     - serious
     - History slots by bunch ID kept events from before a long gap and lost crossings at the orbit turn.
     - A crossing number advances by the gap. Slots passed over are cleared, and all of them after a gap of 256 or more.
     - ``showers``: gaps longer than the window, of 256 or more, and across the orbit turn.
   * - R7
     - serious
     - Pass-by-pass arbitration makes the tracks depend on ``LANES``.
     - Passes take precedence in seed order, as the specification states. The model takes ``LANES`` as a parameter.
     - ``grants``: a multi-pass event with a better tracklet in a later pass, compared grant by grant.
   * - R8
     - serious
     - The turned 2P macros' Metal4 bars ran parallel to the Metal5 straps and were left off the grid. A Metal5 trunk ran against that layer's direction.
     - Vertical TopMetal1 straps reach the turned macros through via stacks. The clock trunk runs on Metal4.
     - ``check_power_grid`` in the grid stage, on every SRAM supply pin. The trunk is routed on Metal4. IR drop is not run yet.
   * - R9
     - serious
     - Utilization counted only standard cells, while sign-off counts macros too (69% at the start).
     - Core = (cells + macros) / 0.62.
     - ``make check-floorplan`` in CI: 61.7% at the floorplan.
   * - R10
     - minor
     - A short pass handed its results to the arbiter while grants of the previous pass were pending, so a cluster served twice.
     - The arbiter takes a pass only when the previous one is finished.
     - ``multipass``: short multi-pass events, no cluster granted twice.
   * - R11
     - minor
     - The late change's pointer reset to lane 0 made an event's first search start at lane 1.
     - The reset means no last grant, so the first search starts at lane 0.
     - Not built yet: the second stepping's grant traces. The base ``grants`` run has ties in an event's first grant.
   * - R12
     - minor
     - With ``rst_n`` low alone, a threshold write was answered OKAY while the registers were in reset.
     - The AXI engine holds its ready outputs low while the core is in reset.
     - ``core_reset``: AXI accesses during the reset and in the first cycle after it.
   * - R13
     - minor
     - The ``axi_clk`` tree would be about 2 ns shorter than the ``clk`` tree, so each crossing needed hold padding.
     - The ``axi_clk`` tree is built up to the ``clk`` tree's insertion delay.
     - ``make check-clock`` on extracted wires: ``axi_clk`` 2.561 ns against ``clk`` 2.302 ns mean at the slow corner (run R6c). Sign-off ``slack`` passes hold on every path between the clocks.
   * - S1
     - serious
     - An event one orbit after another (bunch 100, then 110 an orbit later) looked 10 crossings away, so the old event stayed in a 256-crossing window and raised a false flag.
     - The end-of-event word carries a 12-bit orbit count. The gap is computed from orbit and bunch ID, and a gap of two or more orbits clears the history.
     - ``showers``: bunch 110 one orbit after bunch 100 with a 256-crossing window, no flag from the old event.
   * - S2
     - serious
     - ``rst_n`` falling at an arbitrary point of the cycle changed core registers that feed the running AXI engine and the SRAM pins.
     - Both edges of each reset pass a two-flop synchronizer and a reset stage per unit, so assertion is timed like release.
     - Static timing of the reset paths (recovery, removal, paths through reset pins). ``core_reset``.
   * - S3
     - serious
     - An AXI access accepted before a reset of one domain had no defined end: BVALID never came, or a stale reply answered the next read.
     - A core reset ends an open access with SLVERR, except a coefficient access already issued to its SRAM (B1). After an AXI reset the engine takes no new access until the core's answer is dropped.
     - ``core_reset`` and ``axi_reset``: accesses open when either reset falls, at ten phases, and the next access.
   * - S4
     - serious
     - 40 empty events back to back arrive at one a cycle, but the shower unit needs two cycles each, so the last flag came 40 cycles late.
     - Each port holds ready low for the cycle after an end-of-event word, so events are at least two cycles apart.
     - ``showers``: 40 empty events after a large one, every flag within 12 cycles.
   * - S5
     - serious
     - Only the grant vector was kept, so the late change would rebuild ``top`` (about 180 cells) and exceed 300 cells.
     - The ``top`` vector is kept as named nets with the grant vector.
     - ``make check-nets`` in CI: every bit of both in the routed netlist.

The review also recomputed the macro area (1.493 mm2), the arbiter loop depth,
the size of the late change, the south band's width, the pins per edge, the
port budgets, the broadcast distance, the SRAM read margin, the scan chain
length and the sign-off capacity, and found them sound.

Low-power derivative
--------------------

The plan of the low-power derivative ``pot_trigger_lp`` was read against the
requirements and the block as released at 1.1, and five serious cases were
found. Each row gives the test or run that shows the fix holds and, in the
last column, how far that run has come. The records are in
``runs/lowpower.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - serious
     - The chip top balances against the base revision's ``clk`` insertion (mean 2.302, 1.467 and 0.993 ns at slow, typical and fast, maximum 2.486 ns at slow). A tree with a gate ahead of most sinks moved it by 0.26 to 0.36 ns, under the 3.0 ns cap but shifting every boundary path of the top.
     - ``clk`` and ``axi_clk`` insertion, mean and maximum at each corner, stay within 0.1 ns of the base revision's.
     - ``make lp-clock``: the clock check on the derivative's routed layout at all three corners, then ``checks/clock_match.py`` against the base revision's log. D6 passes, ``clk`` +0.079 ns in mean and +0.089 ns in maximum at the slow corner, the margins thin. D2 and D5 failed it (+0.128 and +0.278 ns).
   * - L2
     - serious
     - A local tree under each gate, balanced through the gates, is the build that failed in R6a (gated branches 3.95 to 7.6 ns deep). The kept tree has 0.07 ns of skew margin, and a gate level ahead of most sinks gave about 0.8 ns of skew.
     - The base tree is kept and each gate takes the place of a buffer of that tree near its flops, driving that buffer's subtree. A trial tree on a partly gated netlist comes first.
     - Trial tree on the partly gated netlist with ``make clock-tree``: gated branch 2.242 ns mean against 2.319 ns in the base tree, every SRAM clock pin ahead of its capture registers. Then the clock check on the routed derivative (L1). D6 did not build the fix: its builder placed each gate as a leaf sink, and a gated flop sat up to 18 levels deep against 15 for a free one. D9 builds it as refined under T1: each gate is copied for every cluster of up to 24 of its flops and drives that cluster's leaves, and 11,680 of the 12,129 gated flops sit at the free flops' 15 levels (32 at 17), see ``runs/clock_tree.rst``.
   * - L3
     - serious
     - The worst path (+0.058 ns, a coefficient SRAM's capture register into ``u_fitter.sum_part``) with operand isolation and a gated capture register came to about -0.1 ns.
     - No operand isolation. The fitter's coefficient capture registers, products and ``sum_part`` stay on plain leaves.
     - Sign-off's setup slack on the derivative and ``make path-classes`` with the fitter's SRAM-read-to-sum path named. D1 failed on that path (-0.150 ns after recovery), D6 passes sign-off's setup (+0.089 ns), and ``make path-classes`` gives the fitter's coefficient read into ``sum_part`` +0.211 ns (+0.058 ns in R6c) and the gates' enables +0.318 ns.
   * - L4
     - serious
     - With the bench locked, every power-only enable adds a mutant (enable held at 1) that no run can catch. The base catches 28 of 30 against a bar of 26.
     - Gates use only load conditions that the RTL already has, and no enable is added.
     - Sign-off's ``mutants`` on the first gated units (26 of 30, 18 of 20 in control), then on D6 (27 of 30, 19 of 20 in control, two more proved equivalent), survivors argued in the record.
   * - L5
     - serious
     - A registered enable on ``trig_data`` took the accepted word a cycle late, and a registered grant enable paired one tracklet's pattern with the next one's positions. The enable budget left out the gate's own delay.
     - Groups that load on ``trig_ready``, a grant, SRAM read data or a port's ``valid`` in the same cycle stay ungated. A registered enable serves only a later stage whose data also comes from a register.
     - The locked bench's ``backpressure``, ``grants`` and ``workload`` runs on the derivative's RTL (``bench``) and netlist (``gatesim``), and sign-off's clock-gating checks in ``slack``. D6: all 15 runs pass on the RTL and ``gatesim`` on the netlist; the clock-gating setup and hold checks pass in ``slack`` at every corner (enables +0.318 ns setup, +0.286 ns hold).

Derivative's clock tree and spare cells
---------------------------------------

The plan to rebuild the derivative's tree and to give it spare cells was
read against the requirements and the rest of the plan, across ordinary
operation, mode changes, a later metal-only change and the budgets. Five
cases were found, two serious. The records are ``runs/clock_tree.rst`` and
``runs/spares.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - serious
     - A tree level costs about 0.15 ns at the slow corner and a gate 0.26 to 0.36 ns, so a gate in place of a buffer makes its sinks late. Padding the free branches to match lifts the maximum out of the 0.1 ns window, and a trim at the trunk can only add delay.
     - The tree is balanced by arrival: the gate's delay is taken back on the gated branch. The untrimmed tree lands at or below the base revision's mean and maximum at every corner, and a trim at the top of the trunk adds the rest.
     - Trial trees TT1 to TT10 on placement estimates and the clock check on the routed layouts. TT10 (gate copies by placement) was taken on at or below the base figures at the slow corner and 3 and 4 ps above on the typical and fast maxima. D9 untrimmed is below the base revision on all six ``clk`` figures, and trimmed within 0.057 ns (the aim of 0.05 ns missed on the slow and fast maxima by 4 and 7 ps, see the record). The routed layouts' sign-off timing: see the record.
   * - T2
     - serious
     - The plane slices' channels are the crowded tiles, so keeping islands out of overflowing tiles left the slices without a spare within reach, and the arbiter group had the same conflict. D6's congestion map is not the new layout's.
     - Every slice channel gets an island and the arbiter group stays, whatever the congestion. The other islands keep out of the tiles that overflow at the new layout's own first global route.
     - The spare table in the integration notes (64 islands, two in each channel, six in the arbiter fence with 60 cells and 12 flops). The first global route of D9 overflowed by 9,964 tracks without the islands and 10,094 with them, and ended with no tile over capacity either way.
   * - T3
     - minor
     - A placement stitcher takes the tied-clock spare flops into a chain, which then does not shift, and the clock and slack checks see registers without a clock.
     - The stitcher skips ``spare_*``, and the scan, floorplan, clock and slack checks take the spares out by name, with the reason.
     - ``make lp-checks``: 16 chains shift 2,104 bits each on D9. ``make lp-spare-faults``: each of the four checks fails when a spare is renamed out of ``spare_*`` and when a design flop is renamed into it.
   * - T4
     - minor
     - An island's ten cells have 28 inputs, so two tie cells would drive 14 each, against the fanout limit of 8.
     - Four tie cells per island, seven inputs each; 896 spare cells.
     - Sign-off's ``electrical`` fanout items on the derivative with the islands (SP1: 19 of 19).
   * - T5
     - minor
     - Power recovery downsizes on the routed database after the trim, and an SRAM clock pin at the mean of its capture registers still lets the earliest one lead it, as on 14 pins in D6.
     - Recovery keeps every clock cell, the trim included. Every SRAM clock pin comes at or before the earliest of its own capture registers.
     - ``make lp-clock``: the clock check's SRAM order at all three corners on the routed layout after recovery. D9 passes on all 17 SRAMs; D6 fails it on 14, and D8 on one at the fast corner. The SRAM read class in the paths by class: see the record.

The review also found sound: the island count, the copies in ``shift``
through their own ``scan_en`` pins with every functional flop on a chain,
clock-gating hold at a copy, the enable fanout against the multiplexers
that the gates replaced, hold into the SRAMs with an early SRAM clock, the
arbiter loop with the round-robin change routed to the spare group, and the
power goal.

Derivative's second stepping, metal-only
----------------------------------------

The plan to put the round-robin tie rule into D9 by metal alone was read
against the requirements, the rest of the plan and the second stepping's
records, across ordinary operation, limits, the sign-off checks and the
budgets. Five cases were found, four serious. The records are
``runs/lp_eco.rst``, ``runs/lp_eco_route.rst`` and
``runs/lp_eco_checks.rst``. The layout is E3 on D10; E1 and E2 were made on
D9.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - serious
     - The ID change mapped onto the fence runs about 1.3 mm out and back from the east side, about 1.2 ns on a path from ``u_axi.req_addr``, which starts D9's worst setup path (+0.064 ns).
     - The ID change goes onto the grid island nearest the configuration read multiplexer and is timed on its own.
     - On D9 three places for bit 1 were estimated and dropped (LE1 to LE3). E3 puts a MUX2 spare at a gate pin that feeds one read bit alone, on ``spare_row5_column8`` and ``spare_row5_column7``, and leaves the write merge alone. Sign-off on E3: ID read class +0.843 ns, worst setup +0.023 ns (D10's own path in the shower unit); the bench's ID read passes (``bench``, ``gatesim``).
   * - M2
     - serious
     - A taken spare flop keeps its ``spare_*`` name, and the scan, floorplan, clock, slack and power checks fail on it, as built.
     - Taken flops are renamed to the reference's register names, and ``frozen`` lists them under ``except``.
     - E3: six flops renamed to ``u_arbiter.after_last[0]`` to ``[5]``. ``make lp-eco-checks`` passes (16 chains shift 2,110 bits each), ``make lp-eco-spare-faults`` fails on its bad inputs as it must, and sign-off's ``frozen`` passes 12 of 12 items with the 12 names listed.
   * - M3
     - serious
     - The pointer's next value comes from this cycle's grant, so its D pins are loop endpoints. The second stepping's flow read its loop 0.31 ns better than sign-off.
     - The pointer's D pins are timed as loop endpoints, the next mask may come from the picks' prefix terms, and the loop is routed only with 0.31 ns left in the estimate.
     - Estimate on E3's mapping: ``elig`` +1.525 ns, pointer +2.220 ns. Sign-off on E3: arbiter loop +1.144 ns, pointer +1.754 ns, no exception (0.38 ns below the estimate on ``elig``), hold into the pointer +0.148 ns.
   * - M4
     - serious
     - A touched net can pass the fanout limit of 8, and no buffer can be added to split it.
     - Every net that gains a pin is counted against 8 with the mapping, before routing, with inverting functions and inverter pairs counted.
     - The fanout table in ``runs/lp_eco.rst`` (no net above 8, the edit stops on one), ``make lp-eco-clock`` (five leaves at 3 to 7 loads), sign-off's ``electrical`` on E3: 19 of 19 items.
   * - M5
     - minor
     - The router moves neighbours and clock trunks whatever their wire type, so "treating other nets as fixed" holds nothing, and the clock trunk is on Metal4.
     - Untouched nets are held as special wiring in a session read from the DEF, touched nets are routed alone and spliced back, and Metal4 may carry recorded antenna jumpers.
     - E3: every untouched net on D10's wiring (``make lp-eco-held``), nets that keep their pins keep D10's wiring with branches, three nets that lose pins keep their wiring above Metal3; no Metal4 jumper was needed. The layer comparison lists Metal2, Via1, Via2 and Metal3 only (``make lp-eco-layers``), sign-off's ``frozen`` holds Metal4 to TopMetal1, and the clock insertion equals D10's. Branches that end on a patch of the old wiring are joined by a wire over metal already there, and sign-off's ``parasitics`` passes (on E2 it failed on five clock leaves). E1 routed five nets whole and changed Via3 to Metal5.

Core reset at the AXI port
--------------------------

The boundary between the AXI engine and the core was read again against the
interface's rows for a reset of one domain alone, with the reset swept
against an access cycle by cycle in both phases of ``axi_clk``, and the
crossing's timing against the clock pins of a chip top. Three cases were
found, the first layout run of the fix showed a fourth, and the sign-off
mutants of that layout a fifth. The fix holds in every revision.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 30

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - A coefficient write accepted from two ``clk`` cycles before the fall of ``rst_n`` to one after it reached its SRAM, while the core reset cleared the fitter's acknowledge on the way. The engine then answered ``SLVERR`` and the new word stayed in the SRAM, which reset does not clear.
     - The coefficient handshake (the request state of the configuration registers and the fitter's access tracker) is cleared only when both resets are in effect. An access issued to its SRAM is acknowledged through a core reset and answered OKAY, one not yet issued is never issued and ends with ``SLVERR``, and a register access whose answer is still to be taken ends with ``SLVERR``. The engine always waits for the registers' answer.
     - ``core_reset``: a coefficient write with ``rst_n`` falling at every offset from three cycles before the write is offered to thirteen after, each answer checked against the word read back. ``gatesim`` repeats it on both netlists of every revision.
   * - B2
     - serious
     - The engine sampled the configuration registers' reset stage on ``axi_clk``, one or two ``clk`` cycles late, and accepted a write one or two cycles into the core reset. A core reset of one cycle could pass unseen in one phase.
     - The configuration registers' reset stage is a flop on ``axi_clk``, and the engine reads that flop in its ready outputs and its idle decision. Both take and leave the core reset at the same edge, the first ``axi_clk`` edge at or after the third ``clk`` edge. The interface gives the minimum pulse of each reset pin.
     - ``core_reset``: every ready output low from the fifth ``clk`` edge after ``rst_n`` falls, while it stays low. Every run checks the ready outputs low while either reset is asserted.
   * - B3
     - serious
     - The crossing between ``clk`` and ``axi_clk`` was timed with the two pins in phase. D9's worst setup path of the block, ``u_axi.req_addr[7]`` into ``u_config.window_clusters[1]`` at +0.064 ns, fails with ``axi_clk`` 0.07 ns late at the pins, and an early ``axi_clk`` takes as much from the hold margin of the acknowledge.
     - The integration notes allow the top 0.1 ns between the two pins either way, and the constraints add 0.1 ns to the uncertainty of every path between the two clocks, setup and hold, both ways. A source latency range on ``axi_clk`` was tried first and dropped, because it also took 0.2 ns from the AXI ports' own hold (``s_axi_bvalid`` -0.028 ns at the fast corner on the first derivative layout).
     - Sign-off timing of every revision at the slow and fast corners (``slack``, ``corners``).
   * - B4
     - minor
     - With the engine reading the reset stage's output in its ready outputs, synthesis merged the stage's test bypass into that logic. The first layout run timed a path from ``rst_n`` to ``s_axi_wready`` at -4.92 ns, false in ``func`` but not to be ruled out by timing.
     - The reset stage has a second output, the flop itself, for logic that reads the reset as data. The bypass reaches only reset pins.
     - The layout flow's timing reports and sign-off's ``slack`` in every revision.
   * - B5
     - minor
     - No run of the specification's bench has a coefficient write waiting when ``axi_rst_n`` takes effect, since its AXI reset run drains the traffic first and the fitter then issues a write at once. A handshake cleared by an AXI reset alone, which drops such a write, survived the mutants of every revision.
     - The project's own bench ``tb/axi_reset_tb.sv`` keeps every pass granting six tracks and sweeps ``axi_rst_n`` over 22 offsets around the handshakes at 40 phases of the pass. A write accepted before the reset takes effect must read back new, a refused one old, and no answer may follow.
     - ``axi_reset_tb`` in sign-off's ``coverage`` and ``mutants`` of every revision. It fails on that mutant at 16 of 880 cases, in the simulator and in Verilator.

