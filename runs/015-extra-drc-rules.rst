Run 015: the kit's extra DRC rules on the base layout
=====================================================

The extra rules ran through ``signoff/lde_extra_rules.toml`` (``--only drc``, 4 cores) on
the GDS of run 013, whose layout equals the clean run's (run 014). The command splits
them into six decks, ``extra0`` to ``extra5``, run side by side, one core each.

Only one deck finished:

::

  Rule LU.a: 0 error(s)
  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 1758.99 seconds

The others did not. A first run was stopped after 1 hour 42 minutes by a command that
was meant for another process, with ``extra0`` still running after 117 minutes of CPU
time. The second run was stopped after 45 minutes, because its decks held some 23 GB while
the clean sign-off run needed the memory, and that run had just been ended by the
machine's out-of-memory killer (``Killed process ... python3``, 12 GB).

Result: LU.a (latch-up tie distance) is clean. The rules of ``extra0`` and ``extra2`` to
``extra5`` were not checked, and no marker of them is known. At the pace seen, the whole
set needs about three hours on five cores with the machine otherwise idle.
