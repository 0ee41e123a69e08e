# Arranmore-ACQ

Arranmore-ACQ is the three-channel monopulse acquisition correlator of a Ka-band inter-satellite terminal.
It takes the sum, azimuth-difference and elevation-difference channels from the digital front end as
8-bit complex samples at 137 Msps, searches code phase and Doppler for the partner's 8,192-chip code with
32 half-chip lags per channel, and hands the detection to the tracking demodulator and the pointing error
to the gimbal controller. It is one flat block, `acq_top`, on IHP SG13G2 at 137 MHz, with 11 SRAMs.

![Routed acq_top, run F2](runs/acq_top_final.png)

The picture is the routed design of run F2: capture SRAMs in the west column, code, coherent and
noncoherent SRAMs in the east column, the lag lanes between them.

**All three revisions pass sign-off from a clean clone; release 1.0 is not tagged.** Run R1 is
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 31bd161 with an empty `build/`. It rebuilt
run F2's databases bit for bit and ended in `SIGNOFF PASS` for the base (30 checks) and for revision A
(31 checks) and for revision AB (31 checks), whose sign-off ran by hand in the same clone after
`make signoff` had stopped on revision A's fast Liberty check. Two of the project's own checks still
fail on every revision, so `signoff/pending` is not empty and nothing has been released. The release
notes ([doc/release_notes.rst](doc/release_notes.rst)) give each revision's GDS size and SHA-256.

## Targets and results

Every figure comes from run R1 (commit 31bd161), recorded in `runs/signoff.csv` and described in
[runs/README.rst](runs/README.rst). R1 rebuilt the same databases as runs F2, A2 and AB1, which were
built stage by stage before it.

| target | required | base | base plus A | base plus A and B |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV | setup slack >= 0 at 7.299 ns | +0.575 ns | +0.569 ns | +0.569 ns |
| hold, fast corner, func and shift | slack >= 0 | +0.051 ns | +0.051 ns | +0.051 ns |
| clock tree | clock pin slew at most 150 ps | 82 ps | 82 ps | 82 ps |
| APB clock | 20 ns, 8 ns port budget | met | met | met |
| port budgets (fe 4.75, dm 2.9, gc 3.65, apb 8 ns) | from the mean clock arrival | pass (port skew 0.211 ns) | pass | pass |
| slew, capacitance, fanout | within the library's limits | pass at every corner | pass | pass |
| search time | at most 2,560 cycles | 2,560 | 2,560 | 2,560 |
| pointing latency | at most 24 cycles | 19 | 19 | 19 |
| outline | die fixed at RTL freeze | 2,016.00 x 1,344.00 um | same | same |
| cells | 31,000 planned, 62,000 at most | 48,393 logic, 50,970 in all | 48,476 logic, 51,056 in all | 48,515 logic, 51,099 in all |
| ECO size | at most 250 cells added or moved | | 178 added, 0 moved (21 removed, 0 resized, 563 nets rerouted) | 140 added, 0 moved (84 removed, 0 resized, 356 nets rerouted) |
| static IR drop | 3% per rail | 0.20% (2.42 mV) | 0.20% | 0.20% |
| power, `workload` run | | 101.88 mW | 101.37 mW | 101.51 mW |
| DRC, LVS | clean | 0, 0 | 0, 0 | 0, 0 |
| coverage | 90% of lines and branches | 99.5%, 97.8% | 99.5%, 97.8% | 99.5%, 97.8% |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| clock-tree budgets (own clock report) | `clk` skew at most 0.50 ns at slow, see the specification | missed: skew 0.736 ns, 8 figures out | missed: 0.735 ns, 8 out | missed: 0.735 ns, 8 out |
| timing models (own Liberty check) | within 10 ps or 2% of the database | slow: all 4,990 agree; fast: 14 off | same 14 | same 14 |
| scan shift with the layout's SDF, four-state reset | every chain, no X | pass (9 chains, 7,803 flops; 2,355 samples) | pass (7,812 flops) | pass (7,812 flops) |

The cell count is above the statement's 31,000, because the library has no full-adder cell and the lag
array alone holds 192 16-bit accumulators with their dump shift. The specification explains the count
by unit and why `LAGS` stays at 32.

