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
`runs/acq_top_clock_stock.png`.

Releases are named by their commit, and the repository carries no tag.

**Release 1.1 (planned clock tree): @@STATUS@@**

## Release 1.0 and release 1.1

Release 1.0 is commit 8b011e8 (with the revision A bench of 9ac94a9), built by run R3 at f0b81ec and
signed off by run V2. Release 1.1 is the planned clock tree of `doc/spec.rst` (`CLOCK_TREE=planned`),
built by run R14 and its revisions at commit d4e203a from run R12's routed base (commit 0ef6476, from a
clean clone), and signed off by runs S1 and S2 at commit @@S2COMMIT@@. The clock tree power is the
buffers traced from the clock ports by `make clock-power` on sign-off's `workload` power table, and
insertion and skew are the clock report's slow-corner figures without derates.

| figure | base 1.0 | base 1.1 | A 1.0 | A 1.1 | AB 1.0 | AB 1.1 |
|---|---|---|---|---|---|---|
@@TABLE@@

## Targets and results

The 1.1 figures come from sign-off runs S1 and S2 on run R14's databases and from the project's checks
in S1, described in [runs/README.rst](runs/README.rst).

@@TARGETS@@

The cell count is above the statement's 31,000, because the library has no full-adder cell and the lag
array alone holds 192 16-bit accumulators with their dump shift. The specification explains the count
by unit and why `LAGS` stays at 32.

## Status

@@CLOSED@@

Known weaknesses:

@@WEAK@@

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

`CLOCK_TREE=planned`, the default, builds release 1.1's tree. `CLOCK_TREE=stock` builds release 1.0's
tree with the same flow, and the committed views and record then no longer match (see the release
notes for rebuilding 1.0). `make clock-estimate` times and estimates the tree of the clock-tree
stage, `make clock-power SIGNOFF_OUT=...` sums the tree's power from a sign-off run, and
`make drc-extra` runs the kit's extra DRC rules, which a release leaves out, in a sign-off run of its
own.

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
