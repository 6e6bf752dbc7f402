Interface of ``pot_trigger``
============================

The block has six hit ports on the south edge, one trigger port on the north
edge, an AXI4-Lite slave on the east edge, and clock, reset and test pins. All
data ports use valid/ready: a word moves in a cycle where both are high. The
word formats and the behaviour behind the ports are in :doc:`plan`.

Ports
-----

==================  ====  =======  =========  ==============================================================
port                dir   width    clock      meaning
==================  ====  =======  =========  ==============================================================
clk                 in    1                   core clock, 150 MHz
rst_n               in    1        (async)    core reset, low active, held low for at least four ``clk`` cycles
axi_clk             in    1                   AXI clock, ``clk`` / 2, rising edges aligned
axi_rst_n           in    1        (async)    AXI reset, low active, held low for at least two ``axi_clk`` cycles
hitP_data           in    32       clk        hit or end-of-event word of plane P (P = 0..5)
hitP_valid          in    1        clk        word on ``hitP_data``
hitP_ready          out   1        clk        plane P takes the word
trig_data           out   64       clk        flag, track or closing word
trig_valid          out   1        clk        word on ``trig_data``
trig_ready          in    1        clk        the serializer takes the word
s_axi_awaddr        in    12       axi_clk    write address (byte)
s_axi_awprot        in    3        axi_clk    ignored
s_axi_awvalid       in    1        axi_clk
s_axi_awready       out   1        axi_clk
s_axi_wdata         in    32       axi_clk
s_axi_wstrb         in    4        axi_clk    byte enables
s_axi_wvalid        in    1        axi_clk
s_axi_wready        out   1        axi_clk
s_axi_bresp         out   2        axi_clk    ``00`` OKAY, ``10`` SLVERR
s_axi_bvalid        out   1        axi_clk
s_axi_bready        in    1        axi_clk
s_axi_araddr        in    12       axi_clk    read address (byte)
s_axi_arprot        in    3        axi_clk    ignored
s_axi_arvalid       in    1        axi_clk
s_axi_arready       out   1        axi_clk
s_axi_rdata         out   32       axi_clk
s_axi_rresp         out   2        axi_clk    ``00`` OKAY, ``10`` SLVERR
s_axi_rvalid        out   1        axi_clk
s_axi_rready        in    1        axi_clk
scan_en             in    1                   scan shift enable, 0 in ``func``
test_mode           in    1                   bypasses the reset synchronizers, 0 in ``func``
scan_in             in    16                  chain inputs
scan_out            out   16                  chain outputs
==================  ====  =======  =========  ==============================================================

Port behaviour
--------------

``hitP_ready`` is low while the core reset is in effect, in the cycle after the
port accepts any end-of-event word, discarded or not, and while the port's
buffer or count queue is full. Discarded hit words cost no extra cycle. It may
fall at any time and the periphery must hold its word until it is taken. Words
after ``rst_n`` rises are discarded up to and including the first end-of-event
word.

``trig_valid`` is low while the core reset is in effect. Once high it stays
high with a stable ``trig_data`` until ``trig_ready`` takes the word. When a
flag word and a track or closing word are both ready in the same cycle, the
flag word is sent first.

The AXI4-Lite slave takes one access at a time. A write needs both its address
and its data; they may come in either order or together. Reads and writes are
served in the order they are accepted. An access is open from its acceptance
until its answer is taken, and a core reset does not change an answer that is
already presented. ``AWREADY``, ``WREADY`` and ``ARREADY`` are low while either
reset is in effect and while an earlier access is open. A write to a read-only
or unmapped address, or a read from an unmapped address, ends with ``SLVERR``
and changes nothing. ``WSTRB`` selects the bytes written in every register and
coefficient word. Address bits 1:0 are ignored.

The core reset takes effect at the third ``clk`` rising edge after ``rst_n``
falls and ends at the third edge after it rises, one edge later where the pin
changes within the setup window of the first synchronizer flop. The AXI port
follows the configuration registers, which take and leave the core reset on
``axi_clk`` (Where requests meet). The AXI reset takes effect at the second
``axi_clk`` rising edge after ``axi_rst_n`` falls and ends at the second edge
after it rises, with the same allowance for the setup window.

Registers
---------

Byte addresses; every register is 32 bits. Fields not listed read 0 and ignore
writes. Values after ``rst_n`` are given.

==========  ====================  ====  ===========  ===========================================
address     register              type  reset        fields
==========  ====================  ====  ===========  ===========================================
0x000       ID                    RO    see below    [31:8] block identifier 0x504F54, [7:0] revision
0x004       CONTROL               RW    0x00000200   [3:0] tot_min, [10:8] min_hits
0x010       SEED_WINDOW           RW    0x00004040   [7:0] seed_x, [15:8] seed_y
0x014       WEIGHTS               RW    0xCD9A6633   [7:0] w1, [15:8] w2, [23:16] w3, [31:24] w4
0x018       WINDOW_X              RW    0x10101010   [8p-1:8p-8] window_x of plane p = 1..4
0x01C       WINDOW_Y              RW    0x10101010   [8p-1:8p-8] window_y of plane p = 1..4
0x020       EVENT_HITS            RW    0            [19:0] event hit threshold, 0 disables
0x024       EVENT_CLUSTERS        RW    0            [19:0] event cluster threshold, 0 disables
0x028       WINDOW_HITS           RW    0            [31:0] window hit threshold, 0 disables
0x02C       WINDOW_CLUSTERS       RW    0            [31:0] window cluster threshold, 0 disables
0x030       SHOWER_WINDOW         RW    0x0DEC0000   [8:0] window W, 1 to 256, [27:16] orbit length
0x040       EVENT_COUNT           RO    0            events formed
0x044       DAMAGED_COUNT         RO    0            damaged events
0x048       TRACK_COUNT           RO    0            track words
0x04C       UNSEARCHED_COUNT      RO    0            clusters left unsearched
0x050       FLAG_COUNT            RO    0            flag words with any flag set
0x800-FFF   COEFFICIENTS          RW    undefined    pattern P, word w at 0x800 + 32 P + 4 w
==========  ====================  ====  ===========  ===========================================

