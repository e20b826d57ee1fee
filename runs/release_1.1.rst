Release 1.1: the release run
============================

``release11c`` is the run of release 1.1: one ``make signoff`` in a clone of commit 180d049,
whose stage inputs are those of 186b737 (180d049 adds a script and records that no stage
reads), with ``build/`` on a cache folder of its own, empty at the start. It rebuilt and signed
off release 1.0's frozen and ECO databases and the faster grade from nothing on 15 cores:

.. code-block:: text

   make signoff    started 13:15 UTC, ended 16:16 UTC (3 hours 1 minute, 181 min 14 s)
   signoff: 0 failed

``make signoff`` builds the three configurations in three make jobs (the ECO's starts from the
frozen final database), and as soon as a database is built runs its ``--record`` run (one at a
time, since they share ``runs/signoff.csv``), then its ``--release`` run, four threads each, and
then the project's own checks. The stage scripts pin their thread counts.

Release 1.0 rebuilt
-------------------

The results are byte-identical to ``release1``'s:

.. list-table::
   :header-rows: 1

   * - File
     - MD5, first 12 digits, ``release11c`` and ``release1``
   * - ``build/gandak_trg/synth/gandak_trg.v``
     - ``ef897cfab8f1``
   * - ``build/gandak_trg/final/gandak_trg.v``
     - ``26f382214dc9``
   * - ``build/gandak_trg/final/gandak_trg.def``
     - ``8cdfb3002394``
   * - ``build/gandak_trg_eco/final/gandak_trg.v``
     - ``f1508d352fad``
   * - ``build/gandak_trg_eco/final/gandak_trg.def``
     - ``b49c2084eb45``

The GDS files are not compared: each holds its write time in its library and structure
headers, so its MD5 changes from run to run. The grade's synthesized netlist is ``grade2``'s (MD5 ``84c717797ced``). Its final netlist and DEF
(``010f867ea992`` and ``ceb7b38db54f``) are new, since the repair rounds now read the corrected
corner files (``faster_grade.rst``, ``corner_scaling.rst``).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gandak_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg_mu4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 0 failed
   SIGNOFF PASS gandak_trg_mu4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gandak_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   own checks on the grade's database: 0 failed
   SIGNOFF PASS gandak_trg_eco: 31 passed; not applicable: rebuilt, levels, faults
   own checks on the ECO database: 0 failed
   signoff: gandak_trg signoff, 0 failed
   signoff: gandak_trg own, 0 failed
   signoff: gandak_trg_eco signoff, 0 failed
   signoff: gandak_trg_eco own, 0 failed
   signoff: gandak_trg_mu4 signoff, 0 failed
   signoff: gandak_trg_mu4 own, 0 failed
   signoff: 0 failed

The record runs wrote release 1.0's rows of ``runs/signoff.csv`` unchanged, and renewed the
grade's: setup +0.091436 ns (was +0.091652), hold +0.03008 ns (was +0.019301), standard-cell area
1,382,515 um2 (was 1,383,903), wire length 5,169,100 um (was 5,170,460) and power 50.6296 mW
(was 50.6294).

Sign-off's figures, slack in ns at the slow, typical and fast corners, functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
     - Faster grade
   * - Setup
     - +0.600 / +3.171 / +3.566
     - +0.922 / +3.437 / +3.627
     - +0.091 / +3.322 / +3.547
   * - Hold
     - +0.119 / +0.076 / +0.024
     - +0.081 / +0.043 / +0.006
     - +0.123 / +0.071 / +0.030
   * - Power, workload, typical
     - 46.14 mW (clock 19.07)
     - 46.16 mW (clock 19.48)
     - 50.63 mW (clock 19.81)
   * - Static IR drop, worst rail
     - 0.086% (1.03 mV)
     - 0.089% (1.06 mV)
     - 0.083% (0.995 mV)

The project's own checks read a crossing skew of 0.195 ns and SRAM leads of 0.866 to 0.999 ns on
the frozen database, 0.271 ns and 0.873 to 0.927 ns on the ECO's and 0.186 ns and 0.824 to 0.976 ns on the grade's, 1,036,
1,036 and 1,044 scan shift cycles, and utilizations of 56.87%, 57.20% and 57.85%.
``scripts/spef_corners.py`` passed on the grade's four sets of corner files (route stage, two
repair rounds, SRAM clock stage) and failed, as it must, on the slow file given for all three.

Hand-off
--------

``make handoff-frozen``, ``handoff-mu4`` and ``handoff-eco`` ran in the same clone as each
database was ready, and ``make pins-check`` after them (``handoff.rst``):

.. code-block:: text

   PASS pins-check: north south west of the databases frozen eco mu4 match doc/pins

Earlier release runs
--------------------

* ``release11`` (stage inputs of 4bb4f39) built the grade in steps as its inputs landed and
  closed its ``make signoff`` with ``signoff: 1 failed``, the grade's SRAM clock lead of 0.738 ns
  against 0.8 ns. The SRAM clock stage added then fixed it outside that run, and the grade kept
  19 ps of fast-corner hold at sign-off where its rounds read 30 ps. The difference was the flow's
  corner files (``corner_scaling.rst``).
* A clean run at 8d4e147 was stopped after 40 minutes to free the cores, once the corner-file
  fault was found.
* ``release11b``, a clean run at 186b737, was lost when its machine stopped, after its frozen
  and grade sign-off runs. Nothing of it is used here. ``release11c`` repeated it from nothing.

Not run here
------------

The kit's extra DRC tables are not part of ``make signoff``. Run ``drc_extra_grade`` put this run's grade
layout through them on one core beside it: no marker in the extra deck (``extra_drc.rst``). CI ran on a clean
clone of the landing commit (``make test``), not on this run's build.
