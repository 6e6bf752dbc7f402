Derivative's metal-only stepping: mapping and edit
==================================================

The round-robin tie rule of the second stepping goes into the derivative's
layout by metal alone. ``make lp-eco-estimate`` maps the patch's logic onto
the arbiter's six spare islands and the cells of the old lowest-lane cone,
edits the derivative's routed database (``build/pot_trigger_lp/final.odb``)
by pins, nets and names only, and times the result with estimated wires for
the touched nets. It writes ``build/pot_trigger_lp_eco/edit.odb``,
``edit.def``, ``edit.v`` and ``touched_nets.txt``, from which the touched
nets are routed.

The stepping is made on D10 (run LE7, layout E3), the derivative as it
carries the mended AXI port. Its figures are in the first section. The
sections after it record the runs on D9 (LE1 to LE6, layouts E1 and E2) as
they were made at release 1.4; the method is the same, and where LE7
differs the first section says so.

On D10 (LE7)
------------

The reference netlist is built as below, from D10's synthesis (77,923
cells). D10's old cone has 11 cells and reads ``fit_credit`` alone
(``net4019``), where D9's also read its complement, so the mapping takes the
complement as optional. The table of gates is D9's, and the exhaustive and
random checks pass::

   exhaustive check: grant_vec and the pointer's next value equal the patch's in all 16640 cases of 15 boundary signals
   spare outputs shut in by the derivative's Metal2: 23 of 640
     shut in: spare_arbiter2_flop1/Q
   assignment: weighted wire length 9197 um from the nearest spares, 5126 um after annealing
   random simulation: the next states of all 15871 registers equal the reference's on 256 patterns, and again with the AXI address biased towards REG_ID

Only one spare of the fence is shut in on D10, so the mapping needs no
grid island for the arbiter. The 37 gates take 2 AOI21, 7 inverters (2 of
them the old cone's freed inverters), 6 MUX2, 11 NAND2, 6 NOR2, 5 OAI21 and
6 flops, all in the fence; the nine other cells of the old cone are
rewired in place.

The ID edit is new. D9's pins for it (a tie-low on bit 0's select and a
private inverter at bit 1's register) do not exist in D10, and an earlier
attempt on D10 tied a pin of an AND4 whose output also feeds the write
merge of ``window_x``; the proof then found ``u_config.ack_rdata[0]`` and
``u_config.window_x[0]`` NOT-EQUIVALENT. The mapping now searches each read
data bit's D cone for a gate pin whose gate reaches that register alone,
and puts a MUX2 spare selected by the REG_ID decode in front of it, which
forces the net low (A1 on the island's tie-low net) or high (A1 on the
select) as the gates behind it need. A pin qualifies when the register's D
equals the reference's on 1,024 patterns with the AXI address biased, so
that coefficient answers under the REG_ID address are seen too::

   ID register: read bit 0 forced low at u_config._2300_/B1 (net u_config._0825_, 2 qualifying pins) by spare_row5_column8_mux, S on net7763, A1 on the tie net spare_row5_column8_low2
   ID register: read bit 1 forced low at u_config._2302_/A2 (net u_config._0830_, 1 qualifying pins) by spare_row5_column7_mux, S on net7763, A1 on the tie net spare_row5_column7_low2

Bit 0's pin takes the read value of bit 0 (``read_value & ~select``), and
bit 1's takes its complement ahead of the OAI21 that forms the register's D,
so both bits follow the select where a register is answered and keep the
coefficient word where a coefficient is answered. The write merge is not
touched.

The edit makes 149 connections, renames six flops and creates 45 nets
(100 touched nets, 55 of which had wires). The pointer registers join
clock leaves within 0.05 ns of the loop registers' mean (2.271 ns, 95 of
311 leaves qualify). The most loaded touched nets end at 8 sinks
(``net24458``, not token, and four reset and scan enable nets), the limit.

Equivalence, now both jobs:

===========================================  ===========================
job                                          LE7
===========================================  ===========================
reference against ``edit.v``                 EQUIVALENT (exit 0), 4 s
reference against the routed ``final.v``     EQUIVALENT (exit 0), 6 s
patched RTL against the reference            EQUIVALENT (exit 0)
===========================================  ===========================

