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

![placed layout](doc/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It is synthesized, placed, clock-tree
built and routed at full size (6 lanes, 17 SRAMs), every bench run passes,
and the first whole sign-off run (on run R6a, commit a7eea2a) passed every
check it finished but gate-level simulation, structure and exceptions,
whose causes are fixed but not yet rerun; its DRC did not finish, so it has
no verdict ([runs/signoff.rst](runs/signoff.rst)). The open
items are listed in [signoff/pending](signoff/pending) and below. Layout
figures come from run R6b ([runs/route.rst](runs/route.rst)) of commit
cd8f17a, which CI repeats; bench figures from the sign-off command's bench
check on the same RTL.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at the slow corner | 150 MHz, 5% derate, 0.2 ns uncertainty | flow: WNS +0.26 ns after routing, extracted (R6b); sign-off `slack` passed in both modes at every corner (R6a) | met |
| hold, slow and fast corners | 0.05 ns uncertainty | sign-off `slack` passed (R6a); the flow, with 0.1 ns more on SRAM clock pins, reads -0.05 ns (R6b) | met at sign-off; flow margin open |
| AXI clock | 75 MHz, synchronous to `clk` | timed with `clk` in the same run | met in the flow |
| clock insertion, `clk`, slow | at most 3.0 ns, skew within 0.6 ns | 2.37 ns max, 0.39 ns skew (R6b) | met |
| `axi_clk` tree | built up to the `clk` insertion | 2.39 ns against 2.29 ns mean (R6b) | met |
| port budgets | hit 2.7 ns, trigger 3.3 ns, AXI 6.0 ns | early sign-off `sdc`, `constrained`, `exceptions` pass | met |
| arbiter loop | one cycle, no exception | +1.61 ns into `elig` at placement (P6f) | met |
| shower flag | at most 12 cycles after the end-of-event word | 11 cycles (`shower_cycles`) | met |
| one pass | at most 38 cycles | 37 cycles (`pass_cycles`) | met |
| reference event | at most 58 cycles (stated for 16 lanes) | 177 cycles at 6 lanes, from the last end-of-event word | open: to be restated for 6 lanes |
| size | about 110,000 placed instances, 17 SRAMs | 113,821 instances after the tree (R6b), 17 SRAMs | met |
| utilization | 62% at the start, cells and macros over the core | 61.7% at the floorplan | met |
| outline | under 7 mm2, about 1.6:1 | 2936.00 x 1852.20 um, 5.44 mm2, 1.59:1 | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing on TopMetal2 | met |
| static IR drop | at most 3% per rail | 0.06% on `VDD`, fed at its TopMetal1 pins (R6a) | met for the block alone |
| scan | full scan, 16 chains by clock | 15 chains of 1,051 or 1,052 flops on `clk`, one of 95 on `axi_clk` | stitched; shift simulation not written |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | met |
| coverage | 90% of lines and branches | 99.3% lines, 97.4% branches | met |
| equivalence | routed netlist equal to the RTL | proved (exit 0, R6b); sign-off `equiv` and `rtl` pass (R6a) | met |
| DRC, LVS | the kit's decks, no waiver | LVS passes (R6a); DRC did not finish in the first run: the back-end, well and three of six extra-rule parts found no marker, the tiled main deck and two extra-rule parts were still running | open |
| gate-level simulation | the bench on both netlists | failed at cycle 1 before reset (R6a); bench fixed, not rerun | open |

Not done yet: the scan shift simulation through every chain, the short
four-state simulation of the control outputs after reset, the flat timing
and insertion figures from extracted parasitics, the hand-off views and the
abstract for the chip top, and the second stepping's change. LANES was set to 6 from the first synthesis (see
[runs/sizing.rst](runs/sizing.rst)), so the event goal of the
specification, stated for 16 lanes, needs restating.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pot_pkg.sv` holds the sizes and word formats |
| `model/` | reference model, the testbench's scoreboard |
| `tb/` | self-checking testbench with ten runs (`+test=...`) |
| `constraints/` | one SDC for the `func` and `shift` modes and the layout flow |
| `flow/` | layout stages from floorplan to placement, and their settings |
| `checks/` | the project's own check of the floorplan and scan targets |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | table of runs ([runs/runs.rst](runs/runs.rst)) and a record of each run that decided something |
| `tools/` | everything that names the team's tools: synthesis script, make include, versions |
| `doc/` | specification, interface, design review |

## Tools

The build needs the IHP SG13G2 kit (`PDK_ROOT`), the OpenROAD flow scripts'
platform files (`FLOW_HOME`), OpenROAD, Verilator, Python 3, Tcl, GNU make,
and the team's synthesis, layout, simulation and equivalence tools, which are
listed with their versions in [tools/README.rst](tools/README.rst). Sign-off
is the `signoff` command; only its `SIGNOFF PASS` counts as signed off.

## Building and testing

    make synth            # netlist in build/pot_trigger/synth.v
    make place            # floorplan, scan, grid and placement databases
    make route            # clock tree and routing
    make gds              # GDS of the routed block
    make signoff          # the whole sign-off run, outside CI
    make ci               # the test command: what CI runs

`make ci` runs the sign-off command's `lock`, `design`, `bench` and
`mutants` checks, the flow through detailed routing, the project's own
checks (`check-floorplan`, `check-slack`, `check-clock`, `check-nets`), the
early sign-off of the placed design and the equivalence of the routed
netlist with the RTL. `doc/place.png` is made by `make doc/place.png`.

`build/` is where every result goes; it is not committed.
