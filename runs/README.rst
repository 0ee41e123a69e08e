Arranmore-ACQ runs
==================

Every figure below is the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty at
7.299 ns, from the flow's own reports unless the row says signoff. The DRC column counts the detailed
router's markers. Hold is the fast corner. Before the
clock tree, clocks are ideal. Area is the standard-cell area reported by OpenROAD, SRAMs included, with
the utilization of the core in brackets.

======= ============ ================ ========= ========== ========= ========== ======= ==================
run     commit       stage reached    WNS (ns)  TNS (ns)   hold (ns) overflow   DRC     area (um2)
======= ============ ================ ========= ========== ========= ========== ======= ==================
P1      787ffdf      placement        -6.235    -571.5     -0.524    not run    not run 1,342,204 (51%)
P2      1720e3c      placement        -3.740    -557.6     -0.524    not run    not run 1,370,583 (51%)
P3      50d71f0      placement        -2.183    -21.9      -0.534    not run    not run 1,411,661 (54%)
G0      50d71f0      global route     -2.12     -45.9      not run   0          not run not recorded
P5      5027ef2      placement        -2.183    -22.1      -0.534    not run    not run 1,474,639 (56%)
P6      f82d659      placement        -0.880    -6.4       -0.548    not run    not run 1,490,696 (57%)
C6      f82d659      clock tree       -0.920    -1.7       0.040     not run    not run 1,570,862 (60%)
C7      81ac6b9      clock tree       -0.162    -0.6       0.040     not run    not run 1,570,251 (60%)
F1      d9e4387      GDS (signoff)    -1.108    -18.07     -0.079    0          13      1,575,151 (60%)
P7      102eaa2      placement        -0.508    -5.04      -0.535    not run    not run 1,493,503 (57%)
P8      e202174 [1]_ placement        +0.012    0          ideal     not run    not run 1,487,652 (57%)
C8      e202174 [1]_ clock tree       -0.220    -8.55      +0.034    not run    not run 1,567,729 (60%)
G8      e202174 [1]_ global route     -0.866    -14.68     +0.033    0          not run not recorded
P9      e202174 [1]_ placement        -0.024    -0.02      ideal     not run    not run 1,491,509 (57%)
C9      e202174 [1]_ clock tree       -0.310    -18.27     +0.027    not run    not run 1,571,100 (60%)
G9      e202174 [1]_ global route     -0.183    -1.01      +0.050    0          not run 1,573,001 (60%)
P10     ba90d3a      placement        +0.258    0          ideal     not run    not run 1,520,823 (58%)
C10     ba90d3a      clock tree       +0.091    0          +0.043    not run    not run 1,599,976 (61%)
G10     ba90d3a      global route     +0.050    0          +0.050    0          not run 1,600,796 (61%)
F2a     ba90d3a      GDS (signoff)    +0.575    0          +0.051    0          0       1,601,910 (61%)
F2      7d870c4      GDS (signoff)    +0.575    0          +0.051    0          0       1,601,968 (61%)
A1      5e5a0ad      ECO A (stopped)  +0.483    0          +0.051    0          0       1,604,104 (61%)
A2      ea23ec4      ECO A, GDS       +0.483    0          +0.051    0          0       1,604,104 (61%)
AB1     ea23ec4      ECO B, GDS       +0.483    0          +0.051    0          0       1,604,964 (61%)
R1      31bd161      make signoff     +0.575    0          +0.051    0          0       1,601,968 (61%)
CB1     40aa6c7 [2]_ ECO, GDS         +0.574    0          +0.030    0          0       1,602,121 (61%)
A3      40aa6c7 [2]_ ECO A (trial)    +0.481    0          +0.030    0          0       not recorded
A4      aab39ab [3]_ ECO A, GDS       +0.481    0          +0.030    0          0       1,604,256 (61%)
AB2     aab39ab [3]_ ECO B, GDS       +0.481    0          +0.032    0          0       1,605,116 (61%)
R2      0727600 [3]_ make signoff     +0.574    0          +0.030    0          0       1,602,121 (61%)
M1      febb04a [3]_ timing models    as R2     as R2      as R2     as R2      as R2   as R2
V1      febb04a [3]_ release bars     +0.574    0          +0.030    0          0       as R2
======= ============ ================ ========= ========== ========= ========== ======= ==================

.. [1] P8 to G9 take F1's synthesized netlist (RTL f82d659) through the flow as it was being changed
   toward commit e202174; ``G9.rst`` records them. From P10 on, runs take the RTL of commit 7b15b73.

.. [2] CB1 is F2's routed database through the ECO stage with ``CLOCK_BALANCE=1``, which was off by default
   until commit aab39ab. A3 is ECO A's stage on CB1's final database, at 6 threads.

.. [3] A4 and AB2 ran in a work tree of commit aab39ab on CB1's final database. R2 started at aab39ab
   and was brought to 0727600 while it ran. M1 rewrote the timing models of R2's databases with the
   flow of commit febb04a, and V1 ran ``signoff run --release`` on them in a clone of that commit.

The floorplan script sizes the core from the synthesized cell area and the SRAM area (416,205 um2) at
46%: 1,979.04 x 1,319.22 um up to P5 (782,001 um2 of cells) and 1,984.32 x 1,323.00 um from P6 on
(794,580 um2). P6 and C6 ran with 4 threads beside other work, C7 with 8. P7 is the CI flow in a fresh
clone, on the outline frozen after F1 (die 2,016.00 x 1,344.00 um); its worst paths are the azimuth
calibration products again (-0.508 ns before setup repair).

P1: first placement
-------------------

The first full placement of the complete RTL missed by 6.2 ns. The worst paths were recovery checks
from the core reset synchronizer, whose output was buffered by a chain of ten ``sg13g2_buf_1`` cells
to reach about 7,000 reset pins::

    fanout2078/X (sg13g2_buf_1)   4   0.238   1.507   1.125   1.750 ^
    ...
    u_discriminator.power[28]$_DFFE_PN0P_/RESET_B   -0.574   slack (VIOLATED)

The worst register paths were adders, which Yosys had mapped as ripple-carry chains. The fix was to map
adders to a Kogge-Stone prefix network in synthesis (P2).

P2 and P3: adders and fanout repair
-----------------------------------

The prefix adders took the worst slack from -6.24 to -3.74 ns for about 10% more cells, but TNS stayed
at -558 ns because high-fanout nets were still buffered in long chains of small buffers. With
``repair_design -buffer_gain 4`` the repair built balanced trees, and TNS fell from -558 to -22 ns for 5%
more area (P3). At the same time the RTL moved the noncoherent saturating add over two cycles and
shortened the engine's slowest paths.

G0: global route trial
----------------------

A global route of the P3 database, outside the flow, had no overflow. Usage was 57% on Metal2, 61% on
Metal3, 27% on Metal4 and 23% on Metal5, with 5.56 m of wire. WNS was -2.12 ns and TNS -45.9 ns.

P5: tie cells
-------------

One tie cell drove 262 reset pins of flops without a functional reset, beyond the fanout limit of 8.
``repair_tie_fanout`` ignored its fanout limit, so the placement script gives each tied pin its own tie
cell, which added 5,537 cells. Timing was unchanged.

The worst paths of P5, and the RTL changes that followed (commits 867c489, 13d2837, a1cb8c1,
f82d659):

================================================ ========= ======================================================
path                                             slack     change
================================================ ========= ======================================================
``u_search.search_bank`` to ``pass_phase``       -2.18     the segment time plus ``code_start`` registered a cycle
                                                           ahead, so the 1 mm wire starts and ends at registers
``u_discriminator.step_count`` to ``remainder``  -1.51     divider controls registered a cycle ahead, plain
                                                           add and subtract
sequencer coefficients to calibration products   -0.26     a local copy of the coefficients in the calibration
``u_coherent_az.read_data`` to ``update_i``      -0.16     saturation moved to the next stage
================================================ ========= ======================================================

P6 and C6: the RTL fixes, and rebuffer chains
---------------------------------------------

With the four RTL changes, placement (which repairs only slew, capacitance and fanout) came to -0.88 ns.
The worst paths were the 10 x 8 calibration products, built from single-drive cells at that stage::

    u_calibration.coefficient_az_real[3]  ->  u_calibration.u_azimuth.product_imag_real[17]   -0.880

After the clock tree and setup repair (C6), the products met timing, but the divider's remainder path
failed by 0.92 ns on two endpoints. Setup repair had strung more than forty ``rebuffer`` cells in a row on
a side branch of the path and then failed on it::

    _50824_/Y (sg13g2_a221oi_1)        0.206    4.884
    rebuffer13440/X (sg13g2_buf_1)     0.112    4.996
    ...                                (40 more sg13g2_buf_1)
    u_discriminator.u_azimuth.remainder[7]                         -0.920

The clock tree stage now removes such chains after setup repair and repairs hold on its own afterwards
(commit 81ac6b9). That took 90 cells out and the worst slack to -0.162 ns (C7), with TNS -0.63 ns, and
hold met at both corners.

F1: first run to GDS, and its sign-off
---------------------------------------

F1 took the RTL of f82d659 (RTL freeze) through the whole flow at 8 threads: synthesis 99 s, placement
350 s, clock tree 236 s, routing 73 minutes and finishing 32 s. Global routing had no overflow (about 40%
of the derated tracks). Setup repair at global route had to run without rebuffering, because
``remove_buffers`` crashed (signal 11) inside the incremental global route, so it only took the worst
slack from -0.855 to -0.833 ns. Detailed routing was capped at 20 iterations, because the last
iterations spent up to 2.5 minutes each on one marker, and two antenna rounds followed it. Thirteen
Metal2 spacing markers were left, all at the pins of ``u_coherent_sum.u_mem`` (x 1,596 to 1,598 um,
y 736 to 737 um), on ``sum_update_valid`` and ``sum_update_address[4]``. The ECO stage was not run on
F1. Its outline predates the freeze of the outline (die 2,007.36 x 1,345.68 um).