The loop estimate, touched nets estimated and every other net extracted
(``make lp-eco-estimate``), in ns at the slow corner:

=================================  ==============  ==================
path                               LE7             LE7, all estimated
=================================  ==============  ==================
arbiter loop, ``elig``             +1.525          +1.504
arbiter loop, pointer D pins       +2.220          +2.219
through ``grant_vec`` (any end)    +1.236          +1.324
ID read, bits 0 and 1              +1.216          +1.154
any path from ``u_axi.req_addr``   +0.751          +0.908
hold, pointer D pins (fast)        +0.266          +0.266
=================================  ==============  ==================

The routing of E3 and its checks are in ``runs/lp_eco_route.rst``.

Earlier runs on D9
------------------

Every figure from here on is from run LE6 (attempt E2 of the routed layout
on D9) unless a table or section says otherwise. LE5 was attempt E1, and its
figures are kept under "Attempt E2" below.

Reference netlist
~~~~~~~~~~~~~~~~~

``make lp-eco-synth`` repeats the derivative's synthesis with its records,
and the result equals ``build/pot_trigger_lp/synth.v`` byte for byte. The
patched copy built like it has 593 of 596 operators as the records tell.
The reference (``build/pot_trigger_lp_eco/synth.v``, 77,946 cells) takes
``track_arbiter`` (5,474 cells, 1,358 registers) and ``config_regs``
(1,786 cells) from the patched run and every other unit from the
derivative's, as for the second stepping. It holds the six pointer
registers ``u_arbiter.after_last[0]`` to ``[5]``. The pointer's lane 0 is
never set by the patch, but it is a register of the reference, so it is
mapped like the others.

Mapping
~~~~~~~

D9's old cone is 12 cells: ``grant_vec = fit_credit & lowest(top_vec)`` in
four AND2, three NOR2, a NAND2, a NOR4, an AND4 and two inverters of
``top_vec``. The mapping keeps that lowest-lane network and feeds it
candidates in place of ``top_vec``::

   s    = |(top_vec & after_last)
   c[i] = top_vec[i] & (after_last[i] | ~s)
   grant_vec = fit_credit & lowest(c)

When a top lane lies after the pointer, the candidates are those lanes,
and otherwise all top lanes, so the lowest candidate is the patch's pick.
The ten gates of the old cone are rewired from ``top_vec`` to ``c``, and
its two inverters of ``top_vec`` go free, since the OAI21 gates that form
``c`` give ``~c`` too. Lane 2 and lane 5 fold their AND into the AOI21 of
the ``s`` tree.

The pointer's next value is formed from the candidates. While granting
(and so with ``fit_credit``), ``after_next[i]`` is the OR of ``c`` below
lane ``i``. The register loads on ``granting | token_now``, both taken from
D9's nets (``u_arbiter._01104_``, not granting, and ``u_arbiter._01129_``,
not token). A token comes only with ``elig == 0``, which makes ``top_vec``,
``c`` and that OR 0, so the same load clears the pointer. This holds for
every register value, not only for reachable states. Lane 0 loads 0 on
either condition and keeps its value otherwise.

``lp_eco/map.py`` checks the mapped network against the patch's function
on every value of ``top_vec``, the pointer, ``fit_credit``, ``elig != 0``
and ``held & last``, and then the whole edited netlist against the
reference by random simulation of every register's next state::

   exhaustive check: grant_vec and the pointer's next value equal the patch's in all 16640 cases of 15 boundary signals
   random simulation: the next states of all 15872 registers equal the reference's on 256 patterns, and again with the AXI address biased towards REG_ID

Cells by type and island, with the old cone's two inverters as ``freed``,
the grid island ``row3_column5`` south of the fence, and the ID change on
the grid island ``row5_column8``:

