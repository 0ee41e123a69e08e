Arranmore-ACQ release notes
===========================

Releases are named by their commit. The repository carries no tag.

Release 1.2 (in progress)
-------------------------

Release 1.2 adds a read-only ``REVISION`` register (offset 0x07C) whose eight bits come from kept
``sg13g2_tiehi`` and ``sg13g2_tielo`` pairs, spare cells in the base, and a stage that builds revision
A in the metal layers alone from the base's spares. The delivered base holds 2,341 spare cells: 75
groups of control gates with their ties and diodes, and 16 spare scan flops (``views/acq_top_spares.tsv``).
Revision AB stays a full-layer ECO on revision A. The release also carries the reset-domain mend of
the APB bridge and the SRAM input registers, the APB bridge's accepted fields (a write during which
``presetn`` falls is carried out with its own fields or not at all), and a clock tree whose register
root keeps only the delay cells that the gated branches need, with the balance delaying whole early
branches and leaves. Every SRAM input, and every cell input that an SRAM output drives, has an
antenna diode of its own (1,566 pins in each revision), and ``make antenna-strict`` checks each GDS
with the SRAM layouts against the kit's antenna rule, which sign-off's antenna check can't do.

The commits on main build it, but it is not released: the release run (``make signoff
SIGNOFF_FLAGS=--release``) has not been made, and revision A by metal only (run MA5) is counted by
sign-off as one cell added and one removed. The base (run R22), revision A (run A25) and revision AB
(run AB25) end in ``SIGNOFF PASS`` (runs S26 to S31) with every own check passing, the ``clk``
insertion listed at 1.808 ns at most and the strict antenna check standing in for sign-off's:

============================== ============ ============ ============
figure                         base         A            AB
============================== ============ ============ ============
power, ``workload`` (mW)       83.29        83.02        83.14
clock-tree power (mW)          20.31        20.22        20.22
setup slack, slow (ns)         +0.418       +0.209       +0.209
hold slack, fast (ns)          +0.045       +0.043       +0.043
``clk`` insertion, slow (ns)   1.782        1.783        1.783
strict antennas, worst ratio   200.6        200.6        200.6
GDS size (bytes)               74,482,380   74,803,668   74,946,094
============================== ============ ============ ============

The GDS SHA-256 checksums are ``198bf22ed58af036c75ac24884b85d13f19331a0b0834197477e95cd6772fe90`` (base),
``a93e6f5017b92f3c1000e7bd468a9dcc5f162f854a20d8d6143cfead164bfeaa`` (A) and
``b93c15b7964d4ad6334a16fc8dd5d695b6f68a2e5359cc3136969bf8d6baaab1`` (AB). The abstract's pins moved
along their edges against release 1.1's. The README lists what is open.

Release history
---------------

Each revision's figures by release, from sign-off's ``workload`` power run and timing, ``make
clock-power`` and the layout. Release 1.2's base is the one delivered now (runs R22 and S26); its
revisions are in the table above.

================================ ============ ============ ============ ============ ============ ============ ============
figure                           base 1.0     base 1.1     base 1.2     A 1.0        A 1.1        AB 1.0       AB 1.1
================================ ============ ============ ============ ============ ============ ============ ============
power, ``workload`` (mW)         101.92       84.93        83.29        101.41       84.48        101.55       84.62
clock-tree power (mW)            38.83        22.15        20.31        38.62        22.01        38.63        22.01
setup slack, slow (ns)           +0.574       +0.622       +0.418       +0.581       +0.631       +0.581       +0.631
hold slack, fast (ns)            +0.030       +0.051       +0.045       +0.030       +0.049       +0.032       +0.049
hold cells                       292          164          not counted  292          164          292          164
cells in the layout              64,647       65,635       68,999       64,804       65,798       64,860       65,855
cells without spares             64,647       65,635       66,658       64,804       65,798       64,860       65,855
spare cells                      0            0            2,341        0            0            0            0
GDS size (bytes)                 72,087,296   72,720,456   74,482,380   72,383,528   73,013,812   72,525,630   73,156,368
================================ ============ ============ ============ ============ ============ ============ ============

Release 1.2's cell counts are sign-off's ``placed_cells`` figure, and the count without spares takes the
2,341 spares from it. It counts the antenna diodes: the base's final netlist holds 68,999 standard
cells, 1,867 of them ``sg13g2_antennanp`` and 1,599 of those beside the SRAM pins. Whether the
earlier columns count them was not checked. The checksums of releases 1.0 and 1.1 are under Deliverables below.

Release 1.1
-----------

Release 1.1 is commit a034d75, rebuilt by the command below from a clean clone of that commit. It builds the same RTL, constraints, ECO patches and bench as release
1.0 with a planned clock tree (``doc/spec.rst``, Clock tree plan). It is built with
``CLOCK_TREE=planned``, which the Makefile takes by default from this release on, and rebuilt from a
clean clone by::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release

Run R15 ran that command in a fresh clone of a034d75 on an empty ``build/`` and ended with exit status
0 after 1 h 36 min: ``SIGNOFF PASS`` with ``--release`` for the base (31 checks), revision A and revision
AB (32 each), and every own check of the project passed on all three, the clock-tree power against the
plan's 26 mW among them. Its databases are those of run R14 and its revisions (``runs/README.rst``),
which runs S1 (``--record``) and S2 (``--release``, commit 6809aa0) had signed off before: the base's
placed, clock-tree and routed databases are the same files as run R12's, its ECO-stage and final
databases the same as R14's, and the three GDS files have R14's SHA-256s.

