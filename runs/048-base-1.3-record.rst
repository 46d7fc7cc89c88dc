Run 048: base 1.3 and its metal-only fast attack, own checks and recorded figures
===================================================================================

Base 1.3 is the mended RTL of run 047 with the filter's spare pool at six AOI21 (commit
``815ccdc``). It was built at eight threads from synthesis to GDS (6 minutes), and the
fast attack was made in metal on it (``make eco-final``, 2.5 minutes, the patch included).
The tests of both branches were merged before the checks below, so the bench is release
1.3's.

The fast attack took 37 spare flops and 163 spare gates, 3 of the filter pool's 6 AOI21,
and the spare check passed on it. The most used type against its pool is the shadow
gate's inverters, 15 of 24 (1.5 times 15 is 22.5).

.. list-table:: Spares taken by the metal-only fast attack
   :header-rows: 1

   * - Pool
     - Taken
     - Of
   * - ``u_regfile``
     - 111 (12 flops)
     - 254
   * - ``u_shadow``
     - 27 (12 flops)
     - 53
   * - ``u_map``
     - 37 (12 flops)
     - 106
   * - ``u_map.u_filter``
     - 25 (1 flop)
     - 191

Every own check of ``make signoff`` passed on both layouts: insertion by gate level
(1.922 ns worst, ``u_map.u_pool.frame_sum[12]``; the shadow gate's clock pin at 0.618
ns), leaves, spares, floorplan, scan shift through every chain, four-state, idle power
and equivalence. The ECO's own checks rebuilt its layout once, since the ECO sources
depend on the patches' dates and ``7bf19b6`` had made the patches again; the rebuilt
layout gave the same figures to the last digit.

Mutants and coverage on the merged bench, at four jobs (13 minutes)::

  PASS  coverage     lines 100 % (1867 of 1867), branches 99.697 % (658 of 660)
  PASS  mutants      26 of 30 caught (86.7 %), control 20 of 20

The four survivors are release 1.2's: a bit of the vertical interpolator's slope product,
and the lost resets of ``u_map.u_filter.f10_block``, ``u_input.in_pixel`` and
``u_lanes.back_waiting``, registers written before use. The two branches not covered are
the idle controller's two counters holding at their top value.

``runs/signoff.csv`` was renewed by ``--record`` runs of the checks that give the main
figures, each revision at four jobs beside the other (base: bench, size, placement,
routing, power, slack, exceptions, constrained, sdc, rebuilt; fast attack: the same with
frozen and goals)::

  base:        synth_cells=95326 cell_area_um2=1.8565e+06 wire_length_um=6.6733e+06 power_mw=102.44
               setup_slack_ns=0.094828 hold_slack_ns=0.060026 excepted_endpoints=4084
  fast attack: synth_cells=1.061e+05 wire_length_um=6.7003e+06 power_mw=102.45 setup_slack_ns=0.095269
               hold_slack_ns=0.060056 eco_cells_added_or_moved=0 eco_cells_removed=0
               eco_cells_resized=0 eco_nets_rerouted=400

.. list-table:: Base 1.2 against base 1.3
   :header-rows: 1

   * - Figure
     - Base 1.2 (run 042)
     - Base 1.3
   * - Power, workload
     - 103.46 mW
     - 102.44 mW
   * - Setup slack, func slow; hold slack, fast
     - +0.083 ns; +0.091 ns
     - +0.095 ns; +0.060 ns
   * - Synthesized cells, logic cells by the size check
     - 94,757; 89,606
     - 95,326; 89,952
   * - Spares, spare gates and flops taken by the fast attack
     - 602; 163 and 37
     - 604; 163 and 37
   * - Nets routed again by the fast attack (frozen check)
     - 566
     - 400

The views of both revisions were built from these layouts and committed, with the layout
pictures (``fb5b168``). Not run here: the kit's extra DRC rules; the release run (049)
runs every other check.
