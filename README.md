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
([runs/spares.rst](runs/spares.rst)). A metal-only stepping of the
derivative, `pot_trigger_lp_eco`, was made on its earlier layout D9
([runs/lp_eco.rst](runs/lp_eco.rst)) and is not carried to the present one
(Status).

| base revision (R7) | low-power derivative (D10) |
|---|---|
| ![routed layout of the base revision](doc/layout.png) | ![routed layout of the derivative](doc/layout_lp.png) |

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the chip top's view of
the block is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.5** (main at the commit that carries this text) mends the
boundary between the AXI engine and the core in every revision that is laid
out, and times the crossing between `clk` and `axi_clk` over a 0.1 ns
offset between the pins ([runs/axi_reset.rst](runs/axi_reset.rst), design
review cases B1 to B4):

- A coefficient write that a core reset overtakes is answered OKAY when it
  has reached its SRAM and `SLVERR` with the word unchanged when it has not.
  A register access whose answer is still to be taken ends with `SLVERR`.
- The configuration registers take the core reset at an `axi_clk` edge, and
  the AXI engine's ready outputs fall at that same edge.
- Paths between the two clocks carry 0.1 ns more setup and hold
  uncertainty, both ways.

The specification's new testbench, whose `core_reset` run sweeps a
coefficient write against the fall of `rst_n`, failed on release 1.4's RTL
at offsets 3 to 6 and on the ready check, and passes on all 11 runs now
([runs/excerpts/core_reset_sweep.txt](runs/excerpts/core_reset_sweep.txt)).

| revision | layout | sign-off verdict | open |
|---|---|---|---|
| base | R7, laid out anew | **SIGNOFF PASS**, 29 checks ([excerpt](runs/excerpts/signoff_r7.txt)) | nothing |
| second stepping | S5, ECO on R7 | **SIGNOFF PASS**, 30 checks ([excerpt](runs/excerpts/signoff_s5.txt)) | the patched RTL against the reference netlist (eqcheck, undecided) |
| low-power derivative | D10, laid out anew | **SIGNOFF PASS**, 30 checks ([excerpt](runs/excerpts/signoff_d10.txt)); the first run failed `electrical` on one pin, mended in the closing stage | nothing |
| metal-only stepping | not made on D10 | no run | the mend; its scripts run at commit 8777abb on D9 |

