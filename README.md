# Arranmore-ACQ

Arranmore-ACQ is the three-channel monopulse acquisition correlator of a Ka-band inter-satellite terminal.
It takes the sum, azimuth-difference and elevation-difference channels from the digital front end as
8-bit complex samples at 137 Msps, searches code phase and Doppler for the partner's 8,192-chip code with
32 half-chip lags per channel, and hands the detection to the tracking demodulator and the pointing error
to the gimbal controller. It is one flat block, `acq_top`, on IHP SG13G2 at 137 MHz, with 11 SRAMs.

![Routed acq_top, run R3](runs/acq_top_final.png)

The picture is the routed design from run R3's base database (`make pictures`): capture SRAMs in the
west column, code, coherent and noncoherent SRAMs in the east column, the lag lanes between them.
`runs/acq_top_sram_edge.png` shows the lower left corner of one SRAM.

**Release 1.0: the base and both revisions pass sign-off with the release bars from a clean clone.**
Run R3 is `make signoff THREADS=8 SIGNOFF_FLAGS="--record --release" SIGNOFF_JOBS=4` in a fresh clone
of commit f0b81ec with an empty `build/`. It built all three revisions to GDS with their views, and
every project check passed on all three, but sign-off refuses `--record` and `--release` in one run,
so each sign-off stopped with `SIGNOFF ERROR` before it checked anything. The three sign-off runs were
then repeated in the same clone on R3's databases with `--release` alone (run V2), and each ended in
`SIGNOFF PASS`. Each was run once more with `--record` alone, passed, and wrote `runs/signoff.csv`
unchanged. Every GDS, LEF and Liberty file of R3 equals those of run R2 (commit 0727600, the previous
clean build), so the figures below are the same in both. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) give each revision's GDS size and SHA-256.

## Targets and results

Every figure comes from sign-off run V2 and the project's checks of run R3 at commit f0b81ec, described
in [runs/README.rst](runs/README.rst). R2 gave the same figures from the same files.

| target | required | base | base plus A | base plus A and B |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV | setup slack >= 0 at 7.299 ns | +0.574 ns | +0.581 ns | +0.581 ns |
| hold, fast corner, func and shift | slack >= 0 | +0.030 ns | +0.030 ns | +0.032 ns |
| clock tree | clock pin slew at most 150 ps | 82 ps | 137 ps | 137 ps |
| APB clock | 20 ns, 8 ns port budget | met | met | met |
| port budgets (fe 4.75, dm 2.9, gc 3.65, apb 8 ns) | from the mean clock arrival | pass (port skew 0.158 ns) | pass (0.158 ns) | pass (0.158 ns) |
| slew, capacitance, fanout | within the library's limits | pass at every corner | pass | pass |
| search time | at most 2,560 cycles | 2,560 | 2,560 | 2,560 |
| pointing latency | at most 24 cycles | 19 | 19 | 19 |
| outline | die fixed at RTL freeze | 2,016.00 x 1,344.00 um | same | same |
| cells | 31,000 planned, 62,000 at most | 48,393 logic, 50,970 in all | 48,476 logic, 51,056 in all | 48,515 logic, 51,099 in all |
| ECO size | at most 250 cells added or moved | | 178 added, 0 moved (21 removed, 0 resized) | 140 added, 0 moved (84 removed, 0 resized) |
| static IR drop | 3% per rail | 0.20% (2.42 mV) | 0.20% | 0.20% |
| power, `workload` run | | 101.92 mW | 101.41 mW | 101.55 mW |
| DRC, LVS | clean | 0, 0 | 0, 0 | 0, 0 |
| coverage | 90% of lines and branches | 99.5%, 97.8% | 99.5%, 97.8% | 99.5%, 97.8% |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| clock-tree budgets (own clock report) | `clk` skew at most 0.50 ns at slow, see the specification | pass: skew 0.467, 0.291, 0.203 ns | pass (same tree) | pass (same tree) |
| timing models (own Liberty check) | within 10 ps or 2% of the database | all 4,990 agree at both corners | same | same |
| scan shift with the layout's SDF, four-state reset | every chain, no X | pass (9 chains, 7,803 flops; 2,355 samples) | pass (7,812 flops; own RTL too) | pass (7,812 flops; own RTL too) |

The cell count is above the statement's 31,000, because the library has no full-adder cell and the lag
array alone holds 192 16-bit accumulators with their dump shift. The specification explains the count
by unit and why `LAGS` stays at 32.

## Status

