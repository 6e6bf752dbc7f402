Placement at six lanes
======================

Runs P6b to P6f took the 6-lane netlist from the 16-lane outline to one
sized for it, and closed setup at placement.

Outline
-------

The 16-lane die (3292.80 by 2079.00 um) left the 6-lane design at 50%
utilization. The outline was derived again from the 6-lane synthesis, as
the specification's sizes and margins state: 1.737 mm2 of scan-inserted
cells and 1.493 mm2 of SRAMs over 0.62 give a core of 2895.36 by 1806.84 um
on the site and row grid, and a die of 2936.00 by 1852.20 um (5.44 mm2).
The floorplan check reads 61.7% at the floorplan.

Reset trees
-----------

P6b met setup (+0.34 ns) but reset recovery had only +0.83 ns, and the
reset nets were again chains of 25 buffers. The reset stages of the RTL
(one flop per unit) had been placed by the placer next to the synchronizer,
because nothing pulls a flop towards the thousands of pins it drives. The
placement script now fixes each reset stage and its test-mode mux at the
centre of the registers it resets until repair has buffered its net. P6c
then had +1.92 ns of recovery.

::

   P6b  u_core_reset -> load_slew chain (25 buffers) -> RESET_B   +0.83 ns
   P6c  reset stage at the unit's centre                          +1.92 ns

Reset pin bound
---------------

The half-period bound on the reset pins also covered ``rst_n`` through the
test-mode muxes of the reset stages to every register, which in ``func``
never switches (``test_mode`` is held low). The bound now ends at the
clocked synchronizer stages (``-to [all_clocks]``), as the constraint's
comment says.

Shower channel
--------------

With that netlist, P6d missed by 3.18 ns. The shower unit's window
comparison had been placed in the 80 um channel between the two history
SRAMs, and its wires ran around the upper SRAM; placement's repair gave up
on the path. Widening the channel to 160 um (P6e) put the logic beside the
SRAM pins, and the worst path before repair went from between -3 and -5 ns
to -0.6 ns.

Result
------

================================  ============  ============
figure                            P6b           P6f
================================  ============  ============
setup WNS, clk                    +0.34 ns      +0.40 ns
recovery, reset pins              +0.83 ns      +2.46 ns
instances                         --            109,587
utilization after placement       --            63.8%
arbiter loop (into ``elig``)      --            +1.61 ns
================================  ============  ============

The worst paths of P6f are the fitter's partial sums (+0.40 ns), the
shower's stage 2 (+0.41 ns) and the bound from ``rst_n`` to the first
synchronizer stage (+0.41 ns). Hold misses by 0.66 ns at the SRAM data and
mask pins, as planned for repair after the clock tree. Not checked at this
stage: hold, the fast corner, the clock tree, routing and IR drop.

The arbiter fence is a 460 um square with 5,977 cells at 61%, which leaves
about 83,000 um2 for the second stepping's 150 cells.

Checks seen to fail
-------------------

The floorplan check failed as it should on a copy of the placed DEF with
``hit2_data[5]`` moved to the north edge::

   FAIL pins on their edges and layers: hit2_data[5] (top)

The placed-slack check failed as it should on the log of run P6a::

   placed setup WNS -1.87 ns       (exit 1)
