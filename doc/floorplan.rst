Floorplan
=========

The block is a 3:2 rectangle with the fifteen SRAMs along its north and south edges and the
pixel lanes in the band between them.

.. image:: layout_placed.png
   :alt: Placed layout of lde, with the SRAMs in green and the cells in grey

The picture is drawn by ``make picture`` from the placement of release 1.0 (run 025). Pixels enter on the west edge and leave on the east
edge, so the lanes run west to east. The scripts are ``flow/floorplan.tcl`` (macros, keep-outs
and pins), ``flow/pdn.tcl`` (power grid), ``flow/scan.tcl`` (scan) and the hooks that
``flow/config.mk`` names.

Outline
-------

The die is sized for a starting utilization of 62% from the area of the first synthesis of
the full design, macros included.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized area (cells and macros)
     - 3,527,988 um2 (1,582,470 um2 of cells, 1,945,520 um2 of macros)
   * - Core area at 62%
     - 5,690,303 um2
   * - Core
     - 2928.00 x 1942.92 um (6,100 sites of 0.48 um, 514 rows of 3.78 um), 5,688,870 um2
   * - Die
     - 2948.40 x 1965.60 um, 5.80 mm2, aspect 1.500
   * - Margin from die to core
     - 10.08 um west, 10.32 um east, 11.34 um south and north

The core holds a whole number of sites and rows, so nothing is lost to snapping. The margin
only has to hold the pins, since the grid has no ring.

SRAMs
-----

Each edge carries a sandwich: an outer row against the core edge and an inner row of three
512x64 macros, with their pin edges facing each other across a channel of 152.6 um. The
kit's macros have every pin on the bottom edge, so the outer north row and the inner south
row stand in R0 and the other two rows in MX. The channel holds the read-data registers,
which ``flow/macro_registers.tcl`` fixes in rows just outside each macro's pin edge before
global placement, since the read leaves only about 0.3 ns for the wire and the scan flop's
setup at the slow corner.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros (by instance name)
   * - North outer
     - ``u_bank0_0``, ``u_bank0_1``, the gap for the vector and ring pins, ``u_mv_mem``,
       ``u_bank0_2``
   * - North inner
     - ``u_bank0_3``, ``u_blur_even0``, ``u_blur_even1``
   * - Middle
     - the two line buffers, facing each other across a channel of 60 um
   * - South inner
     - ``u_bank1_3``, ``u_blur_odd0``, ``u_blur_odd1``
   * - South outer
     - ``u_bank1_0``, ``u_bank1_1``, the gap for the clock, reset and scan pins,
       ``u_bank1_2``

Map bank 0 lies north and map bank 1 south, so the temporal filter's two reads come from
different sandwiches. The even rows of the blurred map lie north and the odd rows south,
so the vertical blur reads one sandwich while it writes the other. The macros are found
by master and instance name, not by full path. Each macro has a placement keep-out of
15 um on every side.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West, within the middle band
     - ``rx_*``
   * - East, within the middle band
     - ``front_*``, ``back_*``
   * - North, in the gap of the outer row
     - ``mv_*``, ``ring_*`` (``ring_clk`` and ``ring_rst_n`` included)
   * - South, in the gap of the outer row, near the middle
     - ``core_clk``, ``core_rst_n``, ``scan_*``

Power grid
----------

Metal1 rails follow the rows. Metal5 straps of 2 um run east to west at a pitch of
60.48 um over the cells, and at 15.12 um over every SRAM, where they cross the macros'
Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The narrow pitch is needed
because ``VDD!`` covers only the lowest 38.8 um of each pin column. TopMetal1 straps of
2.2 um at a pitch of 75.6 um run north to south and are the block's supply pins. Nothing
is drawn on TopMetal2. Signals route on Metal1 to Metal5.

Clock tree
----------

Each clock's tree is built after placement from its pin. ``core_clk`` reaches the datapath's
root gate and the shadow gate first, which ``flow/cts.tcl`` places beside the pin, and
each clock gate starts a branch of its own. Sinks are clustered seven to a leaf
(``CTS_CLUSTER_SIZE`` in ``flow/config.mk``), one fewer than Liberty's fanout limit of 8.
Every leaf therefore keeps the free sink that the specification reserves, so that the
registers of a functional ECO can join existing leaves of their own clock. ``make
check-reserve`` counts leaves, sinks and free sinks on the routed layout and fails on a
leaf without a free sink.

