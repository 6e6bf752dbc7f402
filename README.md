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
([runs/spares.rst](runs/spares.rst)). Its metal-only stepping
`pot_trigger_lp_eco` puts the second stepping's round-robin rule and ID
0x504F5402 into D9 on those spare cells, with D9's cells, fill and base
layers as taped out ([runs/lp_eco.rst](runs/lp_eco.rst),
[runs/lp_eco_route.rst](runs/lp_eco_route.rst)).

| base revision (R6c) | low-power derivative (D9) |
|---|---|
| ![routed layout of the base revision](doc/layout.png) | ![routed layout of the derivative](doc/layout_lp.png) |

The arbiter fence of the metal-only stepping (layout E2), with the changed
nets in colour and the spare islands in yellow (`make doc/fence_lp_eco.png`):

![arbiter fence of the metal-only stepping](doc/fence_lp_eco.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), and the chip top's view of
the block is in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.4** (candidate, main at the commit that carries this text; not
signed off) adds the derivative's metal-only stepping. Its layout E2 maps
the round-robin rule onto the fence's spare islands and the cells of the old
lowest-lane cone, and the ID change onto the grid island next to the read
data registers: 37 spare gates and 6 spare flops taken, the flops renamed to
the reference's register names, no cell added, moved, resized or removed.
Only the touched nets are routed, in a session that holds every other net
as special wiring; nets that keep their pins keep D9's wiring with branches.
The layer comparison with D9's GDS finds Metal2, Via1, Via2 and Metal3
changed and no other layer (`make lp-eco-layers`). E2's whole sign-off run
gave **SIGNOFF FAIL**, 28 checks passed, `frozen` among them with Metal4 to
TopMetal1 held
([runs/excerpts/signoff_lp_eco_e2.txt](runs/excerpts/signoff_lp_eco_e2.txt)):

- `parasitics` fails on five clock leaves, the ones that took the pointer
  flops. Their branches end on a router patch over D9's Metal2 and share no
  point of the old wire's path, so the extractor sees the new clock pins cut
  off. Ending each branch on a point of the old path is the fix; it is not
  made. The timing figures of E2 rest on these partial parasitics.
- `goals` failed on a goal that counted the six renamed flops as added and
  removed; the configuration now counts moved and resized cells (0 and 0).
- `record` has no row for the new revision until a passing run is
  recorded.

The arbiter loop closes with +1.218 ns (+1.280 ns to the pointer), the
worst setup path is +0.049 ns into the ID bit 1 register, hold +0.058 ns,
72.3 mW. The deck's extra DRC rules passed on E2's GDS in 7,435 s
([runs/excerpts/drc_extra_lp_eco_e2.txt](runs/excerpts/drc_extra_lp_eco_e2.txt)).
The final netlist is proved equal to the reference netlist
(`make equivalence-lp-eco-layout`); the patched RTL against the whole
reference stays undecided, and is listed in `signoff/pending`. `make
signoff` from a clean clone of the 1.4 commit has not been run. Review rows
M1 to M5 are in [doc/design_review.rst](doc/design_review.rst).

**Release 1.3** is confirmed: `make signoff` from a clean clone of commit
6bd535d beside the specification's lock, with `build/` empty, rebuilt R6c,
S4 and D9 byte for byte and gave **SIGNOFF PASS** on all three (30, 31 and
31 checks, `lock` compared) with every own check passing, in 9,634 s
([runs/excerpts/make_signoff_release_1_3.txt](runs/excerpts/make_signoff_release_1_3.txt)).
The deck's extra DRC rules passed on D9's GDS, no marker, in 10,059 s with
four jobs; the latch-up part took 2 h 42 min of it
([runs/excerpts/drc_extra_lp_d9.txt](runs/excerpts/drc_extra_lp_d9.txt)).

**Release 1.3** rebuilds the low-power derivative's clock tree
to the plan and gives it spare cells. Its layout is D9 (design, scripts and
layout of commit b6d38e5, unchanged since): every clock gate copied by placement for each
cluster of up to 24 of its flops, the tree builder balancing through the
copies at the base revision's skew limit, late SRAM clock pins moved up the
tree, a trim at the top of the trunk, and 64 islands of spare cells
([runs/clock_tree.rst](runs/clock_tree.rst),
[runs/spares.rst](runs/spares.rst)). Its RTL gives each of the seed unit's
pass-seed slots its own register, which clears the lint's MULTIDRIVEN
warning. The base revision and the second stepping are as released at 1.1
(commit 3463fd1), and their DEFs still come out byte for byte as R6c's
(sha256 782c539e...) and S4's (84c2102a...).

