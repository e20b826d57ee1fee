Release 1.2: the release run
============================

``release12`` is the run of release 1.2: one ``make signoff`` in a clone of commit 8155b82,
whose stage inputs are those of 6685fa7 (the commits after it change records only), with
``build/`` on a cache folder of its own, empty at the start. It rebuilt and signed off release
1.0's frozen and ECO databases and release 1.2's faster grade from nothing on 15 cores, beside
one core of the extra DRC run ``drc_extra_grade12`` (``extra_drc.rst``):

.. code-block:: text

   make signoff    started 03:27 UTC, ended 07:02 UTC (3 hours 35 minutes, 214 min 34 s)
   signoff: 0 failed

The run took 34 minutes longer than ``release11c``'s 3 hours 1 minute, which also ran beside
an extra DRC run. The ECO's ``--release`` run, the last to start, ended at 07:01 UTC. The cause of
the longer time was not traced.

``make signoff`` builds the three configurations in three make jobs (the ECO's starts from the
frozen final database), and as soon as a database is built runs its ``--record`` run (one at a
time, since they share ``runs/signoff.csv``), then its ``--release`` run, four threads each, and
then the project's own checks. The stage scripts pin their thread counts.

Release 1.0 rebuilt, and the grade against ``power8``
-----------------------------------------------------

Release 1.0's files are byte-identical to ``release1``'s and ``release11c``'s, and the grade's to
those of ``power8`` (``power_recovery.rst``), the run whose figures the release's section of the
README first gave:

.. list-table::
   :header-rows: 1

   * - File
     - MD5, first 12 digits
     - The same as
   * - ``build/gandak_trg/synth/gandak_trg.v``
     - ``ef897cfab8f1``
     - ``release1``
   * - ``build/gandak_trg/final/gandak_trg.v``
     - ``26f382214dc9``
     - ``release1``
   * - ``build/gandak_trg/final/gandak_trg.def``
     - ``8cdfb3002394``
     - ``release1``
   * - ``build/gandak_trg_eco/final/gandak_trg.v``
     - ``f1508d352fad``
     - ``release1``
   * - ``build/gandak_trg_eco/final/gandak_trg.def``
     - ``b49c2084eb45``
     - ``release1``
   * - ``build/gandak_trg_mu4/synth/gandak_trg.v``
     - ``20c023d088a5``
     - ``power8``
   * - ``build/gandak_trg_mu4/final/gandak_trg.v``
     - ``2d63a232d61b``
     - ``power8``
   * - ``build/gandak_trg_mu4/final/gandak_trg.def``
     - ``199e9473d433``
     - ``power8``
   * - ``build/gandak_trg_mu4/final/gandak_trg.png``
     - ``033f8cc0a897``
     - ``power8`` (``gandak_trg_mu4_power8.png``)

Each GDS holds its write time in its library and structure headers, so its MD5 changes from run
to run. The grade's GDS of ``release12`` and of ``power8`` are the same size (85,341,194 bytes)
and ``cmp -l`` finds 1,224 bytes apart. A walk over both files' records (8,673,310 each), done
here with a short Python reading of the GDSII record headers and not committed, found those
bytes only in the 204 BGNLIB and BGNSTR records, which carry the times, and every other record
equal. The same walk, given a copy with one bit flipped in the middle of the file, reported that
record as different. The extra DRC run on ``power8``'s GDS is therefore a run on this release's
grade layout.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gandak_trg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 0 failed
   SIGNOFF PASS gandak_trg_mu4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gandak_trg_mu4: 30 passed; not applicable: frozen, rebuilt, levels, faults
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
grade's seven changed rows: setup +0.560979 ns (was +0.091436), hold +0.022381 ns (was +0.03008;
the record takes the worst corner, here the slow one, while the target is the fast corner's
+0.034088), standard-cell area 1,408,450 um2 (was 1,382,510), synthesized cells 49,323 (was
49,352), timed endpoints 55,716 (was 55,646), wire length 5,209,580 um (was 5,169,100) and power
41.255 mW (was 50.6296).

