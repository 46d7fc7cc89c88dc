Fast-attack ECO
===============

The fast-attack revision is a functional ECO on the signed-off base database. Its function
is given in the specification (Temporal filter, Fast attack) and its register in the
interface document. The base revision's RTL stays exactly as it is, so that make rebuilds
the base database, and the ECO is a stage that starts from it.

Since release 1.1 the ECO is a change of metal and vias alone: the base carries spare
cells for it (the floorplan document's "Spare cells"), each new register is a spare flop
and each new gate a spare gate, and both revisions share every base layer. Release 1.0
shipped the ECO as new cells placed and routed on the base's routed database; that
placement ECO stays buildable on the base with spares as the fallback (``make eco-gds
ECO_METAL=0 ECO_BUILD=build/eco_placed``, sign-off configuration
``signoff/lde_eco_placed.toml``).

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

1. The ECO RTL is synthesized twice with the base's synthesis script: once kept to the
   spare cells' types (``SYNTH_CELLS``; ``ECO_SYNTH_CELLS`` in ``eco/eco.mk``), so that every
   cell that the patch copies has a spare of its type, and once onto the whole library, as
   the base is. The patch works from the first; the sign-off's equivalence check proves the
   layout equal to the second, whose unchanged units have the base's structure. Against
   the first, whose multipliers are built from the spare types alone, one product bit of a
   lane stayed undecided within the check's conflict budget on base 1.3 (run 049).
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
   registers get their cones copied the same way. A base net in the logic after a load
   that step 4 moves is never taken for an ECO net, since the move changes its function
   and a copy fed from it can close a loop through the move.
5. Gates of the base that no longer drive anything are removed by the placement ECO. In
   the metal-only patch (``--spares``) they keep their cells and their inputs on their nets;
   only an output net that no cell reads any more is cut.
6. Loads are counted against each driver's fanout limit in Liberty (8 for the kit's
   cells), with the loads that ``eco/readback.tcl`` adds reserved: a new register joins
   a clock leaf with room that no other new register has joined (in the metal-only
   patch it takes a spare flop instead, below), a taken base net is
   chosen among equal ones with room, and a new net over the limit
   drives its loads through buffers. Where that buffer would be the ninth load of a full
   base net, base loads move onto the buffer as well, scan inputs first. Clock leaves are
   never buffered.
7. The edits are applied to a copy of the base netlist, and every register, memory input
   and output port that a changed net reaches is proved equal to the ECO netlist's by the
   same solver. A step-4 join whose ends are refuted is dropped and the patch is made
   again; an end that stays unproved, or whose proof runs out of its conflict budget,
   stops the stage, and so does a combinational loop in a proved cone. The ring node's data register is left to the readback below, and is
   proved by the sign-off's equivalence check with the rest.

Synthesis rebuilds the whole register-file read multiplexer around the two new
addresses, and copying its cone would take about 200 cells. The base reads 0 at those
addresses, so ``eco/readback.tcl`` instead ORs the threshold's bits into the ring node's
data register after the multiplexer, with 33 cells written by hand, and the patch leaves
that register alone.