====================  =====  =====  =====  =====  =====  =====  =====  ==========  ==========  =====
master                arb0   arb1   arb2   arb3   arb4   arb5   freed  row3_col5   row5_col8   total
====================  =====  =====  =====  =====  =====  =====  =====  ==========  ==========  =====
``sg13g2_nand2_1``    2      2      2      2      2      1      --     --          --          11
``sg13g2_nor2_1``     --     1      --     1      2      2      --     --          --          6
``sg13g2_inv_1``      1      1      --     1      1      1      2      --          --          7
``sg13g2_mux2_1``     1      --     1      1      1      1      --     1           --          6
``sg13g2_a21oi_1``    --     1      --     1      --     --     --     --          --          2
``sg13g2_o21ai_1``    1      1      1      1      --     1      --     --          1           6
``sg13g2_sdfrbpq_1``  1      1      1      1      --     2      --     --          --          6
====================  =====  =====  =====  =====  =====  =====  =====  ==========  ==========  =====

Of the 37 gates in the arbiter 31 invert, seven are inverters, two are NOR2
with one input on their tie net that serve as inverters (``~after_last[0]``
and lane 5's ``~(after_last[5] | ~s)``), and none is an inverter pair. The
ID change takes one OAI21. The six MUX2 are the five pointer selects and
the AND that forms ``~s`` (its ``A0`` stays on its tie-low net). The ten
rewired cells of the old cone and the freed ``u_arbiter._05603_`` and
``u_arbiter._07222_`` keep their masters and places. The gates were assigned
to spares by simulated annealing on the wire length, the loop's nets
weighted three times, from 9,373 um for the nearest spares to 6,176 um.

Five spares of the fence are not taken, because D9's Metal2 covers their
output pin from end to end and the router would find no way in (the same
rule as the held routing's, read from D9's DEF before the edit):
``spare_arbiter0_flop1/Q``, ``spare_arbiter1_mux/X``,
``spare_arbiter2_inverter/Y``, ``spare_arbiter4_oai/Y`` and
``spare_arbiter5_nand0/Y``. The fence then lacks one MUX2, one OAI21 and
one inverter. The four grid islands nearest the fence lend theirs, and the
annealing puts the pointer select of lane 5 on ``spare_row3_column5_mux``,
about 250 um south of the fence. Lane 5's candidate is formed from two NOR2
and a NAND2 instead of an OAI21, and ``~after_last[0]`` from a NOR2, so no
OAI21 or inverter of the grid is needed.

Spares left per island, with the five shut-in spares left out:

==================  =====  ====  ===  ====  =====  =====  =====
island              NAND2  NOR2  INV  MUX2  AOI21  OAI21  flops
==================  =====  ====  ===  ====  =====  =====  =====
``arbiter0``        0      2     0    0     1      0      0
``arbiter1``        0      1     0    0     0      0      1
``arbiter2``        0      2     0    0     1      0      1
``arbiter3``        0      1     0    0     0      0      1
``arbiter4``        0      0     0    0     1      0      2
``arbiter5``        0      0     0    0     1      0      0
``row3_column5``    2      2     1    0     1      1      2
``row5_column8``    2      2     1    1     1      0      2
==================  =====  ====  ===  ====  =====  =====  =====

The fence has no NAND2, inverter, MUX2 or OAI21 left. A hold fix would take
one of its seven NOR2 as an inverter, or a grid island.

Pointer registers
~~~~~~~~~~~~~~~~~

The six taken spare flops carry the reference's names
(``u_arbiter.after_last\[i\]$_DFFE_PN0P_`` in the database). Each takes the
nearest clock leaf of the arbiter that has no clock gate ahead of it, has
fewer than 8 sinks and arrives within 0.05 ns of the mean of the ``elig``
registers (2.465 ns at the slow corner on extracted wires, 83 of 311
leaves qualify), the nearest reset and scan enable nets of the arbiter's
registers with room, and a place in the chain just ahead of the nearest
arbiter scan flop. The first run picked a leaf behind the store's clock
gate by its arrival alone; the script now follows each leaf back to its
root and refuses gated ones.

=================  =======================  ============  ========  ===========
register           clock leaf (sinks)       arrival (ns)  reset     scan enable
=================  =======================  ============  ========  ===========
``after_last[0]``  ``clknet_leaf_562`` (5)  2.467         net25923  net30781
``after_last[1]``  ``clknet_leaf_555`` (7)  2.445         net25923  net30775
``after_last[2]``  ``clknet_leaf_562`` (6)  2.467         net25923  net30781
``after_last[3]``  ``clknet_leaf_237`` (5)  2.440         net12225  net30393
``after_last[4]``  ``clknet_leaf_346`` (7)  2.481         net12225  net30355
``after_last[5]``  ``clknet_leaf_552`` (7)  2.445         net12228  net30779
=================  =======================  ============  ========  ===========

Sinks are counted after the join. The leaves are ``clknet_leaf_N_clk_trunk_025995``.

ID register
~~~~~~~~~~~

The ID changes from 0x504F5401 to 0x504F5402 on the grid island nearest the
read data registers, ``spare_row5_column8``. The REG_ID select reaches bit
0 of the read multiplexer at ``u_config._1876_/B1`` (net ``net7421``), which
now takes that island's tie net ``spare_row5_column8_low3``. Bit 1 gets the
select at the read data register's own input: the inverter
``u_config._2340_`` that drove ``u_config.ack_rdata[1]``'s D gives way to
the island's OAI21, ``~((~select | coefficient answer) & u_config._1063_)``,
and its input goes onto the tie net. Both pins were found by simulation
with the AXI address biased towards REG_ID.

Three earlier places for bit 1 cost D9's worst path class, the AXI address
into ``window_clusters``, which sign-off reads at +0.064 ns and the estimate
at +0.397 ns. Bit 1's read value ``u_config._0857_`` also feeds the write
merge of five configuration registers, so an OR on it lies on that path:

=================================================  ===============  ===============
bit 1's select, estimated with extracted wires     AXI address      ID read
                                                   (ns)             (ns)
=================================================  ===============  ===============
LE1: MUX2 on the read value's net, all loads       +0.058           +0.900
LE2: MUX2 on a branch of the read multiplexer      -0.920           -0.020
LE3: MUX2 at ``u_config._2339_/B2``                +0.328           +0.912
LE5: OAI21 at the register's input                 +0.398           +0.988
=================================================  ===============  ===============

LE2's branch got its select from a late net of the decode and 240 um of
wire each way. LE3 still loaded ``u_config._0857_`` with a branch to the
island. LE5 touches no net of that path. The five registers' D inputs
then lack the select that the reference's have, where their clock gates
are closed.

Fanout
~~~~~~

Every net that gains a sink, against the limit of 8, after clock, reset
and scan are joined (``build/pot_trigger_lp_eco/touched_fanout.txt``):

==========================================  ======  =====
net                                         before  after
==========================================  ======  =====
``clknet_leaf_562`` (clock)                 4       6
``clknet_leaf_346``, ``_552``, ``_555``     6       7
``clknet_leaf_237`` (clock)                 4       5
``net25923`` (reset)                        4       7
``net12225`` (reset)                        5       7
``net12228`` (reset)                        4       5
``net30393`` (scan enable)                  7       8
``net30355``, ``net30775`` (scan enable)    6       7
``net30779``, ``net30781`` (scan enable)    5, 1    6, 3
``u_arbiter._01104_`` (not granting)        5       6
``u_arbiter._01129_`` (not token_now)       5       6
``u_arbiter.top_vec[4]``, ``[5]``           1       2
``u_config._0529_`` (not REG_ID)            7       8
``net14758`` (coefficient answer)           6       7
==========================================  ======  =====

``top_vec[0]`` to ``[3]`` fall from 3 to 2 sinks, and ``grant_vec`` and
``fit_credit`` keep their pins. Of the new nets, ``u_arbiter.rr_ns`` and
``u_arbiter.rr_update`` have 6 sinks and the others at most 4. The edit
stops on a touched net above 8.

Edit
~~~~

``lp_eco/edit.tcl`` makes 147 connections, renames six flops and creates 43
nets. The dont_touch marks of the spare gates and tie nets are lifted for
the edit and set again. The script stops if a cell's master, place,
orientation or status changed or an input of a used cell floats. 100 nets
changed pins, the tie nets among them, and lost their wires (57 had
wires); ``touched_nets.txt`` lists them as the DEF names them. The old
cone's ``u_arbiter._01542_`` and ``u_arbiter._03158_`` were left without
pins and are removed. An earlier run listed ``VDD`` and ``VSS`` as touched,
because it compared pins by cell name and the flops had been renamed; pins
now go by cell.

Loop estimate
~~~~~~~~~~~~~

``lp_eco/estimate.tcl`` extracts the routed wires of every untouched net,
estimates the touched nets from the cells' places (``estimate_parasitics
-placement``), and times the loop at the slow corner with the project's
constraints and their 5% derates and 0.2 ns uncertainty. A second reading
estimates every net, as a bound. The script fails below 0.31 ns on
``elig`` or the pointer.

