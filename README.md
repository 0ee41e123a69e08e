# Arranmore-ACQ

Arranmore-ACQ is the three-channel monopulse acquisition correlator of a Ka-band inter-satellite terminal.
It takes the sum, azimuth-difference and elevation-difference channels from the digital front end as
8-bit complex samples at 137 Msps, searches code phase and Doppler for the partner's 8,192-chip code with
32 half-chip lags per channel, and hands the detection to the tracking demodulator and the pointing error
to the gimbal controller. It is one flat block, `acq_top`, on IHP SG13G2 at 137 MHz, with 11 SRAMs.

![Spare cells over the routed base 1.2, run R17](runs/acq_top_spares.png)

The picture is the final base of release 1.2 (run R17, `make spare-picture` on the final database) with
its spare cells in green: the fine grid over ECO A's detector cone in the middle of the die and over the
register bank above it, and the coarse grid elsewhere. The capture SRAMs stand in the west column and
the code, coherent and noncoherent SRAMs in the east column.

## Status

Release 1.1 (commit a034d75) is the last release, and the release notes say how to rebuild it.
Release 1.2's release run has not been made.

At this commit the base carries release 1.2's revision code and spares and the reset-domain mend:
`owed` and `launched` of the APB bridge are cleared at a `pclk` edge, and the SRAMs' address and data
registers have no reset (`make reset-crossings`, run RC1). The base was laid out again (run R18) and
signed off by run S6 (`signoff run signoff/acq_top.toml --record`, `SIGNOFF PASS`, 30 checks). Revisions
A and AB were laid out on it again (runs A19 and AB19, commit a967d7c) and each ended in `SIGNOFF PASS`:
revision A by a plain run (S10, 32 checks), revision AB by a `--record` run (S11) and then a plain
run (S12, 32 checks). The clock reports of both revisions miss the fast-corner SRAM lead by 1 ps;
the other own checks pass on both.

| target | required | base (R18, S6) | revision A (A19, S10) | revision AB (AB19, S12) |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 32 checks | `SIGNOFF PASS`, 32 checks |
| setup, slow corner, 5% OCV | slack >= 0 at 7.299 ns | +0.346 ns | +0.104 ns | +0.104 ns |
| hold, fast corner, func and shift | slack >= 0 | +0.057 ns | +0.052 ns | +0.052 ns |
| cells added or moved by the ECO | at most 250 each | | 198 added, 0 moved | 143 added, 0 moved |
| total power, `workload` run | release 1.2's band: within 2% of 84.93 mW | **87.61 mW, missed** | **87.26 mW, missed** | **87.39 mW, missed** |
| clock-tree power (`make clock-power`) | at most 26 mW | 24.79 mW (3,657 buffers) | 24.61 mW | 24.62 mW |
| `clk` register skew, slow (clock report) | at most 0.30 ns | 0.297 ns | 0.294 ns | 0.294 ns |
| `clk` register insertion, slow | at most 1.60 ns | **1.802 ns, missed, listed** | **1.799 ns, missed, listed** | **1.799 ns, missed, listed** |
| clock pin slew, slow (clock report) | at most 150 ps, a revision at most 20 ps over the base | 114 ps | 114 ps | 114 ps |
| SRAM lead (clock report) | slow 0.35 to 0.65 ns, fast 0.15 to 0.28 ns | 0.523 to 0.598 ns; fast up to 0.277 ns | 0.530 to 0.604 ns; **fast 0.281 ns, missed** | 0.530 to 0.604 ns; **fast 0.281 ns, missed** |
| four-state, scan shift, pairs, reset crossings | pass | pass (9 chains, 7,819 registers) | pass (9 chains, 7,828 registers) | pass (9 chains, 7,828 registers) |
| revision code | 0x10, 0x11, 0x20 | 0x10 | 0x11 | 0x20 |
| DRC, LVS, antennas | clean | 0, 0, 0 | pass (S10) | pass (S12) |
| static IR drop | 3% per rail | 0.17% | pass (S10) | pass (S12) |
| search time, pointing latency | 2,560 and 24 cycles | 2,560, 19 | 2,560, 19 | 2,560, 19 |
| coverage, mutants | 90% lines and branches | 99.48%, 97.78%; 86.7% and 90.0% caught | pass (S10) | pass (S12) |
| outline | frozen 2,016.00 x 1,344.00 um | same | same | same |

The base's figures come from sign-off run S6 on run R18's database (R18 ran synthesis to routing at
commit 466a07b and the ECO stage onwards at 5a8a8cc, S6 at d108d81) and from the own checks of that
run. The revisions' figures come from runs A19 and AB19 (stage at a967d7c), sign-off runs S10
(a8eccf1), S11 (6499ede) and S12 (8eaae9a), and the own checks of `make signoff-revisions` at a967d7c. The records
and report excerpts are in [runs/README.rst](runs/README.rst) and `runs/`.

Open:

- The clock reports of revisions A and AB fail: the SRAM lead at the fast corner is 0.281 ns at
  `u_coherent_az.u_mem.u_mem`, against the budget of 0.28 ns (the base's is 0.277 ns). Against the
  base, most register clock pins of revision A arrive a few ps apart (slow mean 4.8 ps later), more
  than its nine new registers explain; the clock nets that the ECO stage routed again have not been
  traced. Revision AB is laid out on A and carries the same tree, with the same miss.
- Total power is 87.61 mW (base), 87.26 mW (A) and 87.39 mW (AB) against release 1.2's band of
  86.63 mW.
- The `clk` insertion target stays listed in `signoff/pending` (1.802 ns).
- Revision A by metal only (`ECO_A_STAGE=metal`) and the release run of 1.2 are not done. The free
  output of each code pair has no net in the base, so sign-off counts the metal code move as a cell
  added and removed (run MA5).
- ECO B's cone lies in the capture strips, where no spare stands (`doc/design_review.rst`, S8).
- A new register is stitched into the scan chain nearest its target, not its placed location, so a
  register placed far from its target has a long scan wire (repaired for hold by the stage).
- The reset-crossing check reads the RTL, and the reasons of its table of allowed registers come from
  reading the RTL. A core reset that falls just before an SRAM write's clock edge can still leave that
  word undefined, as the interface states.

The history of releases 1.0 and 1.1, with each revision's figures and GDS checksums, is in
`doc/release_notes.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database, the floorplan and scan check with its
planted faults, the proof of the one mutant survivor that is equivalent by construction
(`make mutant-proofs`), and the reset-domain crossing check of the RTL with its planted faults
(`make reset-crossings test-reset-crossings`). `make signoff` rebuilds the block from a clean checkout to GDS and the hand-off
views, and runs the whole sign-off, the project's own scripts (Liberty against its database, four-state,
scan shift with the layout's delays, kept registers, reset crossings, revision-code pairs, clock report,
clock-tree power from sign-off's power table against the plan's 26 mW), then builds and signs off both revisions with the same own
scripts. For release 1.1, run R15 took 1 h 36 min for all of it at `THREADS=8 SIGNOFF_JOBS=4`. Results go under `build/`. A release takes
`make signoff SIGNOFF_FLAGS=--release`, which compares every figure with `runs/signoff.csv` (written
by run S1 for release 1.1; release 1.2 has not renewed it yet). To renew
that file, run `signoff run CONFIG --record` on the built revisions, since sign-off refuses the two
flags in one run. `make pictures` draws the layout pictures of `runs/` from the final database.

The revisions are built from the base's database:

| revision | build | sign-off |
|---|---|---|
| base | `make gds views` | `signoff run signoff/acq_top.toml` |
| base plus A | `make eco-a-gds` (patches `eco/a/` applied to a copy, ECO stage on the base's final database; `ECO_A_STAGE=metal` maps the patch onto the base's spares) | `make eco-a-signoff` (sign-off, Liberty check, `make eco-a-own`) |
| base plus A and B | `make eco-ab-gds` (patches `eco/a/` and `eco/b/`, ECO stage on revision A) | `make eco-ab-signoff` (sign-off, Liberty check, `make eco-ab-own`) |

`make eco-a-count eco-ab-count` holds each revision's synthesized netlist to the 250-cell bound before
layout.

`CLOCK_TREE=planned`, the default, builds release 1.1's tree. `CLOCK_TREE=stock` builds release 1.0's
tree with the same flow, and the committed views and record then no longer match (see the release
notes for rebuilding 1.0). `make clock-estimate` times and estimates the tree of the clock-tree
stage, `make clock-power SIGNOFF_OUT=...` sums the tree's power from a sign-off run, `make clock-map`
draws and tables the clock report's register arrivals over the die, `make revision-pairs` holds a final database's revision-code pairs to their place and code, `make spare-list` and `make spare-picture` list and draw the spare cells, `make spare-cones` counts the known ECO cones by spare function, and `make drc-extra` runs the kit's extra DRC rules, which a release leaves out, in a sign-off run of its
own.

Tools needed, as installed on the build machine: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` is sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`, and ImageMagick's `convert` for `make pictures` and
the clock-net and arrival pictures. The test command passed at commit fd7d8e2 (`.ci/run` with an empty `HOME`, four threads, 1,103 s
with a layout run beside it, "ci: 8 passed, 0 failed").

## Contents

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the table of registers that the reset-domain crossing check allows |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan and scan check, four-state reset simulation, scan shift simulation, kept-register check, reset-domain crossing check, clock report, clock estimate, clock-tree power, clock-net picture, Liberty check, ECO patch, frozen-cell list of a revision |
| `tests/mutants/` | the induction proof of an equivalent mutant |
| `eco/` | ECO A and ECO B as patches of the RTL, model and bench, their generator and the netlist count |
| `signoff/` | sign-off configurations of the base and both revisions, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | the abstract and slow and fast timing models of the base (`views/`) and of each revision (`views/eco_a`, `views/eco_ab`), generated by `make views` and the revisions' gds targets |
| `runs/` | run table, run records, layout pictures of the block and one SRAM edge (`make pictures`), pictures of each ECO region |