Each verdict comes from one whole `signoff run ... --record` of the layout,
with the specification's lock compared, and the paths by class from `make
path-classes` on that run ([runs/excerpts](runs/excerpts)). CI from a clean
clone of commit a5b4bb1 with an empty `HOME` passed in 1,662 s and rebuilt
R7, S5 and the D10 of that commit byte for byte
([runs/excerpts/ci_timing_1_5.txt](runs/excerpts/ci_timing_1_5.txt)); the
closing stage's capacitance repair came after it (commit d644a48), and its
D10 came out byte for byte from a second run of the stage. `make signoff` from a clean clone has
not been run for release 1.5.

Open for release 1.5:

- The metal-only stepping is not made on D10. Its mapping reads D9's
  netlist structure and stops on D10's, and a mapping widened for D10 gave
  an edit that the proof against the reference found NOT-EQUIVALENT at
  `u_config.ack_rdata[0]` and `u_config.window_x[0]`. Its layout E2 on D9
  (release 1.4, SIGNOFF FAIL on `parasitics`, `goals` and `record`) predates
  the mend. It is listed in `signoff/pending`, and its scripts, make targets
  and configuration stay as they ran at commit 8777abb; CI and `make
  signoff` run only its patched RTL bench.
- The second stepping's patched RTL against its reference netlist is
  undecided (`make equivalence-stepping-rtl`, INCONCLUSIVE after 1,200 s,
  listed in `signoff/pending`); the reference against S5's routed netlist is
  proved (`make equivalence-stepping-layout`), and sign-off's `equiv` and
  `rtl` judge S5 against the patched RTL.
- The deck's extra DRC rules, which the release configuration leaves out
  at this size, have not been run on R7, S5 or D10 (two to three hours
  each; they passed on R6c, S4 and D9).
- Three of the 30 drawn mutants survive on R7 and S5 (the bars pass at 27
  of 30 and 20 of 20), and four on D10 (26 of 30, 19 of 20). Two are those of release 1.3
  ([runs/bench.rst](runs/bench.rst)). The third is new: `config_rst_n`
  inverted in the coefficient handshake's reset (`rtl/pot_trigger.sv`),
  which would clear the handshake during an AXI reset alone and not at
  power-up. No run of the specification's testbench has a coefficient
  access in flight when `axi_rst_n` falls, and the project has no bench of
  its own for it yet.

Earlier releases: release 1.4 (commit 8777abb) added the metal-only
stepping on D9, not signed off. Release 1.3 (commit 6bd535d) was signed off
on R6c, S4 and D9 by a clean-clone `make signoff`
([runs/excerpts/make_signoff_release_1_3.txt](runs/excerpts/make_signoff_release_1_3.txt)),
and release 1.1 (commit 3463fd1) on R6c and S4. Those layouts carry the
faults at the AXI port that release 1.5 mends.

## Targets

Figures come from the whole sign-off runs of R7 and S5 (scripts of commit
c8e84f3) and D10 (commit d644a48), which later commits leave unchanged, own-check figures from the same layouts, and the
arbiter loop and port budgets from `make path-classes` on those runs.

| target | specification | base revision (R7) | second stepping (S5) | derivative (D10) |
|---|---|---|---|---|
| core clock, setup | 150 MHz, 5% derate, 0.2 ns uncertainty (0.3 ns between `clk` and `axi_clk`), every corner | +0.155 ns | +0.156 ns | +0.023 ns |
| hold | 0.05 ns uncertainty (0.15 ns between the clocks), every corner | +0.022 ns (fast) | +0.022 ns (fast) | +0.033 ns (fast) |
| arbiter loop | one cycle, no exception | +3.053 ns, `elig` to `elig`, no exception | +0.256 ns to `elig`, +0.939 ns to the pointer, no exception | +2.917 ns, `elig` to `elig`, no exception |
| clock insertion, `clk`, slow | at most 3.0 ns, skew within 0.6 ns | 2.385 ns max, 0.519 ns skew | 2.386 ns max, 0.520 ns skew | 2.382 ns max, 0.550 ns skew; mean and max within 0.011 ns of R7 at every corner, `axi_clk` within 0.034 ns |
| port budgets | hit 2.7 ns, trigger 3.3 ns, AXI 6.0 ns | inputs +0.701 ns, outputs +2.338 ns | inputs +0.701 ns, outputs +2.338 ns | inputs +0.445 ns, outputs +2.313 ns |
| shower flag | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles |
| one pass | at most 38 cycles | 37 cycles | 37 cycles | 37 cycles |
| reference event | at most 190 cycles at 6 lanes | 177 cycles | 177 cycles | 177 cycles |
| event spacing | at most 114 cycles | 111 cycles | 111 cycles | 111 cycles |
| size | about 110,000 placed instances, 17 SRAMs | 114,121, 17 SRAMs | 114,165, 17 SRAMs | 100,113, 17 SRAMs, 896 of them spare cells |
| outline | at most 5,440,000 um2, about 1.6:1 | 5,438,059 um2, 1.59:1 | the same, frozen | the same |
| pins | as released | R6c's pins and order, put back by the floorplan | the same, frozen | R6c's pins and order, held by sign-off `frozen` |
| ECO size | at most 300 cells added or moved | -- | 55 added, 0 moved (11 removed, 0 resized) | -- |
| frozen | SRAMs, pins, grid, clock tree | -- | sign-off `frozen` passes: pins, pin order, outline, clock tree and placement (11 removed cells and 6 added registers listed), TopMetal1 | sign-off `frozen` passes: pins, pin order and outline of R7 |
| ID register | tells the revisions apart | 0x504F5401 | 0x504F5402 | 0x504F5401, as the base revision |
| static IR drop | at most 3% per rail | 0.081% (0.97 mV) | 0.081% (0.97 mV) | 0.061% (0.73 mV) |
| power | from the workload, typical corner | 128.2 mW | 128.2 mW | **70.2 mW** (goal at most 100 mW) |
| control outputs through reset | none unknown | 12 known and held from the first cycle the reset reaches them | the same | the same |
| grant traces | RTL and netlist equal the model | 2,240 grants on the tie and workload runs, equal | 2,240 grants, equal | 2,240 grants, equal |
| equivalence | final netlist equal to the RTL | proved (`make equivalence`); sign-off `equiv`, `rtl` pass | routed netlist proved equal to the reference (`make equivalence-stepping-layout`); patched RTL against the reference undecided; sign-off `equiv`, `rtl` pass | proved against its RTL (`make equivalence-lp`, in the clean-clone CI); sign-off `equiv`, `rtl` pass; RTL against the base RTL proved unit by unit |
| coverage | 90% lines and branches | 99.32%, 98.15% | 99.33%, 98.17% | 99.39%, 98.15% |
| mutants | 85% of all, 70% in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 26 of 30, 19 of 20 |
| DRC, LVS | the kit's decks, no waiver | no marker, LVS passes; extra rules not run on R7 | no marker, LVS passes; extra rules not run on S5 | no marker, LVS passes; extra rules not run on D10 |
| gate-level simulation | the bench on the netlists | `gatesim` passes | `gatesim` passes | `gatesim` passes |
| scan | full scan, chains by clock | 16 chains of 2,104 bits, every chain shifts | the 6 new registers on chains, every chain shifts | every chain shifts, every gate and copy open in shift, 128 spare flops on no chain |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file; `pot_pkg.sv` holds the sizes and word formats |
| `eco/` | the second stepping: its RTL and bench patch, the reference netlist, the cone extraction and the ECO's layout scripts |
| `lp_eco/` | the derivative's metal-only stepping on D9 as it ran at commit 8777abb: mapping onto the spares, the edit, the loop's estimate, the held routing and splice |
| `lp/` | the low-power derivative: its gated copies of units (`lp/rtl`), the base layout's pin table and its generator, and its floorplan, placement, spare islands, gate copies, clock tree and closing stages, with the spare keep-out and table generators |
| `model/` | reference model, the testbench's scoreboard, with the tie rule as a setting |
| `tb/` | self-checking testbench with eleven runs (`+test=...`) |
| `constraints/` | one SDC for the `func` and `shift` modes and the layout flow |
| `flow/` | layout stages from floorplan to the hold ECO, the views and the GDS, and their settings |
| `checks/` | the project's own checks: floorplan and scan targets, slack, clock insertion and SRAM clock order, scan shift, control outputs through reset, grant traces, paths by class, power by group and unit, the spare checks on bad inputs |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the open items |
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
    make views            # hand-off views of the three
    make power-breakdown POWER_RUN=... POWER_DEF=...  # power by group, unit and clock branch of a sign-off run
    make signoff          # the three whole sign-off runs and the own checks, outside CI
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
equivalence-lp-rtl`). The derivative's clock insertion and SRAM clock order
are then held to the base revision's (`make lp-clock`). Each step prints
its time as a `ci time:` line. CI fails on a router marker, an unrouted net
or a negative slack that `signoff/pending` does not list.
`doc/layout.png` and `doc/place.png` are made by
`make doc/layout.png doc/place.png`, and `make path-classes` prints the worst
paths by class of a whole sign-off run.

`build/` is where every result goes; it is not committed.