=================================  =======  ========  ========  ========  ===========
path (slow corner)                 D9       LE3       LE5       LE6       LE6, all
                                                                          estimated
=================================  =======  ========  ========  ========  ===========
arbiter loop, ``elig``             +3.189   +0.947    +1.663    +1.588    +1.597
arbiter loop, pointer D pins       --       +1.649    +2.294    +1.707    +1.722
through ``grant_vec`` (any end)    +2.333   +0.763    +1.063    +1.010    +1.254
ID read, from ``u_axi.req_addr``   --       +0.912    +0.988    +0.988    +1.131
any path from ``u_axi.req_addr``   +0.397   +0.328    +0.398    +0.398    +0.582
hold, pointer D pins (fast)        --       +0.258    +0.253    +0.271    +0.270
hold, ``elig`` (fast)              --       +0.261    +0.261    +0.261    +0.259
worst setup, worst hold            +0.34,   +0.33,    +0.34,    +0.34,    +0.15,
                                   +0.05    +0.05     +0.05     +0.05     +0.04
=================================  =======  ========  ========  ========  ===========

D9's column is the same extraction on its own database; sign-off read its
loop at +3.119 ns. The loop's worst path in LE5 is below. LE6's runs
through the same gates of the mapping on other spares of the fence, ends
at ``elig[1]`` at 6.969 ns, and does not pass lane 5's NOR2 and NAND2::

   u_arbiter._07221_/Y (sg13g2_a221oi_1)        3.853   top_vec[3]
   spare_arbiter1_nand1/Y (sg13g2_nand2_1)      4.057
   spare_arbiter4_nand1/Y (sg13g2_nand2_1)      4.155
   spare_arbiter4_aoi/Y (sg13g2_a21oi_1)        4.256
   spare_arbiter1_mux/X (sg13g2_mux2_1)         4.716   ~s, 6 loads
   spare_arbiter5_oai/Y (sg13g2_o21ai_1)        4.991
   spare_arbiter5_inverter/Y (sg13g2_inv_1)     5.211   c
   u_arbiter._05597_/Y (sg13g2_nor4_1)          5.609
   u_arbiter._07583_/X (sg13g2_and4_1)          6.152   grant_vec[5]
   u_arbiter.elig[1]$_DFF_PN0_/D                6.893   required 8.557, slack +1.663

