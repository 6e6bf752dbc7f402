Bench: one figure in both simulators, the ID per revision, mutants
===================================================================

ID register
-----------

The model answers a read of ID with 0x504F5401 when it breaks ties by the
lowest lane and with 0x504F5402 when it breaks them round-robin, so each
revision's bench expects its own value. The first access of ``axi_load`` is
a read of ID against the model. The read of ID across short core resets in
``core_reset`` compared with a fixed 0x504F5401 and now takes the model's
value.

Both revisions pass ``lock``, ``design`` and ``bench``. The check was seen
to fail on wrong pairings in the four-state simulator:

=====================  ====================================  ===============  ===============================
bench                  RTL                                   run              result
=====================  ====================================  ===============  ===============================
second stepping's      base                                  ``axi_load``     fails at its first read of ID:
                                                                              ``gave 504f5401, expected
                                                                              504f5402``
base                   base with the second stepping's       ``core_reset``   21 errors
                       package (ID 0x504F5402)
base                   the same                              ``axi_load``     4 errors
=====================  ====================================  ===============  ===============================

Simulator race
--------------

On the same base RTL the four-state simulator measured ``event_cycles`` 175
and Verilator 177. The two did not simulate the same stimulus: every one of
the eleven runs differed between them (``grants`` gave 249 against 283
track words, and the workload counted 1,130 against 1,112 ties). The bench
had four faults.

- The test, the six hit-port drivers and ``trig_ready`` drew from one
  random stream. ``trig_ready`` drew at every falling edge, and so did the
  test after an AXI access, so each process's numbers depended on the order
  in which the simulator woke the processes at that edge.
- ``drain`` checked the model's queues at the rising edge at which the
  scoreboard pops them, and the test queued words and changed settings at
  the falling edge at which the drivers read them.
- Several draws stood in one statement, such as
  ``random_event(pick(4, 12), pick(0, 10), 8)``. The language leaves the
  order of a call's arguments open. Verilator evaluates them right to left
  and the four-state simulator left to right, so one seed gave two events.
- The clock process set ``clk`` from x to 0 at time 0, which the four-state
  simulator takes as a falling edge, so its cycle count and its
  ``trig_ready`` stream ran one step ahead.

The fix is in the bench only. Each process draws from a stream of its own,
the drivers and ``trig_ready`` act a quarter period after the falling edge,
``drain`` looks a quarter period after the rising edge, every draw is a
statement of its own, and the clocks start low from their declarations.

==================  =====================  =====================  ==========
figure              four-state, before     Verilator, before      both, after
==================  =====================  =====================  ==========
``event_cycles``    175                    177                    177
``pass_cycles``     37                     37                     37
``event_spacing``   111                    111                    111
``shower_cycles``   11                     11                     11
==================  =====================  =====================  ==========

The four-state simulator's figure moved from 175 to 177. Verilator's stayed
at 177, although its events changed too (the stream starts at 14,675 ns
instead of 14,809 ns). Both simulators now print the same lines in all
eleven runs on both revisions, the 389 grant-trace lines among them.

Surviving mutants
-----------------

Sign-off's ``mutants`` check gives 28 of 30, and 20 of 20 in control, on
both revisions, with the same two survivors as before.

*An idle coefficient SRAM's registered enable held at 1*
(``sram_1p_64x64.sv``, bank 1). The macro then reads its registered address
at every edge without a write. That address changes only with a real
enable, so an extra read returns the word last read or written there. The
read data is used only at fixed points: the fitter takes it in the third
cycle after its grant, and an AXI read takes it at ``coef_ack``, the third
cycle after ``coef_issue``. In both cases the design itself read that
address at the edge before, with the enable high, and no extra read can
fall in between. Writes are unchanged because the write enable masks the
read. Only idle macro pins differ, so no input sequence tells the mutant
from the design at the ports. A bench assertion on the enable was not
added: the bench sees only the ports, and ``gatesim`` and ``mutants`` run
it on flat netlists in which neither a hierarchical reference nor a
``bind`` to the wrapper exists. The mutant stays listed as a survivor, and
its cost is power only.