After the tree is built, ``flow/post_cts.tcl`` gives every leaf whose sinks see more than
175 ps at the slow corner the next larger buffer (581 leaves), so that a leaf keeps room
in slew as well for the register that an ECO adds to it. The sign-off holds clock pins to
150 ps at the typical corner, about 0.77 of the slow corner's slew.

The reserve and the stronger leaves cost 15% more leaf buffers, 0.09 ns of insertion delay
and 0.09 ns of skew on ``core_clk``, and 1.5 mW of clock power at full load.

.. list-table:: Clock tree before and after the reserve
   :header-rows: 1

   * - Figure
     - Eight sinks a leaf (run 017)
     - Seven sinks a leaf (run 023)
   * - ``core_clk`` leaf buffers, all buffers
     - 1,805, 2,166
     - 2,071, 2,452
   * - ``ring_clk`` leaf buffers, all buffers
     - 112, 140
     - 127, 161
   * - ``core_clk`` latency and skew, tree builder
     - 1.666 to 1.839 ns, 173 ps
     - 1.751 to 1.922 ns, 171 ps
   * - ``ring_clk`` latency and skew, tree builder
     - 1.333 to 1.353 ns, 21 ps
     - 1.240 to 1.263 ns, 23 ps
   * - Worst insertion delay, routed, ``core_clk`` / ``ring_clk``
     - 1.780 / 1.343 ns
     - 1.871 / 1.251 ns
   * - Worst clock-pin slew, typical corner (sign-off)
     - 126.2 ps
     - 116.9 ps
   * - Clock skew, port register skew, slow corner (sign-off)
     - 0.193, 0.106 ns
     - 0.279, 0.123 ns
   * - Free sinks, ``core_clk`` / ``ring_clk``
     - 432 / 9, 1,643 full leaves
     - 2,552 / 129, none full
   * - Clock power, typical corner, full load / no input
     - 23.14 / 0.698 mW
     - 24.69 / 0.763 mW

The repairs after the tree keep 0.3 ns of setup in hand (``SETUP_SLACK_MARGIN``), because
the sign-off times the slow corner with 12% more wire capacitance than the flow's own
estimates. A last stage on the routed database (``flow/route_eco.tcl``) extracts the wires
as the sign-off does and buffers the slowest long wire of any path still under 0.03 ns.

Spare cells
-----------

