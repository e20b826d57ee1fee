The kit's extra DRC rules on the frozen layout
==============================================

The sign-off runs check the kit's main rule tables only (``decks.extra_rules = false``), as a
release does above 10,000 cells. To put the signed-off layout through the extra tables once,
``signoff/gandak_trg_drc_extra.toml`` sets ``extra_rules = true`` and a patience of 16 on the
frozen files, and was run on one core beside the other work (run ``drc_extra``):

.. code-block:: text

   signoff run signoff/gandak_trg_drc_extra.toml --only drc -j 1 --out /var/cache/gandak/drc_extra

The layout is that of ``full2`` (the release rebuilt the same netlist). The configuration can't
include ``signoff/gandak_trg.toml``, because an included file can't override its
``extra_rules = false`` (``SIGNOFF ERROR: ... is already set, to another value, by an included
file``), so both include ``signoff/gandak_trg.design.toml`` and give their own files and decks.

Sign-off runs the extra rules as the kit's ``sg13g2_maximal.drc`` deck, flat on one thread:

.. code-block:: text

   klayout -b -r .../rule_decks/sg13g2_maximal.drc -rd input=.../checked.gds -rd top_cell=gandak_trg
     -rd thr=1 -rd threads=1 -rd run_mode=flat -rd log=/dev/null -rd no_recommended=false

The run finished. The extra deck alone took 2 hours 48 minutes, the main tables 21 minutes
after it on the same core, and the whole check 3 hours 13 minutes (11,567 s):

.. code-block:: text

   2026-12-24 19:45:40 +0000: ... flat mode is enabled for sg13g2_maximal runset.
   Rule NW.a: 0 error(s)
   ...
   2026-12-24 22:33:17 +0000: Memory Usage (7589352K) : KLayout DRC run for maximum ruleSet completed in 10058.62 seconds
   PASS  drc          3 of 3 items passed, 11567 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Deck
     - Tables
     - Time
     - Markers
   * - ``sg13g2_maximal.drc``, flat, one thread
     - the extra tables, 292 rules
     - 10,059 s
     - 0
   * - ``ihp-sg13g2.drc``, deep
     - ``nwell``, ``nbulay``
     - 311 s
     - 0
   * - ``ihp-sg13g2.drc``, tiled
     - the back-end tables (Metal1 to TopMetal2, vias, pins, grid, angles)
     - 508 s
     - 0
   * - ``ihp-sg13g2.drc``, tiled
     - the front-end tables (Activ, GatPoly, Cont, pSD, latch-up and the rest)
     - 458 s
     - 0

The extra deck prints each rule's count but not its time, and the deck's own log went to
``/dev/null``, so the time of each extra table is not known. Every one of the 292 rules reported
0 errors. The first full pass had stopped at its time limit after 66 minutes in the same deck;
with patience 16 it had the time to finish. The density rules were not run (``decks.density`` is not set). This run is not part of ``make signoff``.


ECO layout of release 1.0
-------------------------

Run ``drc_extra_eco`` put the ECO layout of ``release1`` (``build/gandak_trg_eco/final/gandak_trg.gds``,
MD5 ``3089d57714a1100cc6fb680eded1b056``; ``release11c`` rebuilt its DEF and netlist byte-identical,
while the GDS carries its write time in its headers and so differs in MD5) through the same
tables, with ``signoff/gandak_trg_eco_drc_extra.toml`` (the ECO's files, ``extra_rules = true``,
patience 16) on one core beside the other runs:

.. code-block:: text

   signoff run signoff/gandak_trg_eco_drc_extra.toml --only drc -j 1 --out /var/cache/gandak/drc_extra_eco
   2026-12-25 07:46:37 +0000: Memory Usage (7809240K) : KLayout DRC run for maximum ruleSet completed in 9588.55 seconds
   PASS  drc          3 of 3 items passed, 10990 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Deck
     - Tables
     - Time
     - Markers
   * - ``sg13g2_maximal.drc``, flat, one thread
     - the extra tables
     - 9,589 s
     - 0
   * - ``ihp-sg13g2.drc``, deep
     - ``nwell``, ``nbulay``
     - 321 s
     - 0
   * - ``ihp-sg13g2.drc``, tiled
     - the back-end tables
     - 423 s
     - 0
   * - ``ihp-sg13g2.drc``, tiled
     - the front-end tables
     - 454 s
     - 0

The four marker databases hold no item. The ECO's new cells and rerouted nets therefore break
none of the extra rules either. The density rules were not run here.

First grade run's layout
------------------------

Run ``drc_extra_grade1`` put a copy of ``grade1``'s layout (``faster_grade.rst``) through the
same tables, with ``signoff/gandak_trg_mu4_drc_extra.toml``, on one core:

.. code-block:: text

   2026-12-25 09:54:51 +0000: Memory Usage (7835004K) : KLayout DRC run for maximum ruleSet completed in 9535.56 seconds
   PASS  drc          3 of 3 items passed, 11128 s
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
     - Markers
   * - ``sg13g2_maximal.drc``, flat, one thread
     - 9,536 s
     - 0
   * - ``ihp-sg13g2.drc``, ``nwell`` and ``nbulay``
     - 317 s
     - 0
   * - ``ihp-sg13g2.drc``, front-end tables
     - 558 s
     - 0
   * - ``ihp-sg13g2.drc``, back-end tables
     - 517 s
     - 0

The signed-off grade layout of ``release11`` shares ``grade1``'s synthesis and placement but
differs from the clock tree on (another tree, routing, repairs and one SRAM clock moved), and
went through the main tables only. The density rules were not run.

Signed-off grade layout of release 1.1
--------------------------------------

Run ``drc_extra_grade`` put the grade layout signed off in ``release11c``
(``build/gandak_trg_mu4/final/gandak_trg.gds`` with its final database and netlists, copied
into a clone of 180d049 at the end of that run's GDS stage) through the same tables with
``signoff/gandak_trg_mu4_drc_extra.toml``, on one core, started at 14:43 UTC while
``make signoff`` was still running on the other cores:

.. code-block:: text

   signoff run signoff/gandak_trg_mu4_drc_extra.toml --only drc -j 1 --out /var/cache/gandak/drc_extra_mu4_d
   2026-12-25 18:23:39 +0000: Memory Usage (7894744K) : KLayout DRC run for maximum ruleSet completed in 12938.81 seconds
   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 14361 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The extra deck took 3 hours 36 minutes (12,939 s), against 2 hours 39 minutes for ``grade1``'s
layout. Its first 1 hour 33 minutes shared the machine with ``make signoff`` (a load of 7 to 16
on 15 cores); whether that accounts for the longer time was not traced. Each of its 292 rules printed ``0 error(s)`` and its marker database
(``extra.lyrdb``) holds 272 categories and no item. The main tables after it found nothing either
(``nwell`` and ``nbulay`` 268 s, front-end tables 466 s, back-end tables 415 s), and the four
marker databases hold no item. The whole check took 3 hours 59 minutes (14,361 s). The density rules were not run.


Grade layout of release 1.2
---------------------------

Run ``drc_extra_grade12`` put release 1.2's grade layout through the same tables with
``signoff/gandak_trg_mu4_drc_extra.toml``, on one core, started at 03:27 UTC in the copy of the
checkout that built ``power8`` (``power_recovery.rst``), beside the release run ``release12`` on
the other cores. The layout is ``power8``'s ``build/gandak_trg_mu4/final/gandak_trg.gds`` (MD5
``c1deb4bfc778d18f5a0282d56cb163ce``) with its final database and netlists. ``release12``
rebuilt that netlist and DEF byte-identical, and its GDS differs from this one only in the write
times of its headers (``release_1.2.rst``), so this is a run on the released grade layout:

.. code-block:: text

   signoff run signoff/gandak_trg_mu4_drc_extra.toml --only drc -j 1 --out /var/cache/gandak/drc_extra_mu4_r12
   2026-12-26 06:58:11 +0000: Memory Usage (7990044K) : KLayout DRC run for maximum ruleSet completed in 12421.51 seconds
   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 14027 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
     - Markers
   * - ``sg13g2_maximal.drc``, flat, one thread
     - 12,422 s
     - 0
   * - ``ihp-sg13g2.drc``, ``nwell`` and ``nbulay``
     - 341 s
     - 0
   * - ``ihp-sg13g2.drc``, front-end tables
     - 535 s
     - 0
   * - ``ihp-sg13g2.drc``, back-end tables (``main``)
     - 484 s
     - 0

The extra deck took 3 hours 27 minutes, and each of its 292 rules printed ``0 error(s)``. Its
marker database (``extra.lyrdb``) holds 272 categories and no item, and the marker databases of
the main tables (9, 41 and 540 categories) hold no item either. The whole check took 3 hours 54
minutes (14,027 s), nearly all of it beside ``make signoff`` (loads of 3 to 22 on 15 cores read at its samples).
The density rules were not run.

Frozen and release 1.3 layouts with the mended front end
--------------------------------------------------------

Runs ``drc_extra_axifix2`` and ``drc_extra_mask`` put the frozen layout and release 1.3's
layout of ``axifix2`` through the same tables, each on one core, started side by side at 02:15
UTC in the clone that built ``axifix2``, beside the release run ``clean1``. The layouts are
``build/gandak_trg/final/gandak_trg.gds`` (MD5 ``c9d7d17ed37ebb47942dc157cb41b36d``) and
``build/gandak_trg_mask/final/gandak_trg.gds`` (MD5 ``8a66db36d41c97ace7d223196e19f17b``).
``clean1`` rebuilt both with the same DEF, and ``scripts/gds_same.py`` finds their GDS equal
record by record apart from the write dates, so these are runs on the rebuilt layouts:

.. code-block:: text

   signoff run signoff/gandak_trg_drc_extra.toml --only drc -j 1 --out /var/cache/gandak/drcx2_frozen
   2026-12-27 05:15:17 +0000: Memory Usage (7442248K) : KLayout DRC run for maximum ruleSet completed in 9889.4 seconds
   PASS  drc          3 of 3 items passed, 11262 s

   signoff run signoff/gandak_trg_mask_drc_extra.toml --only drc -j 1 --out /var/cache/gandak/drcx2_mask
   2026-12-27 05:11:06 +0000: Memory Usage (7925564K) : KLayout DRC run for maximum ruleSet completed in 10064.29 seconds
   PASS  drc          3 of 3 items passed, 11628 s

.. list-table::
   :header-rows: 1

   * - Deck
     - Frozen
     - Release 1.3
     - Markers
   * - ``sg13g2_maximal.drc``, flat, one thread
     - 9,889 s
     - 10,064 s
     - 0
   * - ``ihp-sg13g2.drc``, ``nwell`` and ``nbulay``
     - 252 s
     - 264 s
     - 0
   * - ``ihp-sg13g2.drc``, front-end tables
     - 456 s
     - 564 s
     - 0
   * - ``ihp-sg13g2.drc``, back-end tables (``main``)
     - 458 s
     - 507 s
     - 0

Each of the extra deck's 292 rules printed ``0 error(s)`` on both layouts, and every marker
database (272, 9, 41 and 540 categories) holds no item. The density rules were not run. The
two runs held about 7.5 and 7.9 GB each at the end of the extra deck, and beside ``clean1``'s
three flows they left too little memory: the kernel stopped the ECO's replacement stage there
(``clean1.rst``). The ECO and grade layouts of ``axifix2`` have not been through the extra
tables.
