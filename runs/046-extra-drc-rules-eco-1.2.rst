Run 046: the kit's extra DRC rules on the fast attack's release 1.2 layout
=========================================================================

``signoff run signoff/lde_eco_extra_rules.toml --only drc --out build/signoff/extra_eco -j 4``
in the clone of run 044 (commit ``4169c91``), on that run's fast-attack layout, started at
10:11 after run 045 had ended, with nothing else running beside it, and ended at 11:43.
The main deck and all six extra decks hold no marker::

  PASS  drc          3 of 3 items passed
          note: density was not checked
  SIGNOFF PARTIAL lde-eco-extra (not signed off): 1 passed; not run: lock, design, ...

Run 044 is the release sign-off of the same layout. Density was not checked, and the layout
has no metal fill.
