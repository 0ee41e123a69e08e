# Arranmore-ACQ

Arranmore-ACQ is the three-channel monopulse acquisition correlator of a Ka-band inter-satellite terminal.
It takes the sum, azimuth-difference and elevation-difference channels from the digital front end as
8-bit complex samples at 137 Msps, searches code phase and Doppler for the partner's 8,192-chip code with
32 half-chip lags per channel, and hands the detection to the tracking demodulator and the pointing error
to the gimbal controller. It is one flat block, `acq_top`, on IHP SG13G2 at 137 MHz, with 11 SRAMs.

![Routed acq_top, run F1](runs/acq_top_final.png)

The picture is the routed design of run F1: capture SRAMs in the west column, code, coherent and
noncoherent SRAMs in the east column, the lag lanes between them.

**The block is not signed off.** Run F1 reached GDS and every sign-off check was judged on it. Setup,
hold, electrical and clock-slew items still fail and stand in `signoff/pending` with their figures.

## Targets and results

Figures come from the runs named in the last column, which [runs/README.rst](runs/README.rst) records.
F1 is the RTL of commit f82d659 through the flow of commit d9e4387, judged by `signoff run` from commit
9103c9a.

| target | required | measured | source |
|---|---|---|---|
| core clock, slow corner, 5% OCV | setup slack >= 0 at 7.299 ns | -1.108 ns, 54 endpoints (open) | F1, signoff |
| hold, fast corner | slack >= 0 | -0.079 ns, 20 endpoints (open) | F1, signoff |
| APB clock | 20 ns, 8 ns port budget | met | F1, signoff |
| port budgets (fe 4.75, dm 2.9, gc 3.65, apb 8 ns) | from the mean clock arrival | in the SDC, judged by the sdc check: pass | F1, signoff |
| search time | at most 2,560 cycles | 2,560 | bench `workload`, F1 signoff |
| pointing latency | at most 24 cycles | 19 | bench `workload`, F1 signoff |
| outline | 3:2 at 46% starting utilization | die 2,016.00 x 1,344.00 um, core at 46.1% | frozen in `flow/config.mk` (F1 predates it) |
| cells | 31,000 planned, 93,000 at most | 47,802 logic cells, 50,334 in all | F1, signoff size |
| static IR drop | 3% per rail | 0.34% (4.04 mV) | F1, signoff |
| DRC, LVS | clean | DRC 2,454 markers (M1.b, M1.e, M2.b, NW.b1), LVS 5 faults at SRAM edges (open) | F1, signoff |
| coverage | 90% of lines and branches | pass | F1, signoff |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | commit 9103c9a, signoff |

The cell count is above the statement's 31,000, because the library has no full-adder cell and the lag
array alone holds 192 16-bit accumulators with their dump shift. The specification explains the count
by unit and why `LAGS` stays at 32.

## Status

Closed: the full-size RTL (RTL freeze at f82d659) and its self-checking bench of twelve runs, coverage,
mutants, gate-level simulation, equivalence of the final netlist with the synthesized netlist and the
RTL, structure, crossings, constraints, exceptions, placement, macros, antennas, the power grid, power
(100.96 mW on the workload) and static IR drop.

Open, each in `signoff/pending`: setup at the slow corner, hold at the fast corner, slew, capacitance
and fanout after routing, one clock pin's slew, four router markers, and DRC and LVS, whose faults come
from the Metal1 rails and row ends beside the SRAMs. The outline was frozen after F1, so the
next full run is the first on the frozen outline. The two ECOs are not started.

Of the project's own scripts, the kept-register check passes on F1's final netlist. The four-state
simulation and the scan shift simulation pass on the synthesized and placed netlists but fail on F1's
final netlist (X on `scan_out` after reset, and bits lost in 8 of 9 chains), and stand in
`signoff/pending` too.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, `signoff run --early` on the placed database, and the floorplan and scan check with its
planted faults. `make signoff` rebuilds the block from a clean checkout to GDS and the hand-off views,
and runs the whole sign-off and the project's own scripts. Results go under `build/`.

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
| `scripts/` | floorplan and scan check, four-state reset simulation, scan shift simulation, kept-register check |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture |
