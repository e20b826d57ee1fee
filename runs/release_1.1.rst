Release 1.1: the release run
============================

``release11`` is the run of release 1.1. It was made in one clone of the project with ``build/``
on a cache folder of its own, empty at the start, and it rebuilt and signed off release 1.0's
frozen and ECO databases and the faster grade.

Release 1.0 rebuilt
-------------------

The clone began at 881f547, the last commit of release 1.0, and ``make final eco-final`` built
every frozen and ECO stage from nothing in 1 hour 44 minutes on 8 threads. The results are
byte-identical to ``release1``'s:

.. list-table::
   :header-rows: 1

   * - File
     - MD5, first 12 digits, ``release11`` and ``release1``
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

When the clone later moved to the grade's commits, the top's change (``MATCH_UNITS`` from the
define ``GT_MATCH_UNITS``) made the synthesis stage run again, and it gave the same netlist, so
no later frozen stage was redone.

The grade
---------

The grade's stages were built in the same clone as their inputs landed: ``grade1`` at 7bdd722,
then ``grade2`` with synthesis to placement at 439e2ef, the clock tree at 04adc65 and routing,
the repair rounds and GDS at 40f4b5e (``faster_grade.rst``). Every stage's stamp holds the
content of its inputs, and those are the same files at 40f4b5e.

Sign-off
--------

``make signoff`` was started at 04adc65 (the clone moved to 40f4b5e before the grade's route
stage) and ran for 1 hour 45 minutes. It took the built stages over, built the grade from its
clock tree on, and ran each configuration's ``--record`` run (one at a time, since they share
``runs/signoff.csv``) and then its ``--release`` run, four cores each, and then the project's
own checks:

.. code-block:: text

   SIGNOFF PASS gandak_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gandak_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gandak_trg_mu4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg_mu4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks on the ECO database: 0 failed
   own checks on the grade's database: 1 failed
   signoff: gandak_trg signoff, 0 failed
   signoff: gandak_trg own, 0 failed
   signoff: gandak_trg_eco signoff, 0 failed
   signoff: gandak_trg_eco own, 0 failed
   signoff: gandak_trg_mu4 signoff, 0 failed
   signoff: gandak_trg_mu4 own, 1 failed
   signoff: 1 failed

The record runs wrote release 1.0's rows of ``runs/signoff.csv`` unchanged and added the
grade's 22 rows. The one own check that failed was the grade's SRAM clock lead (0.738 to 0.975
ns at the slow corner against 0.8 to 1.0 ns), which ``faster_grade.rst`` explains. The frozen database's own checks read a crossing skew of 0.195 ns
and SRAM leads of 0.866 to 0.999 ns, and the ECO's 0.271 ns and 0.873 to 0.927 ns, with the
clock check now scaling the corners as sign-off does.

SRAM clock stage
----------------

Commit 4bb4f39 added the grade's SRAM clock stage after its repair rounds. In the same clone,
``make mu4-final`` ran that stage and the GDS again (the earlier stages were up to date), and
then ``signoff run signoff/gandak_trg_mu4.toml --release`` and ``make own-checks-mu4`` ran on
the new database:

.. code-block:: text

   SIGNOFF PASS gandak_trg_mu4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS clock_skew: crossing skew at most 0.186 ns at every corner (limit 0.300 ns), SRAM clocks 0.8 to 1.0 ns early at slow, extracted parasitics
   own checks on the grade's database: 0 failed

``make handoff-mu4`` and ``make pins-check`` then ran again on the new database, with the
same figures as before it to the ps (below).

Hand-off
--------

``make handoff-frozen handoff-eco`` and ``make handoff-mu4`` in the same clone wrote the three
hand-offs, and ``make pins-check`` passed, the grade's both before and after the SRAM clock
stage:

.. code-block:: text

   PASS pins-check: north south west of the databases frozen eco mu4 match doc/pins

Release 1.0's hand-off figures are those of ``release1`` to the ps. The grade's:

.. code-block:: text

   mode   corner    setup  setup_tns     hold   hold_tns crossing_hold
   func   slow     0.095      0.000    0.111      0.000    0.282
   func   typ      3.158      0.000    0.024      0.000    0.147
   func   fast     3.546      0.000    0.028      0.000    0.092
   shift  slow    12.320      0.000    0.111      0.000    0.282
   shift  typ     15.007      0.000    0.024      0.000    0.147
   shift  fast    17.037      0.000    0.028      0.000    0.092

with a static drop of 0.30% on VDD and 0.24% on VSS at the hand-off's vector-free activity.

Not run here
------------

The kit's extra DRC tables ran on release 1.0's layouts and on the first grade run's, not on
the grade layout that ``release11`` signed off (``extra_drc.rst``). CI ran on a clean clone of
the grade's commits (10 of 10 checks, 8 minutes 35 seconds) and again before landing, not on this
run's build.
