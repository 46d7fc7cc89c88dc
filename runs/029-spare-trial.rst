Run 029: a metal-only trial of two spares, frozen check alone
=============================================================

``make spare-trial`` on run 028's base: ``eco/spare_trial.tcl`` moves one load of
``u_regfile.cut_threshold[0]`` behind two spare inverters in series
(``u_regfile.spare_inv_1_0`` and ``u_regfile.spare_inv_1_1``), renames the second to
``u_regfile.trial_inverter``, routes the five changed nets again, and ``signoff run
signoff/lde_spare_trial.toml --only frozen`` compares the result with the base, keeping
``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``.

::

  PASS  frozen       5 of 5 items passed, 235 s
          pass base_layers: 0 changes
  figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=5

So the check matches the base layers by cell and place, and the renamed spare passes
``base_layers``; but the figures count cells by name, and the renamed spare is one cell
removed and one added. The unrenamed spare counts as nothing. The metal-only stage
therefore leaves every spare its own name, and a new register is known by the spare flop
that it takes (``eco_spare_flops`` in the patch); the patch's proofs pair it with the ECO
register's name.