``signoff run`` judged every check on F1's database and GDS, in groups run side by side
(``--only``, each with its own ``--out``), from commit 9103c9a. The items that failed::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.108 ns, u_registers.mem_select[2]$_DFFE_PN0P_/Q to
                       u_search.mem_read_data[13]$_DFFE_PN0P_/D; 54 of 15320 endpoints miss, by 18.07 ns in all
                       hold/func/fast_1p32V_m40C: -0.078742 ns, u_apb.u_core_side.reg_write_data[12] to
                       u_registers.code_start[12]; 20 of 15313 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: 104 pins over; capacitance: 16 pins over;
                       fanout: clkbuf_0_pclk/X 16 (at most 8)
    FAIL  clocks       slew/func/typ_1p20V_25C: 151.54 ps (at most 150), one pin

    FAIL  routing      rules/Metal_Spacing/Metal2: 4 markers by u_coherent_sum.u_mem, nets sum_update_valid,
                       net5418 and net13365
    FAIL  drc          rule/M1.b: 1853, rule/M1.e: 588, rule/M2.b: 2, rule/NW.b1: 11
    FAIL  lvs          macro/RM_IHPSG13_1P_256x16_c2_bm_bist: 3 faults at the macro's edge: a wire touches its
                       inner Metal1 at (280.16, 1145.45) ...
                       macro/RM_IHPSG13_1P_256x32_c2_bm_bist: 2 faults at the macro's edge

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained,
exceptions and goals. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, and
``record`` failed because ``runs/signoff.csv`` has no row yet. The DRC ran without the kit's extra rules
(``decks.extra_rules = false``, as a release leaves them out at this size) and without density.

================================ ===========================
figure                           F1
================================ ===========================
logic cells (signoff size)       47,802 (50,334 in all)
registers                        7,458
die area                         2,701,300 um2
standard-cell area               1,158,900 um2
wire length                      4.707 m
power, ``workload`` run          100.96 mW (clock 38.9 mW)
static IR drop                   0.34% (4.04 mV)
clock latency, skew              2.012 ns, 0.996 ns
port skew                        0.272 ns
================================ ===========================

The own scripts on F1's final netlist: ``scripts/check_kept_registers.py`` passed (all 32 registers).
``make four-state`` failed, because ``scan_out`` is X after reset on the chains that end on a flop
without a reset (the RTL and the synthesized netlist pass). ``make scan-shift`` failed on 8 of 9 chains
(the ``pclk`` chain passed), while all nine passed on the placed netlist without a clock tree. Both stand
in ``signoff/pending``.

The DRC and LVS misses come from the grid and the rows beside the SRAMs. The Metal1 rails touch the
SRAMs' own Metal1 at their edges, which LVS sees as a connection to the macro, and the rows that end
beside an SRAM leave Metal1 and n-well spacing faults there.

The worst setup paths and their causes:

====================================================================== ========= =======================================
path                                                                   slack     cause
====================================================================== ========= =======================================
``u_registers.mem_select`` to ``u_search.mem_read_data``               -1.108    window select crosses the die into the
                                                                                 read multiplexer of eleven SRAM read
                                                                                 registers
``u_calibration.coefficient_az_real`` to ``product_imag_real``         -1.084    10 x 8 product in one stage, with
                                                                                 extracted wires
``u_registers.mem_select`` to ``u_coherent_el.update_address``         -0.964    the same select into the address mux
====================================================================== ========= =======================================

The next run registers the window select inside the search control and splits the read multiplexer over
two of the four cycles that a window access already takes, and gives the calibration product a second
pipeline stage or a faster partial-product tree. Hold and the electrical misses need a repair pass after
detailed routing (the ECO stage), and the ``pclk`` tree needs its root split to stay within the fanout
limit.

F2: the retimed RTL on the frozen outline, to GDS
--------------------------------------------------

F2 took the RTL of commit 7b15b73 (the window select registered beside each SRAM, the calibration
products over two stages, the noncoherent sum and the divider step shortened) through the flow of
P8 to G9 on the frozen outline, stage by stage in ``build/base1`` at 8 threads (placement at 4):
synthesis 86 s, placement 408 s, clock tree 260 s, routing 58 minutes, ECO stage 19 minutes. P10,
C10 and G10 are its placement, clock tree and global route. Placement ended at +0.258 ns, the clock
tree at +0.091 ns, and global route read -0.778 ns before repair and +0.050 ns after it, with no
overflow and 4.44 m of wire. Detailed routing reached zero markers in its fourth iteration, with no
cap, and one antenna round (70 diodes) left it clean. Routed wire came to 3.20 m, of which Metal4
and Metal5 carry 1.03 m, against 4.71 m in F1.

The ECO stage read the routed database with its extracted parasitics at three corners. It found
setup +0.484 ns at the slow corner and hold +0.020 ns at the fast one, and 3 slew and 2
capacitance misses. Hold repair added 28 buffers. The first ECO database (F2a) was judged whole by
``signoff run`` (``build/sig-f2a``), and every check passed except these::

    OPEN  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst _82570_/B1 2.639 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 2 pins over; worst u_code.u_mem.u_mem/A_DOUT[19]
                       68.02 fF (at most 64)
    FAIL  slack, clocks, routing, drc, lvs: nothing fails under the pending row: remove the row

