Arranmore-ACQ release notes
===========================

Release candidate from run R2
-----------------------------

Release 1.0 is not tagged yet. All three revisions pass ``signoff run`` from a clean clone (run R2 in
``runs/README.rst``, commit 0727600), with the clock balance that brings the clock tree within the
specification's budgets. The timing models were then rewritten from R2's databases with their output
tables retimed (run M1), and every project check passes on all three revisions. ``signoff run --release``
passed for each revision on R2's databases with the committed views (run V1). What is missing for the
release is one clean ``make signoff`` with ``--release`` at the release commit, whose views rule
differs from R2's.

Deliverables
------------

Each revision is built by ``make signoff``. The LEF and Liberty files are committed under ``views/``,
and sign-off compares them with the rebuilt ones. The stream script writes no time into the GDS, so
a rebuild gives the same SHA-256: R2 and the stage-by-stage runs CB1, A4 and AB2 gave the same files.

============ ============================ ============= ==================================================================
revision     GDS (built)                  size (bytes)  SHA-256 of the GDS from run R2
============ ============================ ============= ==================================================================
base         ``build/acq_top/final/``     72,087,296    ``ce6f1837ed099794757d30dd26c179bf625ae84062169d3341a65b6cbbd9fb13``
base plus A  ``build/eco_a/final/``       72,383,528    ``b7c744ad5c2ed42e3540da1562308c735e180a8456b71d8fcea9a9a4ae12a939``
base plus AB ``build/eco_ab/final/``      72,525,630    ``3fdb85af62bf65f07dbc1081d3e8030feec27f78c6c25767246627b95c5d189c``
============ ============================ ============= ==================================================================

============ ================================================================= ====================
revision     views (run M1, from R2's databases)                               sign-off (run R2)
============ ================================================================= ====================
base         ``views/acq_top.lef``, ``acq_top_slow.lib``, ``acq_top_fast.lib`` ``SIGNOFF PASS``, 30
base plus A  ``views/eco_a/`` (same abstract)                                  ``SIGNOFF PASS``, 31
base plus AB ``views/eco_ab/`` (same abstract)                                 ``SIGNOFF PASS``, 31
============ ================================================================= ====================

Changes between revisions
-------------------------

Revision A adds the non-adjacent peak test to the detector and ``STATUS.sidelobe_rejected`` (bit 16),
and every dwell takes 258 cycles longer. Revision AB also rounds the difference channels' calibration
half to even instead of truncating. Pins, pin order, outline, clock tree and the placement of every
cell that an ECO does not touch are the same in all three. ``doc/integration.rst`` gives what the chip
needs, and ``doc/spec.rst`` and ``doc/interface.rst`` give the design.