Since release 1.2 the base's leaves carry up to eight sinks with none kept free, and the
placement ECO adds no sink: each new register takes the place, clock leaf and scan link of
an unused spare flop of its branch, which it removes (``eco/eco_layout.tcl``, the
specification's "Clock tree"). The patch's own leaf and scan link for the register are
taken back first, behind a hold buffer as well. ``make eco-check-fallback`` holds the rule
on the fallback's layout: no leaf over the fanout limit, and each new register in its
spare's place, on its leaf, between the same scan input and loads, in a chain of its
domain. It passes on base 1.2 (run 042) and base 1.3 (run 050), and fails on a copy with a
register moved to a full leaf (run 041). On base 1.3 the fallback's scan shift check fails:
its layout has lost the first stage of the acknowledge's synchronizer, which breaks chain
16 (run 050). In release 1.0, with a free sink kept on every leaf, a tree of eight
sinks to a leaf had left the ring clock 9 free sinks for the ECO's 12 ring-domain
registers (run 020), and three shadow registers on one leaf took its slew over the
sign-off's limit (run 022).

Metal-only layout
-----------------

In the metal-only patch a new register takes an unused spare flop of its own unit whose
clock comes from the same gate or port as the base registers beside which synthesis put it
(the shadow gate for the shadows, the root gate for the pass copy and the filter flag, the
ungated ring clock for the register file), the spare nearest the base register that it
resembles most. The spare is already a sink of that branch, in a scan chain, with the
reset of its domain; the patch only moves its data input from its tie cell to the new
cone and gives its output the new loads, and the SAT solver proves the new register's next
state under the ECO register's name. The spare's reset is proved equal to the ECO
register's before it is taken.

``eco/metal_only.tcl`` applies the patch and the readback to the base's final database,
whose every cell is locked. Each cell that they make is mapped onto the unused spare of its
type nearest the mean place of the placed cells that it joins: the spare's inputs leave
their tie nets for the new cell's nets, its output takes the new cell's output net, and
the new cell goes. Only nets whose pins changed lose their wires (the patch's, the spares'
and the tie nets that the spares left), before incremental global routing and detailed
routing; fillers stay. The stage then compares every cell's name, type, place and
orientation with the base's and stops if any differs, and lists each spare that it took
(``spares_used.rpt``). Spares keep their names: a spare renamed to the ECO register's name
counts as one cell removed and one added in the sign-off's frozen check (run 029).

The sign-off configuration ``signoff/lde_eco.toml`` keeps ``base_layers``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` against the base's final layout with no exception,
and records cells added, moved, removed and resized (all 0) and the nets routed again
beside the specification's limit of 300 cells added or moved.

Placement ECO (fallback)
------------------------

A new flip-flop joins the clock leaf net of the base register that it resembles most among
those whose leaf no other new register has joined (``cut_threshold`` for
``fast_threshold``, ``pass_threshold`` for ``pass_fast_threshold``),
starts at that register's place, and is stitched into the same scan chain right after
it. Other new cells start at the mean place of the cells that they connect to. Fillers
in a 50 um square around each new cell are removed, and the unused combinational spares
in a 30 um square around it with any tie cell left without loads, the new cells are legalized with every base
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

Disturbance counts
------------------

The stages and the sign-off's ``frozen`` check count the same change in different ways.
The figures below are those of release 1.1 (commit ``245c49e``), from the metal-only
revision of runs 031 and 033, whose final DEFs are the same, and from the fallback of run
032. They come from a net-by-net and cell-by-cell comparison of the base's final DEF with
each ECO's, as the frozen check wrote them.

The metal-only stage reports 531 nets routed again and the frozen check 667. The stage
counts the nets whose wires it removed, which are the new nets and the existing nets whose
pins changed. The frozen check counts every net whose pins or wires differ between the two
layouts, and every net that only one of them has. It therefore also counts the output nets
that the patch deleted and the nets that the detailed router moved beside the new wires
while it cleared the 362 violations of its first pass.

.. list-table:: Nets routed again, metal-only revision (runs 031 and 033)
   :header-rows: 1
   :widths: 70 15 15

   * - Nets
     - Stage
     - Frozen check
   * - New nets of the patch (``eco_net_*``)
     - 190
     - 190
   * - New nets of the readback (``eco_readback_*``)
     - 46
     - 46
   * - Base nets that gained loads from the patch or the readback
     - 119
     - 119
   * - Scan-chain nets at the output of a spare flop that a new register took
     - 37
     - 37
   * - Base nets whose load moved to a spare (8 data inputs of the ring node to the
       readback, 6 scan inputs on ``f8_difference`` to spare buffers)
     - 14
     - 14
   * - Spare tie nets that the taken spares' inputs left (24 of them now without a load)
     - 125
     - 125
   * - Output nets deleted because no cell reads them any more
     - 0
     - 16
   * - Nets with unchanged pins whose wires the router moved (114 signal nets, 4 clock
       leaf nets, 2 spare tie nets)
     - 0
     - 120
   * - Total
     - 531
     - 667

Each of the 120 nets changed within 2.1 um of a new or changed wire, and each changed in
its wires, not in a via or patch alone. Four of them are ``core_clk`` leaf nets
(``clknet_leaf_4_core_clk`` and three leaves of ``_001156_``), each 0.5 to 1.4 um longer.
The ``clock_tree`` item compares the tree's cells, places and sinks but not its wires, so
it reports 0 changes. The clock slew, skew and insertion delay of run 033 were measured
with these wires in place.

The fallback stage reports 53 base gates and 449 unused spares and tie cells removed, 502
cells in all, and the frozen check counts 495 removed (run 032). The difference is the 7
spare antenna diodes (LEF class ``ANTENNACELL``) that the stage removed. The frozen check
leaves them out as it leaves out fillers. This rests on the counts alone, since the
check's description says only that it counts cells. No cell is renamed, and the 286 new
cells are new instances, which both count as added.

.. list-table:: Cells removed, placement ECO (run 032)
   :header-rows: 1
   :widths: 70 15 15

   * - Cells
     - Stage
     - Frozen check
   * - Base gates that the change no longer needs (2 of them buffers, 4 inverters)
     - 53
     - 53
   * - Unused spares: 123 inverters, 60 buffers, 11 delay cells and 181 gates
     - 375
     - 375
   * - Spare tie cells left without loads
     - 67
     - 67
   * - Spare antenna diodes
     - 7
     - 0
   * - Total
     - 502
     - 495

Fillers are counted by neither. The stage removed 32,712 fillers around the new cells and
filled the gaps again, which left 1,590 filler instances of the base gone, 1,509 new ones
and 90 that kept their names at another type or place. The frozen check reports none of
them as removed, added, moved or resized.

Shift-mode setup
----------------

The fast attack's worst shift-mode setup path is a functional path that the shift mode
times under its 7.8 ns bound: ``ring_in_frame`` to ``u_ring_node.ring_out_data[7]``
through the readback. On release 1.1 it left +1.002 ns against the base's +2.819 ns. The
readback taps the ring node's input through the port buffer ``input11770``, whose net grew
from 512 to 1,068 um (+0.697 ns), and goes through two spares that the stage takes by
distance and not by timing, ``u_regfile.spare_a21oi_1_0`` and ``u_regfile.spare_inv_1_2``
(+1.24 ns together). On base 1.2 the same path leaves +2.138 ns against the base's +3.497
ns (run 042). On base 1.3 the worst is ``ring_in_data[6]`` to
``u_ring_node.ring_out_data[5]`` at +3.322 ns against the base's +4.118 ns to
``ring_out_data[2]`` (run 048), a path into the same register through the readback that
was not traced cell by cell. The margin is positive at every corner, and the stage does
not time its choice of spares.