| revision | layout | sign-off verdict | open |
|---|---|---|---|
| base | R6c, from the frozen RTL and flow | **SIGNOFF PASS** in `make signoff` from a clean clone of 38c4c38 (29 checks there, `lock` passed alone) | nothing |
| second stepping | S4, ECO on R6c ([runs/stepping.rst](runs/stepping.rst)) | **SIGNOFF PASS** in the same run (30 checks, `lock` passed alone) | nothing |
| low-power derivative, release 1.2 | D6 ([runs/lowpower.rst](runs/lowpower.rst)) | **SIGNOFF PASS** in the same run (30 checks), 69.46 mW | superseded by D9 |
| low-power derivative, release 1.3 | D9 ([runs/clock_tree.rst](runs/clock_tree.rst)) | **SIGNOFF PASS**, 31 checks, in `make signoff` from a clean clone of 6bd535d; extra DRC rules pass | the 0.05 ns aim on two figures |
| metal-only stepping, release 1.4 | E2, metal-only change on D9 ([runs/lp_eco.rst](runs/lp_eco.rst)) | **SIGNOFF FAIL**, 28 checks passed, `parasitics`, `goals`, `record` failed | branch joints on five clock leaves, a recorded passing run, the patched RTL against the whole reference, `make signoff` from a clean clone |

D9's whole sign-off run
([runs/excerpts/signoff_lp_d9.txt](runs/excerpts/signoff_lp_d9.txt)) gives
setup +0.064 ns and hold +0.058 ns, with the clock-gating checks of all 622
gates and copies passing at every corner, and the SRAM read class at +0.571
ns (+0.234 ns on D6). Its own checks pass (`make lp-checks lp-clock`): the
floorplan and scan targets, 16 chains that shift with every gate and copy
open in `shift`, control outputs through reset, grant traces, every SRAM
clock pin ahead of its capture registers at every corner, and its clock
insertion against the base revision's at every corner, given here as the
difference and, in brackets, what is left of the 0.1 ns window:

| clock | slow mean | slow max | typical mean | typical max | fast mean | fast max |
|---|---|---|---|---|---|---|
| `clk` | -0.008 (0.092) | +0.054 (0.046) | -0.008 (0.092) | -0.006 (0.094) | -0.004 (0.096) | -0.057 (0.043) |
| `axi_clk` | +0.002 (0.098) | +0.004 (0.096) | +0.002 (0.098) | +0.003 (0.097) | -0.001 (0.099) | +0.000 (0.100) |

11,680 of the 12,129 gated flops sit at the free flops' depth, the rest
one level above or one or two below. The netlist is proved equal to its RTL
(`make equivalence-lp`, with the gate copies), and the RTL to the base RTL
unit by unit (`make equivalence-lp-rtl`, 28 jobs). Coverage (99.40%,
98.17%) and mutants (27 of 30, 19 of 20) are as on D6. The spare cells'
checks fail as they must on a spare counted as a design flop and on a
design flop taken for a spare (`make lp-spare-faults`).

Open for release 1.3:

- The design aim of `clk` within 0.05 ns of the base revision's is missed
  on two of twelve figures, the maxima at the slow (+0.054 ns) and fast
  (-0.057 ns) corners. The base tree's latest sinks lag by wire and D9's by
  cells, so their spreads differ between corners and no trim at the trunk
  brings both within 0.05 ns. The specification's window of 0.1 ns holds
  with 0.043 ns to spare.
- Mutant survivors 10, 18 and 93 rest on arguments, not proofs (93 drew
  the last slot, the case the argument covers).
- `make equivalence-lp-rtl` proves the derivative's RTL equal to the base
  RTL unit by unit; a job on the whole netlist stays inconclusive (474
  registers without a partner), see [tools/README.rst](tools/README.rst).
- The base revision's released tree has the shower unit's history SRAMs'
  clock after their earliest capture register by up to 0.088 ns (the
  project's clock check reports it, and holds only the derivative to that
  order). The base revision signs off as it is and stays unchanged.

