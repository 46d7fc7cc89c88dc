Run 038: sizing down on the routed database
============================================

Cells that repair made larger than their paths need would be sized down on run 037's
routed database (``build/p1/route_eco.odb``), at the slow corner with the wires that the
route ECO stage extracts as the sign-off does, before the hold stage. The trial kept out
of it the fan-in cones and output buffer trees of the registers whose nets the
fast-attack change taps (``u_map.u_filter``, the pass registers, the ring node, the
register file, the shadows and the update logic: 10,620 cells of 2,393 registers), and
ran the router's power recovery with every path held to the repair margin::

  repair_timing -recover_power 100 -setup_margin 0.3 -match_cell_footprint -skip_pin_swap
  downsize: 0 cells resized, 0 of them narrower

A second try with a margin of 0.05 ns also resized no cell. The cause is in the layout:
the repair after the clock tree already sizes every cell for slack and area together,
and left almost all logic at the smallest drive. Of run 037's combinational cells outside
the clock tree, by the sign-off's per-instance power:

.. list-table:: Cells by drive, run 037
   :header-rows: 1

   * - Cells
     - Smallest drive
     - Larger drives
   * - Logic gates
     - 64,879 (12.08 mW)
     - 474 (0.24 mW)
   * - Buffers and inverters
     - 21,124 (3.70 mW)
     - 2,499 (1.07 mW)

At most 1.3 mW sits in cells above the smallest drive, and the repair holds those for
slack. Sizing down is therefore not taken as a measure; no stage was added to the flow.