So setup, hold, clock slew, routing, DRC and LVS, which all failed in F1, passed on F2a. The row
halos at the SRAMs took DRC from 2,454 markers to none and LVS from 5 faults to none. The five
electrical misses pass ``repair_design``'s own wire estimate, and only the extracted wires show them
(one long net driven by an ``a21oi``-sized cell, an SRAM data input, two SRAM outputs 4 fF over). The
ECO stage now reads the extracted misses after its repair and sizes up or buffers each driver. F2
is that stage rerun on the same routed database (``build/f2b``): 4 buffers more, and the stage's
own timing of every mode and corner found no miss.

================================ =========================== ===========================
figure                           F1                          F2a
================================ =========================== ===========================
setup, slow corner               -1.108 ns, 54 endpoints     +0.575 ns
hold, fast corner                -0.079 ns, 20 endpoints     +0.051 ns
logic cells (signoff size)       47,802 (50,334 in all)      48,393 (50,970 in all)
registers                        7,458                       7,803
die area                         2,701,300 um2               2,709,504 um2 (frozen)
standard-cell area               1,158,900 um2               1,185,705 um2
wire length                      4.707 m                     3.203 m
router markers, DRC, LVS         4, 2,454, 5                 0, 0, 0
power, ``workload`` run          100.96 mW                   101.88 mW
static IR drop                   0.34%                       0.20%
clock latency, skew              2.012 ns, 0.996 ns          1.944 ns, 0.736 ns
port skew                        0.272 ns                    0.211 ns
================================ =========================== ===========================

The core reports 1,984.32 x 1,319.22 um, not the 1,323.00 um that ``flow/config.mk`` asks for,
because the rows start on the 3.78 um row grid from the die's origin. The die, which the limits fix,
is exactly 2,016.00 x 1,344.00 um. The floorplan check now holds the die to the frozen size and
reports the starting utilization, 46.99% with this RTL on the frozen outline (46.1% at RTL freeze).

``signoff run signoff/acq_top.toml --record`` on F2 (``build/sig-f2b``, with ``-D build`` naming its
build folder) ended::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS acq_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote 16 figures to ``runs/signoff.csv`` (setup +0.575 ns, hold +0.051 ns, 101.88 mW,
50,970 synthesized cells). The DRC ran without the kit's extra rules and without density, as for F1.

The own scripts on F2's final database (``make BUILD=build/f2b/acq_top ...``): the kept-register
check, the four-state simulation (RTL, synthesized and final netlists, 2,355 samples, none X) and the
scan shift with the final database's SDF at the slow and fast corners (9 chains, 7,803 registers, no bit
lost; the planted break caught) pass. Two fail and stay in ``signoff/pending``. The clock report finds
the ``clk`` skew at 0.736 ns at the slow corner against a budget of 0.50 ns, from
``u_sequencer.work_coefficient_el_real[0]`` (1.675 ns) to the elevation lag accumulators (2.411 ns),
and the lead of ``u_capture.u_az_ping`` at 0.660 ns against 0.65 ns. The Liberty check finds 772 of the
slow model's 4,990 values off the database, most of them the ``pclk`` outputs' delays (about 40 ps) and
output transitions.

A1: ECO A on F2's final database
--------------------------------

``make eco-a-layout`` applied revision A's synthesized netlist to F2's final database
(``build/eco_a/final``, 8 threads, 36 minutes). The patch found 7 changed registers and 9 new ones,
reused 15 existing nets by function and copied 176 cells, and its sweep removed 21 dead ones. A first
attempt stopped in antenna repair (``DPL-0036``), because the base's fill left no site for a diode beside
the gate, so the stage now takes the fill out before antenna repair and places it again afterwards.

================================ ===================================================
figure                           A1
================================ ===================================================
cells added                      184 (176 by the patch, 8 by repair), limit 250
cells moved, resized             0, 0
cells removed                    21 (and 314 fill cells under new cells)
nets routed again                393
router markers, antenna nets     0, 0
setup, slow corner               +0.483 ns (+0.616 ns through the patch)
hold, fast corner                +0.051 ns (+0.101 ns through the patch)
electrical                       1 miss: ``eco1_repair_1/X`` drives 10 loads (at most 8)
================================ ===================================================

The stage fails on that fanout miss, so it kept its database as ``acq_top_failed.odb`` and revision A
was neither streamed nor signed off. The buffer's net has 8 real loads and 2 antenna diodes, which the
timer counts as loads while the fanout limit does not (the base's timing report already counts them
out, and sign-off passed F2 with such nets). The stage now counts fanout the same way; on A1's
database that count finds no miss, and with the limit set to 7 it finds 3,013. The stage has not been
run again since. Revision AB's stage has not been run.