Closed, each by `SIGNOFF PASS` with `--release` in run V2 on R3's databases: the base, revision A and
revision AB, each with its bench, coverage, mutants, gate-level simulation, equivalence, structure,
crossings, constraints and exceptions, placement, macros, grid, antennas, power, static IR drop, setup
and hold in both modes at every corner, slew, capacitance and fanout, clocks, routing, DRC, LVS, the
comparison of the committed hand-off views with the rebuilt ones, the record, and for the revisions
the frozen clock tree, pins, outline and placement with the 250-cell goals. The project's own scripts
passed on all three in R3 itself: the Liberty check of all six timing models, the clock report (every
clock-tree budget of the specification at three corners), the four-state simulation of the RTL,
synthesized and final netlists, the scan shift with the final database's delays at the slow and fast
corners, and the kept-register check. Each refused its planted fault in the same run.

The bench of revision A changed after the tag (commit 9ac94a9), and the whole sign-off of all three
revisions with `--release` passed again at that commit on R3's databases (run B1).

Open: nothing in `signoff/pending`. `make signoff` as R3 ran it did not end in `SIGNOFF PASS` by itself,
because the two flags it was given cannot go in one sign-off run. The sign-off took a second command
in the same clone (V2). The DRC of every run ran the kit's main rules only. The kit's extra rules
(left out at a release of over 10,000 cells, and by `decks.extra_rules = false` otherwise) and its
density rules were not run on any revision, and the integration notes leave them to the chip.

Known weaknesses:

- ECO A runs the second scan after every dwell, which lengthens every dwell's turnaround by 258 cycles.
- Revision A's worst clock pin slew is 137 ps at the typical corner against 150 ps, where ECO A on F2's
  tree gave 82 ps (run R1). The ECO stage joined six of the nine new flops to the net of the clock
  balance buffer `clock_delay24843` (`sg13g2_buf_2`), which clocks one flop in the base, because it takes
  the nearest net with register loads and spare fanout. A rule that prefers the tree's leaf buffers would
  avoid it but changes both revisions' layouts, so it was not made for this release.
- The mutant survivors (four of 30 in each draw, and of 20 in control logic two on the base and one
  on each revision) reach no pin by the reasons in `tb/README.rst`, which rest on reading the RTL and on
  output traces of three runs with each mutant, not on proofs. Only the C/N0 saturation survivor is proved
  (`make mutant-proofs`). New reset cases in the bench reach three of them but kill none.
- For the output tables, the Liberty check times the database the same way as the rule that wrote
  them, so it confirms the tables rather than a second method.
- Revision A's `sidelobe` run checks the noncoherent window after the aborts in the first scan against
  the scoreboard's sums of the aborted dwell only since commit 9ac94a9, after release 1.0 (run B1).
  The release bench compared those reads only with a later read of the same word, because its
  scoreboard had cleared the image. After the abort at the last pass boundary, the 32 words of the last
  pass keep the previous acquisition's values, and they agree with the scoreboard only because that
  acquisition ran the same case, so the run does not show which words an abort leaves unwritten.
  With the new bench, `signoff run --release` passed again for all three revisions on R3's databases.
- The flow's own SPEF corners scale capacitance only.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database, the floorplan and scan check with its
planted faults, and the proof of the one mutant survivor that is equivalent by construction
(`make mutant-proofs`). `make signoff` rebuilds the block from a clean checkout to GDS and the hand-off
views, and runs the whole sign-off, the project's own scripts (Liberty against its database, four-state,
scan shift with the layout's delays, kept registers, clock report), then builds and signs off both
revisions with the same own scripts. Results go under `build/`. A release takes
`make signoff SIGNOFF_FLAGS=--release`, which compares every figure with `runs/signoff.csv`. To renew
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

The ECO stage balances the base's clock tree by default (run CB1). `CLOCK_BALANCE=0` builds the base
as runs F2 and R1 did, and the committed views then no longer match.

Tools needed, as installed on the build machine: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` is sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`, and ImageMagick's `convert` for `make pictures`.

## Contents

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan and scan check, four-state reset simulation, scan shift simulation, kept-register check, clock report, Liberty check, ECO patch |
| `tests/mutants/` | the induction proof of an equivalent mutant |
| `eco/` | ECO A and ECO B as patches of the RTL, model and bench, their generator and the netlist count |
| `signoff/` | sign-off configurations of the base and both revisions, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | the abstract and slow and fast timing models of the base (`views/`) and of each revision (`views/eco_a`, `views/eco_ab`), generated by `make views` and the revisions' gds targets |
| `runs/` | run table, run records, layout pictures of the block and one SRAM edge (`make pictures`), pictures of each ECO region |
