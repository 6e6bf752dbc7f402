Core reset at the AXI port: release 1.5 layouts
===============================================

Three faults at the boundary between the AXI engine and the core were shared
by every revision (design review, cases B1 to B3). A coefficient write that
a core reset overtook reached its SRAM while the reset cleared the
acknowledge, so the engine answered ``SLVERR`` over a written word. The
engine sampled the configuration registers' reset stage on ``axi_clk`` one
or two ``clk`` cycles late and took writes inside the core reset. The
crossing between the two clocks was timed only with the pins in phase.

The specification's new testbench sweeps a coefficient write against the
fall of ``rst_n`` at 17 offsets and holds the AXI ready outputs low from the
fifth ``clk`` edge after the fall. On the RTL of release 1.4 its
``core_reset`` run failed eight times
(`excerpts/core_reset_sweep.txt <excerpts/core_reset_sweep.txt>`_)::

   ERROR at cycle 9946: AXI ready high 5 clk edges after rst_n fell
   ERROR at cycle 10222: coefficient write with rst_n falling 3 cycles after it was offered answered 10 and left c3c30006
   ...
   ERROR at cycle 10360: coefficient write with rst_n falling 6 cycles after it was offered answered 10 and left c3c30009

RTL
---

The configuration registers' reset stage is now a flop on ``axi_clk``, and
the engine reads that flop itself in its ready outputs and its idle
decision, so both take and leave the core reset at the same edge. The
coefficient handshake (the registers' request state and the fitter's access
tracker) is cleared only when both resets are in effect: an access that has
reached its SRAM is acknowledged through a core reset and answered OKAY, one
not yet issued is never issued and ends with ``SLVERR``, and a register
access whose answer the engine has not taken ends with ``SLVERR``. All 11
runs of the bench pass on the base RTL.

The first layout run of the fix timed a path from ``rst_n`` through the
configuration registers' test bypass into ``s_axi_wready`` at -4.92 ns:
synthesis had merged the bypass multiplexer into the ready gating, so the
constant ``test_mode`` no longer cut the path. The reset stage now gives the
flop itself to logic that reads the reset as data (case B4).

Constraints
-----------

The top may deliver ``axi_clk`` up to 0.1 ns before or after ``clk``. A
source latency range of -0.1 to +0.1 ns on ``axi_clk`` was tried first. It
also applied to paths within ``axi_clk`` that start or end at its ports, and
the derivative's first sign-off timing failed output hold on
``s_axi_bvalid`` by 0.028 ns at the fast corner. The offset is now 0.1 ns
added to the setup and hold uncertainty of the paths between the two
clocks, both ways.

Layouts
-------

The base revision, the second stepping and the derivative are laid out
again from their RTL: R7 (base), S5 (the second stepping's ECO on R7) and
D10 (derivative). The derivative's metal-only stepping is not made again
(Open, below).

Base revision (R7). The first run after the constraint change stopped
before detailed routing: one track overflowed at global route and setup
read -0.37 ns on ``u_shower.out_queue``, behind a net that global routing
had taken around crowded edges (slew 2.91 ns). The route stage now repairs
slew, capacitance and setup on the global routes' parasitics where the
overflow or the slack fails its gate, and routes the changed nets again.
R7 then read no overflow and +0.238 ns at global route, and +0.20 ns setup
and +0.05 ns hold after the hold ECO, with no router marker. The same
repair left D10, which passed the gate, as it was.

Sign-off's timing of that layout failed setup by 0.106 ns on four endpoints
of the shower unit (``u_shower.s2_old_crossing[2]`` into
``u_shower.occupancy[45]``), 0.31 ns worse than the flow read the same path.
The base revision's ECO stage now repairs setup under a margin of 0.4 ns on
the extracted wires before it pads hold, as the derivative's closing stage
does; 346 cells changed, and the flow then read +0.37 ns setup and +0.05 ns
hold (R7c).

The derivative's first whole sign-off run then failed ``frozen`` on 408
pin places and 161 pin orders against R7: the base floorplan places its
pins from the netlist, and R7's new netlist moved them from R6c's, while
the derivative takes R6c's pin table (``lp/base_pins.txt``). The base
floorplan now puts every signal pin back where that table has it, so the
block keeps the pins that the chip top has connected since release 1.1.
With them, setup read -0.446 ns at global route; the repair took it to
+0.247 ns but its incremental route left one track over, so the route stage
now routes every net again in that case (no overflow, +0.022 ns). The ECO
stage changed 347 cells, and R7 reads +0.40 ns setup and +0.04 ns hold in
the flow, with no router marker.

Second stepping (S5). The ECO script found the ID register's read path by
two gate names of R6c's netlist, which R7 no longer has. ``eco/id_select.py``
now finds the select of address 0x000 and the two gate inputs in the routed
netlist, each where the read register's next state then equals the
reference's on random values of every register. A first version put the
edit at the read registers' D pins, where it also reached the coefficient
answer and the hold path, and sign-off's ``equiv`` failed on
``u_config.ack_rdata``. The cone of the round-robin rule then failed
sign-off's ``equiv`` and the proof against the reference on the six pointer
registers: with 256 random patterns ``eco/cone.py`` took a net of the old
grant logic for the new inverse of ``grant_vec[2]``. It now draws 4,096,
which rejects that net, and the cone builds its own inverter. S5's
frozen-cell list names the eleven cells of R7's old cone. On R7 the ECO
adds 55 cells and removes 11, moves none, and the flow reads +0.40 ns setup
and +0.04 ns hold; the proof of the reference against S5's routed netlist
is EQUIVALENT.

Derivative (D10). The closing stage trimmed the tree towards the base
revision's insertion figures, written into the script from R6c (2.302 ns
mean and 2.486 ns maximum at the slow corner). It now reads them from
``lp/base_clock.txt``, the base revision's clock check. The first D10 had a
skew of 1.014 ns at the slow corner: the tree stage moved the shower unit's
history SRAM clock pins three levels up to 1.535 ns, and their weight made
the history registers the latest sinks at 2.550 ns. The move now stops
where the pin would come earlier than the latest register less 0.45 ns on
placement estimates; that left 0.723 ns, with the SRAM clock pins of planes
0 and 1 at 1.678 ns as the builder put them. The closing stage now narrows
the spread on extracted wires, one step a round: an SRAM clock pin that is
the earliest sink gets a buffer of its own where it still comes before
every register that captures its read data, and otherwise the buffers on
the way to the latest sink are upsized one size, the one with the longest
stage first. 19 steps took the spread to 0.549 ns. The new base revision's
tree came out 0.12 ns earlier than D10's at the slow corner and its AXI
tree 0.57 ns earlier, so the closing stage also upsizes the clock buffers
with the most delay times registers beneath (20 steps) and takes out the
tree stage's AXI delay cells while the AXI tree is late (one). Against R7
as released, whose AXI tree ends at 2.468 ns, taking out one delay cell
left D10's at 2.025 ns, out of reach of one trim cell, so the trim now
chains up to three; two brought it to 2.434 ns.

