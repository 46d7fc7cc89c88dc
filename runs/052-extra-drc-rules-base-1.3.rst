Run 052: the kit's extra DRC rules on base 1.3's layout
=======================================================

``signoff run signoff/lde_extra_rules.toml --only drc --out build/signoff/extra_base -j 4``
in the clone of run 049 (commit ``3cf5f8e``), on that run's base layout, whose final DEF
is release 1.3's (SHA-256 ``1fe45fc6...``). It started at 00:57, beside the rest of run
049, CI and later run 051, and ended at 04:39::

  PASS  drc          3 of 3 items passed, 13402 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL lde-extra (not signed off): 1 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Deck
     - Rule categories
     - Markers
     - Report written
   * - ``front``, ``back``, ``wells`` (main deck)
     - 41, 540, 9
     - 0
     - 02:01, 02:11, 01:59
   * - ``extra0``
     - 179
     - 0
     - 03:50
   * - ``extra1``, ``extra2``, ``extra3``
     - 1 each
     - 0
     - 01:25, 01:33, 01:49
   * - ``extra4``
     - 2
     - 0
     - 04:39
   * - ``extra5``
     - 88
     - 0
     - 01:46

``--only drc`` leaves the other checks out, hence PARTIAL; runs 049 and 051 are the
sign-offs of the same layout. Beside the other runs, ``extra0`` and ``extra4`` took about
two and a half and three and a half hours against an hour and a half alone on base 1.2
(run 045). Density was not checked, and the layout has no metal fill. The fast attack's
layout was not run against these rules on base 1.3.
