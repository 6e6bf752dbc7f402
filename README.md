# pot_trigger

`pot_trigger` is the trigger path of a near-beam pixel chip for a Roman pot
of a forward proton spectrometer, in IHP SG13G2 at 150 MHz. Six planes of 3D
pixel sensors send hit words; the block clusters them, pairs first- and
last-plane clusters into seeds, searches the four middle planes with a bank of
six search lanes, grants tracklets so that no cluster serves two tracks, fits
each track to a line, and flags showers from hit and cluster multiplicity over
a sliding window of bunch crossings. Tracks and flags leave on one 64-bit
valid/ready port; settings and fit coefficients load over AXI4-Lite. The block
holds 17 SRAMs and is signed off as one flat level.

It comes in two revisions that differ only in the arbiter's tie rule. The
base revision grants ties in quality to the lowest lane. The second stepping
grants them round-robin from the lane after the event's last grant, and is
made as a functional ECO on the base revision's routed database
([runs/stepping.rst](runs/stepping.rst)).

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the chip top's view of
the block is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.0** is commit 518510d for the design and its scripts, and
both revisions' layouts were rebuilt from a clean clone of it by `make
signoff`. The commits after it add run records, the README, a CI
reordering and two make targets that build nothing of the design
(`path-classes`, `drc-extra-stepping`).

**Base revision: signed off.** The whole sign-off run of `make signoff`
from that clean clone ended with `SIGNOFF PASS`: 29 checks passed in both
modes at the slow, typical and fast corners, on layout R6c, and every own
check passed ([runs/signoff.rst](runs/signoff.rst),
[runs/excerpts/signoff_release_base.txt](runs/excerpts/signoff_release_base.txt)).
The deck's extra DRC rules are left out of sign-off, as at a release of a
block over 10,000 cells; run once on the base GDS (`make drc-extra`), they
passed with no marker after 3 h 36 min. Density was not
checked because the block has no metal fill.

**Second stepping: not signed off yet.** Its ECO (run S2,
[runs/stepping.rst](runs/stepping.rst)) adds 53 cells and removes 11 in the
arbiter's fence and moves none; every own check passes on it, and so do
the sign-off checks run so far (frozen, placement, parasitics, antenna,
structure, crossings, rtl, bench). Sign-off's `equiv` leaves 16 of the
fitter's sum registers undecided against the resynthesized netlist, which
the project's equivalence check proves equal; that item is open in
[signoff/pending](signoff/pending) as a limit of the command. Its whole
sign-off run with `--record` was stopped by the machine running out of
memory once and is being repeated.

**RTL freeze.** The base revision's RTL is frozen as of commit c508471 and
the outline with it: a die of 2936.00 x 1852.20 um (5.44 mm2) and a core of
2895.36 x 1806.84 um from (20.16, 22.68) um. The second stepping changes
the RTL only through `eco/round_robin.patch`.

## Targets

Base revision: layout R6c, whole sign-off run of commit 518510d. Second
stepping: layout S2 of commit 518510d, sign-off checks as stated.

| target | specification | base revision | second stepping |
|---|---|---|---|
| core clock, setup | 150 MHz, 5% derate, 0.2 ns uncertainty, every corner | +0.058 ns (sign-off, worst of both modes and all corners) | +0.26 ns at the slow corner (flow, extracted); sign-off in the whole run |
| hold | 0.05 ns uncertainty, every corner | +0.020 ns at the fast corner (sign-off) | +0.03 ns with the flow's 0.1 ns SRAM margin (flow, extracted); sign-off in the whole run |
| arbiter loop | one cycle, no exception | +3.006 ns, `elig` to `elig`, no exception | +1.09 ns for the worst path through `grant_vec`, flow, extracted, no exception |
| clock insertion, `clk`, slow | at most 3.0 ns, skew within 0.6 ns | 2.486 ns max, 0.528 ns skew (`make check-clock`) | 2.486 ns max, 0.528 ns skew |
| port budgets | hit 2.7 ns, trigger 3.3 ns, AXI 6.0 ns | sign-off `sdc`, `constrained`, `slack` pass; inputs +0.504 ns, outputs +2.350 ns | in the whole run |
| shower flag | at most 12 cycles | 11 cycles | 11 cycles |
| one pass | at most 38 cycles | 37 cycles | 37 cycles |
| reference event | at most 190 cycles at 6 lanes | 177 cycles | 175 cycles |
| event spacing | at most 114 cycles | 111 cycles | 111 cycles |
| size | about 110,000 placed instances, 17 SRAMs | 114,144 placed instances (sign-off), 17 SRAMs | 114,186 (53 added, 11 removed) |
| outline | at most 5,440,000 um2, about 1.6:1 | 5,438,100 um2, 1.59:1 | the same, frozen |
| ECO size | at most 300 cells added or moved | -- | 53 added, 0 moved, 11 removed, 0 resized |
| frozen | SRAMs, pins, grid, clock tree | -- | sign-off `frozen` passes: pins, pin order, outline, clock tree and placement (11 removed cells and 6 added registers listed), TopMetal1 |
| static IR drop | at most 3% per rail | 0.075% (0.90 mV) | not yet run |
| power | from the workload | 123.7 mW, typical corner | not yet run |
| scan | full scan, chains by clock | 15,866 registers in 16 chains, every chain shifts (`make check-scan`) | 15,872 registers, the 6 new ones in chain 9, every chain shifts |
| control outputs through reset | none unknown | 12 known and held from the first cycle the reset reaches them (`make check-unknown`) | the same |
| grant traces | RTL and netlist equal the model | 2,243 grants on the tie and workload runs, equal | 2,241 grants, equal |
| equivalence | final netlist equal to the RTL | proved (`make equivalence`); sign-off `equiv` and `rtl` pass | proved against the patched RTL (`make equivalence-stepping`); sign-off `rtl` passes, `equiv` open (tool limit) |
| coverage, mutants | 90% lines and branches; 85% / 70% of mutants | 99.32% lines, 98.17% branches; 28 of 30, 20 of 20 | bench passes; not yet run |
| DRC, LVS | the kit's decks, no waiver | main deck no marker, LVS passes; extra rules run once, no marker | not yet run |
| gate-level simulation | the bench on the netlists | sign-off `gatesim` passes | not yet run |

Two mutants survive in sign-off's draw of the base revision, and we found
no test at the ports that tells them from the design: an idle coefficient
SRAM's registered enable held at 1 (the macro reads its last address again,
and the fitter takes read data only in the cycle after its own read), and a
changed default position for a plane that a track's pattern leaves out,
which the fit never reads. The rtl check proves 52,206 of 52,804 compare
points of the base revision and rests the other 598 (the lanes' prediction
arithmetic) on 20,000 random cycles.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file; `pot_pkg.sv` holds the sizes and word formats |
| `eco/` | the second stepping: its RTL and bench patch, the cone extraction and the ECO's layout scripts |
| `model/` | reference model, the testbench's scoreboard, with the tie rule as a setting |
| `tb/` | self-checking testbench with eleven runs (`+test=...`) |
| `constraints/` | one SDC for the `func` and `shift` modes and the layout flow |
| `flow/` | layout stages from floorplan to the hold ECO, the views and the GDS, and their settings |
| `checks/` | the project's own checks: floorplan and scan targets, slack, clock insertion, scan shift, control outputs through reset, grant traces, paths by class |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the open items |
| `runs/` | table of runs ([runs/runs.rst](runs/runs.rst)), a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the team's tools: synthesis scripts, make includes, versions |
| `doc/` | specification, interface, design review, integration notes |

## Tools

The build needs the IHP SG13G2 kit (`PDK_ROOT`), the OpenROAD flow scripts'
platform files (`FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, Tcl,
GNU make, patch, and the team's synthesis, layout, simulation and
equivalence tools, which are listed with their versions and steps in
[tools/README.rst](tools/README.rst). Sign-off is the `signoff` command;
only its `SIGNOFF PASS` counts as signed off.

