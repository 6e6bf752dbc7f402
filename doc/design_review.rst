Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. A second reading of the plan added cases
S1 to S5. Every row below names the failing case, the fix that went into
:doc:`plan`, and the bench run or flow step that shows the fix holds. Bench
runs are named by their ``+test=`` argument.

=====  ========  ============================================  ============================================  ==============================
case   severity  failing case                                  fix                                           covered by
=====  ========  ============================================  ============================================  ==============================
R1     serious   Shower counts taken from the clusterizers      Each ingress unit counts hits and clusters    ``showers``: a 48-seed event and
                 stall behind full store halves. After a        with its own copy of the merge rule, so the   two more, flag within 12 cycles;
                 48-seed event the flag of the event two        counts are final three cycles after the       ``workload``: ``shower_cycles``;
                 later came 87 cycles after its end-of-event   end-of-event word. Flag words go first at     every run compares flag words
                 word.                                          the output.                                   with the model.
R2     serious   Two store halves held through seeding,        The lanes and the arbiter keep copies, so a   ``workload``: spacing of the
                 search and grants (about 125 cycles) made     half is released after seeding (planes 0      reference events' last track
                 the clusterizers stall and the hit buffers    and 5) or the last broadcast (planes 1 to     words and clusterizer stall
                 fill after about 35 events.                    4).                                           cycles.
R3     serious   An event without a plane 0 or plane 5         Every event sends an end-of-event token       ``noseeds``: seedless events,
                 cluster never released its halves, and the    down the seed, pass and arbiter path, which   then a normal one checked
                 ports stalled for good after two of them.     releases the halves and emits the closing     against the model.
                                                               word.
R4     serious   Events paired by position stayed one event    Events are matched by key (orbit and bunch    ``core_reset``: reset in
                 apart for good after a core reset in          ID); every port discards words up to its      mid-traffic, events after it
                 mid-event.                                     first end-of-event word after reset.          checked; ``damaged``: a port
                                                                                                             skips an end-of-event word.
R5     serious   Six 10-bit per-plane totals in one history    Running totals of 64 bits over the six        ``showers``: window sums above
                 word wrapped at 1,024, so a large shower      planes, one SRAM for hits and one for         65,535 hits.
                 was missed.                                    clusters.
R6     serious   History slots by bunch ID kept events from    A crossing number that advances by the gap,   ``showers``: gaps longer than
                 before a long gap and lost crossings at the   slots passed over are cleared, all after a    the window, of 256 or more, and
                 orbit turn.                                    gap of 256 or more.                           across the orbit turn.
R7     serious   Pass-by-pass arbitration makes the tracks     Passes take precedence in seed order,         ``grants``: multi-pass event with
                 depend on ``LANES``.                           stated in the specification; the model        a better tracklet in a later pass,
                                                               takes ``LANES`` as a parameter.               compared grant by grant.
R8     serious   The turned 2P macros' Metal4 bars ran         Vertical TopMetal1 straps reach the turned    Placed-layout grid check, the
                 parallel to the Metal5 straps and were left   macros through via stacks; the clock trunk    early sign-off run, IR drop.
                 off the grid. A Metal5 trunk ran against      runs on Metal4.
                 that layer's direction.
R9     serious   Utilization counted only standard cells;      Core = (cells + macros) / 0.62.               Floorplan check in CI, at the
                 sign-off counts macros too (69% at start).                                                  floorplan and after routing.
R10    minor     A short pass handed its results to the        The arbiter takes a pass only when the        ``multipass``: short multi-pass
                 arbiter while grants of the previous pass     previous one is finished.                     events, no cluster granted
                 were pending, so a cluster served twice.                                                    twice.
R11    minor     The late change's pointer reset to lane 0     The reset means no last grant, so the first   Second stepping's grant-trace
                 made an event's first search start at         search starts at lane 0.                      comparison, with a tie in an
                 lane 1.                                                                                     event's first grant.
R12    minor     With ``rst_n`` low alone, a threshold write   The AXI engine holds its ready outputs low    ``core_reset``: AXI access during
                 was answered OKAY while the registers were    while the core is in reset.                   the reset and in the first cycle
                 in reset.                                                                                   after it.
R13    minor     The ``axi_clk`` tree would be 2 ns shorter    The ``axi_clk`` tree is built up to the       Clock insertion script for both
                 than the ``clk`` tree, so each crossing       ``clk`` tree's insertion delay.               clocks; hold at both corners on
                 needed hold padding.                                                                        the crossing paths.
S1     serious   An event one orbit after another (bunch 100   The end-of-event word carries a 12-bit orbit  ``showers``: bunch 110 one orbit
                 then 110 an orbit later) looked 10 crossings  count; the gap is computed from orbit and      after bunch 100, 256-crossing
                 away, so the old event stayed in a            bunch ID, and two or more orbits clear the    window, no flag from the old
                 256-crossing window and raised a false flag.  history.                                      event.
S2     serious   ``rst_n`` falling at an arbitrary point of    Both edges of each reset pass a two-flop      Static timing of the reset
                 the cycle changed core registers that feed    synchronizer, so assertion is timed like      paths (recovery, removal and the
                 the running AXI engine and the SRAM pins.     release.                                      paths through reset pins);
                                                                                                             ``core_reset``.
S3     serious   An AXI access accepted before a reset of one  A core reset ends an accepted access with     ``core_reset`` and ``axi_reset``:
                 domain had no defined end: BVALID never       SLVERR; after an AXI reset the engine takes   an access open when either reset
                 came, or a stale reply answered the next      no new access until the core's answer is      falls, and the next access.
                 read.                                          dropped.
S4     serious   40 empty events back to back arrive at one    Each port holds ready low for the cycle       ``showers``: 40 empty events
                 a cycle, but the shower unit needs two        after an end-of-event word, so events are at  after a large one, every flag
                 cycles each, so the last flag was 40 cycles   least two cycles apart.                       within 12 cycles.
                 late.
S5     serious   Only the grant vector was kept, so the late   The ``top`` vector is kept as named nets      Netlist check before freeze that
                 change would rebuild ``top`` (about 180       with the grant vector.                        both vectors exist.
                 cells) and exceed 300 cells.
=====  ========  ============================================  ============================================  ==============================

The review also recomputed the macro area (1.493 mm2), the arbiter loop depth,
the size of the late change, the south band's width, the pins per edge, the
port budgets, the broadcast distance, the SRAM read margin, the scan chain
length and the sign-off capacity, and found them sound.