A2 and AB1: the revisions on F2's final database
------------------------------------------------

A2 is ECO A's stage run again on F2's final database with the fanout count that leaves antenna diodes
out (8 threads, 39 minutes). Its patch came out as in A1, with the same 184 added and 21 removed
cells and 393 rerouted nets, and the stage now passes. AB1 is ECO B's stage on A2's final database (8 threads, 25 minutes). Both were streamed
and their views written by ``make eco-a-gds`` and ``make eco-ab-gds``, and the views are committed in
``views/eco_a`` and ``views/eco_ab``.

================================ =========================== ===========================
figure                           A2 (ECO A on F2)            AB1 (ECO B on A2)
================================ =========================== ===========================
changed and new registers        7 changed, 9 new            32 changed, none new
cells added                      184 (176 patch, 8 repair)   140 (all patch)
cells moved, resized             0, 0                        0, 0
cells removed                    21                          84
fill cells taken out             314                         225
nets routed again                393                         226
router markers, antenna nets     0, 0                        0, 0
setup, slow corner               +0.483 ns                   +0.483 ns
setup through the patch          +0.616 ns                   +2.242 ns
hold, fast corner                +0.051 ns                   +0.051 ns
hold through the patch           +0.101 ns                   +0.267 ns
electrical misses                none                        none
================================ =========================== ===========================

ECO B counted 26 cells more than A in synthesis, but its stage adds 140 and removes 84. The count
compares the units' totals, while the stage copies the whole cone in front of each of the 32 changed
output registers of the third calibration stage, and its sweep then removes the base's cone. Both
revisions stay well under the 250-cell bound. The worst slack of each revision is the base's own path,
since no path through either patch comes close to it.

The picture of each ECO region is written by ``make eco-a-picture`` and ``make eco-ab-picture``
(``flow/eco_picture.tcl``) over the region that holds the middle 80% of the added cells, with those
cells highlighted. Most of ECO A's cells lie between x 1,080 and 1,400 um and y 640 and 960 um.
ECO B falls into two groups beside the capture SRAMs in the west column, one for each difference axis.

.. image:: eco_a_before.png
   :width: 45%
.. image:: eco_a_after.png
   :width: 45%

.. image:: eco_ab_before.png
   :width: 45%
.. image:: eco_ab_after.png
   :width: 45%

On the revision stage's own timing report, the six flops of ``check_peak`` and ``check_stage`` are not
found under their escaped names, so the worst slack through the patch leaves out the paths from those
six flops. The stage's timing of the whole design still covers them.

R1: make signoff from a clean clone
-----------------------------------

