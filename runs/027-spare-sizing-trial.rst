Run 027: the fast-attack change synthesized onto the spare types
================================================================

A trial to size the spare pools before any base with spares existed. The fast-attack RTL
was synthesized with the base's synthesis script kept to the spare types (inverter, the
two-strength buffers ``sg13g2_buf_2`` and ``sg13g2_buf_4``, NAND2, NOR2, AOI21, AOI22, OAI21,
XOR2, XNOR2, MUX2, the delay cell, the tie cells, the flop ``sg13g2_dfrbpq_1`` and its
reset-less twin, and the clock gate), in 17 s, and patched by ``eco/netlist_patch.py`` onto
the netlist and places of release 1.0's base layout (run 025). The trial ran from a copy of
the synthesis script in the build folder, ahead of commit ``c755e2d``, which puts the same
choice into ``tools/synth.tcl`` (``SYNTH_CELLS``); the patch ran with release 1.0's options,
except that only the two lowest access-address bits had their readback loads reserved.

The patch added 266 cells: the 37 registers, 49 buffers that move base loads of the reset
and scan-enable nets off nets that the new registers filled, and 180 gates, all of spare
types. Synthesis used no XOR2, XNOR2 or MUX2. The patch builds each cone in turn, so the
gates split by unit as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
   * - ``u_map`` (pass copy)
     - 12
     - 36: 12 AOI22, 24 INV
   * - ``u_map.u_filter`` (flag and the select's rewires)
     - 1
     - 90: 25 AOI22, 21 INV, 19 OAI21, 18 NAND2, 6 NOR2, 1 AOI21
   * - ``u_regfile``
     - 12
     - 46: 19 INV, 8 OAI21, 8 NAND2, 6 AOI22, 3 NOR2, 2 BUF2
   * - ``u_shadow``
     - 12
     - 8 INV

The readback, written again in spare types, takes 46 cells (13 NOR2, 14 NAND2, 11 INV, 4
AOI22, 4 AOI21) in the register file's pool. Release 1.0's placement ECO added 52 buffers
on its routed layout (run 025); by the nearest pool they lie 35 by the register file, 11 by
the filter, 4 by the pass registers and 2 by the shadows.

The first pools (commit ``995c5d1``) were 1.5 times these needs, rounded up, with the
buffers of both sources, four delay cells and four antenna diodes each: 508 spares.
