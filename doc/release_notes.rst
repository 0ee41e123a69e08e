Arranmore-ACQ release notes
===========================

Release candidate of commit 31bd161 (run R1)
--------------------------------------------

Release 1.0 is not tagged yet. All three revisions pass ``signoff run`` from a clean clone (run R1 in
``runs/README.rst``), but two of the project's own checks still fail on every revision, so
``signoff/pending`` is not empty and ``signoff run --release`` cannot pass:

- The clock report misses the specification's clock-tree budgets (``clk`` skew 0.735 ns at the slow
  corner against 0.50 ns). Setup and hold pass at every corner with this tree.
- Each fast timing model gives 14 output fall transitions at the 0.3 pF load up to 17.7 ps shorter
  than the database, against 13.0 ps allowed. Every slow-model value agrees.

Deliverables
------------

Each revision is built by ``make signoff``. The LEF and Liberty files are committed under ``views/``,
and sign-off compares them with the rebuilt ones.

============ ============================ ============= ==================================================================
revision     GDS (built)                  size (bytes)  SHA-256 of the GDS from run R1
============ ============================ ============= ==================================================================
base         ``build/acq_top/final/``     72,066,084    ``e6d7f3976f62820bde195657b50ed68f141d4a3d5a12ac7a6eb0a003fc4c9b48``
base plus A  ``build/eco_a/final/``       72,361,138    ``e71cce8e116e58c0317a361acba1b99a21effa0257d15c26320019283ab2c306``
base plus AB ``build/eco_ab/final/``      72,506,300    ``a785d2c1e031e4d7b6825a29d2bcc95371e2940e712254e47b7cdde1681f6d38``
============ ============================ ============= ==================================================================

The GDS files of run R1 carry their write time in the library and cell headers, so their SHA-256
changes with every build. From commit 92210b9 on, the stream script writes no time. Streamed that way,
R1's final DEF files give these files, of the same sizes:

============ ==================================================================
revision     SHA-256 without write times
============ ==================================================================
base         ``13775e00fee2cb4a943392d980917128ed4d532c555f2c7900f6115ce28ffdbe``
base plus A  ``6377ea8a207c394e9e692f91fba61fb172f11f3dffbe77f277372824a4ab7115``
base plus AB ``d9dbf706d574c630c50b980e9720f0d2ebc713c0f09f585e491868f9b6ca613e``
============ ==================================================================

============ ================================================================= ====================
revision     views                                                             sign-off (run R1)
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
