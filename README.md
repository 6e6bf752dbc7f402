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
([runs/spares.rst](runs/spares.rst)).

| base revision (R6c) | low-power derivative (D9) |
|---|---|
| ![routed layout of the base revision](doc/layout.png) | ![routed layout of the derivative](doc/layout_lp.png) |

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the chip top's view of
the block is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.2** adds the low-power derivative `pot_trigger_lp`. Its design,
scripts and layout are those of commit 88e212e (layout D6 from the flow of
commit fc1174b, unchanged since); later commits add records and these
notes and raise CI's bench job count. The base revision and the second stepping are as released at 1.1
(commit 3463fd1): with this commit's shared flow settings the base layout's
DEF still comes out byte for byte as R6c's (sha256 782c539e...) and the
second stepping's as S4's (84c2102a...).

| revision | layout | sign-off verdict | open |
|---|---|---|---|
| base | R6c, from the frozen RTL and flow | **SIGNOFF PASS**, 30 checks, both modes, slow, typical and fast corners, record compared (release 1.1) | nothing |
| second stepping | S4, ECO on R6c ([runs/stepping.rst](runs/stepping.rst)) | **SIGNOFF PASS**, 30 checks, both modes and corners (release 1.1) | nothing |
| low-power derivative | D6, own layout ([runs/lowpower.rst](runs/lowpower.rst)) | **SIGNOFF PASS**, 30 checks, both modes and corners, 69.46 mW (`--record`) | review case L2 not built as planned, extra DRC rules (below) |

The derivative's whole sign-off run
([runs/excerpts/signoff_lp_d6.txt](runs/excerpts/signoff_lp_d6.txt)) ran on
its own, not in a `make signoff` of all three from a clean clone, which
has not been run for release 1.2. Its own checks (`make lp-checks
lp-clock`) pass on D6: the floorplan and scan targets, 16 chains that shift,
control outputs through reset, grant traces, and its clock insertion
within 0.1 ns of the base revision's at every corner (+0.079 ns mean and
+0.089 ns maximum on `clk` at the slow corner, the closest margins). Its
RTL is proved equal to the base RTL unit by unit (`make
equivalence-lp-rtl`, 28 jobs), and its netlist to its own RTL (`make
equivalence-lp`, sign-off `equiv` and `rtl`). Open for the derivative:

- The plan's tree, each gate in place of a buffer of the kept base tree
  (review case L2), was not built. The tree builder places gates as leaf
  sinks; the match of insertion rests on its skew limit.
- Three mutant survivors rest on arguments, not proofs.
- The deck's extra DRC rules were started once on D6's GDS (`make drc-extra-lp`, two jobs, beside the other runs), not finished when this was written; no result yet.

### Power

Sign-off's power at the typical corner on the workload run, by group, from
`make power-breakdown` on each run's own instance table
([runs/excerpts/power_base_r6c.txt](runs/excerpts/power_base_r6c.txt),
[runs/excerpts/power_lp_d6.txt](runs/excerpts/power_lp_d6.txt)):

| group | base revision (R6c) | derivative (D6) |
|---|---|---|
| clock network | 28.07 mW | 17.07 mW |
| flops | 73.75 mW | 30.70 mW |
| combinational logic | 7.12 mW | 6.90 mW |
| SRAMs | 14.79 mW | 14.79 mW |
| total | **123.73 mW** | **69.46 mW** (goal at most 100) |

| unit | base | D6 |
|---|---|---|
| plane slices (SRAMs included) | 41.10 mW | 26.68 mW |
| clock tree | 28.07 mW | 17.07 mW |
| fitter | 11.07 mW | 8.52 mW |
| shower unit | 15.87 mW | 2.06 mW |
| seed unit | 10.00 mW | 1.80 mW |
| lanes and arbiter | 7.62 mW | 7.58 mW |
| configuration registers | 3.11 mW | 0.93 mW |
| event control, broadcast, output stage | 3.92 mW | 1.88 mW |

The derivative has 259 clock gates (84 in the base revision) ahead of
12,129 of the 15,771 flops on `clk`. A flop on the free clock takes about
6.4 uW and one behind a gate about 0.6 uW; the 3,642 left on the free clock
take a third of the total.

### Release 1.1 runs