In LE1 to LE3 the pointer's OR terms were taken from the old cone's NOR4
(three more loads on ``u_arbiter._01537_``), whose output then took 0.83 ns
and the AND4 behind it 0.68 ns. Forming them from the candidates gained
0.72 ns on the loop: LE4, the new terms with LE3's place for the ID, read
+1.664 ns on ``elig`` and +0.303 ns from the AXI address.

The estimate leaves 1.28 ns above the 0.31 ns by which the second
stepping's flow read its loop better than sign-off, so the loop goes on
to routing.

Equivalence
~~~~~~~~~~~

``make equivalence-lp-eco`` runs two equivalence jobs. The second, from
the reference netlist to ``edit.v`` register by register, passes (exit 0)
with the clock gates taken as enables (``tools/README.rst`` gives its
report line).

Taken as cells, the gates leave the five configuration registers above
unequal (their D inputs differ where their gates are closed), and the job
gives no answer (exit 2), with 485 registers unpaired. The first job, from
the patched RTL to the reference netlist, gave no answer (exit 2) after
its 1,200 s budget with 299 registers of the RTL's reference unpaired and
nine compare points not decided, and in the same way with the clock gates
taken as enables and with the patched run's stages alone as hints.

Attempt E2: no new pin under held Metal2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E1 (LE5) took four spares whose output D9's wires cross on Metal2
(``after_last[5]``'s Q on ``spare_arbiter0_flop1``, ``spare_arbiter1_mux``,
``spare_arbiter2_inverter`` and ``spare_arbiter4_oai``). The router found
no way into them, so the held routing routed the nets over them anew, and
three of those reach Metal4 (``runs/lp_eco_route.rst``). ``lp_eco/map.py``
now reads D9's DEF and the LEFs and leaves out every spare whose output pin
has its centre line covered from end to end by D9's Metal2, bloated by the
spacing and half a Via1 pad, as the held session's own rule does. The rule
counts every D9 wire, tie nets included, so it also drops
``spare_arbiter5_nand0``, which E1 used and the held session let pass
because the Metal2 over it belonged to a tie net that the edit emptied.

The first try (LE6a) took the missing OAI21 from ``spare_row3_column5``,
250 um south of the fence. That OAI21 lies on the loop, and the ``~s`` net
with its six loads and ``top_vec[3]`` had to reach it. The estimate read
+0.606 ns on ``elig`` and -0.260 ns through ``grant_vec`` into
``grant_pattern[4]``, where ``spare_arbiter4_mux/X`` took 0.601 ns and the
OAI21 0.894 ns. LE6 keeps every loop gate in the fence. Lane 5 forms
``~c[5] = ~(top_vec[5] & (after_last[5] | ~s))`` as a NAND2 of
``top_vec[5]`` and a NOR2 used as an inverter of ``~(after_last[5] | ~s)``,
because its candidate goes straight into the AND4 of ``grant_vec[5]``, and
``~after_last[0]`` comes from a NOR2 as well. Only lane 5's pointer select,
off the loop, is on the grid island.

======================================  ==========  ==========
figure                                  E1 (LE5)    E2 (LE6)
======================================  ==========  ==========
new pins under D9's Metal2              4           0
spares of the fence left out            0           5
gates in the arbiter, of them on grid   35, 0       37, 1
touched nets, connections, new nets     97, 143,    100, 147,
                                        41          43
weighted wire after annealing (um)      5,008       6,176
loop estimate, ``elig`` (ns)            +1.663      +1.588
loop estimate, pointer (ns)             +2.294      +1.707
through ``grant_vec`` (ns)              +1.063      +1.010
exhaustive and random checks            pass        pass
nets above 8 sinks                      0           0
second equivalence job                  exit 0      exit 0
======================================  ==========  ==========

The second equivalence job was run by hand on LE6's routed netlist
(``final.v``) with the job file that ``make`` writes, since the first job
ahead of it in ``make equivalence-lp-eco`` ends without an answer. It passed::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
   register by register, ... cloned_gates: allow ...; clock_gates: as_enables

The first job was not run again. The shut-in rule of the mapping was not
seen failing on a bad input; it names the same four pins as the held
session did in E1, and the held session finds no shut-in pin on E2.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each check of the mapping and the estimate was run once on a bad input, in
copies of the scripts outside the repository:

- with lane 0's next value taken from the pointer itself in place of its
  complement, the exhaustive check stopped:
  ``FAIL  after_last D[0] differs from the patch in 8384 of 16640 cases``;
- without the tie-low on bit 0's select, the random simulation stopped:
  ``map: 1 registers differ from the reference, first ['u_config.ack_rdata[0]']``;
- with a margin of 2.0 ns, the estimate stopped:
  ``estimate: less than 2.0 ns left on: arbiter loop, elig``.

Open
~~~~

- The first equivalence job has no answer, so the reference netlist is not
  yet proved equal to the patched RTL here. Sign-off's ``rtl`` check compares
  the final netlist with the RTL directly.
- Sign-off's ``equiv`` proves clock gates as enables; whether it accepts the
  five configuration registers' D inputs is not yet seen. If it does not,
  the select has to reach their write merge too, on the path that LE1
  timed at +0.058 ns against D9's +0.397 ns, which sign-off would miss.
- The figures of this record rest on estimated wires for the touched nets.
  The routed layout's timing and clock checks are in
  ``runs/lp_eco_route.rst``.
- Every make target that depends on ``tools/tools.mk`` sees its sums
  change with this stepping's equivalence jobs, and the derivative's own
  synthesis stamp holds that file too. The runs here were made with
  ``make -o`` on the three synthesized netlists, so that the derivative's
  synthesis was not run again; a plain ``make`` will run it, and D9's layout
  then rebuilds unless the netlist comes out byte for byte as before.