R1 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` in a fresh clone with an empty
``build/`` (a link to a new folder under ``/var/cache``). It started from commit 013cf9e, and the clone
was brought to commit 31bd161 while it ran, each time before the changed files were first read: the
timing-model script and Liberty check before the views were written, and the revision patches, sign-off
configurations and revision views before the revisions were built. The files that synthesis to the
ECO stage read are the same in both commits, so R1 is a run of commit 31bd161. Synthesis took 87 s, placement 463 s, the clock tree 322 s,
routing 60 minutes and the ECO stage 17 minutes, the base's views and sign-off about 50 minutes beside
revision A's ECO stage (39 minutes), and revision AB's stage 21 minutes beside revision A's sign-off.
``make signoff`` ended after 3 hours 15 minutes, but without signing off revision AB, because revision
A's fast Liberty check failed and the recipe then stopped before AB's sign-off (commit af858d9 lets it
go on). AB's sign-off was then run in the same clone with the same command and ``--record``
(``signoff run signoff/acq_top_eco_ab.toml -D build=build/eco_ab -D previous=build/eco_a --record``),
followed by its Liberty check.

Floorplan to placement ran at four threads and the rest at eight, as F2 did, and R1 came out bit for
bit as the stage-by-stage runs: its placed, clock-tree, routed and final databases equal F2's, its
revision A and AB final databases equal A2's and AB1's, and its hand-off views equal the committed ones.
The GDS files differ from F2's only in the write time in their headers, which the stream script now
leaves out (commit 92210b9).

The sign-off ended::

    SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS acq_top_eco_a: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS acq_top_eco_ab: 31 passed; not applicable: levels, faults, record

``record`` wrote each configuration's 16 figures to ``runs/signoff.csv``. The base's figures are those
of F2 again. The ``frozen`` check counts 178 cells added for revision A (the stage's own count of 184
includes the 6 antenna diodes that ``frozen`` leaves out) and 140 for AB, none
moved or resized, 21 and 84 removed, and 563 and 356 nets rerouted.

================================ ============= ============= =============
figure (sign-off, R1)            base          base plus A   base plus AB
================================ ============= ============= =============
setup, slow corner               +0.575 ns     +0.569 ns     +0.569 ns
hold, fast corner                +0.051 ns     +0.051 ns     +0.051 ns
clock skew, latency              0.736, 1.944  0.735, 1.944  0.735, 1.944
logic cells                      48,393        48,476        48,515
all cells (synthesis)            50,970        51,056        51,099
registers                        7,803         7,812         7,812
wire length                      3.203 m       3.225 m       3.239 m
power, ``workload``              101.88 mW     101.37 mW     101.51 mW
static IR drop                   0.20%         0.20%         0.20%
dwell turnaround (cycles)        1,186         1,444         1,444
================================ ============= ============= =============

The own scripts on the base gave::

    FOUR-STATE PASS: 2355 output samples after reset, none X or Z (build/acq_top/final/acq_top.v)
    SCAN-SHIFT PASS (... acq_top.slow.sdf): 9 chains, 7803 registers, every scan_out shows its pattern ...
    SCAN-SHIFT PASS (... acq_top.fast.sdf): 9 chains, 7803 registers, every scan_out shows its pattern ...
    PASS all 32 kept calibration registers are flops in build/acq_top/final/acq_top.v
    CLOCK-REPORT FAIL (build/acq_top/final/acq_top.odb): 8 figures outside their budgets
    build/acq_top/views/acq_top_fast.lib: 14 of 4990 values disagree or are missing

Each of them first refused its planted fault. The slow models of all three revisions agree with their
databases in every value. Each fast model misses 14 fall transitions at the 0.3 pF load by up to
17.7 ps against 13.0 ps, because ``write_timing_model`` copies the output buffer's table slew and
leaves out the resistance of the extracted output net (69 ohm on ``apb_prdata[0]``, mostly vias). The
clock report's misses are those of F2, which the next section closes.

Timing models
~~~~~~~~~~~~~

Before R1 the Liberty check found 772 of 4,990 slow values off. Three of its four classes were the
check's own faults. It set each output load after reading the SPEF, which this OpenSTA build then
times without the net's wire capacitance. It compared each table entry with the database at the same
outside load, although a timer adds the pin's own capacitance to it. It clipped setup at -1 ns, and it
left out the reset inputs, which the SDC times with a maximum delay. The fourth was in the models
themselves. ``flow/views.tcl`` ran its reports before ``write_timing_model``, which then started every
clock-to-output table from arrivals timed with the SDC's 10 fF output load. For ``apb_prdata[0]`` the
table read 0.902 ns against 0.856 ns from a model written first in its session, the buffer's 45.8 ps
into 10 fF. The models are now written with the output loads cleared and the SPEF read again.

============================= =========================== ===========================
values off (of 4,990)          slow model                  fast model
============================= =========================== ===========================
F2's models, old check         772                         not compared
F2's models, new check         422 (output delays)         429
new models, new check          0                           14 (transitions at 0.3 pF)
============================= =========================== ===========================

CB1: clock balance in the ECO stage
-----------------------------------

F2's ``clk`` registers arrive from 1.675 to 2.411 ns at the slow corner. The late end is a handful of
leaves behind the long-wire buffers that the clock tree stage adds after the builder's balancing
(``wire24543`` and ``max_length24544`` in front of one elevation lag group's leaf, 0.19 ns late). The
early end is single registers on leaves of the register tree and of the sequencer's gated working-copy
tree, whose branches the builder balanced only coarsely. The SRAM lead of ``u_capture.u_az_ping`` comes
from the same spread, as its clock pin is the earliest.

``flow/clock_balance.tcl`` works on the routed tree in the ECO stage, ahead of hold repair. It takes
the window of 0.42 ns (at the slow corner, without derates) that holds the most registers. A leaf
whose registers end more than 10 ps after the window moves its input up its own gated branch to the
first net that is early enough, within 400 um and under the fanout limit, and buffers left without a
load are removed. The early registers of each clock net share a ``sg13g2_buf_2`` in front of them, kept
only if none of them is pushed past the window. An SRAM clock pin that leads the registers' mean by
more than 0.62 ns gets one too. On F2's routed database it moved 9 leaf inputs, removed 3 buffers and
added 24 buffers, 22 of them in front of 27 registers and 2 in front of ``u_capture.u_az_ping`` and
``u_capture.u_el_ping``. Hold repair then added the same 28 buffers as in F2.

============================== ============ ============ ============ ==========================
figure (clock report)          F2           CB1          budget       corner
============================== ============ ============ ============ ==========================
``clk`` skew                   0.736        0.467        0.50         slow
``clk`` skew                   0.458        0.291        0.32         typical
``clk`` skew                   0.305        0.203        0.22         fast
``clk`` insertion, latest      2.411        2.230        2.40         slow
SRAM lead                      0.54-0.66    0.538-0.603  0.35-0.65    slow
SRAM lead                      0.23-0.31    0.225-0.262  0.15-0.28    fast
setup, slow (stage's report)   +0.575       +0.574                    
hold, fast (stage's report)    +0.051       +0.030                    
============================== ============ ============ ============ ==========================

The clock report passes on CB1 at every corner. A first trial with a 0.44 ns window and a buffer in
front of whole leaves (build ``cb``) ended at 0.496 ns, because a buffer in front of a mid-level
node of the sequencer's tree also delayed the leaves below it, so the buffers now go in front of the
early registers only.

``signoff run signoff/acq_top.toml`` on CB1 (``build/cb2/sig``, 2 cores) passed 30 checks and failed
only ``rebuilt``, because the committed views are F2's and CB1's clock tree changes the models' clock
pin tables (the ``clk`` pin capacitance 0.0297 against 0.0304 pF, clock-to-output 2.335 against
2.154 ns, and so on). Sign-off's own figures on CB1: setup +0.574 ns, hold +0.030 ns, clock skew
0.467 ns on 1.946 ns of latency, port skew 0.158 ns (0.211 on F2), clock slew 82 ps, DRC 0,
101.92 mW.

ECO A's stage on CB1's final database (A3, ``build/cb2/eco_a``, 6 threads, 37 minutes) gave the same
patch as on F2: 184 cells added, none moved or resized, 21 removed, 392 nets routed again, no router
marker or antenna miss, setup +0.481 ns and hold +0.030 ns (+0.668 and +0.102 ns through the patch).
``signoff run ... --only frozen`` against CB1 passed (clock tree, pins, order, outline and placement).
Its GDS, views and whole sign-off were not run, and ECO B was not tried on it.

CB1 is a trial: the option is off by default (``CLOCK_BALANCE ?= 0``), because switching it on changes
the base's final database, and the revisions, their views and the committed base views would all have
to be rebuilt on it.


A4 and AB2: the revisions on the clock-balanced base
----------------------------------------------------

With the clock balance made the default (commit aab39ab), the base's final database is CB1's, so both
revisions were built on it again at eight threads, in a work tree of that commit, to write the views
that sign-off compares. A4 (ECO A, 40 minutes) came out bit for bit as A3 at six threads, and the
base's ECO stage at eight threads came out as CB1 at four. AB2 is ECO B on A4 (20 minutes).

========================== ================= =================
figure (stage's report)    A4 (base plus A)  AB2 (plus B)
========================== ================= =================
cells added                184 (8 repair)    140
cells moved, resized       0, 0              0, 0
cells removed              21                84
nets routed again          392               225
router markers, antennas   0, 0              0, 0
setup, slow                +0.481 ns         +0.481 ns
hold, fast                 +0.030 ns         +0.032 ns
through the patch          +0.668, +0.102    +2.193, +0.267
========================== ================= =================

The clock report passes on AB2 (``clk`` skew 0.467, 0.291 and 0.203 ns at the slow, typical and fast
corners, with the nine new registers of ECO A on existing leaves).

ECO A's stage was then run once more with the patch's timing points found by exact instance name
(``build/t1``, four threads), since ``get_cells`` had read the escaped brackets of six new flops as a
pattern and left them out. The worst setup slack through the patch at placement stayed +0.703 ns, the
warnings are gone, and T1's final database equals A4's, so the change leaves every layout as it was.

R2: make signoff from a clean clone, with the clock balance
-----------------------------------------------------------

R2 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` in a fresh clone with an empty
``build/``, started at commit aab39ab, which turns the clock balance on by default. While it routed,
the clone was brought to commit 574d044 (the base's views of A4's base, the new reset cases of the
bench and the revisions' bench patches), and while revision A was laid out, to commit 0727600 (the
revisions' views of A4 and AB2). Each time the changed files had not yet been read, and none of them
is read by synthesis, the layout stages or the views, so R2 is a run of commit 0727600. Synthesis
took 73 s, placement 385 s, the clock tree 230 s, routing 59 minutes and the ECO stage with the clock
balance 19 minutes, the base's views and sign-off about 2 hours beside revision A's ECO stage (41 minutes) and sign-off, and revision AB's stage 24 minutes. ``make signoff`` ended after 4 hours 13 minutes with exit status 2, because the fast Liberty check failed on each revision (below), after every sign-off had passed.

Its base final database equals CB1's, and its revision A and AB final databases equal A4's and AB2's,
so every database of R2 was built three ways with the same result (four, six and eight threads).
The sign-off ended::

    SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS acq_top_eco_a: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS acq_top_eco_ab: 31 passed; not applicable: levels, faults, record

================================ ============= ============= =============
figure (sign-off, R2)            base          base plus A   base plus AB
================================ ============= ============= =============
setup, slow corner               +0.574 ns     +0.581 ns     +0.581 ns
hold, fast corner                +0.030 ns     +0.030 ns     +0.032 ns
clock skew, latency              0.467, 1.946  0.467, 1.946  0.467, 1.946
clock pin slew, worst            82 ps         137 ps        137 ps
port skew                        0.158 ns      0.158 ns      0.158 ns
logic cells                      48,393        48,476        48,515
registers                        7,803         7,812         7,812
wire length                      3.204 m       3.226 m       3.240 m
power, ``workload``              101.92 mW     101.41 mW     101.55 mW
static IR drop                   0.20%         0.20%         0.20%
mutants (all, control)           26/30, 18/20  26/30, 19/20  26/30, 18/20
dwell turnaround (cycles)        1,186         1,444         1,444
================================ ============= ============= =============

Revision A's worst clock pin is now ``u_detector.check_stage[2]`` at 137 ps (typical corner, at most
150), where R1 had 82 ps. The ECO stage joins its new flops to the nearest existing leaf. Which
leaf it took on the balanced tree, and that leaf's load, was not looked into. Control mutant 100 of the revisions' draw
(``coh_index[7]`` set at an abort) was proved equivalent by sign-off within its minute on revision A
this time and redrawn, while on AB the proof did not finish and it survives, as in R1. No test kills it.

