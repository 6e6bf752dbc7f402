Netlist simulations of the routed layout
========================================

Two short simulations of the netlist of run R6c (commit 59dbbad) stand
beside sign-off, which traces no scan chain and does not look for unknown
outputs after reset. Both run from an unknown start, in four states, with
the kit's cell and SRAM models and no timing.

Control outputs through reset
-----------------------------

``make check-unknown`` judges the twelve control outputs: ``hit0_ready`` to
``hit5_ready``, ``trig_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``. Both reset pins are
low from the start and rise before ``clk`` edge 32. Edges are counted from 0,
and ``axi_clk`` rises on the even ones.

The judged cycles follow from the reset path. ``rst_n`` passes two
synchronizer flops and the reset stage of a unit, so it reaches the core's
registers at ``clk`` edge 2. ``axi_rst_n`` passes two synchronizer flops on
``axi_clk`` and feeds the AXI engine without a reset stage, so it reaches it at
``axi_clk`` edge 1, which is also ``clk`` edge 2. Every control output must
be known in every ``clk`` cycle from 2 to 631. It must also be low up to the
last cycle in which its registers are still in reset after release. That is
cycle 34 for the ``clk`` outputs and cycle 35 for the ``axi_clk`` ones. In
cycle 1 all twelve outputs are still unknown. With the core latency moved one
edge either way, the check fails in cycle 1 (unknown) or in cycle 35
(``hit0_ready`` high).

While the resets are held, every input except the clocks, the resets,
``scan_en`` and ``test_mode`` is driven unknown in one run and random in every
cycle in the other (seed 1). After release the inputs are idle::

   PASS  12 control outputs known and held in reset, inputs unknown in reset
   PASS  12 control outputs known and held in reset, inputs random in reset

The data outputs ``trig_data`` and ``s_axi_rdata`` and the scan outputs stay
unknown, because their registers have no reset.

``make check-unknown-fault`` traces ``trig_valid`` back through its output
buffer to ``\u_output.trig_valid$_DFFE_PN0P_``. It then writes a copy of the
netlist with that register's ``RESET_B`` tied high and passes only if both
runs fail on ``trig_valid``::

   FAIL  trig_valid unknown in 30 and off its reset value in 0 of 630 cycles from clk cycle 2
   FAIL  trig_valid unknown in 1 and off its reset value in 0 of 630 cycles from clk cycle 2
   PASS  check-unknown fails on trig_valid with both input variants when its register has no reset

With unknown inputs, ``trig_ready`` keeps the register unknown for the whole
reset. With random inputs, it settles at the first edge with ``trig_ready``
high after the skid register is reset, so only cycle 2 catches it. A copy
written by the same script for ``hit0_ready`` shows the value check. That
register loads 1 during the reset, and the random run reports it off its
reset value in 32 cycles::

   ERROR: checks/unknown_outputs_tb.sv:267: hit0_ready is 1 in clk cycle 3, still in reset up to cycle 34 with value 0

Not checked here: a reset of one domain alone, a reset in mid-traffic, and
more than one seed. These reset cases are left to the bench's netlist runs
in sign-off.

Scan shift
----------

``make check-scan`` traces every chain in the netlist from ``scan_in`` to
``scan_out`` through the scan flops' ``SCD`` pins and any buffers, then
shifts 2,104 random bits through all 16 chains at once in shift mode and
expects each chain to give them back exactly its traced length later::

   15866 of 15866 scan registers on the traced chains
   ok    chain  0   1051 registers on clk, 2104 bits
   ok    chain 15     95 registers on axi_clk, 2104 bits
   PASS  16 chains shift 2104 bits each

Chains 0 to 14 hold 1,051 or 1,052 registers on ``clk`` and chain 15 holds
the 95 registers on ``axi_clk``. Each check took under 15 s at four
threads.

The check failed as it should on two damaged copies of the netlist. With
one ``SCD`` pin in chain 9 tied low, the trace stops::

   FAIL  chain  9  tied to the constant 1'b0, at pin SCD of \g_lane[0].u_lane.g_plane[0].distance_q[1]$_DFF_P_, register 957 counted from scan_out

With that register's ``SCE`` tied low instead, the chain traces but the
shift fails::

   FAIL  chain  9   1052 registers on clk, 1440 of 2104 bits wrong

Not checked here: shift timing (left to sign-off's slack check in the
``shift`` mode), a chain that passes through cells other than buffers and
inverters (the trace reports it as broken), and more than one seed.