Sign-off's figures of the grade, slack in ns at the slow, typical and fast corners, functional
mode, from ``build/signoff/gandak_trg_mu4_record/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release11c``)
     - Release 1.2 (``release12``)
   * - Setup
     - +0.091 / +3.322 / +3.547
     - +0.561 / +3.420 / +3.645
   * - Hold
     - +0.123 / +0.071 / +0.030
     - +0.022 / +0.044 / +0.034
   * - Power, workload, typical
     - 50.63 mW (sign-off's clock 19.81)
     - 41.25 mW (sign-off's clock 13.72)
   * - Static IR drop, worst rail
     - 0.083%
     - 0.074% (0.884 mV)
   * - Clock skew, insertion delay, clock pin slew at typical
     - 0.73 ns, 3.71 ns, 111 ps
     - 0.51 ns, 3.75 ns, 95 ps
   * - Utilization, standard-cell area
     - 57.85%, 1,382,515 um2
     - 58.44%, 1,408,452 um2
   * - Coverage, lines and branches
     - 100%, 99.2%
     - 100%, 98.8%

Release 1.0's figures are those of ``release_1.1.rst`` to the last digit. The branch coverage of
the grade fell from 99.2% to 98.8%, above the 90% bar, as in ``power8``. Sign-off's
``coverage/uncovered.txt`` lists one branch more than in ``release11c``: the implied hold arm of
the parity count in ``rtl/mu4/gt_lane.v`` (``else if (vote_parity_error & ~&parity_count)``, line
375). Behind its gate the count is clocked only when it resets, clears or counts, so that arm is
reached only with ``scan_mode`` high, which the functional bench does not drive.

``scripts/power_groups.py`` on the record run's power table and the grade's final netlist:

.. code-block:: text

   | Group | Instances | mW |
   |---|---|---|
   | flops in every cycle | 2,860 | 14.02 |
   | flops behind a clock gate | 10,469 | 2.39 |
   | clock buffers in every cycle | 890 | 12.41 |
   | clock buffers below a gate | 4,081 | 0.38 |
   | clock gates | 523 | 0.93 |
   | SRAMs | 8 | 9.49 |
   | logic and hold buffers | 44,064 | 1.64 |
   | total | 62,895 | 41.25 |
   free-running clock buffers: 81 sg13g2_buf_16, 478 sg13g2_buf_4, 331 sg13g2_buf_8
   clock network (tree, gates and the flops' internal power): 29.84 mW, 72.3% of 41.25 mW
   PASS power_groups: 41.25 mW against at most 42.0 mW

The project's own checks on the grade (``make own-checks-mu4``) read a crossing skew of at most
0.135 ns at every corner, SRAM clocks 0.810 to 0.977 ns ahead of the mean core flop at slow,
utilization 58.44%, 49,323 synthesized cells (-0.1% against 49,352), 1,044 scan shift cycles
through 16 chains, no banned cell in the synthesized and final netlists and the final
database, the four corner-file sets at sign-off's ratios, and the power at 41.25 mW; the three
fault cases (the slow corner file given for all three, the power table against release 1.0's
netlist, release 1.0's netlist with its banned cells) failed as they must. On the frozen
database they read a crossing skew of 0.195 ns, utilization 56.87%, 34,898 cells and 1,036 shift
cycles, and on the ECO's a crossing skew of 0.271 ns, no banned cell with the cells +1.10%, and
1,036 shift cycles, as in ``release11c``; the ECO's fault case (the frozen database taken as the
ECO's) failed as it must.

Hand-off
--------

``make handoff-frozen`` and ``handoff-mu4`` ran in the release clone once their databases were
built, ``handoff-eco`` after the ECO's, each with ``HANDOFF_JOBS=1``, and ``make pins-check``
after them (``handoff.rst``):

.. code-block:: text

   PASS pins-check: north south west of the databases frozen eco mu4 match doc/pins

Not run here
------------

The kit's extra DRC tables are not part of ``make signoff``; run ``drc_extra_grade12`` put the
grade layout through them (``extra_drc.rst``). CI ran on a clean clone of a landing commit
(``make test``), not on this run's build. Release 1.1's grade is not rebuilt by this run; its
figures are those of ``release11c``.