===================  ==========  =========  =========  ==========  =========
D10 clock, slow      spread      clk mean   clk max    AXI mean    match
===================  ==========  =========  =========  ==========  =========
first run            1.014 ns    2.198      2.550      2.509       --
SRAM move bounded    0.723 ns    2.071      2.401      2.506       against R6c
spread steps         0.548 ns    2.070      2.236      2.506       against R7a
against R7c          0.565 ns    2.153      2.330      2.025       +0.074, +0.058, +0.006
against R7           0.550 ns    2.201      2.382      2.434       +0.000, -0.003, -0.034
===================  ==========  =========  =========  ==========  =========

D10's first whole sign-off run (layout of commit a5b4bb1) passed 29 checks
and failed ``electrical`` on one pin
(`excerpts/signoff_d10_first.txt <excerpts/signoff_d10_first.txt>`_)::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_shower.u_hit_history.write_data_q[32]$_DFFE_PP_/Q 311.3 fF (at most 300)

The closing stage's extraction had passed that net. The stage now repairs
drivers with a capacitance margin of 10% after its hold repair: four nets,
seven cells resized and eight buffers, +0.29 ns setup and +0.04 ns hold in
the flow, no router marker (commit d644a48).

Sign-off
--------

=================  =============  ===========  ===========  ========  ========
layout             verdict        setup (ns)   hold (ns)    power     IR drop
=================  =============  ===========  ===========  ========  ========
R7                 SIGNOFF PASS   +0.155       +0.022       128.2 mW  0.081%
S5                 SIGNOFF PASS   +0.156       +0.022       128.2 mW  0.081%
D10, first run     SIGNOFF FAIL   +0.075       +0.033       70.1 mW   0.061%
D10                SIGNOFF PASS   +0.023       +0.033       70.2 mW   0.061%
=================  =============  ===========  ===========  ========  ========

Setup is the slow corner's and hold the fast corner's, power the typical
corner's on the workload run. The whole runs were made with ``--record``
(``runs/signoff.csv``); D10's passed 30 checks
(``excerpts/signoff_d10.txt``). The paths by class are in
``excerpts/path_classes_r7.txt``, ``_s5.txt`` and ``_d10.txt``:
R7's worst setup path is the shower unit's occupancy update (+0.155 ns),
its arbiter loop closes with +3.053 ns, and S5's round-robin loop with
+0.256 ns to ``elig`` and +0.939 ns to the pointer, with no exception. D10's
worst setup path is the same shower class at +0.023 ns.

CI from a clean clone of commit a5b4bb1 with an empty ``HOME`` passed in
1,662 s, beside D10's first sign-off run, and rebuilt R7, S5 and D10 byte
for byte (``excerpts/ci_timing_1_5.txt``).

Open
----

- The metal-only stepping is not made on D10 (``signoff/pending``). Its
  mapping reads D9's netlist: D10's old cone has no complement of
  ``fit_credit`` and read bit 1 no private inverter. A mapping widened for
  both routed and passed its own random checks, but the proof against the
  reference found it NOT-EQUIVALENT at ``u_config.ack_rdata[0]`` and
  ``u_config.window_x[0]``; it was not kept.
- The second stepping's patched RTL against its reference netlist stays
  undecided, in this machine's build and in the clean clone
  (``signoff/pending``).
- A new mutant survives on R7 and S5: ``config_rst_n`` inverted in the
  coefficient handshake's reset. No run of the testbench has a coefficient
  access in flight when ``axi_rst_n`` falls.
- The deck's extra DRC rules were not run on R7, S5 or D10.
