Run 045: the kit's extra DRC rules on base 1.2's release layout
===============================================================

``signoff run signoff/lde_extra_rules.toml --only drc --out build/signoff/extra_base -j 4``
in the clone of run 044 (commit ``4169c91``), on that run's base layout, started at 08:38
after the release run had ended, with nothing else running beside it. It ended at 10:07::

  PASS  drc          3 of 3 items passed, 5353 s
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
     - 09:12, 09:19, 09:09
   * - ``extra0``
     - 179
     - 0
     - 10:07
   * - ``extra1``, ``extra2``, ``extra3``
     - 1 each
     - 0
     - 08:54, 08:56, 09:06
   * - ``extra4``
     - 2
     - 0
     - 10:05
   * - ``extra5``
     - 88
     - 0
     - 09:03

Memory stayed under 18 GB in use. ``--only drc`` leaves the other checks out, hence
PARTIAL; run 044 is the release sign-off of the same layout. Density was not checked, and
the layout has no metal fill. The fast attack's layout was started in the same way at 10:11
(run 046).
