Run 043: power table of base 1.1
================================

Release 1.1's base was built again from its commit ``245c49e`` in a scratch worktree at
eight threads (``make BUILD=build/lde gds``); its final DEF has release 1.1's SHA-256
(``d6bc77be...``), and ``signoff run signoff/lde.toml --only power`` gave 120.05 mW, the
figure of run 033. ``tests/power_table.py`` on that run and DEF gave the table that the
floorplan document's "Power" quotes::

  clock network    2907        9.679        15.471       0.001    25.150
  registers       14888       73.647         3.421       0.010    77.079
  logic           99879        5.844        11.212       0.012    17.068
  SRAMs              15        0.748         0.001       0.005     0.754
  total          117689       89.918        30.104       0.028   120.051

.. list-table:: Clock tree by branch
   :header-rows: 1

   * - Branch
     - Gates
     - Buffers, inverters
     - Leaves
     - Sinks
     - Tree
     - Sinks' clock pins
   * - ``core_clk`` through the root gate
     - 1
     - 2,480
     - 2,090
     - 12,973
     - 23.91 mW
     - 66.66 mW
   * - ``core_clk`` through the shadow gate
     - 1
     - 161
     - 128
     - 808
     - 0.00 mW
     - 0.00 mW
   * - ``core_clk`` before any gate
     - 0
     - 29
     - 15
     - 97
     - 0.39 mW
     - 0.50 mW
   * - inferred gates of the input stage
     - 15
     - 57
     - 41
     - 120
     - 0.29 mW
     - 0.51 mW
   * - ``ring_clk``
     - 0
     - 163
     - 131
     - 905
     - 0.56 mW
     - 1.01 mW

The 4K-frame estimate is 125.77 mW. The table's duty model is an estimate: a unit's logic
and register switching, its SRAM accesses and the clock power behind inferred gates follow
its duty, and the rest of its clock power does not.
