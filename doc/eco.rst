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

No tool computes a functional patch, so the ECO stage derives it from the ECO RTL
(``eco/netlist_patch.py``):

1. The ECO RTL is synthesized with the base's synthesis script.
2. Both netlists are simulated with ``scan_en`` at 0 and the same 2,048 random patterns on
   every register output and input port. The ring node's access address holds 0x0025 in
   a third of the patterns and 0x0026 in another third, since random addresses almost
   never decode the new register.
3. A register changes when its next state differs, or when a new register reaches its
   input, since a net that a new register reaches has no equal in the base however alike
   its patterns look. A net of the ECO netlist whose patterns equal those of a base net,
   or their complement, is a candidate for that base net; it is taken (through an
   inverter for a complement) only when a SAT solver proves the two nets equal as
   functions of the register outputs, memory outputs and input ports, with ``scan_en`` at
   0 (``eco/cone_proof.py``). Patterns that agree are only a hint: on the base layout one
   candidate for the threshold register's write enable agreed on all 2,048 patterns and
   was refuted, since it differs in a sparse state.
4. For each changed register, a small ECO cone whose patterns equal a base net when the
   new registers are held at 0 or 1 takes that net's place. Otherwise the register's
   whole fan-in cone is copied, stopping at taken nets, registers and ports. New
   registers get their cones copied the same way.
5. Gates of the base that no longer drive anything are removed.
6. Loads are counted against each driver's fanout limit in Liberty (8 for the kit's
   cells), with the loads that ``eco/readback.tcl`` adds reserved: a new register joins
   a clock leaf with room that no other new register has joined, a taken base net is
   chosen among equal ones with room, and a new net over the limit
   drives its loads through buffers. Where that buffer would be the ninth load of a full
   base net, base loads move onto the buffer as well, scan inputs first. Clock leaves are
   never buffered.
7. The edits are applied to a copy of the base netlist, and every register, memory input
   and output port that a changed net reaches is proved equal to the ECO netlist's by the
   same solver. A step-4 join whose ends are refuted is dropped and the patch is made
   again; an end that stays unproved, or whose proof runs out of its conflict budget,
   stops the stage. The ring node's data register is left to the readback below, and is
   proved by the sign-off's equivalence check with the rest.

Synthesis rebuilds the whole register-file read multiplexer around the two new
addresses, and copying its cone would take about 200 cells. The base reads 0 at those
addresses, so ``eco/readback.tcl`` instead ORs the threshold's bits into the ring node's
data register after the multiplexer, with 33 cells written by hand, and the patch leaves
that register alone.

The base's tree keeps one free sink on every clock leaf, so each new register takes a
leaf of its own and no leaf goes over the fanout limit. ``make eco-check-reserve`` counts
the sinks that the ECO used. A base tree with eight sinks to a leaf left the ring clock 9
free sinks for the ECO's 12 ring-domain registers (run 020), and three shadow registers on
one leaf took its slew over the sign-off's limit (run 022).

Layout
------

A new flip-flop joins the clock leaf net of the base register that it resembles most among
those whose leaf no other new register has joined (``cut_threshold`` for
``fast_threshold``, ``pass_threshold`` for ``pass_fast_threshold``),
starts at that register's place, and is stitched into the same scan chain right after
it. Other new cells start at the mean place of the cells that they connect to. Fillers
in a 50 um square around each new cell are removed, the new cells are legalized with every base
cell locked, the gaps are filled again, and only nets whose pins changed lose their wires
before incremental global routing and detailed routing. The clock tree, the SRAMs, the pins and the outline are not touched. The
specification limits the disturbance to 300 cells added or moved.

The picture shows where the ECO's cells landed on the ECO layout (red), on the density of
the standard cells (grey) between the SRAMs (blue); ``make eco-picture`` draws it with
``eco/picture.py``. Most of them sit between the filter's pass registers and the register
file, above the two middle SRAMs. The legalizer moved one cell more than 12 rows from its
start place, ``eco_17`` by 47 um, since no nearer place was free (run 023); the slack check
passes with it there.

.. image:: eco_placed.png
   :alt: ECO cells on the placement of the ECO layout

The ECO stage writes its own database, DEF and GDS under its own build folder, and has
its own sign-off configuration with a ``[frozen]`` table against the base's final
database.
