Run 035: the kit's extra DRC rules on the metal-only fast-attack release layout
===============================================================================

``signoff run signoff/lde_eco_extra_rules.toml --only drc --out build/signoff/extra_eco -j
4`` (commit ``f770f6c``; the configuration is unchanged since ``6259abb``) on run 031's
fast-attack layout. Run 031's final DEF is run 033's (SHA-256 ``369313ca...``) and its GDS
equals run 033's record for record but for the header dates, so this is release 1.1's
fast-attack layout. The run had the out-of-memory killer's highest priority.

A first attempt started at 23:05 beside the release run's fast-attack sign-off and run
034. At 23:20 the machine ran out of memory (46 of 47 GB in use) and the kernel killed
the ``extra0`` deck's process, as its priority asked; the attempt was stopped at once and
its result is not counted. The second attempt started at 23:53, after the release run's
DRC and LVS had ended, and ended at 02:32 (2 hours 40 minutes, largest process 7.4 GB
resident):

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Result
     - Time
   * - main deck (``front``, ``back``, ``wells``)
     - the kit's default rules
     - 0 errors
     - ended 00:57
   * - ``extra1``
     - LU.a
     - 0 errors
     - 1,009 s
   * - ``extra2``
     - LU.d
     - 0 errors
     - 1,205 s
   * - ``extra3``
     - LU.d1
     - 0 errors
     - 1,135 s
   * - ``extra5``
     - the metal, via, fill and slot rules (88 categories)
     - 0 errors in each
     - 654 s
   * - ``extra0``
     - the front-end rules (179 categories, NW.* to LBE.f)
     - 0 errors in each
     - 7,927 s
   * - ``extra4``
     - LU.c, LU.c1
     - 0 errors in each
     - 9,015 s

The command's verdict::

  PASS  drc          3 of 3 items passed, 9585 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL lde-eco-extra (not signed off): 1 passed; not run: lock, design, ...

``--only drc`` leaves the other checks out, hence PARTIAL; run 033 is the release sign-off
of the same layout. No report of any deck holds a marker, so nothing needed a fix. With
run 034 the extra rules have run on both release 1.1 layouts. Density was not checked,
and the layout has no metal fill.