Whole sign-off runs
~~~~~~~~~~~~~~~~~~~

E1's whole run (``signoff run signoff/pot_trigger_lp_eco.toml -j 6``) was
stopped after 26 minutes by the machine's memory guard, with the release
1.3 sign-off and the extra DRC rules beside it. Until then ``lock``,
``design``, ``size``, ``structure``, ``antenna``, ``grid``, ``crossings``,
``bench``, ``placement`` and ``equiv`` (6 of 6 items, so the five
configuration registers whose gates are taken as enables pass there too)
had passed, and ``frozen`` had failed on the held layers, as the layer
comparison had found::

   fail layer/Metal4: 5 changes: u_arbiter._01211_ (Via3_XY gone from 1320 1041.18), ...

E2's whole run (the same command on ``final.def`` sha256 d32f6cfc...,
46 minutes) ended **SIGNOFF FAIL**: 28 checks passed, and ``parasitics``,
``goals`` and ``record`` failed::

   PASS  frozen       12 of 12 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 990 s
   PASS  rtl          7 of 7 items passed, 1898 s
   FAIL  parasitics   0 of 3 items passed, 2352 s
           fail slow_1p08V_125C: 5 of 102265 loaded nets have no or partial parasitics (unrouted or open?):
           clknet_leaf_237_clk_trunk_025995, clknet_leaf_346_clk_trunk_025995, clknet_leaf_552_clk_trunk_025995, ...
   FAIL  goals        7 of 8 items passed, 0 s
           fail metal_only_cells: 12 (at most 0)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pot_trigger_lp_eco (not signed off): 28 passed; failed: parasitics, goals, record

- ``parasitics``: the five failing nets are exactly the clock leaves that
  took a pointer flop. Each branch ends on a patch that the router drew
  over D9's Metal2 at the joint, so the branch and D9's wiring overlap in
  metal but share no point of the wire's path, and an extractor that
  follows the path sees the new clock pin cut off. The other 14 kept nets
  happened to join at a path point. The fix is to end every branch on a
  point of the old path, with a short segment inside the metal that is
  already there. It was found after the run and is not made yet.
- ``goals``: the configuration counted the six renamed flops as cells
  added and removed (``frozen`` gives ``cells_added=6 cells_removed=6``).
  The goal now counts moved and resized cells only, both 0 in this run.
- ``record``: the revision has no row in ``runs/signoff.csv`` yet. Its
  first passing whole run is to be made with ``--record``.

Everything else passed, ``frozen`` with base layers, pins, pin order,
outline, the clock tree with the 12 listed changes, and TopVia1,
TopMetal1, Metal4, Via3, Via4 and Metal5 unchanged. Its figures, which
rest on the five clock leaves' partial parasitics:

======================================  ==========  ==========
figure (sign-off, slow corner)          D9          E2
======================================  ==========  ==========
setup, worst                            +0.064      +0.049
hold, worst (fast)                      +0.058      +0.058
arbiter loop, to ``elig``               +3.119      +1.218
arbiter loop, to the pointer            --          +1.280
ID read from ``u_axi.req_addr``         --          +0.217
hold into the pointer (fast)            --          +0.100
SRAM read                               +0.571      +0.571
power, typical corner                   72.30 mW    72.34 mW
cells moved, resized                    --          0, 0
nets rerouted (``frozen``)              --          102
======================================  ==========  ==========

The worst setup path now ends at ``u_config.ack_rdata[1]``, from
``u_fitter.coef_bank[1]`` through the grid island's OAI21 that carries the
ID select (+0.049 ns). The loop's estimate before routing (+1.588 ns) read
0.37 ns better than sign-off, close to the 0.31 ns that the plan allowed
for. The paths by class are ``make path-classes
SIGNOFF_OUT=build/signoff/pot_trigger_lp_eco`` on that run.

The deck's extra DRC rules ran once to completion on E2's GDS
(``final.gds`` sha256 f231db99..., ``make drc-extra-lp-eco``'s recipe,
four jobs): **PASS**, no marker, in 7,435 s
(``runs/excerpts/drc_extra_lp_eco_e2.txt``).