Release 1.2 is confirmed: `make signoff` from a clean clone of commit
38c4c38 with `build/` empty rebuilt the base revision, the second stepping
and D6 byte for byte, gave **SIGNOFF PASS** on all three and passed every
own check, in 8,421 s
([runs/excerpts/make_signoff_release_1_2.txt](runs/excerpts/make_signoff_release_1_2.txt)).
`lock` is not applicable in a clone without the specification's lock beside
it, and passed when run alone on the same limits. The deck's extra DRC rules on D6's GDS,
started once after that run and not beside a whole sign-off, had not ended
after 2 h 16 min at this writing either (the same part still running), so
they have no result on D6.

### Power

Sign-off's power at the typical corner on the workload run, by group, from
`make power-breakdown` on each run's own instance table
([runs/excerpts/power_base_r6c.txt](runs/excerpts/power_base_r6c.txt),
[runs/excerpts/power_lp_d6.txt](runs/excerpts/power_lp_d6.txt),
[runs/excerpts/power_lp_d9.txt](runs/excerpts/power_lp_d9.txt)):

| group | base revision (R6c) | derivative (D6) | derivative (D9) |
|---|---|---|---|
| clock network | 28.07 mW | 17.07 mW | 19.79 mW |
| flops | 73.75 mW | 30.70 mW | 30.73 mW |
| combinational logic | 7.12 mW | 6.90 mW | 6.99 mW |
| SRAMs | 14.79 mW | 14.79 mW | 14.79 mW |
| total | **123.73 mW** | **69.46 mW** | **72.30 mW** (goal at most 100) |

| unit | base | D6 | D9 |
|---|---|---|---|
| plane slices (SRAMs included) | 41.10 mW | 26.68 mW | 26.72 mW |
| clock tree | 28.07 mW | 17.07 mW | 19.79 mW |
| fitter | 11.07 mW | 8.52 mW | 8.52 mW |
| shower unit | 15.87 mW | 2.06 mW | 2.06 mW |
| seed unit | 10.00 mW | 1.80 mW | 1.77 mW |
| lanes and arbiter | 7.62 mW | 7.58 mW | 7.62 mW |
| configuration registers | 3.11 mW | 0.93 mW | 0.93 mW |
| event control, broadcast, output stage | 3.92 mW | 1.88 mW | 1.90 mW |

D9's gate copies cost 2.8 mW against D6: 363 more gate clock pins toggle in
every cycle, and the ungated tree that reaches them is larger
([runs/clock_tree.rst](runs/clock_tree.rst)).

The derivative has 259 clock gates (84 in the base revision) ahead of
12,129 of the 15,771 flops on `clk`, and D9 adds 363 copies of them. A flop on the free clock takes about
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

CI from a clean clone of commit d8a61dd with an empty `HOME` passed in
1,474 s (25 min), beside the deck's extra DRC rules on two GDS files (six
cores in all) ([runs/excerpts/ci_timing_1_3.txt](runs/excerpts/ci_timing_1_3.txt)).
The base stream is the longer one: its bench with coverage and mutants at
eight jobs takes 1,190 s, with its flow through the hold ECO and the second
stepping's synthesis and bench (546 s) beside it, and its checks, early
sign-off, equivalence and the second stepping's ECO another 270 s. The
derivative's stream ends after 677 s (bench and flow 543 s, its
equivalence with the base RTL 95 s), and rebuilt D9's DEF byte for byte
(sha256 2c6f16ad...). At release 1.2 the same CI ran 2,175 s, with the
base flow after the bench.

CI from a clean clone of commit 0e520b8 with an empty `HOME` stopped after
1,415 s for both streams on the metal-only stepping's taken-clock check,
which was given a name pattern where it wants the six register names. With
that fixed (the next commit), the steps after it passed by hand in the same
clone: its own checks and clock logs (32 s), the proof of its final netlist
against the reference (5 s, EQUIVALENT) and its clock match and clock
leaves (11 s). That clone rebuilt D9 and E2 byte for byte (sha256
2c6f16ad... and d32f6cfc...). The derivative's stream, now with the
metal-only stepping (213 s for its edit and routing), stays shorter than
the base stream. CI from a clean clone of commit 73e5a68 with an empty
`HOME` then passed whole in 1,472 s, both streams 1,450 s, with the
metal-only stepping's edit and routing 235 s, its own checks 43 s and its
equivalence with the reference 5 s.

The base revision's RTL is frozen as of commit c508471 and the outline with
it: a die of 2936.00 x 1852.20 um (5.44 mm2) and a core of 2895.36 x
1806.84 um from (20.16, 22.68) um. The second stepping changes the RTL only
through `eco/round_robin.patch`: the arbiter's tie rule and the ID
register's revision byte (0x504F5401 in the base revision, 0x504F5402 in the
second stepping).

