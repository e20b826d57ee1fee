Corner scaling of the flow's extraction
=======================================

What was wrong
--------------
The route stage and the repair rounds extract once with the kit's rules and write one SPEF file
for each corner. They were written to step from one corner to the next:

.. code-block:: tcl

   set scale 1.0
   foreach {corner factor} {slow 1.12 fast 0.88 typ 1.0} {
     set step [expr {$factor / $scale}]
     adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
     set scale $factor
     write_spef $out/$corner.spef
   }

``adjust_rc`` scales the values of the session's last extraction, not those of its previous
call. So the slow file was right, but the fast file carried 0.88 / 1.12 = 0.786 of the nominal
capacitance and the typical file 1 / 0.88 = 1.136. Release 1.0's route stage, which uses 11%,
gave 0.802 and 1.124. The grade's edits had already kept the resistance at the rules' value.
Sign-off extracts once and scales the capacitance alone, through the SPEF unit, so its fast file
holds 0.88 of nominal and its typical 1.0.

How it was found
----------------
The grade's last repair round read 30 ps of fast-corner hold and sign-off 19 ps, on the same
path. ``scripts/hold_view.tcl`` reads a round's database as the rounds do, with the flow's
three corner files, and then loads sign-off's fast and typical files in their place. On the
databases of run ``release11`` it printed:

.. code-block:: text

   frozen (eco/eco)
   hold_view: flow files: hold fast 0.0243 ns, typ 0.0676 ns; setup slow 0.5972 ns
   hold_view: sign-off's fast and typical files: hold fast 0.0239 ns, typ 0.0763 ns
   ECO (eco/eco)
   hold_view: flow files: hold fast 0.0217 ns, typ 0.0151 ns; setup slow 0.9184 ns
   hold_view: sign-off's fast and typical files: hold fast 0.0059 ns, typ 0.0427 ns
   faster grade (eco/sram_clock)
   hold_view: flow files: hold fast 0.0301 ns, typ 0.0340 ns; setup slow 0.0914 ns
   hold_view: sign-off's fast and typical files: hold fast 0.0193 ns, typ 0.0611 ns

With sign-off's files the rounds' own session gives sign-off's hold figures of ``release11``
to the ps (frozen +0.024 and +0.076, ECO +0.006 and +0.043, grade +0.019 and +0.061 ns). The
whole gap was the corner files: the same database, constraints and timer, with the
capacitance at 0.786 of nominal in place of 0.88. The ECO's 22 ps against 6 ps, which
``runs/late_kit_update.rst`` first put down to the resistance, has the same cause. Slow-corner
setup was never affected.

A net-by-net comparison of the grade's last corner files with sign-off's gave a ratio of 1.0000
at slow, 1.1200 at fast and 0.8800 at typical for all 61,885 nets.

The check
---------
``scripts/spef_corners.py SLOW FAST TYP`` reads three corner files of one extraction and holds
every net to sign-off's ratios: fast capacitance 0.88 / 1.12 of slow, typical 1 / 1.12, and the
same resistance at all three, each within 1%. ``make own-checks-mu4`` runs it on every set of
the grade's corner files (the route stage, each repair round and the SRAM clock stage), and
once on the slow file given for all three corners, which must fail.

.. code-block:: text

   release11's grade, eco/sram_clock files
   FAIL spef_corners fast: 61885 nets, capacitance 0.7857 of slow expected, worst 0.7015; 54722 nets off in capacitance, 0 in resistance, 0 in one file only
   FAIL spef_corners typ: 61885 nets, capacitance 0.8929 of slow expected, worst 1.0146; 54722 nets off in capacitance, 0 in resistance, 0 in one file only
   release11's grade, sign-off's own files
   PASS spef_corners fast: 61885 nets, capacitance 0.7857 of slow expected, worst 0.7857; 0 nets off in capacitance, 0 in resistance, 0 in one file only
   PASS spef_corners typ: 61885 nets, capacitance 0.8929 of slow expected, worst 0.8929; 0 nets off in capacitance, 0 in resistance, 0 in one file only
   release11's frozen route stage, held to its own 1.11 and 0.89
   FAIL spef_corners fast: 50552 nets, capacitance 0.8018 of slow expected, worst 0.7223; 47008 nets off in capacitance, 50552 in resistance, 0 in one file only
   FAIL spef_corners typ: 50552 nets, capacitance 0.9009 of slow expected, worst 1.0123; 47008 nets off in capacitance, 50552 in resistance, 0 in one file only

The nets counted as off are those of at least 1 fF; the others are too small to compare.

What changed
------------
* The faster grade: the route stage and the repair rounds (by an edit each in
  ``flow/gandak_trg_mu4/edits/``) and the SRAM clock stage give each corner its factor as it is.
  The grade was therefore built again (below).
* The hand-off views (``scripts/handoff/views.tcl``), for all three databases, now scale the
  capacitance alone and each corner from the extraction, as sign-off does. Their earlier
  typical and fast reports were off in the same way.
* Release 1.0's frozen and ECO flows are left as they are, since their databases are the
  release's. Their route stage and repair rounds keep the wrong fast and typical files, which
  the figures above show: the flow read the ECO's hold 16 ps better than it is. Sign-off's
  figures do not depend on the flow's files and stand.
* The project's clock check (``scripts/clock_skew.tcl``) extracts once for each corner in a
  session of its own and scales once, so it was right.

Result
------
Run ``release11c`` (a clean ``make signoff`` at the stage inputs of 186b737, ``release_1.1.rst``)
built the grade again from nothing with each corner scaled from the extraction. Its route stage
gave ``release11``'s layout (the same standard-cell area, 2,577,328 um2 with the SRAMs, and setup
-0.121 ns), since that stage repairs on global-route parasitics, but its extracted fast hold
read -0.037 ns where ``release11``'s read -0.051 ns. The rounds then repaired against the
corrected files: round 1 left setup +0.0914 ns and hold +0.0138 ns, round 2 sized or added 6
cells and routed 12 nets again to reach hold +0.0301 ns, and the SRAM clock stage moved the same
clock as before and kept both. Sign-off read setup +0.091436 ns and hold +0.03008 ns on the
final database: the flow's view and sign-off's now agree to a tenth of a ps, and the grade keeps
at sign-off the 30 ps hold margin that its rounds repair to.

The hand-off of the frozen database, with ``views.tcl`` corrected, reads hold +0.119, +0.076
and +0.024 ns at slow, typical and fast, sign-off's figures to the ps, where the earlier
hand-off read +0.068 ns at typical.