The planned tree meets its targets for clock-tree power (22.15 mW on the base, 38.83 mW in release 1.0), total power (84.93 mW against 101.92), skew (0.275 ns against
0.467), SRAM lead, clock pin slew and hold cells (164 against 292). Its insertion delay of 1.758 ns
misses the planned 1.60 ns (2.230 ns in release 1.0), and is listed in ``signoff/pending``. The kit's
extra DRC rules ran once on each revision's GDS with no marker (runs X2 to X4).

The commits on main after a034d75 add the record of run R15 and later trials, the arrival map, two
report scripts and documents, make every layout stage depend on the flow settings, add a trial
setting whose default keeps the tree, and keep the clock balance's leaf moves to buffers' nets. Run
R16 ran the command above from a clean clone of bd89a22, which holds all of these but the
leaf-distance report (490fe10) and the record of trial T20a, and rebuilt the same GDS files with
``SIGNOFF PASS`` for all three revisions (``runs/README.rst``).

Rebuilding release 1.0
----------------------

Release 1.0 is commit 8b011e8, with revision A's bench corrected in commit 9ac94a9 and its record in
c39b63b. Its layouts are rebuilt from a clean clone of c39b63b by::

    make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release

At later commits ``CLOCK_TREE=stock`` builds release 1.0's tree with the same flow, but the committed
views and ``runs/signoff.csv`` are those of release 1.1, so that build fails sign-off's comparison of
the views and the record.

Release 1.0
-----------

The base, revision A and revision AB were built from a clean clone of commit f0b81ec by ``make signoff``
(run R3 in ``runs/README.rst``), and ``signoff run --release`` passed for each of them on R3's databases
(run V2). The project's own checks passed on all three in R3. Commit 8b011e8 adds to f0b81ec only the
record of these runs, the documents, the layout pictures, the rule that draws them (``make pictures``)
and a comment in the Makefile. None of these changes what the flow builds or what sign-off checks.

R3's ``make signoff`` was given ``--record`` and ``--release`` together, which sign-off refuses, so its
sign-off runs stopped before they checked anything, and V2 ran them again with ``--release`` alone.

After 1.0
~~~~~~~~~

The bench of revision A (``eco/a/bench.patch``, which revision AB applies too) now compares the
noncoherent window after each abort in the ``sidelobe`` run with the scoreboard's sums of the aborted
dwell (run B1). The layouts, views and GDS are unchanged, and ``signoff run --release`` passed again
for the base and both revisions with the new bench.

Deliverables
------------

Release 1.1 (runs R14, R15 and R16, signed off by runs S1, S2, R15 and R16):

============ ============================ ============= ==================================================================
revision     GDS (built)                  size (bytes)  SHA-256 of the GDS from runs R14 to R16
============ ============================ ============= ==================================================================
base         ``build/acq_top/final/``     72,720,456    ``cae399c1b904f0160c0d16fa1f791b7730170874983efbb630aceecb0abae6d5``
base plus A  ``build/eco_a/final/``       73,013,812    ``1df5c4c35f67c70c4da870d3f7ff0fc69a5c9eea7d727cdaa10785cc9b4a9945``
base plus AB ``build/eco_ab/final/``      73,156,368    ``ecc5108891f57503d1ebba0a5a4accb3da81d27941ca02c256a58f080d7bd26b``
============ ============================ ============= ==================================================================

The LEF of every revision is the same file as in release 1.0, and the Liberty files under ``views/`` are
R14's, which R15 rebuilt unchanged (sign-off's ``rebuilt`` check).

Release 1.0 (runs R3 and V2):

Each revision is built by ``make signoff``. The LEF and Liberty files are committed under ``views/``,
and sign-off compares them with the rebuilt ones. The stream script writes no time into the GDS, so
a rebuild gives the same SHA-256: R3, R2 and the stage-by-stage runs CB1, A4 and AB2 gave the same files.

============ ============================ ============= ==================================================================
revision     GDS (built)                  size (bytes)  SHA-256 of the GDS from runs R3 and R2
============ ============================ ============= ==================================================================
base         ``build/acq_top/final/``     72,087,296    ``ce6f1837ed099794757d30dd26c179bf625ae84062169d3341a65b6cbbd9fb13``
base plus A  ``build/eco_a/final/``       72,383,528    ``b7c744ad5c2ed42e3540da1562308c735e180a8456b71d8fcea9a9a4ae12a939``
base plus AB ``build/eco_ab/final/``      72,525,630    ``3fdb85af62bf65f07dbc1081d3e8030feec27f78c6c25767246627b95c5d189c``
============ ============================ ============= ==================================================================

============ ================================================================= ====================
revision     views (run M1, equal to R3's, at commit c39b63b)                  sign-off (run V2)
============ ================================================================= ====================
base         ``views/acq_top.lef``, ``acq_top_slow.lib``, ``acq_top_fast.lib`` ``SIGNOFF PASS``, 31
base plus A  ``views/eco_a/`` (same abstract)                                  ``SIGNOFF PASS``, 32
base plus AB ``views/eco_ab/`` (same abstract)                                 ``SIGNOFF PASS``, 32
============ ================================================================= ====================

Changes between revisions
-------------------------

Revision A adds the non-adjacent peak test to the detector and ``STATUS.sidelobe_rejected`` (bit 16),
and every dwell takes 258 cycles longer. Revision AB also rounds the difference channels' calibration
half to even instead of truncating. Pins, pin order, outline, clock tree and the placement of every
cell that an ECO does not touch are the same in all three. ``doc/integration.rst`` gives what the chip
needs, and ``doc/spec.rst`` and ``doc/interface.rst`` give the design.
