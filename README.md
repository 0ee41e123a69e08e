# Arranmore-ACQ

Arranmore-ACQ is the three-channel monopulse acquisition correlator of a Ka-band inter-satellite terminal.
It takes the sum, azimuth-difference and elevation-difference channels from the digital front end as
8-bit complex samples at 137 Msps, searches code phase and Doppler for the partner's 8,192-chip code with
32 half-chip lags per channel, and hands the detection to the tracking demodulator and the pointing error
to the gimbal controller. It is one flat block, `acq_top`, on IHP SG13G2 at 137 MHz, with 11 SRAMs.

![Spare cells over the final base, run R22](runs/acq_top_spares.png)

The picture is the final base (run R22, `make spare-picture SPARE_DATABASE=build/acq_top/final/acq_top.odb`,
reduced to 64 colors) with its spare cells in green: the fine grid over ECO A's detector cone in the
middle of the die and over the register bank above it, the few groups left in the two calibration
regions, and the coarse grid elsewhere. The capture SRAMs stand in the west column and
the code, coherent and noncoherent SRAMs in the east column.

## Status

Release 1.1 (commit a034d75) is the last release, and the release notes say how to rebuild it.
Release 1.2's release run has not been made.

At this commit the base carries release 1.2's revision code and spares, the reset-domain mend (`owed`
and `launched` of the APB bridge are cleared at a `pclk` edge, and the SRAMs' address and data
registers have no reset) and the accepted APB fields: the bridge takes a write's direction, address
and data at the edge that accepts the access, so nothing that the pins show after `presetn` falls is
carried out. The clock-tree stage takes out the register tree's surplus root delay cells, and the
clock balance delays early gated branches and leaves as a whole. Every SRAM input, and every cell
input that an SRAM output drives, has an antenna diode of its own within 30 um (1,566 pins), because
the flow's and sign-off's antenna check can't see the SRAMs' own wires and gates. The base was built
by run R22 (from a clean build, `make cts` at 1ffc99a and `make gds views THREADS=8` at cdc64ed) and
signed off by run S26 (`--record`, `SIGNOFF PASS`, 30 checks) and run S29 (plain, `SIGNOFF PASS`, 31 checks). Revisions
A and AB were laid out on it (runs A25 and AB25, `make eco-a-count eco-a-gds eco-ab-count eco-ab-gds`
at 69c89eb) and signed off by runs S27 and S28 (`--record`, `SIGNOFF PASS`, 31 checks each) and plain
runs S30 and S31 (`SIGNOFF PASS`, 32 checks each). Every own check passes on all three, the strict antenna check of the
GDS among them.

| target | required | base (R22, S26) | revision A (A25, S27) | revision AB (AB25, S28) |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks (S29) | `SIGNOFF PASS`, 32 checks (S30) | `SIGNOFF PASS`, 32 checks (S31) |
| setup, slow corner, 5% OCV | slack >= 0 at 7.299 ns | +0.418 ns | +0.209 ns | +0.209 ns |
| hold, fast corner, func and shift | slack >= 0 | +0.045 ns | +0.043 ns | +0.043 ns |
| cells added or moved by the ECO | at most 250 each | | 207 added, 0 moved | 152 added, 0 moved |
| total power, `workload` run | release 1.2's band: within 2% of 84.93 mW | 83.29 mW | 83.02 mW | 83.14 mW |
| clock-tree power (`make clock-power`) | at most 26 mW | 20.31 mW (1,734 buffers) | 20.22 mW (1,734 buffers) | 20.22 mW (1,734 buffers) |
| `clk` register skew, slow (clock report) | at most 0.30 ns | 0.284 ns | 0.283 ns | 0.283 ns |
| `clk` register insertion, slow | at most 1.60 ns | **1.782 ns, missed, listed at 1.808 ns** | **1.783 ns, missed, listed** | **1.783 ns, missed, listed** |
| clock pin slew, slow (clock report) | at most 150 ps, a revision at most 20 ps over the base | 125 ps | 125 ps | 125 ps |
| SRAM lead (clock report) | slow 0.35 to 0.65 ns, fast 0.15 to 0.28 ns | 0.479 to 0.524 ns; fast 0.208 to 0.233 ns | 0.480 to 0.521 ns; fast 0.209 to 0.231 ns | 0.480 to 0.522 ns; fast 0.209 to 0.231 ns |
| four-state, scan shift, pairs, reset crossings | pass | pass (9 chains, 7,863 registers) | pass (9 chains, 7,872 registers) | pass (9 chains, 7,872 registers) |
| revision code | 0x10, 0x11, 0x20 | 0x10 | 0x11 | 0x20 |
| DRC, LVS, antennas (sign-off) | clean | pass (S26) | pass (S27) | pass (S28) |
| antennas with the SRAM layouts (`make antenna-strict`, standing in for sign-off) | cumulative ratio at most 200, up to 220 stands | pass, worst 200.6 (10 items standing) | pass, worst 200.6 (10 items standing) | pass, worst 200.6 (10 items standing) |
| static IR drop | 3% per rail | pass (S26) | pass (S27) | pass (S28) |
| search time, pointing latency | 2,560 and 24 cycles | 2,560, 19 | 2,560, 19 | 2,560, 19 |
| coverage, mutants | 90% lines and branches | pass (S26) | pass (S27) | pass (S28) |
| outline | frozen 2,016.00 x 1,344.00 um | same | same | same |