## Targets

The metal-only stepping's figures come from E2's whole sign-off run, which
ended SIGNOFF FAIL on `parasitics`, `goals` and `record` (Status below).
Figures come from the whole sign-off runs of release 1.1 (`make signoff` in
a clean clone of commit 3463fd1, base run R6c and second stepping run S4,
[runs/stepping.rst](runs/stepping.rst)) and from the derivative's whole run
on D6 ([runs/lowpower.rst](runs/lowpower.rst)) and D9
([runs/clock_tree.rst](runs/clock_tree.rst)), own-check figures from the
same layouts, and the arbiter loop and port budgets from `make path-classes`
on those runs.

| target | specification | base revision (R6c) | second stepping (S4) | derivative (D6) | derivative (D9) | metal-only stepping (E2) |
|---|---|---|---|---| ---|---|
| core clock, setup | 150 MHz, 5% derate, 0.2 ns uncertainty, every corner | +0.058 ns | +0.058 ns | +0.089 ns | +0.064 ns | +0.049 ns (partial parasitics on five clock leaves) |
| hold | 0.05 ns uncertainty, every corner | +0.020 ns (fast) | +0.020 ns (fast) | +0.034 ns (fast) | +0.058 ns (fast) | +0.058 ns (fast) |
| arbiter loop | one cycle, no exception | +3.006 ns, `elig` to `elig`, no exception | +0.193 ns, no exception | +3.017 ns, no exception | +3.119 ns, no exception | +1.218 ns to `elig`, +1.280 ns to the pointer, no exception |
| clock insertion, `clk`, slow | at most 3.0 ns, skew within 0.6 ns | 2.486 ns max, 0.528 ns skew | 2.486 ns max, 0.527 ns skew | 2.575 ns max, 0.413 ns skew; mean and max within 0.1 ns of R6c at every corner | 2.540 ns max, 0.541 ns skew; mean and max within 0.057 ns of R6c at every corner | equal to D9 (the clock check on E2) |
| port budgets | hit 2.7 ns, trigger 3.3 ns, AXI 6.0 ns | inputs +0.504 ns, outputs +2.350 ns | inputs +0.504 ns, outputs +2.350 ns | inputs +0.722 ns, outputs +2.160 ns | inputs +0.664 ns, outputs +2.274 ns | as D9 |
| shower flag | at most 12 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| one pass | at most 38 cycles | 37 cycles | 37 cycles | 37 cycles | 37 cycles | 37 cycles |
| reference event | at most 190 cycles at 6 lanes | 177 cycles | 177 cycles | 177 cycles | 177 cycles | 177 cycles |
| event spacing | at most 114 cycles | 111 cycles | 111 cycles | 111 cycles | 111 cycles | 111 cycles |
| size | about 110,000 placed instances, 17 SRAMs | 114,144, 17 SRAMs | 114,186, 17 SRAMs | 102,021, 17 SRAMs (R6c 114,161 counted alike) | 101,989, 17 SRAMs, 896 of them spare cells | D9's cells, none added, moved or resized; 6 spare flops and 37 spare gates taken |
| outline | at most 5,440,000 um2, about 1.6:1 | 5,438,059 um2, 1.59:1 | the same, frozen | the same, held by sign-off `frozen` | the same, held by sign-off `frozen` | the same, held by sign-off `frozen` |
| ECO size | at most 300 cells added or moved | -- | 52 added, 0 moved (10 removed, 0 resized) | -- | -- | 0 added (6 spare flops renamed), 0 moved, resized or removed |
| frozen | SRAMs, pins, grid, clock tree | -- | sign-off `frozen` passes: pins, pin order, outline, clock tree and placement (10 removed cells and 6 added registers listed), TopMetal1 | sign-off `frozen` passes: pins, pin order and outline of R6c | sign-off `frozen` passes: pins, pin order and outline of R6c | sign-off `frozen` passes: base layers, pins, pin order, outline and clock tree of D9 (the 6 taken flops listed), TopVia1, TopMetal1, Metal4, Via3, Via4, Metal5 |
| ID register | tells the revisions apart | 0x504F5401 | 0x504F5402 | 0x504F5401, as the base revision | 0x504F5401, as the base revision | 0x504F5402 |
| static IR drop | at most 3% per rail | 0.075% (0.90 mV) | 0.075% (0.90 mV) | 0.073% (0.88 mV) | 0.105% (1.26 mV) | 0.105% (1.26 mV) |
| power | from the workload | 123.7 mW, typical corner | 123.8 mW | **69.5 mW** (goal at most 100 mW) | **72.3 mW** (goal at most 100 mW) | **72.3 mW** (goal at most 100 mW) |
| scan | full scan, chains by clock | 15,866 registers in 16 chains, every chain shifts | 15,872, the 6 new ones in chain 9, every chain shifts | 15,866 registers in 16 chains, every chain shifts, every gate open in shift | 15,866 registers in 16 chains, every chain shifts, every gate and copy open in shift, 128 spare flops on no chain | 15,872 registers in 16 chains, every chain shifts, the 6 taken flops on chains |
| control outputs through reset | none unknown | 12 known and held from the first cycle the reset reaches them | the same | the same | the same | the same |
| grant traces | RTL and netlist equal the model | 2,240 grants on the tie and workload runs, equal | 2,240 grants, equal | 2,240 grants, equal | 2,240 grants, equal | round-robin model, RTL and netlist equal |
| equivalence | final netlist equal to the RTL | proved (`make equivalence`); sign-off `equiv`, `rtl` pass | proved against the patched RTL (`make equivalence-stepping`); sign-off `equiv`, `rtl` pass | proved against its RTL (`make equivalence-lp`); sign-off `equiv`, `rtl` pass; RTL proved against the base RTL (`make equivalence-lp-rtl`) | proved against its RTL with the gate copies (`make equivalence-lp`); sign-off `equiv`, `rtl` pass; RTL against the base RTL proved unit by unit | final netlist proved equal to the reference (`make equivalence-lp-eco-layout`); sign-off `equiv`, `rtl` pass; patched RTL against the whole reference undecided (`signoff/pending`) |
| coverage | 90% lines and branches | 99.32%, 98.17% | 99.33%, 98.19% | 99.40%, 98.17% | 99.40%, 98.17% | 99.41%, 98.19% |
| mutants | 85% of all, 70% in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| DRC, LVS | the kit's decks, no waiver | no marker, LVS passes; extra rules passed once | no marker, LVS passes; extra rules passed once | no marker, LVS passes; extra rules: no result yet, see Status | no marker, LVS passes; extra rules: no result yet, see Status | no marker, LVS passes; extra rules passed once |
| gate-level simulation | the bench on the netlists | `gatesim` passes | `gatesim` passes | `gatesim` passes | `gatesim` passes | `gatesim` passes |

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
| `lp_eco/` | the derivative's metal-only stepping: mapping onto the spares, the edit, the loop's estimate, the held routing and splice |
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
    make views            # hand-off views of the four
    make power-breakdown POWER_RUN=... POWER_DEF=...  # power by group, unit and clock branch of a sign-off run
    make lp-eco-gds lp-eco-layers  # metal-only stepping: mapping, edit, held routing, GDS, layer comparison with D9
    make signoff          # the four whole sign-off runs and the own checks, outside CI
    make ci               # the test command: what CI runs