A clean clone of commit 3463fd1 rebuilt both revisions to GDS with
`make signoff STEPPING_SIGNOFF_FLAGS=--record` (the base layout's DEF came
out byte for byte as R6c's) and signed both off. The second stepping's
`equiv` check, open at release 1.0, passes: its reference netlist takes the
arbiter and the configuration registers from the synthesis of the patched
RTL and every other unit from the base synthesis
([runs/stepping.rst](runs/stepping.rst), S4).

`signoff run signoff/pot_trigger_eco.toml --release`, in the same clone
after the record run, gave **SIGNOFF PASS** with 31 checks, its figures
within 2% of the record
([runs/excerpts/signoff_release_1_1_stepping_release.txt](runs/excerpts/signoff_release_1_1_stepping_release.txt)).
The base revision's release run in the same clone gave **SIGNOFF PASS**
with 30 checks, record 21 of 21 items
([runs/excerpts/signoff_release_1_1_base_release.txt](runs/excerpts/signoff_release_1_1_base_release.txt)).
The deck's extra DRC rules, which release sign-off leaves out at
this size, passed with no marker on the second stepping's GDS of S4 in
2 h 19 min (three jobs,
[runs/excerpts/drc_extra_stepping_s4.txt](runs/excerpts/drc_extra_stepping_s4.txt)),
and on the base GDS in 3 h 36 min at release 1.0. Density was not checked,
because the block has no metal fill.

CI from a clean clone of commit 28021c6 with an empty `HOME` passed in
2,175 s (36 min), with the deck's extra DRC rules running beside it on two
cores. The derivative's stream (bench, flow through the closing stage, own
checks and equivalence) ended after about 10 minutes and rebuilt D6's DEF
byte for byte (sha256 c5c5f411...); the base stream took the rest, its
bench with coverage and mutants 21 minutes at six jobs. The bench's job
count was then raised to eight, which has not been timed in CI.

The base revision's RTL is frozen as of commit c508471 and the outline with
it: a die of 2936.00 x 1852.20 um (5.44 mm2) and a core of 2895.36 x
1806.84 um from (20.16, 22.68) um. The second stepping changes the RTL only
through `eco/round_robin.patch`: the arbiter's tie rule and the ID
register's revision byte (0x504F5401 in the base revision, 0x504F5402 in the
second stepping).

## Targets

Figures come from the whole sign-off runs of release 1.1 (`make signoff` in
a clean clone of commit 3463fd1, base run R6c and second stepping run S4,
[runs/stepping.rst](runs/stepping.rst)) and from the derivative's whole run
on D6 ([runs/lowpower.rst](runs/lowpower.rst)), own-check figures from the
same layouts, and the arbiter loop and port budgets from `make path-classes`
on those runs.

| target | specification | base revision (R6c) | second stepping (S4) | derivative (D6) |
|---|---|---|---|---|
| core clock, setup | 150 MHz, 5% derate, 0.2 ns uncertainty, every corner | +0.058 ns | +0.058 ns | +0.089 ns |
| hold | 0.05 ns uncertainty, every corner | +0.020 ns (fast) | +0.020 ns (fast) | +0.034 ns (fast) |
| arbiter loop | one cycle, no exception | +3.006 ns, `elig` to `elig`, no exception | +0.193 ns, no exception | +3.017 ns, no exception |
| clock insertion, `clk`, slow | at most 3.0 ns, skew within 0.6 ns | 2.486 ns max, 0.528 ns skew | 2.486 ns max, 0.527 ns skew | 2.575 ns max, 0.413 ns skew; mean and max within 0.1 ns of R6c at every corner |
| port budgets | hit 2.7 ns, trigger 3.3 ns, AXI 6.0 ns | inputs +0.504 ns, outputs +2.350 ns | inputs +0.504 ns, outputs +2.350 ns | inputs +0.722 ns, outputs +2.160 ns |
| shower flag | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles |
| one pass | at most 38 cycles | 37 cycles | 37 cycles | 37 cycles |
| reference event | at most 190 cycles at 6 lanes | 177 cycles | 177 cycles | 177 cycles |
| event spacing | at most 114 cycles | 111 cycles | 111 cycles | 111 cycles |
| size | about 110,000 placed instances, 17 SRAMs | 114,144, 17 SRAMs | 114,186, 17 SRAMs | 102,021, 17 SRAMs (R6c 114,161 counted alike) |
| outline | at most 5,440,000 um2, about 1.6:1 | 5,438,059 um2, 1.59:1 | the same, frozen | the same, held by sign-off `frozen` |
| ECO size | at most 300 cells added or moved | -- | 52 added, 0 moved (10 removed, 0 resized) | -- |
| frozen | SRAMs, pins, grid, clock tree | -- | sign-off `frozen` passes: pins, pin order, outline, clock tree and placement (10 removed cells and 6 added registers listed), TopMetal1 | sign-off `frozen` passes: pins, pin order and outline of R6c |
| ID register | tells the revisions apart | 0x504F5401 | 0x504F5402 | 0x504F5401, as the base revision |
| static IR drop | at most 3% per rail | 0.075% (0.90 mV) | 0.075% (0.90 mV) | 0.073% (0.88 mV) |
| power | from the workload | 123.7 mW, typical corner | 123.8 mW | **69.5 mW** (goal at most 100 mW) |
| scan | full scan, chains by clock | 15,866 registers in 16 chains, every chain shifts | 15,872, the 6 new ones in chain 9, every chain shifts | 15,866 registers in 16 chains, every chain shifts, every gate open in shift |
| control outputs through reset | none unknown | 12 known and held from the first cycle the reset reaches them | the same | the same |
| grant traces | RTL and netlist equal the model | 2,240 grants on the tie and workload runs, equal | 2,240 grants, equal | 2,240 grants, equal |
| equivalence | final netlist equal to the RTL | proved (`make equivalence`); sign-off `equiv`, `rtl` pass | proved against the patched RTL (`make equivalence-stepping`); sign-off `equiv`, `rtl` pass | proved against its RTL (`make equivalence-lp`); sign-off `equiv`, `rtl` pass; RTL proved against the base RTL (`make equivalence-lp-rtl`) |
| coverage | 90% lines and branches | 99.32%, 98.17% | 99.33%, 98.19% | 99.40%, 98.17% |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 19 of 20 |
| DRC, LVS | the kit's decks, no waiver | no marker, LVS passes; extra rules passed once | no marker, LVS passes; extra rules passed once | no marker, LVS passes; extra rules: see Status |
| gate-level simulation | the bench on the netlists | `gatesim` passes | `gatesim` passes | `gatesim` passes |

