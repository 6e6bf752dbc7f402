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
([runs/stepping.rst](runs/stepping.rst)). The low-power derivative
`pot_trigger_lp` is the base revision with clock gates on the register
groups that already load on a condition, laid out anew, and drops in for it
with the same ports, pins, outline and SRAMs
([runs/lowpower.rst](runs/lowpower.rst)). Its clock gates are copied by
placement so that the gated flops sit at the free flops' depth
([runs/clock_tree.rst](runs/clock_tree.rst)), and it carries 64 islands of
spare cells for metal-only changes after tapeout
([runs/spares.rst](runs/spares.rst)). The metal-only stepping
`pot_trigger_lp_eco` puts the second stepping's tie rule and ID into the
derivative's layout on those spares, with the base layers and Metal4 and
above unchanged ([runs/lp_eco.rst](runs/lp_eco.rst),
[runs/lp_eco_route.rst](runs/lp_eco_route.rst)).

| base revision (R7) | low-power derivative (D10) |
|---|---|
| ![routed layout of the base revision](doc/layout.png) | ![routed layout of the derivative](doc/layout_lp.png) |

The metal-only stepping's changed nets and the spare cells in the
arbiter's fence on E3 are in [doc/fence_lp_eco.png](doc/fence_lp_eco.png).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the chip top's view of
the block is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.6** (main at the commit that carries this text) makes the
metal-only stepping on D10, so every revision now carries the mended
boundary between the AXI engine and the core of release 1.5, and adds the
project's own bench for an AXI reset against a waiting coefficient write.

- The spare mapping takes D10's netlist: its old lowest-lane cone reads
  `fit_credit` alone, and the ID change now puts a MUX2 spare at a gate pin
  that feeds one read data bit alone, so the write merge is not touched
  ([runs/lp_eco.rst](runs/lp_eco.rst), section "On D10").
- Branches that the router ended on a patch of the old wiring are joined
  by a wire over metal that the net already has, which mends the partial
  parasitics that failed E2 on D9
  ([runs/lp_eco_route.rst](runs/lp_eco_route.rst), "Attempt E3").
