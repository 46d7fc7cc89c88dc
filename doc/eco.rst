Fast-attack ECO
===============

The fast-attack revision is a functional ECO on the signed-off base database. Its function
is given in the specification (Temporal filter, Fast attack) and its register in the
interface document. The base revision's RTL, scripts and flow stay exactly as they are,
so that make rebuilds the base database, and the ECO is a stage that starts from it.

RTL change
----------

The change touches four units and adds 37 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - Register file
     - ``FAST_THRESHOLD`` at 0x0025 (bits 7:0) and 0x0026 (bits 11:8), reset 4095, with
       readback. Ring domain, 12 flip-flops.
   * - Shadows
     - A 12-bit shadow loaded with the other settings by the shadow clock gate, reset 4095.
   * - Map engine
     - A 12-bit pass copy latched with the other filter settings when a pooled frame ends,
       reset 4095.
   * - Filter
     - One flip-flop at stage 9 holds ``p > q and (p - q) > T``, formed from the stage-8
       difference and rise flags. The case select takes ``p`` and clears the hold when it
       or the scene cut is set.

Every new register sits in a clock domain that the base already has, behind a clock gate
that the base already has, or on the ungated clock of its domain with a hold multiplexer.
No clock gate, port or memory is added.

Netlist patch
-------------

No tool computes a functional patch, so the ECO stage derives it from the ECO RTL:

1. The ECO RTL is synthesized with the base's synthesis script.
2. Both netlists are simulated with the same random words on every register output and
   input port. A net of the ECO netlist whose word equals a net of the base database is
   taken as that net.
3. For each register whose next state differs from the base's, and each new register,
   the fan-in cone is copied from the ECO netlist into the database, stopping at taken
   nets, registers and ports.
4. Gates of the base that no longer drive anything are removed.

The equivalence checker then proves the patched netlist equal to the ECO RTL, so a wrong
match in step 2 cannot pass unseen.

Layout
------

A new flip-flop joins an existing clock leaf net of its domain and gate, next to a
flip-flop of that net, and is stitched into the same scan chain right after it. New
cells are placed with every base cell fixed, and only nets whose pins changed are
rerouted. The clock tree, the SRAMs, the pins and the outline are not touched. The
specification limits the disturbance to 300 cells added or moved.

The ECO stage writes its own database, DEF and GDS under its own build folder, and has
its own sign-off configuration with a ``[frozen]`` table against the base's final
database.