The base's figures come from sign-off run S26 on run R22's database with the views of 69c89eb, and
from the own checks of `make signoff-base` run after it. The revisions' figures come from sign-off
runs S27 and S28 with their own checks (`make eco-a-check` and `make eco-ab-check` with
`SIGNOFF_FLAGS=--record`, with the views of a51491f and 4be96d5). The strict antenna figures come from
`make antenna-strict` on each final GDS. The records and report excerpts are in
[runs/README.rst](runs/README.rst) and `runs/`.

Open:

- Sign-off's antenna check can't see an SRAM's own wires and gates, nor the layer on which a diode or
  driver joins a net, and R21's layout broke the kit's rule on one net into the code memory
  (`A_ADDR[4]`, 232 on Metal4 against 200) while sign-off passed. The item stays open as a `tool:`
  row in `signoff/pending`, and `make antenna-strict` stands in for it on each revision's GDS.
  That check lets cumulative metal ratios up to 220 stand, so a net between 200 and 220 is listed,
  not repaired (two gates of the register `u_noncoherent.high_sum[9]` in each revision, 200.6).
- The metal-only ECO stage adds no diode beside an SRAM pin whose net it changes.
- The `clk` insertion target of 1.60 ns is missed (1.782 ns in the base) and listed in
  `signoff/pending`, where the clock report holds it to 1.808 ns at most.
- The base holds 75 spare groups (2,341 cells), 2 of them in the azimuth calibration region and 5 in
  the elevation one, because the place stage drops a site without a clear footprint.
- Revision A by metal only (`ECO_A_STAGE=metal`) and the release run of 1.2 are not done. The free
  output of each code pair has no net in the base, so sign-off counts the metal code move as a cell
  added and removed (run MA5).
- ECO B's cone lies in the capture strips, where no spare stands (`doc/design_review.rst`, S8).
- A new register is stitched into the scan chain nearest its target, not its placed location, so a
  register placed far from its target has a long scan wire (repaired for hold by the stage).
- The reset-crossing check reads the RTL, and the reasons of its table of allowed registers come from
  reading the RTL. A core reset that falls just before an SRAM write's clock edge can still leave that
  word undefined, as the interface states.
- The abstract's pins moved along their edges in the layout of run R19, as in every earlier new
  layout, so an integration that placed release 1.1's or R18's abstract takes the new one. R22 keeps
  R19's placement and abstract.

The history of releases 1.0 and 1.1, with each revision's figures and GDS checksums, is in
`doc/release_notes.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database, the floorplan and scan check with its
planted faults, the proof of the one mutant survivor that is equivalent by construction
(`make mutant-proofs`), and the reset-domain crossing check of the RTL with its planted faults
(`make reset-crossings test-reset-crossings`), and the planted faults of the strict antenna check
(`make test-antenna-strict`). `make signoff` rebuilds the block from a clean checkout to GDS and the hand-off
views, and runs the whole sign-off, the project's own scripts (Liberty against its database, four-state,
scan shift with the layout's delays, kept registers, reset crossings, revision-code pairs, clock report,
clock-tree power from sign-off's power table against the plan's 26 mW, strict antenna check of the
GDS), then builds and signs off both revisions with the same own
scripts. For release 1.1, run R15 took 1 h 36 min for all of it at `THREADS=8 SIGNOFF_JOBS=4`. Results go under `build/`. A release takes
`make signoff SIGNOFF_FLAGS=--release`, which compares every figure with `runs/signoff.csv` (written
by run S1 for release 1.1; release 1.2 has not renewed it yet). To renew
that file, run `signoff run CONFIG --record` on the built revisions, since sign-off refuses the two
flags in one run. `make pictures` draws the layout pictures of `runs/` from the final database.

Sign-off judges antennas by `check_antennas` on the routed wires, so `make antenna-strict` checks the
GDS itself, SRAM layouts included. It makes a copy of the kit's antenna deck at run time in which a
diode or a driver counts for a metal layer only once that layer or a lower one joins it to the gate,
runs it in KLayout, and reads every item and its ratio from the report (`scripts/antenna_strict.py`).
Items of the cumulative metal rules up to a ratio of 220 stand and are listed, and every other item
fails, as does a run that can't be judged. `make antenna-strict ANTENNA_STRICT_GDS=build/eco_a/final/acq_top.gds`
checks a revision (output in `build/eco_a/antenna_strict/`). It takes 15 to 18 minutes at four
threads (857 s on R22, 1,098 s on AB25). `make test-antenna-strict` builds small layouts that it must refuse (a long
wire on an inverter's input, the same with a diode joined only through Metal3, ratios of 230 and of
21 on vias, a wire inside a placed cell) or pass (a diode joined on Metal1, a ratio of 210), and four
damaged inputs that must fail as a check that could not run.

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
the clock-net and arrival pictures. The test command passed at commit d73e791 (`.ci/run` in a fresh clone with an empty `HOME`, four
threads, 883 s, "ci: 9 passed, 0 failed").

## Contents

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the table of registers that the reset-domain crossing check allows |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan and scan check, four-state reset simulation, scan shift simulation, kept-register check, reset-domain crossing check, clock report, clock estimate, clock-tree power, clock-net picture, Liberty check, ECO patch, frozen-cell list of a revision, strict antenna check of a GDS and its test layouts |
| `tests/mutants/` | the induction proof of an equivalent mutant |
| `eco/` | ECO A and ECO B as patches of the RTL, model and bench, their generator and the netlist count |
| `signoff/` | sign-off configurations of the base and both revisions, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | the abstract and slow and fast timing models of the base (`views/`) and of each revision (`views/eco_a`, `views/eco_ab`), generated by `make views` and the revisions' gds targets |
| `runs/` | run table, run records, layout pictures of the block and one SRAM edge (`make pictures`), pictures of each ECO region |