The base carries the spare cells of the fast-attack change, so that the fast-attack
revision is a change of metal and vias alone (the specification's "Spare cells").
``flow/spares.tcl`` adds them after the floorplan and before global placement, so that the
placer counts their area; after global placement it sets each spare beside one of its
pool's anchor registers, the registers that the change's cells sit beside, and detailed
placement makes them legal. A spare that legalization puts into an SRAM's halo or into the
four rows of read-data registers at its pin edge moves out again, and the combinational
spares and their tie cells are then held in place and marked so that no repair sizes,
buffers or removes them. ``make check-spares`` reports the pool on a routed layout and
fails on a spare out of place, an unused spare with an input that no tie cell holds or an
output on a net, a tie cell over eight loads, a spare flop off its branch, reset, scan
enable or scan chain, and a type of which a change used more than two thirds.

.. list-table:: Spare pools
   :header-rows: 1
   :widths: 16 26 26 32

   * - Pool
     - Clock branch of its flops
     - Anchors
     - Spares
   * - ``u_regfile``
     - ``ring_clk``, ungated, as ``u_regfile.cut_threshold[0]``
     - ``u_regfile.cut_threshold``, ``u_ring_node.access_address``
     - 18 flops, 66 INV, 33 NAND2, 26 NOR2, 8 AOI21, 26 AOI22, 12 OAI21, 53 BUF2, 3 BUF4,
       4 delay, 4 diodes: 253
   * - ``u_shadow``
     - the shadow gate's branch, as ``u_shadow.cfg[732]``
     - ``u_shadow.cfg[732]`` to ``[743]``, the threshold's shadows
     - 18 flops, 12 INV, 3 BUF2, 4 delay, 4 diodes: 41
   * - ``u_map``
     - the root gate's branch of the pass registers, as ``u_map.pass_threshold[0]``
     - ``u_map.pass_threshold``
     - 18 flops, 36 INV, 24 AOI22, 6 BUF2, 4 delay, 4 diodes: 92
   * - ``u_map.u_filter``
     - the root gate's branch of the filter pipeline, as ``u_map.u_filter.f9_attack``
     - ``u_map.u_filter.f9_pooled``, the select's inputs
     - 2 flops, 42 INV, 32 NAND2, 12 NOR2, 4 AOI21, 40 AOI22, 32 OAI21, 17 BUF2, 4 delay,
       4 diodes: 189

The 575 spares take 152 tie cells (``sg13g2_tielo``), at most eight loads each, each in the
group of spares beside one anchor. The spare flops are ``sg13g2_sdfrbpq_1``, the scan flop
that the design's registers use. Each is clocked from the clock net of its pool's
reference register before the tree is built, so the tree builder takes it as a sink of
that branch and clusters it with its neighbours; its reset is the reference register's
(the ring-domain registers of the register file have none, so theirs is tied high like
the register's own), its scan enable is ``scan_en``, and scan stitching puts it in a chain
of its domain like any other flop. Its data input is tied low. The spares are named
``UNIT.spare_KIND_N`` inside the unit that they serve, and their tie cells
``UNIT.spare_tie_G_N``.

Each pool holds at least 1.5 times the larger of two needs of each type. The first is the
fast-attack RTL synthesized onto the spare types (inverter, two buffers, NAND2, NOR2, AOI21,
AOI22, OAI21, XOR2, XNOR2, MUX2 and the scan flop's functional twin) and patched onto the
release 1.0 base, with the 46 cells of the readback and the buffers that the 1.0 placement
ECO's routed layout added in the pool's region (run 027). The second is what the first
metal-only build took from each pool, since the mapping takes the nearest spare of a type
and a region's cells draw on the pool beside them (run 028). Synthesis used no XOR2, XNOR2
or MUX2, so the pool keeps none. Neither the placement ECO's layout nor the metal-only
builds needed a delay cell or an antenna diode; each pool keeps four of each for repair
by metal.

The pool's cost, release 1.0's base (run 025's layout; its clock tree from the flow's log
of runs 022 and 023, whose final DEF is the same) against base 1.1 (run 033, the clean ``make
signoff`` of release 1.1):

.. list-table:: Cost of the spare pool
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base 1.0
     - Base 1.1, with spares
   * - Placed cells, cell area
     - 117,106, 1,883,013 um2
     - 117,674, 1,890,830 um2 (+0.4%)
   * - Utilization, starting and final
     - 61.9%, 67.3%
     - 61.9%, 67.4%
   * - ``core_clk`` tree: sinks, buffers, leaf buffers
     - 13,960 sinks, 2,452 buffers, 2,071 leaves
     - 13,998 sinks, 2,727 buffers, 2,280 leaves
   * - ``core_clk`` latency and skew after the tree (flow's estimate)
     - 1.751 to 1.922 ns, 171 ps
     - 1.917 to 2.045 ns, 128 ps
   * - ``ring_clk`` tree: sinks, buffers, leaf buffers
     - 887 sinks, 161 buffers, 127 leaves
     - 905 sinks, 163 buffers, 131 leaves
   * - ``ring_clk`` latency after the tree (flow's estimate)
     - 1.240 to 1.263 ns
     - 1.003 to 1.016 ns
   * - Worst clock insertion, slow corner (own check)
     - 1.871 ns
     - 2.028 ns
   * - Clock slew at sign-off, typical corner
     - 116.9 ps
     - 122.7 ps
   * - Setup and hold slack at sign-off
     - +0.086 ns, +0.054 ns
     - +0.191 ns, +0.044 ns
   * - Full-load power of the cells, typical corner (own check)
     - 106.98 mW
     - 107.88 mW (+0.8%)
   * - Clock share of it, full load and idle
     - 24.69 mW, 0.763 mW
     - 25.82 mW, 0.965 mW
   * - Idle power, no input and display off (own check)
     - 1.579 mW (1.48%), 1.829 mW (1.71%)
     - 1.793 mW (1.66%), 2.044 mW (1.89%)

The 56 spare flops are clocked sinks (38 on ``core_clk``, 18 on ``ring_clk``), so they and
their leaves cost clock power at every load; the combinational spares are tied and switch
nothing. The core tree grew by 275 buffers and 209 leaves for its 38 new sinks: the tree
builder clustered a different placement, and the post-tree step made 1,421 leaf buffers
stronger where 1.0's made 581. That growth was not traced further. Idle power stays far
below the specification's 15% of full load.

Scan
----

After the floorplan every flop becomes its scan twin under its own name, with its scan
enable on ``scan_en``, and the test enable of every inferred clock gate joins
``scan_en``. After global placement the flops are stitched by clock and place: the core
domain's flops are cut into 16 strips of equal count from west to east, and each chain
runs north along one half of its strip and back south along the other, so that it starts
and ends near the scan pins. The ring domain's flops form chain 16. No chain ends on the
first stage of a synchronizer. The placement's design repair gives ``scan_en`` a buffer tree
with a fanout of 8 at most.