- `tb/axi_reset_tb.sv` sweeps `axi_rst_n` against a coefficient write that
  waits behind the fitter's grants, over 880 cases. It catches the mutant
  that survived release 1.5 on every revision (`config_rst_n` inverted in
  the coefficient handshake's reset), in the simulator and in Verilator,
  and runs as an extra bench of each sign-off configuration.

| revision | layout | sign-off verdict | open |
|---|---|---|---|
| base | R7, laid out anew | **SIGNOFF PASS**, 29 checks ([excerpt](runs/excerpts/signoff_r7.txt)) | nothing |
| second stepping | S5, ECO on R7 | **SIGNOFF PASS**, 30 checks ([excerpt](runs/excerpts/signoff_s5.txt)) | the patched RTL against the reference netlist (eqcheck, undecided) |
| low-power derivative | D10, laid out anew | **SIGNOFF PASS**, 30 checks ([excerpt](runs/excerpts/signoff_d10.txt)) | nothing |
| metal-only stepping | E3, metal-only change on D10 | **SIGNOFF PASS**, 30 checks ([excerpt](runs/excerpts/signoff_lp_eco_e3.txt)) | nothing |

Each verdict comes from one whole `signoff run ... --record` of the layout,
with the specification's lock compared, and the paths by class from `make
path-classes` on that run ([runs/excerpts](runs/excerpts)). R7, S5 and D10
are the layouts of release 1.5 (commits c8e84f3 and d644a48), which this
release leaves byte for byte as they were. E3's run was made on the
layout of commit 64bf34e, and D10's whole run was repeated with the own
bench in its configuration (SIGNOFF PASS, 30 checks, the same figures).
The own bench counts only for `coverage` and `mutants`; those two checks
were run again on R7 and S5 with it (`signoff run ... --only
coverage,mutants`), and on E3. CI from a clean clone with an empty `HOME`
is in [runs/excerpts/ci_timing_1_6.txt](runs/excerpts/ci_timing_1_6.txt).
`make signoff` from a clean clone of commit d5fe141 with an empty `build/`
rebuilt the four layouts and gave SIGNOFF PASS on each, with every own
check passed
([runs/excerpts/make_signoff_release_1_6.txt](runs/excerpts/make_signoff_release_1_6.txt)).

Open for release 1.6:

- The second stepping's patched RTL against its reference netlist is
  undecided (`make equivalence-stepping-rtl`, INCONCLUSIVE, also with a 7,200 s
  budget or with the resets named,
  listed in `signoff/pending`); the reference against S5's routed netlist is
  proved (`make equivalence-stepping-layout`), and sign-off's `equiv` and
  `rtl` judge S5 against the patched RTL.
- The deck's extra DRC rules, which the release configuration leaves out
  at this size, pass on D10
  ([runs/excerpts/drc_extra_lp_d10.txt](runs/excerpts/drc_extra_lp_d10.txt)).
  On E3 the run gave no verdict (ERROR: one part was killed for memory while
  other runs overlapped it,
  [runs/excerpts/drc_extra_lp_eco_e3.txt](runs/excerpts/drc_extra_lp_eco_e3.txt)),
  and they have not been run on R7 or S5 (two to three hours each; they
  passed on R6c, S4, D9 and E2).
- Mutants: with the own bench, two of the 30 drawn mutants survive on R7
  and S5, and three on D10 and E3, with one of the 20 in control logic on
  D10 and E3 ([runs/bench.rst](runs/bench.rst)). They are those of release
  1.3. The own bench counts for the bars only outside a release; the
  specification's bench alone catches 27 of 30 on R7 and S5 and 26 of 30 on D10
  and E3.
- A write whose address and data handshakes fall on the very `axi_clk`
  edge at which the AXI reset takes effect is dropped without an answer
  (81 of the own bench's cases). The interface does not say whether such a
  write counts as accepted, so the bench allows either word there.

Earlier releases: release 1.5 (commit 1bd8dc1) signed off R7, S5 and D10
with the mended AXI port; its metal-only stepping was not made. Release
1.4 (commit 8777abb) added the metal-only stepping on D9, not signed off.
Release 1.3 (commit 6bd535d) was signed off on R6c, S4 and D9 by a
clean-clone `make signoff`
([runs/excerpts/make_signoff_release_1_3.txt](runs/excerpts/make_signoff_release_1_3.txt)),
and release 1.1 (commit 3463fd1) on R6c and S4. Those layouts carry the
faults at the AXI port that release 1.5 mends.

## Targets

Figures come from the whole sign-off runs of R7 and S5 (scripts of commit
c8e84f3), D10 (commit d644a48) and E3 (commit 64bf34e), which later
commits leave unchanged, own-check figures from the same layouts, and the
arbiter loop and port budgets from `make path-classes` on those runs.
Mutants are those of the `coverage,mutants` runs with the own bench.

| target | specification | base revision (R7) | second stepping (S5) | derivative (D10) | metal-only stepping (E3) |
|---|---|---|---|---|---|
| core clock, setup | 150 MHz, 5% derate, 0.2 ns uncertainty (0.3 ns between `clk` and `axi_clk`), every corner | +0.155 ns | +0.156 ns | +0.023 ns | +0.023 ns (D10's path) |
| hold | 0.05 ns uncertainty (0.15 ns between the clocks), every corner | +0.022 ns (fast) | +0.022 ns (fast) | +0.033 ns (fast) | +0.033 ns (fast, D10's path) |
| arbiter loop | one cycle, no exception | +3.053 ns, `elig` to `elig`, no exception | +0.256 ns to `elig`, +0.939 ns to the pointer, no exception | +2.917 ns, `elig` to `elig`, no exception | +1.144 ns to `elig`, +1.754 ns to the pointer, no exception; hold into the pointer +0.148 ns |
| clock insertion, `clk`, slow | at most 3.0 ns, skew within 0.6 ns | 2.385 ns max, 0.519 ns skew | 2.386 ns max, 0.520 ns skew | 2.382 ns max, 0.550 ns skew; mean and max within 0.011 ns of R7 at every corner, `axi_clk` within 0.034 ns | D10's to the picosecond at every corner, 6 more sinks; taken flops within 0.031 ns of the loop registers |
| port budgets | hit 2.7 ns, trigger 3.3 ns, AXI 6.0 ns | inputs +0.701 ns, outputs +2.338 ns | inputs +0.701 ns, outputs +2.338 ns | inputs +0.445 ns, outputs +2.313 ns | inputs +0.445 ns, outputs +2.313 ns |
| shower flag | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| one pass | at most 38 cycles | 37 cycles | 37 cycles | 37 cycles | 37 cycles |
| reference event | at most 190 cycles at 6 lanes | 177 cycles | 177 cycles | 177 cycles | 177 cycles |
| event spacing | at most 114 cycles | 111 cycles | 111 cycles | 111 cycles | 111 cycles |
| size | about 110,000 placed instances, 17 SRAMs | 114,121, 17 SRAMs | 114,165, 17 SRAMs | 100,113, 17 SRAMs, 896 of them spare cells | 100,113, 17 SRAMs, the same cells as D10 |
| outline | at most 5,440,000 um2, about 1.6:1 | 5,438,059 um2, 1.59:1 | the same, frozen | the same | the same, frozen |
| pins | as released | R6c's pins and order, put back by the floorplan | the same, frozen | R6c's pins and order, held by sign-off `frozen` | the same, frozen |
| ECO size | at most 300 cells added or moved | -- | 55 added, 0 moved (11 removed, 0 resized) | -- | 6 added (the taken spare flops under their new names), 0 moved, 0 resized; 37 spare gates and 13 cells of the design rewired |
| frozen | SRAMs, pins, grid, clock tree | -- | sign-off `frozen` passes: pins, pin order, outline, clock tree and placement (11 removed cells and 6 added registers listed), TopMetal1 | sign-off `frozen` passes: pins, pin order and outline of R7 | sign-off `frozen` passes: base layers, pins, pin order, outline, clock tree, Via3 to TopMetal1 of D10 |
| ID register | tells the revisions apart | 0x504F5401 | 0x504F5402 | 0x504F5401, as the base revision | 0x504F5402 |
| static IR drop | at most 3% per rail | 0.081% (0.97 mV) | 0.081% (0.97 mV) | 0.061% (0.73 mV) | 0.061% (0.73 mV) |
| power | from the workload, typical corner | 128.2 mW | 128.2 mW | **70.2 mW** (goal at most 100 mW) | 70.2 mW |
| control outputs through reset | none unknown | 12 known and held from the first cycle the reset reaches them | the same | the same | the same |
| grant traces | RTL and netlist equal the model | 2,240 grants on the tie and workload runs, equal | 2,240 grants, equal | 2,240 grants, equal | equal to the round-robin model on 4 runs |
| equivalence | final netlist equal to the RTL | proved (`make equivalence`); sign-off `equiv`, `rtl` pass | routed netlist proved equal to the reference (`make equivalence-stepping-layout`); patched RTL against the reference undecided; sign-off `equiv`, `rtl` pass | proved against its RTL (`make equivalence-lp`, in the clean-clone CI); sign-off `equiv`, `rtl` pass; RTL against the base RTL proved unit by unit | patched RTL against the reference and the reference against the routed netlist proved (`make equivalence-lp-eco`); sign-off `equiv`, `rtl` pass |
| coverage | 90% lines and branches | 99.32%, 98.15% | 99.33%, 98.17% | 99.39%, 98.15% | 99.40%, 98.17% |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| DRC, LVS | the kit's decks, no waiver | no marker, LVS passes; extra rules not run on R7 | no marker, LVS passes; extra rules not run on S5 | no marker, LVS passes; extra rules pass | no marker, LVS passes; only Metal2, Via1, Via2 and Metal3 differ from D10; extra rules gave no verdict (a part killed for memory) |
| gate-level simulation | the bench on the netlists | `gatesim` passes | `gatesim` passes | `gatesim` passes | `gatesim` passes |
| scan | full scan, chains by clock | 16 chains of 2,104 bits, every chain shifts | the 6 new registers on chains, every chain shifts | every chain shifts, every gate and copy open in shift, 128 spare flops on no chain | 16 chains of 2,110 bits, the 6 taken flops on chains, every chain shifts |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file; `pot_pkg.sv` holds the sizes and word formats |
| `eco/` | the second stepping: its RTL and bench patch, the reference netlist, the cone extraction and the ECO's layout scripts |
| `lp_eco/` | the derivative's metal-only stepping: mapping onto the spares, the edit, the loop's estimate, the held routing and splice |
| `lp/` | the low-power derivative: its gated copies of units (`lp/rtl`), the base layout's pin table and its generator, and its floorplan, placement, spare islands, gate copies, clock tree and closing stages, with the spare keep-out and table generators |
| `model/` | reference model, the testbench's scoreboard, with the tie rule as a setting |
| `tb/` | the specification's self-checking testbench with eleven runs (`+test=...`), and the own AXI reset bench `axi_reset_tb.sv` |
| `constraints/` | one SDC for the `func` and `shift` modes and the layout flow |
| `flow/` | layout stages from floorplan to the hold ECO, the views and the GDS, and their settings |
| `checks/` | the project's own checks: floorplan and scan targets, slack, clock insertion and SRAM clock order, scan shift, control outputs through reset, grant traces, paths by class, power by group and unit, the spare checks on bad inputs |
| `signoff/` | sign-off configurations of the four revisions, the specification's limits and the open items |
| `runs/` | table of runs ([runs/runs.rst](runs/runs.rst)), a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the team's tools: synthesis scripts, make includes, versions |
| `doc/` | specification, interface, design review, integration notes |

## Tools

The build needs the IHP SG13G2 kit (`PDK_ROOT`), the OpenROAD flow scripts'
platform files (`FLOW_HOME`), OpenROAD, KLayout, Verilator, Yosys (to
flatten the second stepping's reference netlist), Python 3, Tcl,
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
    make lp-gds           # low-power derivative: synthesis, layout, closing stage and GDS in build/pot_trigger_lp
    make lp-checks lp-clock  # the derivative's own checks and its clock insertion against the base revision's
    make lp-eco-route     # metal-only stepping: mapping, edit, held routing and splice in build/pot_trigger_lp_eco
    make views            # hand-off views of the four
    make power-breakdown POWER_RUN=... POWER_DEF=...  # power by group, unit and clock branch of a sign-off run
    make signoff          # the four whole sign-off runs and the own checks, outside CI
    make ci               # the test command: what CI runs

`make ci` runs two streams side by side. The first runs the sign-off command's `lock`, `design`, `bench`, `coverage`
and `mutants` checks on the base revision beside its flow through
detailed routing and the ECO stage and the `lock`, `design` and `bench`
checks on the patched copy, then the second stepping's ECO,
the project's own checks on both layouts (`check-floorplan`, `check-slack`,
`check-clock`, `check-nets`, `check-unknown`, `check-unknown-fault`,
`check-scan`, `grant-traces`, `grant-traces-mismatch`, `check-stepping`),
the early sign-off of the placed design, the equivalence of the base
revision's final netlist with its RTL and of the second stepping's routed
netlist with its reference (`make equivalence-stepping-layout`). The second
runs the derivative's `lock`, `design` and `bench` and the metal-only
stepping's patched RTL bench beside the derivative's flow through the
closing stage, its own checks (`make lp-checks`), its equivalence (`make
equivalence-lp`) and that of its RTL with the base RTL (`make
equivalence-lp-rtl`), then the metal-only stepping on the derivative's
layout with its own checks (`make lp-eco-checks`) and both of its
equivalence jobs (`make equivalence-lp-eco`). The clock insertion and SRAM
clock order of both layouts are then held to the base revision's (`make
lp-clock lp-eco-clock`). The own AXI reset bench runs with the base
revision's `coverage` and `mutants`. Each step prints
its time as a `ci time:` line. CI fails on a router marker, an unrouted net
or a negative slack that `signoff/pending` does not list.
`doc/layout.png` and `doc/place.png` are made by
`make doc/layout.png doc/place.png`, and `make path-classes` prints the worst
paths by class of a whole sign-off run.

`build/` is where every result goes; it is not committed.
