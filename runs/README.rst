Arranmore-ACQ runs
==================

Every figure below is the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty at
7.299 ns, from the flow's own reports unless the row says signoff. Hold is the fast corner. Before the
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
======= ============ ================ ========= ========== ========= ========== ======= ==================

The floorplan script sizes the core from the synthesized cell area and the SRAM area (416,205 um2) at
46%: 1,979.04 x 1,319.22 um up to P5 (782,001 um2 of cells) and 1,984.32 x 1,323.00 um from P6 on
(794,580 um2). P6 and C6 ran with 4 threads beside other work, C7 with 8.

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
