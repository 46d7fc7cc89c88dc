Run 026: the kit's extra DRC rules on the fast-attack revision's release layout
===============================================================================

``signoff run signoff/lde_eco_extra_rules.toml --only drc --out build/signoff/extra_eco -j
4`` (commit 6259abb, which adds the configuration) on the ECO layout of run 023, started at
10:55 beside release 1.0's ``make signoff`` (run 025). Its GDS equals run 025's record for
record, but for the header dates, and both come from the same final DEF (SHA-256
``18fa1a34...``), so this is the release layout. The run had the out-of-memory killer's
highest priority (``oom_score_adj`` 1000), so that memory would be taken from it before
the release run. The command splits the extra rules into six decks, one core each, and ran
four at a time, beside the main rule deck.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Result
     - Ended
   * - ``extra1``
     - LU.a
     - 0 errors
     - 11:37
   * - ``extra2``
     - LU.d
     - 0 errors
     - 11:51
   * - ``extra5``
     - 93 rules: M1.c to M5.d, the metal and TopMetal fill rules (``*Fil.*``), V1.b1 to
       V4.c1, and the slot rules (``Slt.*``)
     - 0 errors in each
     - 12:14
   * - ``extra3``
     - LU.d1
     - 0 errors
     - 12:17
   * - ``extra0``
     - 194 front-end rules (NW.*, PWB.*, NBL.* to LBE.f)
     - 0 errors in each (12,062 s)
     - 14:32
   * - ``extra4``
     - LU.c, LU.c1
     - 0 errors in each (18,074 s)
     - 16:13

The command's verdict, after 5 hours 18 minutes (``real 317m36s``)::

  PASS  drc          3 of 3 items passed, 19046 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL lde-eco-extra (not signed off): 1 passed; not run: lock, design, ...

``--only drc`` leaves the other checks out, hence PARTIAL; the release sign-off of the
same layout is run 025's. Every deck of the extra rules and the main deck found 0 markers
on the fast-attack revision's release layout, so nothing needed a fix. The decks took
longer than on run 017's base layout (run 021: 14,942 s), since they shared the machine
with run 025. The base's release layout was not run through the extra rules: four more
hours did not fit beside the release run's memory or in the time left; outside the ECO's
285 added and 52 removed cells and their wires it is the layout checked here. Density was
not checked, and the layout has no metal fill.
