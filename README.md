# Arranmore-ACQ

Arranmore-ACQ is the three-channel monopulse acquisition correlator of a Ka-band inter-satellite terminal.
It takes the sum, azimuth-difference and elevation-difference channels from the digital front end as
8-bit complex samples at 137 Msps, searches code phase and Doppler for the partner's 8,192-chip code with
32 half-chip lags per channel, and hands the detection to the tracking demodulator and the pointing error
to the gimbal controller. It is one flat block, `acq_top`, on IHP SG13G2 at 137 MHz, with 11 SRAMs.

![Routed acq_top, run R3](runs/acq_top_final.png)

The picture is the routed design from run R3's base database (release 1.0, `make pictures`): capture
SRAMs in the west column, code, coherent and noncoherent SRAMs in the east column, the lag lanes between
them. `runs/acq_top_sram_edge.png` shows the lower left corner of one SRAM. Release 1.1 keeps the
floorplan and placement; its clock nets are drawn in `runs/acq_top_clock.png` (run R14, Metal4 orange,
Metal5 red, Metal2 and Metal3 green and blue), beside those of release 1.0 in
`runs/acq_top_clock_stock.png`, and its register clock arrivals at the slow corner in
`runs/acq_top_clock_arrivals.png` (run R15, `make clock-map`, 40 ps a colour band from 1.45 ns in blue
to 1.77 ns in red).

Releases are named by their commit, and the repository carries no tag.

**Release 1.1 (planned clock tree), commit a034d75: `make signoff SIGNOFF_FLAGS=--release` from a clean clone (run R15) rebuilt the base and both revisions with R14's layouts and GDS files and ended in `SIGNOFF PASS` for all three, with every project check passing; the clock-tree power, total power, skew, SRAM lead, slew and hold-cell targets are met, and the insertion-delay target is missed and listed in `signoff/pending`.**

## Release 1.0 and release 1.1

