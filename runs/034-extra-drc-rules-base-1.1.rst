Run 034: the kit's extra DRC rules on base 1.1's release layout
===============================================================

``signoff run signoff/lde_extra_rules.toml --only drc --out build/signoff/extra_base -j 4``
(commit ``f770f6c``; the configuration is unchanged since ``6259abb``) on run 031's base
layout, started at 22:02 and ended at 00:07, beside the records of run 031 and the release
run 033. Run 031's final DEF is run 033's (SHA-256 ``d6bc77be...``) and its GDS equals run
033's record for record but for the header dates, so this is release 1.1's base layout.
The run had a raised priority for the out-of-memory killer, so that memory would be taken
from it before the release run; it was not taken.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Result
     - Time
   * - main deck (``front``, ``back``, ``wells``)
     - the kit's default rules
     - 0 errors
     - ended 23:03
   * - ``extra1``
     - LU.a
     - 0 errors
     - 955 s
   * - ``extra2``
     - LU.d
     - 0 errors
     - 1,135 s
   * - ``extra3``
     - LU.d1
     - 0 errors
     - 1,090 s
   * - ``extra5``
     - the metal, via, fill and slot rules (88 categories)
     - 0 errors in each
     - 650 s
   * - ``extra0``
     - the front-end rules (179 categories, NW.* to LBE.f)
     - 0 errors in each
     - 6,962 s
   * - ``extra4``
     - LU.c, LU.c1
     - 0 errors in each
     - 6,602 s

The command's verdict, after 2 hours 6 minutes (largest process 7.3 GB resident)::

  PASS  drc          3 of 3 items passed, 7534 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL lde-extra (not signed off): 1 passed; not run: lock, design, ...

``--only drc`` leaves the other checks out, hence PARTIAL; run 033 is the release sign-off
of the same layout. No report of any deck holds a marker, so nothing needed a fix. This
closes the extra rules for the base's release layout, which release 1.0 left open. Density
was not checked, and the layout has no metal fill.
