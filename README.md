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

**Release 1.0** is commit 2368279 for the design and its scripts. A clean
clone of commit 518510d rebuilt both revisions to GDS with `make signoff`;
it was then advanced to 2368279, which changes only the second stepping's
ECO script among the files that build a layout, and the second stepping was
rebuilt and signed off again there. Later commits add run records, these
notes and two make targets that build nothing of the design.

| revision | layout | sign-off verdict | open |
|---|---|---|---|
| base | R6c, from the frozen RTL and flow | **SIGNOFF PASS**, 29 checks, both modes, slow, typical and fast corners; `--release` **SIGNOFF PASS**, 30 checks | nothing |
| second stepping | S3, ECO on R6c ([runs/stepping.rst](runs/stepping.rst)) | **SIGNOFF OPEN**, 29 checks passed | `equiv` (below) |

The base revision is signed off. The second stepping is **not signed off**:
sign-off's `equiv` check leaves 16 of the fitter's sum registers
(`u_fitter.sum_part[24]` to `[39]`) undecided at its solver's limit when it
compares the ECO's netlist with the resynthesized patched netlist. The
project's equivalence check proves the same pair equal register by
register, and the patched RTL equal to that netlist (`make
equivalence-stepping`, exit 0), and sign-off's `rtl` check passes on the
layout. The item stands in [signoff/pending](signoff/pending) with a reason
that starts with `tool:`. Every own check passes on both layouts.

`signoff run signoff/pot_trigger.toml --release` on the base revision, in
the same clone after the record runs, gave **SIGNOFF PASS** with 30 checks,
its figures within 2% of the record. The second stepping's release run was
not made: a release run fails on any open item, so it would fail on the
`equiv` row above. The deck's extra DRC rules, which release
sign-off leaves out at this size, passed on the base GDS with no marker
after 3 h 36 min (`make drc-extra`); on the second stepping's GDS they were
started once and had not finished when this was written. Density was not
checked, because the block has no metal fill. CI from a clean clone with an
empty `HOME` passed in 32 to 40 minutes, on a machine shared with sign-off
runs.

The base revision's RTL is frozen as of commit c508471 and the outline with
it: a die of 2936.00 x 1852.20 um (5.44 mm2) and a core of 2895.36 x
1806.84 um from (20.16, 22.68) um. The second stepping changes the RTL only
through `eco/round_robin.patch`.

## Targets

Figures of the base revision come from its whole sign-off run on R6c and
of the second stepping from its run on S3 (both `--record`, commits as
above, [runs/signoff.rst](runs/signoff.rst),
[runs/stepping.rst](runs/stepping.rst)); own-check figures from the same
layouts.

| target | specification | base revision (R6c) | second stepping (S3) |
|---|---|---|---|
| core clock, setup | 150 MHz, 5% derate, 0.2 ns uncertainty, every corner | +0.058 ns | +0.058 ns |
| hold | 0.05 ns uncertainty, every corner | +0.020 ns (fast) | +0.020 ns (fast) |
| arbiter loop | one cycle, no exception | +3.006 ns, `elig` to `elig`, no exception | +1.444 ns, no exception |
| clock insertion, `clk`, slow | at most 3.0 ns, skew within 0.6 ns | 2.486 ns max, 0.528 ns skew | 2.486 ns max, 0.527 ns skew |
| port budgets | hit 2.7 ns, trigger 3.3 ns, AXI 6.0 ns | inputs +0.504 ns, outputs +2.350 ns | inputs +0.504 ns, outputs +2.350 ns |
| shower flag | at most 12 cycles | 11 cycles | 11 cycles |
| one pass | at most 38 cycles | 37 cycles | 37 cycles |
| reference event | at most 190 cycles at 6 lanes | 177 cycles | 175 cycles |
| event spacing | at most 114 cycles | 111 cycles | 111 cycles |
| size | about 110,000 placed instances, 17 SRAMs | 114,144, 17 SRAMs | 114,187, 17 SRAMs |
| outline | at most 5,440,000 um2, about 1.6:1 | 5,438,100 um2, 1.59:1 | the same, frozen |
| ECO size | at most 300 cells added or moved | -- | 54 added, 0 moved (11 removed, 0 resized) |
| frozen | SRAMs, pins, grid, clock tree | -- | sign-off `frozen` passes: pins, pin order, outline, clock tree and placement (11 removed cells and 6 added registers listed), TopMetal1 |
| static IR drop | at most 3% per rail | 0.075% (0.90 mV) | 0.075% (0.90 mV) |
| power | from the workload | 123.7 mW, typical corner | 123.7 mW |
| scan | full scan, chains by clock | 15,866 registers in 16 chains, every chain shifts | 15,872, the 6 new ones in chain 9, every chain shifts |
| control outputs through reset | none unknown | 12 known and held from the first cycle the reset reaches them | the same |
| grant traces | RTL and netlist equal the model | 2,243 grants on the tie and workload runs, equal | 2,241 grants, equal |
| equivalence | final netlist equal to the RTL | proved (`make equivalence`); sign-off `equiv`, `rtl` pass | proved against the patched RTL (`make equivalence-stepping`); `rtl` passes, `equiv` open |
| coverage | 90% lines and branches | 99.32%, 98.17% | 99.33%, 98.19% |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| DRC, LVS | the kit's decks, no waiver | no marker, LVS passes; extra rules passed once | no marker, LVS passes; extra rules not finished |
| gate-level simulation | the bench on the netlists | `gatesim` passes | `gatesim` passes |

Two mutants survive in both revisions, and we found no test at the ports
that tells them from the design: an idle coefficient SRAM's registered
enable held at 1 (the macro reads its last address again, and the fitter
takes read data only in the cycle after its own read), and a changed
default position for a plane that a track's pattern leaves out, which the
fit never reads. The rtl check rests 598 (base) and 592 (second stepping)
of some 52,800 compare points, the lanes' prediction arithmetic, on 20,000
random cycles.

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
