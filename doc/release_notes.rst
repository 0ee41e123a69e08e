Arranmore-ACQ release notes
===========================

Release 1.0
-----------

Release 1.0 is tagged ``v1.0``. The base, revision A and revision AB were built from a clean clone of
commit f0b81ec by ``make signoff`` (run R3 in ``runs/README.rst``), and ``signoff run --release`` passed
for each of them on R3's databases (run V2). The project's own checks passed on all three in R3. The
tagged commit adds to f0b81ec only the record of these runs, the documents, the layout pictures, the
rule that draws them (``make pictures``) and a comment in the Makefile. None of these changes what the
flow builds or what sign-off checks.

R3's ``make signoff`` was given ``--record`` and ``--release`` together, which sign-off refuses, so its
sign-off runs stopped before they checked anything, and V2 ran them again with ``--release`` alone.
Nothing is open in ``signoff/pending``.

After 1.0
---------

The bench of revision A (``eco/a/bench.patch``, which revision AB applies too) now compares the
noncoherent window after each abort in the ``sidelobe`` run with the scoreboard's sums of the aborted
dwell (run B1). The layouts, views and GDS are unchanged, and ``signoff run --release`` passed again
for the base and both revisions with the new bench.

Deliverables
------------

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
revision     views (run M1, equal to R3's)                                     sign-off (run V2)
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