## Building and testing

    make synth            # base netlist in build/pot_trigger/synth.v
    make place            # floorplan, scan, grid and placement databases
    make route            # clock tree and routing
    make eco              # hold ECO on the routed database
    make gds              # GDS of the base revision
    make stepping-gds     # second stepping: patched copy, synthesis, ECO, GDS in build/pot_trigger_eco
    make views            # hand-off views of both revisions
    make signoff          # both whole sign-off runs and the own checks, outside CI
    make ci               # the test command: what CI runs

`make ci` runs the sign-off command's `lock`, `design`, `bench`, `coverage`
and `mutants` checks on the base revision and `lock`, `design` and `bench`
on the patched copy, both flows through detailed routing and their ECOs,
the project's own checks on both layouts (`check-floorplan`, `check-slack`,
`check-clock`, `check-nets`, `check-unknown`, `check-unknown-fault`,
`check-scan`, `grant-traces`, `grant-traces-mismatch`, `check-stepping`),
the early sign-off of the placed design and the equivalence of each
revision's final netlist with its RTL. CI fails on a router marker, an
unrouted net or a negative slack that `signoff/pending` does not list.
`doc/layout.png` and `doc/place.png` are made by
`make doc/layout.png doc/place.png`, and `make path-classes` prints the worst
paths by class of a whole sign-off run.

`build/` is where every result goes; it is not committed.