## Status

Closed, each by `SIGNOFF PASS` in run R1: the base, revision A and revision AB, each with its bench, coverage,
mutants, gate-level simulation, equivalence, structure, crossings, constraints and exceptions,
placement, macros, grid, antennas, power, static IR drop, setup and hold in both modes at every corner,
slew, capacitance and fanout, clocks, routing, DRC, LVS, the comparison of the committed hand-off views
with the rebuilt ones, and for the revisions the frozen clock tree, pins, outline and placement with
the 250-cell goals. Of the own scripts, the kept-register check, the four-state simulation (RTL,
synthesized and final netlists) and the scan shift with the final database's delays at the slow and
fast corners pass on the base, each after refusing its planted fault, and the four-state simulation
of the synthesized and final netlists and the scan shift pass on both revisions.

Open, each in `signoff/pending`:

- The clock report misses 8 of the specification's clock-tree budgets on the base: `clk` skew 0.736 ns
  at the slow corner against 0.50, insertion 2.411 ns against 2.40, and the SRAM lead 0.660 ns against
  0.65, with the matching figures at the typical and fast corners. Timing passes with this tree. The ECO
  stage's clock balance (`CLOCK_BALANCE=1`, off by default) meets all of them on F2's routed database
  (run CB1: skew 0.467, 0.291 and 0.203 ns at the slow, typical and fast corners, insertion at most
  2.230 ns, SRAM lead 0.538 to 0.603 ns), and sign-off passes CB1 in every check but the comparison
  with the committed views, which are F2's. The revisions have not been rebuilt on that base,
  so the option stays off in this release candidate.
- The Liberty check passes every value of the slow models but finds 14 of 4,990 values of each fast
  model off by more than the tolerance: fall transitions at the 0.3 pF load, up to 17.7 ps against
  13.0 ps, because the model writer copies the output buffer's table slew and leaves out the extracted
  output net's resistance.
- Release 1.0 is not tagged, since `signoff run --release` allows nothing open.

Known weaknesses: the ECO A design runs the second scan after every dwell, which lengthens every
dwell's turnaround by 258 cycles; after an abort the detector's scan runs to its end while `busy` is
already clear, so a memory-window read in that time competes with the scan for the noncoherent buffer
(found by reading the RTL, not covered by a test); the flow's own SPEF corners scale capacitance only;
four of the 30 mutants and two of the 20 in control logic survive in the base and in revision A, and
no test kills them yet;
the ECO stage's worst slack through the patch leaves out the paths from six new flops whose escaped
names it does not find, although its whole-design timing covers them; on the revisions the own
scripts were run on the databases of runs A2 and AB1 (equal to R1's), and the four-state simulation
of a revision's RTL was not run.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database, and the floorplan and scan check with its
planted faults. `make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views,
and runs the whole sign-off, the project's own scripts (Liberty against its database, four-state,
scan shift with the layout's delays, kept registers, clock report), then builds and signs off both
revisions. Results go under `build/`.

The revisions are built from the base's database:

| revision | build | sign-off |
|---|---|---|
| base | `make gds views` | `signoff run signoff/acq_top.toml` |
| base plus A | `make eco-a-gds` (patches `eco/a/` applied to a copy, ECO stage on the base's final database) | `make eco-a-signoff` |
| base plus A and B | `make eco-ab-gds` (patches `eco/a/` and `eco/b/`, ECO stage on revision A) | `make eco-ab-signoff` |

`make eco-a-count eco-ab-count` holds each revision's synthesized netlist to the 250-cell bound before
layout.

`CLOCK_BALANCE=1` on any of these turns on the ECO stage's clock balance (run CB1). It changes the
base's final database, so the committed views then no longer match until they are written again.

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
| `eco/` | ECO A and ECO B as patches of the RTL, model and bench, their generator and the netlist count |
| `signoff/` | sign-off configurations of the base and both revisions, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | the abstract and slow and fast timing models of the base (`views/`) and of each revision (`views/eco_a`, `views/eco_ab`), generated by `make views` and the revisions' gds targets |
| `runs/` | run table, run records, layout picture, pictures of each ECO region |