The own scripts on the base gave::

    FOUR-STATE PASS: 2355 output samples after reset, none X or Z (RTL, synthesized and final netlists)
    SCAN-SHIFT PASS (... acq_top.slow.sdf): 9 chains, 7803 registers, every scan_out shows its pattern ...
    SCAN-SHIFT PASS (... acq_top.fast.sdf): 9 chains, 7803 registers, every scan_out shows its pattern ...
    PASS all 32 kept calibration registers are flops in build/acq_top/final/acq_top.v
    CLOCK-REPORT PASS (build/acq_top/final/acq_top.odb): 3 corners, every group within its budget
    build/acq_top/views/acq_top_slow.lib: all 4990 values agree with the database within 10 ps or 2%
    build/acq_top/views/acq_top_fast.lib: 14 of 4990 values disagree or are missing

The fast models of R2 still missed 14 output transitions, as in R1, because R2's commit wrote the
models without the retimed output tables. Run M1 below rewrites them on R2's databases. In R2,
``make signoff`` ran the own scripts on the base only. The revisions' four-state simulation (their own
RTL too), scan shift and clock report ran on copies of R2's revision databases (``build/m1``, equal
files) by ``make eco-a-own eco-ab-own``, which ``make signoff`` now runs after each revision's
sign-off.

