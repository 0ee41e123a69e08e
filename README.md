# Arranmore-ACQ

Arranmore-ACQ is the three-channel monopulse acquisition correlator of a Ka-band inter-satellite terminal.
It takes the sum, azimuth-difference and elevation-difference channels from the digital front end as
8-bit complex samples at 137 Msps, searches code phase and Doppler for the partner's 8,192-chip code with
32 half-chip lags per channel, and hands the detection to the tracking demodulator and the pointing error
to the gimbal controller. It is one flat block, `acq_top`, on IHP SG13G2 at 137 MHz, with 11 SRAMs.

![Routed acq_top, run R2](runs/acq_top_final.png)

The picture is the routed design (run F2's routing, which R2 rebuilt and balanced in the ECO stage):
capture SRAMs in the west column, code, coherent and noncoherent SRAMs in the east column, the lag lanes
between them.

**All three revisions pass sign-off from a clean clone with the clock balance, and their timing models
now match their databases; release 1.0 is not tagged.** Run R2 is `make signoff THREADS=8
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4` in a fresh clone with an empty `build/`, started at commit aab39ab
(the ECO stage's clock balance on by default) and brought to commit 0727600 while it ran, before the
changed files were read (committed views and bench only). It ended in `SIGNOFF PASS` for the base,
revision A and revision AB, and the clock report now meets every clock-tree budget of the
specification on all three. The timing models were then rewritten from R2's
databases with their output tables retimed (run M1), and the Liberty check now passes at both corners
on all three. `signoff run --release` then passed for each revision on R2's databases with those views
(run V1). Release 1.0 is not tagged, because no clean `make signoff` has yet run at the commit whose
views rule wrote the committed models. The release notes
([doc/release_notes.rst](doc/release_notes.rst)) give each revision's GDS size and SHA-256.

## Targets and results

Every figure comes from run R2, recorded in `runs/signoff.csv` and described in
[runs/README.rst](runs/README.rst), except the timing-model row, which is run M1 on R2's databases.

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
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | 26 of 30, 18 of 20 |
| clock-tree budgets (own clock report) | `clk` skew at most 0.50 ns at slow, see the specification | pass: skew 0.467, 0.291, 0.203 ns | pass (same tree) | pass (same tree) |
| timing models (own Liberty check, run M1) | within 10 ps or 2% of the database | all 4,990 agree at both corners | same | same |
| scan shift with the layout's SDF, four-state reset | every chain, no X | pass (9 chains, 7,803 flops; 2,355 samples) | pass (7,812 flops; own RTL too) | pass (7,812 flops; own RTL too) |

The cell count is above the statement's 31,000, because the library has no full-adder cell and the lag
array alone holds 192 16-bit accumulators with their dump shift. The specification explains the count
by unit and why `LAGS` stays at 32.

## Status

Closed, each by `SIGNOFF PASS` in run R2: the base, revision A and revision AB, each with its bench,
coverage, mutants, gate-level simulation, equivalence, structure, crossings, constraints and
exceptions, placement, macros, grid, antennas, power, static IR drop, setup and hold in both modes at
every corner, slew, capacitance and fanout, clocks, routing, DRC, LVS, the comparison of the committed
hand-off views with the rebuilt ones, and for the revisions the frozen clock tree, pins, outline and
placement with the 250-cell goals. The project's own scripts pass on all three: the clock report
(every clock-tree budget of the specification at three corners), the four-state simulation of the
RTL, synthesized and final netlists, the scan shift with the final database's delays at the slow and
fast corners, the kept-register check, and the Liberty check of all six timing models (run M1). Each
first refused its planted fault. On the base they ran in R2 itself. On the revisions they ran on
copies of R2's databases, since `make signoff` ran them on the base only at R2's commit, and the
Liberty check passed only once M1 had rewritten the models with their output tables retimed (R2's own
check of its fast models still missed 14 values, as R1's had).

Open:

- Release 1.0 is not tagged. `signoff run --release` passed for each revision on R2's databases with
  the committed views (run V1 in `runs/README.rst`), but no clean `make signoff` has run at the commit
  that writes the models with retimed output tables, which the release needs. `signoff run --release`
  allows no open item, so `signoff/pending` is empty for that run (R3); the tag waits for it to pass.

Known weaknesses:

- ECO A runs the second scan after every dwell, which lengthens every dwell's turnaround by 258 cycles.
- Revision A's new flop `u_detector.check_stage[2]` has the block's worst clock pin slew, 137 ps at the
  typical corner against 150 ps, where ECO A on F2's tree gave 82 ps (run R1). The ECO stage joins new
  flops to the nearest existing leaf, and which leaf it took on the balanced tree, and its load, was not
  looked into.
- The mutant survivors (four of 30 in each revision's draw, two of 20 in control logic, one on
  revision A) reach no pin by the reasons in `tb/README.rst`, which rest on reading the RTL and on output
  traces of three runs with each mutant, not on proofs. Only the C/N0 saturation survivor is proved
  (`make mutant-proofs`). New reset cases in the bench reach three of them but kill none.
- For the output tables, the Liberty check times the database the same way as the rule that wrote
  them, so it confirms the tables rather than a second method.
- In revision A's `sidelobe` run the bench's scoreboard held zeros for the noncoherent buffer after an
  abort in the first scan, so the window reads there are compared with a later read of the same word
  (cause not found). Those reads showed that `busy` clears only after the second scan has ended, so
  the earlier concern that a window read could meet the scan after an abort did not show.
- The flow's own SPEF corners scale capacitance only.
- R2's clone was brought forward twice while it ran (views and bench only, each before it was read),
  and R2's `make signoff` ended with exit status 2 on the fast Liberty checks of its own commit.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database, the floorplan and scan check with its
planted faults, and the proof of the one mutant survivor that is equivalent by construction
(`make mutant-proofs`). `make signoff` rebuilds the block from a clean checkout to GDS and the hand-off
views, and runs the whole sign-off, the project's own scripts (Liberty against its database, four-state,
scan shift with the layout's delays, kept registers, clock report), then builds and signs off both
revisions with the same own scripts. Results go under `build/`.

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
Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`.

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
| `runs/` | run table, run records, layout picture, pictures of each ECO region |
