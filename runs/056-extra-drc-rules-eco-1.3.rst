Run 056: the kit's extra DRC rules on the fast attack's 1.3 layout
==================================================================

``signoff run signoff/lde_eco_extra_rules.toml --only drc --out build/signoff/extra_eco -j
4`` in the clone of runs 051 and 053 (commit ``c342be9``), on release 1.3's fast-attack
layout (final DEF ``71479148...``, GDS ``793f16af...``). It started at 09:31 beside run 055
and ended at 13:30 (3 hours 59 minutes)::

  PASS  drc          3 of 3 items passed, 14341 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
          note: density was not checked
  SIGNOFF PARTIAL lde-eco-extra (not signed off): 1 passed; not run: lock, design, ...

The deck ran 862 rules with 0 markers. ``--only drc`` leaves the other checks out, hence
PARTIAL; runs 053 and 055 are the sign-offs of the same DEF. Density was not checked, and
the layout has no metal fill. The run of run 051's start was stopped unfinished; this one
ran to its end.