=================================== ======================= =======================
own script on the revision          base plus A             base plus AB
=================================== ======================= =======================
four-state, RTL, synthesized, final pass (2,355 samples)    pass (2,355 samples)
scan shift, slow and fast SDF       pass (9 chains, 7,812)  pass (9 chains, 7,812)
kept calibration registers          pass (32)                 pass (32)
clock report, three corners         pass                      pass
=================================== ======================= =======================

M1: timing models with the output nets
--------------------------------------

``write_timing_model`` reads each output buffer's own table at the lumped load, so the models leave
out the resistance of the net from the buffer to the port. On ``apb_prdata[0]`` that net has 69 ohms,
41 of them in the Via1 and Via2 next to the buffer. At 0.3 pF the database gives a fall transition of
0.652 ns at the port, where the fast model read 0.634 ns. ``flow/model_outputs.py`` now runs after
``write_timing_model`` in ``make views``. It times every output of the database at each load of the
tables, in a session of its own under the model's conditions, and moves each table entry by its
difference from the model as a timer reads it.

M1 ran the new rule on R2's three final databases (``build/m1``, two threads, about 7 minutes a
corner). The largest moves were the raw models' errors:

======================= =========================== ===========================
model                   delay                       transition
======================= =========================== ===========================
slow, base              11.8 ps (``dm_cn0[2]``)     28.6 ps (``gc_az_error[7]``)
slow, A and AB          12.1 ps (``dm_cn0[2]``)     28.6 ps (``gc_az_error[7]``)
fast, all three         15.2 ps (``apb_prdata[0]``) 17.7 ps (``apb_prdata[0]``)
======================= =========================== ===========================

``make check-liberty`` then passed all 4,990 values of each of the six models, with at most 4.9 ps on
a setup constraint, 0.6 ps on a delay and 1.1 ps on a transition, and ``make test-check-liberty``
still refused the damaged model. For the output tables the check times the database the same way the
rule did, so it shows that every entry was retimed and is read at the right load. The input
constraints remain write_timing_model's own. The models are committed, and
``signoff run --only rebuilt`` against each of the ``build/m1`` folders passed (3 of 3 items each).
The GDS, LEF and databases are R2's.

V1: the release bars on R2's databases
--------------------------------------

V1 is ``signoff run CONFIG --release -j 4`` for each revision in a clone of commit febb04a whose
``signoff/pending`` was emptied (its only row is the release itself), on folders that hold R2's
databases, GDS and netlists with M1's timing models in place of R2's. Each passed::

    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS acq_top_eco_a: 32 passed; not applicable: levels, faults
    SIGNOFF PASS acq_top_eco_ab: 32 passed; not applicable: levels, faults

At a release ``record`` compares each figure with ``runs/signoff.csv``, which in that clone still held
R1's figures, and every figure was within its tolerance (hold +0.030 ns against R1's +0.051 ns, within
0.146 ns). For a release of over 10,000 cells ``drc`` runs the kit's main rules only (590 rules, no
marker) and leaves out the extra rules and density, which R2's own sign-off ran. The base's run took
35 minutes and each revision's about 48 minutes, two of them side by side.

V1 is not the release. Its commit writes the timing models with retimed output tables, while R2's
commit did not, so release 1.0 waits for one clean ``make signoff`` with ``--release`` at the release
commit.
