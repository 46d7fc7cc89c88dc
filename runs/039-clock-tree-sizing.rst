Run 039: clock tree sized for what it carries
=============================================

Base 1.1's core tree has 2,280 leaves for 13,998 sinks, 209 more than release 1.0's for
38 more sinks, and 1,421 of its leaf buffers were made stronger after the tree. The trace
rebuilt both bases to the tree stage from their commits (``72d23ed`` for 1.0, ``245c49e``
for 1.1, four threads, ``make BUILD=build/lde cts``) and counted sinks on each leaf with
``make check-reserve`` on their ``cts.def``:

.. list-table:: Sinks on a ``core_clk`` leaf after the tree
   :header-rows: 1

   * - Sinks on a leaf
     - Base 1.0
     - Base 1.1
     - This run
   * - 8
     - none (limit 7)
     - none (limit 7)
     - 1,427
   * - 7
     - 1,819
     - 841
     - 269
   * - 6
     - 139
     - 1,149
     - 60
   * - 5 or fewer
     - 106
     - 284
     - 130
   * - Leaves, tree depth
     - 2,064, 9 to 11
     - 2,274, 11 to 13
     - 1,886, 12 to 16

Nothing in the tree's settings changed between the two releases. The spares need about six
leaves of their own; the growth is the tree builder clustering the whole core into smaller
groups, with 1,010 more leaves at six sinks and a median half-perimeter of a seven-sink
leaf of 46.2 um against 52.4 um. Post-tree upsizing then took every leaf whose sinks saw
more than 175 ps at the slow corner, a margin kept for a register that an ECO would add to
the leaf.

Fix (``flow/config.mk``, ``flow/post_cts.tcl``): leaves drive up to Liberty's fanout limit
of 8 (``CTS_CLUSTER_SIZE``), the tree is built to 150 ps at the slow corner
(``CTS_MAX_SLEW``), which is the sign-off's clock-pin limit at the typical corner, and a
leaf gets the next larger cell only where one of its sinks still exceeds that slew. The
free sink that every leaf kept for a placement ECO goes, with the rule that replaces it
(the specification's "Clock tree", the placement ECO's check in run 043).

The layout was built in a scratch worktree of commit ``129aaa1`` with only those two files
changed (four threads, ``make BUILD=build/lde NUM_CORES=4 gds``), and judged with
``signoff run ... --only power,slack,clocks,electrical``, the insertion check and the leaf
check. Run 037 is the same RTL and flow with the old tree.

.. list-table:: Tree of run 037 against the sized tree
   :header-rows: 1

   * - Figure
     - Run 037
     - Run 039
   * - Power at sign-off (clock, registers, logic, SRAMs)
     - 103.98 mW (22.32, 63.63, 17.27, 0.75)
     - 102.50 mW (20.86, 63.52, 17.37, 0.75)
   * - Leaf buffers made stronger after the tree
     - not counted
     - 2
   * - ``core_clk`` buffers, leaf buffers (tree builder)
     - not kept
     - 2,480, 1,999
   * - Worst insertion, slow corner, ``core_clk`` / ``ring_clk``
     - 2.191 / not kept ns
     - 2.066 / 1.378 ns
   * - Mean insertion below the root gate, below its inferred gates
     - not measured
     - 1.877, 1.917 ns
   * - Clock skew, port register skew
     - 0.288, 0.115 ns
     - 0.303, 0.126 ns
   * - Worst clock-pin slew, typical corner
     - 112.8 ps
     - 98.7 ps
   * - Setup slack, func slow / typical / fast
     - +0.088 ns, not kept
     - +0.081, +2.075, +2.858 ns
   * - Hold slack, func and shift, fast corner
     - +0.035 ns (shift)
     - +0.051 ns, +0.051 ns

The saving is 1.48 mW, all of it in the clock network; it holds for a 4K frame as well,
since the tree runs at every clock. Electrical, slack, clocks and power passed, and the
insertion check found no clock pin over 3.0 ns. The spares in this layout still hang on
their reference registers' nets, so it is no base candidate; run 041 is.