`make ci` runs two streams side by side. The first runs the sign-off command's `lock`, `design`, `bench`, `coverage`
and `mutants` checks on the base revision beside its flow through
detailed routing and the hold ECO and the `lock`, `design` and `bench`
checks on the patched copy, then the second stepping's ECO,
the project's own checks on both layouts (`check-floorplan`, `check-slack`,
`check-clock`, `check-nets`, `check-unknown`, `check-unknown-fault`,
`check-scan`, `grant-traces`, `grant-traces-mismatch`, `check-stepping`),
the early sign-off of the placed design and the equivalence of each
revision's final netlist with its RTL. The second runs the derivative's
`lock`, `design` and `bench` beside its flow through the closing stage, its
own checks (`make lp-checks`), its equivalence (`make equivalence-lp`)
and that of its RTL with the base RTL (`make equivalence-lp-rtl`); its
then the metal-only stepping's bench, mapping, edit, held routing, own
checks (`make lp-eco-checks`) and the proof of its final netlist against
its reference (`make equivalence-lp-eco-layout`). The derivative's and the
metal-only stepping's clock insertion and SRAM clock order are then held to
the base revision's (`make lp-clock lp-eco-clock`). Each step prints its time as a `ci time:` line.
CI fails on a router marker, an
unrouted net or a negative slack that `signoff/pending` does not list.
`doc/layout.png` and `doc/place.png` are made by
`make doc/layout.png doc/place.png`, and `make path-classes` prints the worst
paths by class of a whole sign-off run.

`build/` is where every result goes; it is not committed.