The revision byte tells software and test which tie rule a chip grants by.

=================  ==========  ==============================
revision           ID          tie rule in quality
=================  ==========  ==============================
base               0x504F5401  lowest lane first
second stepping    0x504F5402  round-robin from the lane after the last grant
=================  ==========  ==============================

Counters wrap at 2^32 and are cleared only by ``rst_n``. The event thresholds
compare the full six-plane sums, not the saturated fields of the flag word, and
``UNSEARCHED_COUNT`` adds each event's sum behind the closing word's
``unsearched`` field (:doc:`plan`, output words) without saturation. A window
``W`` of 0 or above 256 gives 256, and a read of ``SHOWER_WINDOW`` returns the
value written. An orbit length below 256 is read as 256. ``min_hits`` above 4
makes no tracklet valid.

Coefficient words
~~~~~~~~~~~~~~~~~

Word ``w`` = 0..5 of pattern ``P`` holds coefficients ``c[4w]`` to ``c[4w+3]``,
one a byte, ``c[4w]`` in bits 7:0. Words 6 and 7 of every pattern are unmapped.
Coefficients are stored in three single-port 64x64 SRAMs: word ``w`` is the low
(``w`` even) or high (``w`` odd) half of word ``P`` of SRAM ``w / 2``, written
with the bit mask. The SRAMs are not cleared by reset, so a fit before the
table is loaded gives undefined values.

Where requests meet
-------------------

================================================  ===========================================
case                                              outcome
================================================  ===========================================
AXI write to a coefficient word while the fitter  The fitter's read goes first. The write waits
reads that SRAM in the same cycle                 one or more cycles for a free cycle of the
                                                  port, then completes and is answered OKAY. The
                                                  fit in that cycle uses the old word. A fit
                                                  after the write is answered uses the new word.
AXI read of a coefficient word while the fitter   The same: the fitter goes first, the read waits.
reads
Writes to several words of one pattern while      The order of fits and writes is free: a fit
tracks flow                                       can use a mix of old and new words. Load the
                                                  table while no event is in the block.
Flag word and track or closing word ready in      The flag word is sent first.
the same cycle
Tracklets of equal quality eligible for the same  Base revision: the lowest lane is granted.
grant                                             Second stepping: the first such lane after
                                                  the event's last grant is granted, wrapping
                                                  from lane ``LANES`` - 1 to lane 0. Before
                                                  the event's first grant the search starts
                                                  at lane 0, and the last grant carries across
                                                  the event's passes. Lane ``l`` holds seed
                                                  ``l`` of its pass. Track words leave in grant
                                                  order, and a tracklet that shares a cluster
                                                  with a granted one is dropped (:doc:`plan`,
                                                  arbitration).
Configuration write in mid-event                  Takes effect at the unit's next reading point
                                                  (:doc:`plan`, configuration in mid-event).
AXI access during ``rst_n`` alone                 Not accepted while the configuration
                                                  registers are in reset. They take the core
                                                  reset at the first ``axi_clk`` rising edge at
                                                  or after the ``clk`` edge at which it takes
                                                  effect, which is the third or the fourth
                                                  ``clk`` edge after ``rst_n`` falls (the fourth
                                                  or the fifth where the pin falls within the
                                                  synchronizer's setup window). The ready
                                                  outputs are low from there. An access still
                                                  open at that edge ends with ``SLVERR`` and the
                                                  register is not written. A coefficient access
                                                  that the line fitter has already issued to its
                                                  SRAM at that edge completes and is answered
                                                  OKAY, and a read returns the word it read.
                                                  One not yet issued is never issued, so it
                                                  ends with ``SLVERR`` and leaves the word as
                                                  it was.
AXI access in the first cycle after ``rst_n``     The configuration registers leave the core
ends                                              reset at the first ``axi_clk`` rising edge at
                                                  or after the ``clk`` edge at which it ends.
                                                  The ready outputs rise from there, and the
                                                  access is accepted and answered with the
                                                  reset values.
AXI access during ``axi_rst_n`` alone             Not accepted. An access that the core has
                                                  taken (a register write, or a coefficient
                                                  access issued or still waiting for a cycle
                                                  without a grant) completes, and its answer
                                                  is dropped.
AXI access in the first ``axi_clk`` cycle after   Accepted once the ready outputs rise, which is
``axi_rst_n`` ends                                as soon as the core has no answer pending.
Hit word in the cycle ``rst_n`` ends              Not accepted, because ``hitP_ready`` stays
                                                  low until the core reset ends. Words are then
                                                  discarded up to the first end-of-event word.
A port skips an end-of-event word                 The event that the plane missed is formed from
                                                  the other planes and marked damaged. The
                                                  plane's hits of both events form one plane
                                                  event under the later key.
Two planes send the same key twice                Each plane event is matched in order; the
                                                  second pair forms a second event with that key.
================================================  ===========================================

A grant trace has one line per grant, ``event E pass P cycle C lane L tied T``,
with the events that had a grant counted from 0, passes counted within their
event, and ``tied`` the number of eligible lanes at the best quality. The cycle
counts the cycles with fitter credit since the pass's first grant, so the
arbiter's trace equals the model's, in which it is the grant's number in the
pass.