*A changed default position of a plane that a track's pattern leaves out*
(``line_fitter.sv``). The mutated bit is the y position of plane 5.
``grant_pattern`` has no reset and no enable and loads ``{1'b1, granted_hit,
1'b1}`` at every edge, and the fitter's copy of it follows, so bit 5 of the
pattern is 1 from the second edge after power-up, long before any valid
entry can exist. No input sequence reaches the default there, and the mutant
stays listed as a survivor.

The default positions of the middle planes do reach the fit, and the bench
now tests them: planes outside a pattern get coefficients of 127 and -127
instead of 0, which leaves the design's output unchanged. On a copy of the
RTL with plane 2's default x position changed, ``grants`` fails with 38
errors and ``multipass`` with 33, where the old bench passed both.

Splitting the random streams lost a lucky catch on the way: a clusterizer
whose plane 0 column minimum never updates survived one run (27 of 30).
``mixed`` now ends with six straight tracks of two-pixel clusters whose
pixels arrive in falling column order. A copy of the RTL with that fault
fails all six track words of the event, and sign-off's ``mutants`` check
catches the mutant again.

``gatesim`` on the new bench and coverage of the second stepping come from
the whole sign-off runs in :doc:`stepping` and :doc:`signoff`.

Own bench for an AXI reset alone
--------------------------------

The mended AXI port of release 1.5 added a third survivor on every
revision: ``config_rst_n`` inverted in ``access_rst_n``
(``rtl/pot_trigger.sv``), which clears the coefficient handshake on an AXI
reset alone. The interface has an access that the core has taken complete
through such a reset, a coefficient write still waiting for a cycle
without a grant included. The specification's ``axi_reset`` run drains its
traffic before the write, so the fitter issues it at once and the mutant
changes nothing that the run can see.

``tb/axi_reset_tb.sv`` keeps the hit ports busy with events of up to 30
straight tracks that never conflict, so that every pass ends in six grants,
and offers a coefficient write at 40 phases of a pass. It pulls
``axi_rst_n`` low from 6 cycles before the handshakes to 15 after, 880
cases in all, and reads the word back after the reset. A write accepted
before the reset takes effect must read back new, a refused one old, and no
``BVALID`` or ``RVALID`` may come without an open access.

=====================  ========  =================  =========  =====
RTL                    accepted  refused            at edge    result
=====================  ========  =================  =========  =====
design                 657       142                81         pass
mutant copy            657       142                81         16 errors
=====================  ========  =================  =========  =====

The mutant fails at offsets 0 to 3 and phases 20 to 26, where the write
waits behind the fitter's grants, for example::

   offset 0 phase 20 hold 4: write accepted at axi_clk edge 15806, reset in effect at 15808, not answered, 848 reads 5a5a01be, expected c3c301be

Without the traffic, or with the write offered at random times, the mutant
passed every case. The results are the same in the simulator and in
Verilator. A write whose handshakes fall on the edge at which the reset
takes effect is dropped without an answer; the interface does not say
whether it was accepted, so the bench takes either word there.

The bench runs as an extra bench of every sign-off configuration, which
counts for ``coverage`` and ``mutants`` and not at a release:

==========  =====================  =====================  ===================
revision    all, with own bench    all, spec bench alone  control, with own
==========  =====================  =====================  ===================
R7          28 of 30               27 of 30               20 of 20
S5          28 of 30               27 of 30               20 of 20
D10         27 of 30               26 of 30               19 of 20
E3          27 of 30               26 of 30               19 of 20
==========  =====================  =====================  ===================

R7's, S5's and E3's come from ``signoff run ... --only coverage,mutants``
with the own bench, D10's from its second whole run. The survivors are
mutants 1 and 10 on R7 and 1 and 11 on S5 (the idle SRAM enable and the
fitter's default plane position of "Surviving mutants" above), and 2, 10
or 11, 18 and 93 on D10 and E3; the draw numbers its mutants per revision.
Coverage stays as it was (R7 99.32% of lines and 98.15% of branches, E3
99.40% and 98.17%).