The arbiter loop of the second stepping has little margin. The synthesis of
the patched copy draws the round-robin logic anew whenever the text around
it moves, and the new ID constant was enough: the worst path now runs
through seven gates of the new cone on fence wiring, against +1.444 ns on
S3 at release 1.0. It closes in one cycle with no exception.

The ID register's patch in the ECO script names two gates of the base
netlist (`u_config._2723_` and `u_config._2979_`), which the frozen
synthesis reproduces byte for byte. It stops if either is missing, and the
equivalence checks would fail if their function moved, but it would have to
be found again after any change of the base netlist. The fitter's paths
from the SRAM read data to the sums keep only +0.058 ns in both revisions.

Two mutants survive in both revisions, and no input sequence tells them
from the design at the ports ([runs/bench.rst](runs/bench.rst)): an idle
coefficient SRAM's registered enable held at 1 (an extra read of the same
address, which costs only power), and a changed default position of plane
5, which the pattern register makes unreachable from the second clock
edge. The bench now tests the default positions of the middle planes,
which a fit can read. The rtl check rests 598 (base) and 603 (second
stepping) of some 52,800 compare points, the lanes' prediction arithmetic,
on 20,000 random cycles. The bench measures the same figures in Verilator
and in the four-state simulator since a race in it was mended
([runs/bench.rst](runs/bench.rst)).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file; `pot_pkg.sv` holds the sizes and word formats |
| `eco/` | the second stepping: its RTL and bench patch, the reference netlist, the cone extraction and the ECO's layout scripts |
| `lp/` | the low-power derivative: its gated copies of units (`lp/rtl`), the base layout's pin table and its generator, and its floorplan, placement, clock tree and closing stages |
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
and `mutants` checks on the base revision and `lock`, `design` and `bench`
on the patched copy, both flows through detailed routing and their ECOs,
the project's own checks on both layouts (`check-floorplan`, `check-slack`,
`check-clock`, `check-nets`, `check-unknown`, `check-unknown-fault`,
`check-scan`, `grant-traces`, `grant-traces-mismatch`, `check-stepping`),
the early sign-off of the placed design and the equivalence of each
revision's final netlist with its RTL. The second runs the derivative's
`lock`, `design` and `bench` beside its flow through the closing stage, its
own checks (`make lp-checks`) and its equivalence (`make equivalence-lp`);
its clock insertion is then held to the base revision's (`make lp-clock`).
CI fails on a router marker, an
unrouted net or a negative slack that `signoff/pending` does not list.
`doc/layout.png` and `doc/place.png` are made by
`make doc/layout.png doc/place.png`, and `make path-classes` prints the worst
paths by class of a whole sign-off run.

`build/` is where every result goes; it is not committed.
