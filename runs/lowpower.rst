Low-power derivative
====================

The derivative ``pot_trigger_lp`` is not yet built to a layout. This
record holds the runs that decided something so far.

Base power
----------

Sign-off's power check on the base revision's hold-ECO layout
(``signoff run signoff/pot_trigger.toml --only power``, rebuilt layout whose
DEF is byte for byte the release build's) gave 123.73 mW at the typical
corner, as at release 1.1. The breakdown by unit, group and clock branch
(``make power-breakdown``) needs the clock periods of a whole run's report
and failed on this power-only run ("no clock periods"), so it has not been
produced from sign-off's figures yet. The ranking below comes from the
architecture's figures and the flop counts, not from a run of the script.

.. list-table::
   :header-rows: 1

   * - change
     - expected saving
   * - gate the plane slices' conditionally loaded groups
     - about 22 mW
   * - gate the shower unit
     - about 16 mW
   * - gate the seed unit, event control and the broadcast
     - about 12 mW
   * - power recovery on the routed database
     - under 1 mW (0.4% of cell area in a trial on the ungated netlist)

First gated units
-----------------

The shower unit (12 gates), the seed unit (8), event control (2) and the
broadcast (1) now load their groups through ``clock_gate`` with the RTL's
own load conditions, ``scan_en`` as test enable. Groups with a nonzero
reset value stay on the free clock, because the bench holds reset from
time 0 in a two-state simulator and a gated group would keep 0.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - locked bench, shower unit gated
     - 15 of 15 pass, 910 s; pass 37, event 177, shower 11, spacing 111 cycles
   * - locked bench, seed unit, event control and broadcast gated
     - 15 of 15 pass, 919 s; same figures
   * - sign-off ``mutants``, shower unit gated
     - pass, 26 of 30 (86.7%) and 18 of 20 in control; no survivor in the shower unit
   * - sign-off ``mutants``, seed unit, event control and broadcast gated
     - pass, 26 of 30 (86.7%, bar 85) and 18 of 20 in control (bar 70); survivors 2, 5, 10, 18, 93 and 100

Survivor 93 (``slot == SLOT_W`` held at 1 in ``u_seed.slot_load``) is new with the seed unit's gating and has no argument yet.
The mutant check could not try survivors for equivalence: its prover does
not model the clock gate cell.

Open
----

The shower unit's 12 gates hold 1,907 flops. Its head registers (336
flops) load on ``cnt_valid`` from the plane slices and stay on the free
clock, and the history SRAM wrappers' write data and address registers
are not gated.

The gated seed unit gives MULTIDRIVEN lint warnings on ``bank_x0``,
``bank_y0``, ``bank_x5``, ``bank_y5`` and ``pass_seed``, whose entries are
written from generate loops, one gate each; the bench's compile accepts
them. The seed unit's intake gate takes ``event_valid`` from event
control's register, which is no chip port. The gates' enable timing and
their activity in the workload are unchecked.


Both sets of gated units were tested only separately, not together. No
trial tree, layout, clock check, equivalence or sign-off run of the
derivative exists, and the plane slices, fitter, output stage and
configuration registers are not gated. The power goal of 100 mW is
therefore unmet and unmeasured on the derivative.
