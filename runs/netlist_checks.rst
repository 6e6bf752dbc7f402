Netlist simulations of the routed layout
========================================

Two short simulations of the netlist of run R6c (commit 59dbbad) stand
beside sign-off, which traces no scan chain and does not look for unknown
outputs after reset. Both run from an unknown start, in four states, with
the kit's cell and SRAM models and no timing.

Control outputs after reset
---------------------------

``make check-unknown`` holds both resets for 32 cycles with idle inputs,
then checks every control output in every cycle up to cycle 631. The
control outputs are ``hit0_ready`` to ``hit5_ready``, ``trig_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid``::

   PASS  12 control outputs known from clk cycle 16 to 631
   data bits unknown after 600 cycles: trig_data 64/64, s_axi_rdata 32/32,
   s_axi_bresp 0/2, s_axi_rresp 0/2, scan_out 16/16, total 112/116

The data outputs stay unknown while their valid is low, because their
registers have no reset. A copy of the netlist whose ``trig_valid``
register takes its D input from an unreset data register fails::

   ERROR: checks/unknown_outputs_tb.sv:145: trig_valid is x at clk cycle 36, resets released at cycle 32
   FAIL  trig_valid unknown in 596 of 616 cycles

A copy with the reset of that register tied off still passes, because
with idle inputs its D input is known one cycle into the run. The check
therefore shows that every control output settles after reset with idle
inputs, not that every control register has a reset. Traffic after
reset is left to the bench's netlist runs in sign-off.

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
