Run 021: the kit's extra DRC rules on the base layout, second attempt
=====================================================================

``signoff run signoff/lde_extra_rules.toml --only drc --out build/signoff/extra_rules -j 6``
on the base layout of run 017 (the GDS of run 013, whose final DEF is the same, SHA-256
``7b511b31...``), started at 21:54 and left to run beside the ECO work of run 020, with no
other whole sign-off at the same time. The command splits the extra rules into six decks,
``extra0`` to ``extra5``, one core each, and ran four at a time.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Result
     - Time
   * - ``extra1``
     - LU.a
     - 0 errors
     - 1,633 s
   * - ``extra2``
     - LU.d
     - 0 errors
     - 2,143 s
   * - ``extra3``
     - LU.d1
     - 0 errors
     - 2,206 s
   * - ``extra5``
     - 93 rules: M1.c to M5.d, the metal and TopMetal fill rules (``*Fil.*``), V1.b1 to
       V4.c1, and the slot rules (``Slt.*``)
     - 0 errors in each
     - 1,318 s
   * - ``extra4``
     - LU.c, LU.c1
     - 0 errors in each
     - 13,963 s
   * - ``extra0``
     - 194 front-end rules (NW.*, PWB.*, NBL.* to LBE.f)
     - 0 errors in each
     - 10,942 s

The command's verdict, after 4 hours 9 minutes::

  PASS  drc          3 of 3 items passed, 14942 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked

Every deck of the extra rules found 0 markers on the base layout, so nothing needed a fix
and nothing is listed in ``signoff/pending``. Density was not checked, and the layout has
no metal fill. The ECO layout of run 020 was not run through the extra rules.