Release 1.0 is commit 8b011e8 (with the revision A bench of 9ac94a9), built by run R3 at f0b81ec and
signed off by run V2. Release 1.1 is commit a034d75, the planned clock tree of `doc/spec.rst`
(`CLOCK_TREE=planned`). R12 routed the base from a clean clone of commit 0ef6476, R14 took it through
the ECO stage of d4e203a and built both revisions at 28a1c4b, runs S1 (at 28a1c4b, `--record`) and S2
(at 6809aa0, `--release`) signed them off, and run R15 rebuilt all three from a clean clone of a034d75
with the same databases and GDS files and signed them off with `--release`. Run R16 did the same at
bd89a22, after the flow changes that followed (stage dependences, a trial setting at its default,
the clock balance's rule for leaf moves). The clock tree power is the
buffers traced from the clock ports by `make clock-power` on sign-off's `workload` power table, and
insertion and skew are the clock report's slow-corner figures without derates.

| figure | base 1.0 | base 1.1 | A 1.0 | A 1.1 | AB 1.0 | AB 1.1 |
|---|---|---|---|---|---|---|
| power, `workload` (mW) | 101.92 | 84.93 | 101.41 | 84.48 | 101.55 | 84.62 |
| clock-tree buffers and their nets (mW) | 38.83 | 22.15 | 38.62 | 22.01 | 38.63 | 22.01 |
| `clk` insertion, slow (ns) | 2.230 | 1.758 | 2.230 | 1.760 | 2.230 | 1.760 |
| `clk` skew, slow (ns) | 0.467 | 0.275 | 0.467 | 0.276 | 0.467 | 0.276 |
| worst clock pin slew, slow / typical (ps) | 124 / 82 | 116 / 73 | 223 / 137 | 116 / 73 | not measured / 137 | 116 / 73 |
| hold cells | 292 | 164 | 292 | 164 | 292 | 164 |
| setup slack, slow, OCV (ns) | +0.574 | +0.622 | +0.581 | +0.631 | +0.581 | +0.631 |
| hold slack, fast (ns) | +0.030 | +0.051 | +0.030 | +0.049 | +0.032 | +0.049 |
| cells in the layout, without fill and diodes | 64,647 | 65,635 | 64,804 | 65,798 | 64,860 | 65,855 |
| wire length (um) | 3,203,770 | 3,189,840 | 3,226,170 | 3,211,620 | 3,240,160 | 3,226,600 |
| run and commit | R3, V2 (f0b81ec) | R14, S1, S2, R15 (28a1c4b, 6809aa0, a034d75) | R3, V2 (f0b81ec) | R14, S1, S2, R15 (28a1c4b, 6809aa0, a034d75) | R3, V2 (f0b81ec) | R14, S1, S2, R15 (28a1c4b, 6809aa0, a034d75) |

## Targets and results

The 1.1 figures come from sign-off runs S1 and S2 on run R14's databases and from the project's checks
in S1, described in [runs/README.rst](runs/README.rst). Run R15 rebuilt the same databases from a clean
clone of a034d75, and its sign-off and project checks gave the same figures.

| target | required | base | base plus A | base plus A and B |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV | setup slack >= 0 at 7.299 ns | +0.622 ns | +0.631 ns | +0.631 ns |
| hold, fast corner, func and shift | slack >= 0 | +0.051 ns | +0.049 ns | +0.049 ns |
| clock pin slew (sign-off, typical corner) | at most 150 ps | 73 ps | 73 ps | 73 ps |
| clock pin slew (own clock report) | at most 150 ps at every corner, a revision at most 20 ps over its base | 116, 73, 48 ps | 116, 73, 48 ps | 116, 73, 48 ps |
| clock-tree power (`make clock-power`, part of `make signoff` from commit 510b9ce) | at most 26 mW (1.0: 38.83 mW) | 22.15 mW | 22.01 mW | 22.01 mW |
| power, `workload` run | lower than 1.0 (101.92, 101.41, 101.55 mW) | 84.93 mW | 84.48 mW | 84.62 mW |
| `clk` register insertion, slow, no derates | at most 1.60 ns (1.0: 2.230) | **1.758 ns, missed** | **1.760 ns, missed** | **1.760 ns, missed** |
| `clk` register skew, slow, no derates | at most 0.30 ns (1.0: 0.467) | 0.275 ns | 0.276 ns | 0.276 ns |
| SRAM clock lead, slow | 0.35 to 0.65 ns | 0.492 to 0.592 ns | 0.494 to 0.593 ns | 0.494 to 0.593 ns |
| hold cells | fewer than 1.0's 292 | 164 | 164 | 164 |
| APB clock | 20 ns, 8 ns port budget | met | met | met |
| port budgets (fe 4.75, dm 2.9, gc 3.65, apb 8 ns) | from the mean clock arrival | pass (port skew 0.144 ns) | pass (0.147 ns) | pass (0.147 ns) |
| slew, capacitance, fanout | within the library's limits | pass at every corner | pass | pass |
| search time | at most 2,560 cycles | 2,560 | 2,560 | 2,560 |
| pointing latency | at most 24 cycles | 19 | 19 | 19 |
| outline | die fixed at RTL freeze | 2,016.00 x 1,344.00 um | same | same |
| cells | 31,000 planned, 62,000 at most | 50,970 synthesized | 51,056 | 51,099 |
| ECO size | at most 250 cells added or moved | | 184 added, 0 moved (21 removed) | 141 added, 0 moved (84 removed) |
| static IR drop | 3% per rail | 0.18% (2.14 mV) | 0.18% | 0.18% |
| DRC, LVS | clean | 0, 0 | 0, 0 | 0, 0 |
| the kit's extra DRC rules (`make drc-extra`, not a release) | no marker | 0 (X2) | 0 (X3) | 0 (X4) |
| coverage | 90% of lines and branches | 99.5%, 97.8% | 99.5%, 97.8% | 99.5%, 97.8% |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| timing models (own Liberty check) | within 10 ps or 2% of the database | all 4,990 agree at both corners | all 4,990 agree at both corners | all 4,990 agree at both corners |
| scan shift with the layout's SDF, four-state reset | every chain, no X | pass (9 chains, 7,803 flops; 2,355 samples) | pass (7,812 flops; own RTL too) | pass (7,812 flops; own RTL too) |

The cell count is above the statement's 31,000, because the library has no full-adder cell and the lag
array alone holds 192 16-bit accumulators with their dump shift. The specification explains the count
by unit and why `LAGS` stays at 32.

## Status

Closed for release 1.1, each by `SIGNOFF PASS` with `--release` in run S2 on R14's databases and again
in runs R15 and R16, which rebuilt them from clean clones of a034d75 and bd89a22 by the single
`make signoff` command: the base,
revision A and revision AB, with every check that release 1.0 passed (bench, coverage, mutants,
gate-level simulation, equivalence, structure, crossings, constraints and exceptions, placement,
macros, grid, antennas, power, static IR drop, setup and hold in both modes at every corner, slew,
capacitance and fanout, clocks and port skew, routing, DRC, LVS, the rebuilt views, the record, and
for the revisions the frozen clock tree, pins, outline and placement with the 250-cell goals). The
project's own checks passed on all three in runs S1, R15 and R16: the Liberty check of all six timing
models, the four-state simulation, the scan shift with both SDFs, the kept-register check, the clock
report and (in R15 and R16) the clock-tree power against 26 mW, and each refused its planted fault. The planned tree's targets are met but one: clock-tree power
22.15 mW on the base against at most 26 (1.0: 38.83), total power 84.93 mW against 101.92, skew
0.275 ns against at most 0.30 (1.0: 0.467), the SRAM lead within 0.35 to 0.65 ns, clock pin slew
within 150 ps at every corner with no revision more than 20 ps over the base, and 164 hold cells
against 292. The kit's extra DRC rules ran once on each revision's GDS (runs X2 to X4, no marker); the
density rules were not run.

Open:

- `clk` insertion delay is 1.758 ns at the slow corner against the plan's 1.60 (1.0: 2.230), listed in
  `signoff/pending` and read by the clock report as a listed miss at the three corners. The latest
  registers are under the east branch of the register trunk, which must go round the east SRAM
  column on Metal4 and Metal5, and no net with room for another load lies within reach of their
  leaves. Three balances missed it (runs R12, R13 and R14, and trial T17 at global route). The arrival
  map of run R15 (`runs/clock_arrivals_slow.tsv`) shows that the rest of the tree is close to the
  bound too: 2,529 of the 7,712 registers arrive after 1.60 ns, the 2,089 east of x = 1,260 um at
  1.640 ns on average and the 5,623 west of it at 1.562 ns, so the target needs a shorter trunk for
  the whole core as well as a better east branch. A fourth attempt took the register tree's root
  delay cells out at the clock-tree stage (trials T18a to T18d, estimated): the gated lag branches,
  whose one-drive clock gates each drive a `sg13g2_buf_16`, then set the insertion at 1.711 ns
  against the release tree's 1.689 ns in the same estimate. Lighter `sg13g2_buf_8` tree roots, to
  unload those gates, made the tree 0.245 ns later (trial T20a).

Known weaknesses:

- The planned tree's 1,295 delay cells (2.67 mW of the 22.15) balance early registers one or two at a
  time, 798 of them placed by the ECO stage on the routed database. They meet the skew target but
  add cells where a trunk that reached the late east leaves earlier would need none.
- The ECO stage's leaf rule tells the tree's leaves from its delay cells by drive and by the register
  pins that each cell type drives. A tree whose delay cells were as strong as its leaves would pass
  that test, and the rule sets no limit on a new flop's distance from its leaf (up to 157 um in a trial
  on release 1.0's base). In release 1.1's revision A (run R15, `make eco-a-leaf-distance`) the nine
  new flops sit 28 to 108 um from their `sg13g2_buf_4` leaves, against the plan's 60 um leaf
  clusters, with the clock pin slew equal to the base's.
- The typical and fast insertion budgets of the planned tree scale the slow one by ratios measured on
  run R13, and its skew budgets at those corners stay those of release 1.0, because this tree's skew
  does not scale with its arrival.
- ECO A runs the second scan after every dwell, which lengthens every dwell's turnaround by 258 cycles.
- The mutant survivors (four of 30 in each draw, and of 20 in control logic two on the base and one
  on each revision in release 1.0) reach no pin by the reasons in `tb/README.rst`, which rest on
  reading the RTL and on output traces of three runs with each mutant, not on proofs. Only the C/N0
  saturation survivor is proved (`make mutant-proofs`).
- For the output tables, the Liberty check times the database the same way as the rule that wrote
  them, so it confirms the tables rather than a second method.
- Revision A's `sidelobe` run checks the noncoherent window after an abort at the last pass boundary
  against the scoreboard only because the previous acquisition ran the same case, so it does not show
  which words an abort leaves unwritten.
- The flow's own SPEF corners scale capacitance only.
- The clock-tree power figure counts the buffers and the nets they drive. Flop and SRAM clock-pin
  power sits in their own internal power and is not in it, and the kinds of buffer in its breakdown
  partly rest on the names the tools give them.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database, the floorplan and scan check with its
planted faults, and the proof of the one mutant survivor that is equivalent by construction
(`make mutant-proofs`). `make signoff` rebuilds the block from a clean checkout to GDS and the hand-off
views, and runs the whole sign-off, the project's own scripts (Liberty against its database, four-state,
scan shift with the layout's delays, kept registers, clock report, clock-tree power from sign-off's
power table against the plan's 26 mW), then builds and signs off both revisions with the same own
scripts. Run R15 took 1 h 36 min for all of it at `THREADS=8 SIGNOFF_JOBS=4`. Results go under `build/`. A release takes
`make signoff SIGNOFF_FLAGS=--release`, which compares every figure with `runs/signoff.csv` (written
by run S1 for release 1.1). To renew
that file, run `signoff run CONFIG --record` on the built revisions, since sign-off refuses the two
flags in one run. `make pictures` draws the layout pictures of `runs/` from the final database.

The revisions are built from the base's database:

| revision | build | sign-off |
|---|---|---|
| base | `make gds views` | `signoff run signoff/acq_top.toml` |
| base plus A | `make eco-a-gds` (patches `eco/a/` applied to a copy, ECO stage on the base's final database) | `make eco-a-signoff` (sign-off, Liberty check, `make eco-a-own`) |
| base plus A and B | `make eco-ab-gds` (patches `eco/a/` and `eco/b/`, ECO stage on revision A) | `make eco-ab-signoff` (sign-off, Liberty check, `make eco-ab-own`) |

`make eco-a-count eco-ab-count` holds each revision's synthesized netlist to the 250-cell bound before
layout.

`CLOCK_TREE=planned`, the default, builds release 1.1's tree. `CLOCK_TREE=stock` builds release 1.0's
tree with the same flow, and the committed views and record then no longer match (see the release
notes for rebuilding 1.0). `make clock-estimate` times and estimates the tree of the clock-tree
stage, `make clock-power SIGNOFF_OUT=...` sums the tree's power from a sign-off run, `make clock-map`
draws and tables the clock report's register arrivals over the die, and `make drc-extra` runs the kit's extra DRC rules, which a release leaves out, in a sign-off run of its
own.

Tools needed, as installed on the build machine: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` is sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`, and ImageMagick's `convert` for `make pictures` and
the clock-net and arrival pictures. The test command passed at commits bd89a22 and 4ee19b7 (`.ci/run` with an
empty `HOME`, "ci: 6 passed, 0 failed").

## Contents

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan and scan check, four-state reset simulation, scan shift simulation, kept-register check, clock report, clock estimate, clock-tree power, clock-net picture, Liberty check, ECO patch |
| `tests/mutants/` | the induction proof of an equivalent mutant |
| `eco/` | ECO A and ECO B as patches of the RTL, model and bench, their generator and the netlist count |
| `signoff/` | sign-off configurations of the base and both revisions, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | the abstract and slow and fast timing models of the base (`views/`) and of each revision (`views/eco_a`, `views/eco_ab`), generated by `make views` and the revisions' gds targets |
| `runs/` | run table, run records, layout pictures of the block and one SRAM edge (`make pictures`), pictures of each ECO region |
