Run clean1: the four databases from an empty build folder
=========================================================

``axifix2`` built the four databases with the mended AXI front end in steps, with later commits
pulled in as the rebuild found faults in the flow, and with the grade's early stages copied from
``axifix1``. ``clean1`` is release 1.3's release run: one ``make signoff`` in a clean
clone of b52814f, with ``build/`` on an empty cache folder, started at 02:13 UTC. Commit b52814f
has the stage inputs of 8bf7755 and the sign-off configurations of 0d9db15, the same as
``axifix2``'s.

What ran
--------

``make signoff`` built release 1.0's frozen database, its ECO, the faster grade and release 1.3
side by side, and ran each configuration with ``--record`` and then ``--release`` and the own
checks. The ECO's replacement stage (``eco/replace.tcl``) was stopped by the kernel at 03:59,
out of memory, while it extracted the replaced database:

.. code-block:: text

   Out of memory: Killed process 31386 (openroad.bin) total-vm:7363448kB, anon-rss:6655324kB
   /bin/bash: line 1: 31385 Killed   BUILD_DIR=build/gandak_trg_eco ECO_START=build/gandak_trg/final/final.odb timeout 4h openroad -no_init -exit eco/replace.tcl
   make[1]: Target 'signoff-eco' not remade because of errors.

The machine's 47 GB were taken by the two extra DRC runs started beside ``clean1`` (about 7.5
and 7.9 GB each, ``extra_drc.rst``), the frozen and grade sign-off runs, release 1.3's patch
stage and the ECO stage (6.7 GB when it was stopped). An extra DRC run should not share the
machine with ``make signoff``. The
other three configurations went on (``make -k``). ``make signoff-eco`` was started again at 04:52
in the same clone, on the same commit, and rebuilt the ECO from the replacement stage on, since
the frozen database it starts from was up to date. The run is therefore one ``make signoff``
from an empty folder with the ECO's chain run a second time, not a single unbroken invocation.

Results
-------

All times are UTC on 27 December, and every database passed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final database
     - ``--record``
     - ``--release``
     - Own checks
   * - ``signoff/gandak_trg.toml`` (frozen)
     - 03:22
     - 03:52, SIGNOFF PASS, 29 passed
     - 04:23, SIGNOFF PASS, 30 passed
     - 04:27, 0 failed
   * - ``signoff/gandak_trg_mu4.toml`` (grade)
     - 03:50
     - 04:24, SIGNOFF PASS, 29 passed
     - 04:52, SIGNOFF PASS, 30 passed
     - 04:57, 0 failed
   * - ``signoff/gandak_trg_mask.toml`` (release 1.3)
     - 04:44
     - 05:13, SIGNOFF PASS, 30 passed
     - 05:43, SIGNOFF PASS, 31 passed
     - 05:49, 0 failed
   * - ``signoff/gandak_trg_eco.toml`` (ECO, second run)
     - 05:44
     - 06:14, SIGNOFF PASS, 30 passed
     - 06:43, SIGNOFF PASS, 31 passed
     - 06:47, 0 failed

The first ``make signoff`` ended at 05:49 with ``signoff: 2 failed``, the ECO's two missing
results. ``make signoff-eco`` ended at 06:47, 4 hours 33 minutes after the first one started,
with every status file of the four at 0. The ECO's second run took 1 hour 55 minutes, of which
52 minutes to its final database. Nothing needed ``signoff/pending``.

Every database is the same as ``axifix2``'s: the final DEF files have the same MD5 sums, the
GDS files are equal record by record apart from their write dates (``scripts/gds_same.py``),
and every figure of the ``--record`` runs is the same to the last digit but the bench's
simulation time. The finish stages wrote the same layout pictures, byte for byte, as those
committed for ``axifix2``, so those are ``clean1``'s layout pictures too:
``gandak_trg_axifix2.png`` (frozen), ``gandak_trg_eco_axifix2.png`` (ECO),
``gandak_trg_mu4_axifix2.png`` (grade) and ``gandak_trg_mask_axifix2.png`` (release 1.3). The figures in the
README and the integration notes therefore stand for both runs.

Hand-off and extra DRC
----------------------

``make handoff`` and ``make pins-check`` ran in the same clone after ``git pull`` to 8d0dfab,
which changed no stage input, once the databases were built. The views equal those written from
``axifix2``'s databases (``handoff.rst``), and ``pins-check`` passed on all four. The extra DRC
tables ran on the frozen and release 1.3 layouts only (``extra_drc.rst``). The rebuilt ECO and
grade layouts have not been through them.
