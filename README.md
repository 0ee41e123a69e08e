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

Release 1.1 (commit a034d75) is the last signed-off release: `make signoff SIGNOFF_FLAGS=--release`
from a clean clone ended in `SIGNOFF PASS` for the base and both revisions (runs R15 and R16), and the
release notes say how to rebuild it.

Release 1.2 is not signed off at this commit. It adds a `REVISION` register read from eight kept
tie-cell pairs, 2,589 spare cells in the base, and a metal-only stage for revision A. Its base is
built (runs R17 and R17b) and passes sign-off (run S4, `SIGNOFF PASS`) but misses the release's power
band, and revision A has been built by metal only on it (run MA5). Revision AB
and the release run have not been made for 1.2.

| target | required | base 1.2 (R17b, S4) | revision A by metal only (MA5) |
|---|---|---|---|
| setup, slow corner, 5% OCV | slack >= 0 at 7.299 ns | +0.727 ns | +0.725 ns (patch paths +0.894 ns) |
| hold, fast corner, func and shift | slack >= 0 | +0.048 ns | +0.049 ns (patch paths +0.143 ns) |
| sign-off of the base | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks (S4) | structure, frozen, equivalence and slack pass; goals (cells added) and electrical fail |
| slew, capacitance, fanout | within the library's limits | pass at every corner (S4; S3 on R17 failed one SRAM output by 0.21 fF) | the base's R17 pin, before R17b |
| total power, `workload` run | within 2% of release 1.1's 84.93 mW | **88.77 mW, missed** | not measured |
| clock-tree power (`make clock-power`) | at most 26 mW | 25.84 mW (4,209 buffers) | not measured |
| `clk` register skew, sign-off | at most 0.30 ns | 0.275 ns, clock slew 83.1 ps (typical) | not measured |
| `clk` register insertion, slow | at most 1.60 ns | **1.808 ns, missed, listed** | not measured |
| `clk` clock pin slew, SRAM lead (own clock report, slow) | at most 150 ps; 0.35 to 0.65 ns | 138 ps; 0.511 to 0.612 ns | not measured |
| scan shift, four-state, Liberty check, pairs | pass | pass (S4) | pair check passed (MA5) |
| revision code | 0x10, 0x11, 0x20 from kept pairs | 0x10, pair check passed (R17 placed) | 0x11 by one pair move, pair check passed |
| cells added, moved, resized by revision A | 0 | | **1 added and 1 removed by sign-off's count** (the code move) |
| DRC, LVS, antennas | clean | 0, 0, 0 | 0 router markers, 0 antenna nets |
| static IR drop | 3% per rail | 0.17% | not run |
| search time, pointing latency | 2,560 and 24 cycles | 2,560, 19 | 2,560, 19 (bench) |
| coverage, mutants | 90% lines and branches | 99.49%, 97.78%; 86.7% and 90.0% caught | bench only |
| outline | frozen 2,016.00 x 1,344.00 um | same | same |

Figures of the base come from sign-off run S4 on R17b's database (commit 02d473a; S3 at 87902a6 read
the same power and slack), those of revision A from run MA5 (commit e43bea3) and its sign-off of six checks. The
records are in [runs/README.rst](runs/README.rst). R17b adds the electrical ECO stage to R17 (commit
bc69d3a), which buffered the SRAM output that S3 failed; its sign-off is run S4.

Open for release 1.2:

- Total power is 88.77 mW against at most 86.63 mW. The placement of the netlist with the revision
  code gives a tree whose latest register is about 70 ps later, and the ECO stage's balance then puts
  2,269 delay buffers on the early registers (release 1.1: 798). The spares themselves cost 13 ps
  and 0.16 mW (runs C11 and T19).
- Revision A's metal-only stage leaves the free output of each code pair without a net in the base,
  so sign-off counts the move of bit 0 as one cell removed and one added. `ECO_A_STAGE` stays `full`
  until it passes. The full-layer stage has not been run on the 1.2 base.
- The frozen-cell lists of the full-layer revisions' sign-off configurations hold release 1.1's cell
  names, and revision AB has not been built on a 1.2 base.
- The `clk` insertion target stays listed in `signoff/pending`: 1.808 ns in base 1.2 (S4), against
  release 1.1's best of 1.758 ns, which three balances could not bring to 1.60 ns.
- ECO B's cone lies in the capture strips, where no spare stands, so a metal form of ECO B would need
  spares admitted there (`doc/design_review.rst`, S8).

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
the clock-net and arrival pictures. The test command passed at commit 7cb7cf1 (`.ci/run` with an empty `HOME`, four threads, 595 s,
"ci: 6 passed, 0 failed").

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
