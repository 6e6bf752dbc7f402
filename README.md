# pot_trigger

`pot_trigger` is the trigger path of a near-beam pixel chip for a Roman pot
of a forward proton spectrometer, in IHP SG13G2 at 150 MHz. Six planes of 3D
pixel sensors send hit words; the block clusters them, pairs first- and
last-plane clusters into seeds, searches the four middle planes with a bank of
search lanes, grants tracklets so that no cluster serves two tracks, fits each
track to a line, and flags showers from hit and cluster multiplicity over a
sliding window of bunch crossings. Tracks and flags leave on one 64-bit
valid/ready port; settings and fit coefficients load over AXI4-Lite. The block
holds 17 SRAMs and is signed off as one flat level.

![routed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the chip top's view of
the block is in [doc/integration.rst](doc/integration.rst).

## Status

**RTL freeze.** The RTL is frozen as of commit c508471 and the outline with
it: a die of 2936.00 x 1852.20 um (5.44 mm2) and a core of 2895.36 x
1806.84 um from (20.16, 22.68) um. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

**Sign-off.** The design is **not signed off**. The last whole sign-off
run, on the layout of run R6c at commit c1f9cda, ended with `SIGNOFF OPEN`:
29 checks passed in both modes at the slow, typical and fast corners, and
the event goal is open. The only open item is the reference event goal of the specification,
which was stated for 16 lanes and must be restated for the 6 lanes that
were built ([signoff/pending](signoff/pending)). The deck's extra DRC rules
were not run, as at a release of a block of this size, and density was not
checked because the block has no metal fill.

Layout figures come from run R6c ([runs/eco.rst](runs/eco.rst)), the hold
ECO on the routed layout of R6b, made by the flow of commit 59dbbad;
sign-off figures come from the whole runs on that layout
([runs/signoff.rst](runs/signoff.rst)).

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup | 150 MHz, 5% derate, 0.2 ns uncertainty, every corner | sign-off: +0.058 ns worst over both modes and every corner; flow: +0.26 ns at the slow corner, extracted (R6c) | met |
| hold | 0.05 ns uncertainty, every corner | sign-off: +0.020 ns worst; flow, with 0.1 ns more on SRAM clock pins: +0.03 ns (R6c) | met |
| AXI clock | 75 MHz, synchronous to `clk` | timed with `clk` in the same runs | met |
| clock insertion, `clk`, slow | at most 3.0 ns, skew within 0.6 ns | 2.486 ns max, 0.528 ns skew, SRAM clock pins 1.958 to 2.204 ns, extracted (R6c) | met |
| `axi_clk` tree | built up to the `clk` insertion | 2.561 ns mean against 2.302 ns for `clk`, extracted (R6c) | met |
| port budgets | hit 2.7 ns, trigger 3.3 ns, AXI 6.0 ns | sign-off `sdc`, `constrained` and `slack` pass | met |
| arbiter loop | one cycle, no exception | no exception on it; sign-off `slack` passes | met |
| shower flag | at most 12 cycles after the end-of-event word | 11 cycles (`bench_shower_cycles`) | met |
| one pass | at most 38 cycles | 37 cycles (`bench_pass_cycles`) | met |
| reference event | at most 58 cycles (stated for 16 lanes) | 177 cycles at 6 lanes, from the last end-of-event word | open: to be restated for 6 lanes |
| size | about 110,000 placed instances, 17 SRAMs | 114,161 instances without fill (R6c), 17 SRAMs | met |
| utilization | 62% at the start, cells and macros over the core | 61.7% at the floorplan, 65% after the tree, repair and ECO | met |
| outline | under 7 mm2, about 1.6:1 | 2936.00 x 1852.20 um, 5.44 mm2, 1.59:1 | met, frozen |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing on TopMetal2; sign-off `routing` passes | met |
| static IR drop | at most 3% per rail | 0.075% on `VDD`, 0.073% on `VSS`, fed at their 77 TopMetal1 pin shapes each | met for the block alone |
| power | from the workload's activity | 123.7 mW at the typical corner | reported |
| scan | full scan, 16 chains by clock | 15,866 scan registers; chains of 1,051 or 1,052 on `clk` and 95 on `axi_clk`; every chain shifts exactly (`make check-scan`) | met |
| control outputs after reset | none unknown | all 12 known from cycle 16 after a start from X (`make check-unknown`) | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 in control; two survivors, described below | met |
| coverage | 90% of lines and branches | 99.32% of lines, 98.17% of branches, no exclusion | met |
| equivalence | routed netlist equal to the RTL | proved for the ECO's netlist (exit 0); sign-off `equiv` and `rtl` pass | met |
| DRC, LVS | the kit's decks, no waiver | no marker from the 590 rules of the main deck; LVS passes with the SRAMs compared at their pins | met; extra rules and density not run |
| gate-level simulation | the bench on both netlists | sign-off `gatesim` passes | met |

Two mutants survive in sign-off's draw, and we found no test at the ports
that can tell them from the design. One holds the registered enable of an
idle coefficient SRAM at 1, so the macro reads its last address again, and
the fitter never takes read data outside the cycle after its own read. The
other changes the default position of a plane that a track's pattern
leaves out, which the fit never reads. The rtl check proves 52,206 of
52,804 compare points and rests the other 598 (the lanes' prediction
arithmetic) on 20,000 random cycles; the equivalence check proves the
whole netlist.

Not done yet: the second stepping's change. The design is one flat level,
so no flat timing across a hierarchy is needed.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pot_pkg.sv` holds the sizes and word formats |
| `model/` | reference model, the testbench's scoreboard |
| `tb/` | self-checking testbench with ten runs (`+test=...`) |
| `constraints/` | one SDC for the `func` and `shift` modes and the layout flow |
| `flow/` | layout stages from floorplan to the hold ECO, the views and the GDS, and their settings |
| `checks/` | the project's own checks: floorplan and scan targets, slack, clock insertion, scan shift, control outputs after reset |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | table of runs ([runs/runs.rst](runs/runs.rst)), a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the team's tools: synthesis script, make includes, versions |
| `doc/` | specification, interface, design review, integration notes |

## Tools

The build needs the IHP SG13G2 kit (`PDK_ROOT`), the OpenROAD flow scripts'
platform files (`FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3, Tcl,
GNU make, and the team's synthesis, layout, simulation and equivalence
tools, which are listed with their versions and steps in
[tools/README.rst](tools/README.rst). Sign-off is the `signoff` command;
only its `SIGNOFF PASS` counts as signed off.

## Building and testing

    make synth            # netlist in build/pot_trigger/synth.v
    make place            # floorplan, scan, grid and placement databases
    make route            # clock tree and routing
    make eco              # hold ECO on the routed database
    make gds              # GDS of the final layout
    make views            # hand-off views in build/pot_trigger/views
    make signoff          # the whole sign-off run and the own checks, outside CI
    make ci               # the test command: what CI runs

`make ci` runs the sign-off command's `lock`, `design`, `bench`, `coverage`
and `mutants` checks, the flow through detailed routing and the hold ECO,
the project's own checks (`check-floorplan`, `check-slack`, `check-clock`,
`check-nets`, `check-unknown`, `check-scan`), the early sign-off of the
placed design and the equivalence of the final netlist with the RTL. CI
fails on a router marker, an unrouted net or a negative slack that
`signoff/pending` does not list. `doc/layout.png` and `doc/place.png` are
made by `make doc/layout.png doc/place.png`.

`build/` is where every result goes; it is not committed.
