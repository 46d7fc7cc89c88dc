Run 031: base 1.1 and its metal-only fast-attack revision, records renewed
==========================================================================

Both layouts built from commit ``3bb8cb4`` (the flow is the same at ``245c49e``) in an empty
build folder: ``make gds`` for the base (final DEF SHA-256 ``d6bc77be...``, the same DEF as
an earlier build of the same commit in another folder) and ``make eco-gds`` for the
fast-attack revision in metal on the base's spares (final DEF ``369313ca...``).

The base's hold stage on the routed database (``make hold-eco``, fast corner alone) found
the worst hold slack at +0.044 ns with its own extraction and added no cell. The
metal-only stage took 37 spare flops and 236 spare gates (the patch's 190 cells and the
readback's 46, eight of them two-strength buffers), added, removed, moved and resized no
cell, routed 531 nets again with 0 violations and 0 antenna violations, and listed each
spare that it took in ``spares_used.rpt``.

Both records were renewed with ``signoff run ... --record --only`` on the layout and timing
checks (lock, design, size, structure, placement, routing, parasitics, slack, corners,
clocks, electrical, power, exceptions, sdc, constrained and goals, with ``frozen`` for the
ECO), ``-j 4``, in ``build/signoff/rec_base`` and ``build/signoff/rec_eco``. Every check
that ran passed but ``goals``, which failed on both since the bench, whose figures two
goals read, was left out of these runs; the bench's recorded figures stay as they were.
The other checks (bench, coverage, mutants, gatesim, equiv, rtl, crossings, macros,
grid, antenna, ir, drc, lvs) ran in the release runs.

.. list-table:: Figures of the two sign-offs
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Fast attack, metal-only
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.191 / +1.879 / +2.661
     - +0.191 / +1.877 / +2.661
   * - Setup slack, shift, slow (ns)
     - +2.819
     - +1.002
   * - Hold slack, func, fast / typical / slow (ns)
     - +0.044 / +0.114 / +0.211
     - +0.042 / +0.112 / +0.211
   * - Clock latency, skew, slew
     - 1.919 ns, 0.236 ns, 122.7 ps
     - 1.920 ns, 0.237 ns, 122.7 ps
   * - Port skew
     - 0.093 ns
     - 0.092 ns
   * - Power, sign-off workload (clock share)
     - 120.05 mW (25.15 mW)
     - 120.08 mW (25.17 mW)
   * - Placed cells, cell area, utilization
     - 117,674, 1,890,830 um2, 67.4%
     - 117,674, 1,890,830 um2, 67.4%
   * - Wire length
     - 6.850 m
     - 6.899 m
   * - Cells added or moved, removed, resized; nets rerouted
     - 
     - 0, 0, 0; 667

The base's record before this run held run 013's figures (setup +0.095 ns, hold +0.070 ns,
117.20 mW, 1,874,000 um2); the ECO's held the placement ECO's (285 cells added or moved, 52
removed). Commit ``245c49e`` holds the new figures.

The clock tree before and after the spares, from the flow's tree step (slow corner,
estimated wires) and the own checks; release 1.0's from runs 022, 023 and 025, whose base
layouts are the same:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
   * - ``core_clk`` sinks, buffers, leaf buffers
     - 13,960, 2,452, 2,071
     - 13,998, 2,727, 2,280
   * - ``core_clk`` latency, skew
     - 1.751 to 1.922 ns, 171 ps
     - 1.917 to 2.045 ns, 128 ps
   * - ``ring_clk`` sinks, buffers, leaf buffers
     - 887, 161, 127
     - 905, 163, 131
   * - ``ring_clk`` latency
     - 1.240 to 1.263 ns
     - 1.003 to 1.016 ns
   * - Leaf buffers made stronger after the tree
     - 581
     - 1,421
   * - Worst insertion, slow corner, ``core_clk`` / ``ring_clk`` (own check)
     - 1.871 ns / 1.251 ns
     - 2.028 ns / 0.966 ns
   * - Free sinks ``core_clk`` / ``ring_clk`` (own check)
     - 2,552 / 129
     - 4,194 / 143

The pool's cost in area, utilization and power is in the floorplan document ("Spare
cells").
