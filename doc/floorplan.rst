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
root gate and the shadow gate first, which ``flow/cts.tcl`` places beside the pin, and each
clock gate starts a branch of its own. Sinks are clustered up to eight to a leaf
(``CTS_CLUSTER_SIZE`` in ``flow/config.mk``), Liberty's fanout limit, and the tree is built to
a slew of 150 ps at the slow corner (``CTS_MAX_SLEW``), the sign-off's clock-pin limit at the
typical corner. After the tree, ``flow/post_cts.tcl`` gives a leaf the next larger cell only
where one of its sinks still sees more than that slew (2 leaves in base 1.3). No leaf is kept
below the limit for a later change: a functional ECO adds no sink and no scan link, and each
of its new registers takes an unused spare flop of its branch (the specification's "Clock
tree"). ``make check-reserve`` counts leaves and sinks on the routed layout and fails on a
leaf over the limit; ``make eco-check-fallback`` holds the placement ECO to the rule.

Inferred clock gates take up to eight registers each, so that a gate drives its registers
as a leaf does. The insertion budget of each gate level follows from the cap of 3.0 ns at
the slow corner and the measured parts (own insertion check, base 1.3, run 048):

.. list-table:: Insertion delay by gate level, slow corner
   :header-rows: 1

   * - Level
     - Clock pins
     - Arrival at the gate's clock pin
     - Gate delay
     - Mean, worst arrival at the sinks
   * - ``core_clk`` without a gate
     - 67
     - 
     - 
     - 1.706, 1.768 ns
   * - Root gate, its branch
     - 9,918
     - 0.013 ns
     - 0.169 ns
     - 1.721, 1.836 ns
   * - Inferred gates below the root gate (426 gates)
     - 3,205
     - 1.159 to 1.607 ns for all 430 inferred gates (mean 1.417)
     - 0.137 to 0.233 ns
     - 1.764, 1.922 ns
   * - Inferred gates on ``core_clk`` (4 gates)
     - 30
     - 
     - 
     - 1.806, 1.819 ns
   * - Shadow gate, its branch
     - 808
     - 0.618 ns
     - 0.180 ns
     - 1.817, 1.875 ns
   * - ``ring_clk``
     - 905
     - 
     - 
     - 0.987, 1.030 ns

The tree builder puts an inferred gate where a leaf would stand, and balances its clock pin
earlier by about its own delay, so that its registers arrive with the root gate's others
(1.764 against 1.721 ns mean). That leaves 1.08 ns of the cap above the worst sink. A gate
placed among its registers with a subtree of its own would add its delay and three or four
levels of about 0.3 ns each to the branch, or about 1.2 ns, and break the cap, and balancing
the other branches to it would move the mean arrival that the port budgets and the root and
shadow gates' enables depend on (the design review's L7). A gate that cannot be inferred
one level below the root therefore needs a tree of its own from the pin, beside the root
and shadow gates.

.. list-table:: Clock tree of base 1.1 against base 1.2
   :header-rows: 1

   * - Figure
     - Base 1.1 (run 033)
     - Base 1.2 (run 042)
   * - ``core_clk`` sinks, buffers, leaf buffers (tree builder)
     - 13,998, 2,727, 2,280
     - 13,998, 2,505, 2,101
   * - ``core_clk`` leaves with 8 and 7 sinks
     - none and 841 (limit 7)
     - 831 and 794
   * - Leaf buffers made stronger after the tree
     - 1,421
     - 1
   * - ``core_clk`` latency and skew after the tree (flow's estimate)
     - 1.917 to 2.045 ns, 128 ps
     - 1.900 to 2.074 ns, 174 ps
   * - ``ring_clk`` sinks, buffers, leaf buffers
     - 905, 163, 131
     - 905, 140, 114
   * - Worst insertion, routed, ``core_clk`` / ``ring_clk`` (own check)
     - 2.028 / 0.966 ns
     - 2.167 / 1.382 ns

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
output on a net, a tie cell over eight loads, a spare flop clocked from another gate or
port than its pool's named one, off its reset, scan enable or scan chain, and a type of
which a change used more than two thirds.

.. list-table:: Spare pools
   :header-rows: 1
   :widths: 16 26 26 32

   * - Pool
     - Named clock net of its flops
     - Anchors
     - Spares
   * - ``u_regfile``
     - ``ring_clk``, ungated
     - ``u_regfile.cut_threshold``, ``u_ring_node.access_address``
     - 18 flops, 66 INV, 33 NAND2, 26 NOR2, 9 AOI21, 26 AOI22, 12 OAI21, 53 BUF2, 3 BUF4,
       4 delay, 4 diodes: 254
   * - ``u_shadow``
     - the shadow gate's output
     - ``u_shadow.cfg[732]`` to ``[743]``, the threshold's shadows
     - 18 flops, 24 INV, 3 BUF2, 4 delay, 4 diodes: 53
   * - ``u_map``
     - the root gate's output, which clocks the pass registers
     - ``u_map.pass_threshold``
     - 18 flops, 36 INV, 38 AOI22, 6 BUF2, 4 delay, 4 diodes: 106
   * - ``u_map.u_filter``
     - the root gate's output, which clocks the filter pipeline
     - ``u_map.u_filter.f9_pooled``, the select's inputs
     - 2 flops, 42 INV, 32 NAND2, 12 NOR2, 6 AOI21, 40 AOI22, 32 OAI21, 17 BUF2, 4 delay,
       4 diodes: 191

The 604 spares take 164 tie cells (``sg13g2_tielo``), at most eight loads each, each in the
group of spares beside one anchor. The spare flops are ``sg13g2_sdfrbpq_1``, the scan flop
that the design's registers use. Each is clocked from a named net before the tree is built:
the clock port, or the output of the RTL's clock gate, whose enable covers every load of
the register that the spare will hold. A reference register's own net could carry an
inferred gate with a narrower enable, and a tree frozen in metal cannot clock the spare
again (the design review's L8). The tree builder takes each spare flop as a sink of that
branch and clusters it with its neighbours; its reset is the reference register's
(the ring-domain registers of the register file have none, so theirs is tied high like
the register's own), its scan enable is ``scan_en``, and scan stitching puts it in a chain
of its domain like any other flop. Its data input is tied low. The spares are named
``UNIT.spare_KIND_N`` inside the unit that they serve, and their tie cells
``UNIT.spare_tie_G_N``.

Each pool holds at least 1.5 times the larger of two needs of each type. The first is the
fast-attack RTL synthesized onto the spare types (inverter, two buffers, NAND2, NOR2, AOI21,
AOI22, OAI21, XOR2, XNOR2, MUX2 and the scan flop's functional twin) and patched onto the
release 1.0 base, with the 46 cells of the readback and the buffers that the 1.0 placement
ECO's routed layout added in the pool's region (run 027). The second is the most that a
metal-only build took from each pool (run 028 on base 1.1, runs 041 and 042 on base 1.2's
own tree), since the mapping takes the nearest spare of a type and a region's cells draw
on the pool beside them. On base 1.2 the pass registers' pool took 15, 17 and 20 AOI22 as
it grew, with the filter's pool beside it taking the rest of the 34 that every build
used, so it holds 1.5 times the 25 that the two took together; the shadow gate's pool took
11 to 14 inverters and holds 24. The first metal-only build on base 1.3 took 3 of the
filter pool's 4 AOI21 (run 047), so that pool holds 6. Synthesis used no XOR2, XNOR2 or MUX2, so the pool keeps
none. Neither the placement ECO's layout nor the metal-only builds needed a delay cell or
an antenna diode, and hold at the fast corner after the change is +0.091 ns in both
modes (run 042); each pool keeps four of each for repair by metal.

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
nothing. The core tree grew by 275 buffers and 209 leaves for its 38 new sinks. Run 039
traced it: no tree setting changed, and the tree builder clustered the whole core into
smaller groups, with 1,010 more leaves of six sinks, while the post-tree step made 1,421
leaf buffers stronger where 1.0's made 581, for the sink that an ECO would add. Base 1.2's
tree (see "Clock tree") mends both. Idle power stays far below the specification's 15%
of full load.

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

Power
-----

The power figure is the sign-off's: the final netlist with its parasitics, at the typical
corner, in functional mode at 128 MHz, with the activity of the bench's workload run over
its whole length. The workload's frames are 160 by 66 pixels, so a unit that works per
line, per frame or in the passes of the vertical blank takes a larger share of the
workload than of a 4K frame (960 of 970 clocks and 2,160 of 2,200 lines active, the passes
in the blank). ``tests/power_table.py`` splits a sign-off's per-instance power by class, by
unit and by clock branch, sets each unit's duty in the workload beside its duty in a 4K
frame, and scales the part of each unit's power that follows its duty to estimate the 4K
frame. A measure is taken only if it saves power in both.

Base 1.1 before any change (the release layout rebuilt from its commit with the same final
DEF, run 043): 120.05 mW, of which 25.15 mW is the clock network, 77.08 mW the registers
(68.67 mW of it their clock pins), 17.07 mW logic and 0.75 mW the SRAMs; internal power
89.92 mW, switching 30.10 mW, leakage 0.03 mW. Base 1.3, with the RTL's five mends
(run 048): 102.44 mW, of which 20.97 mW is the clock network, 63.58 mW the registers,
17.13 mW logic and 0.76 mW the SRAMs.

.. list-table:: Power by unit, workload and 4K frame (estimate)
   :header-rows: 1

   * - Units
     - Base 1.1, workload
     - Base 1.1, 4K
     - Base 1.2, workload
     - Base 1.2, 4K
     - Base 1.3, workload
     - Base 1.3, 4K
   * - Four lanes
     - 73.13 mW
     - 78.70 mW
     - 72.81 mW
     - 78.39 mW
     - 72.00 mW
     - 77.52 mW
   * - Lanes' shared tables, line buffer, back output
     - 10.15 mW
     - 10.38 mW
     - 6.53 mW
     - 6.84 mW
     - 6.59 mW
     - 6.88 mW
   * - Input stage
     - 1.78 mW
     - 2.06 mW
     - 1.46 mW
     - 1.73 mW
     - 1.49 mW
     - 1.76 mW
   * - Map engine's own registers
     - 8.65 mW
     - 8.55 mW
     - 7.69 mW
     - 7.58 mW
     - 7.45 mW
     - 7.34 mW
   * - Filter, both blurs, interpolator
     - 18.05 mW
     - 18.05 mW
     - 8.16 mW
     - 8.16 mW
     - 8.02 mW
     - 8.01 mW
   * - Pooling
     - 4.14 mW
     - 4.26 mW
     - 2.93 mW
     - 3.34 mW
     - 2.95 mW
     - 3.37 mW
   * - Vector loader and the SRAMs
     - 1.54 mW
     - 1.18 mW
     - 1.46 mW
     - 1.01 mW
     - 1.46 mW
     - 1.02 mW
   * - Ring node, register file, shadows, idle control
     - 2.60 mW
     - 2.60 mW
     - 2.42 mW
     - 2.42 mW
     - 2.48 mW
     - 2.48 mW
   * - Total
     - 120.05 mW
     - 125.77 mW
     - 103.46 mW
     - 109.47 mW
     - 102.44 mW
     - 108.39 mW

In base 1.1 only 15 inferred gates stood in the tree, all on the pixel input, because
synthesis gave no gate to a register whose asynchronous clear it could not time. The
registers that load only on an enable therefore took their clock at every edge: the map
engine and its passes held 26.2 mW of clock power while idle in a 4K frame, and the clock
pins of the lanes' shared tables drew 4.28 mW. These decided the measures:

- Inferred gates of at most eight registers behind the reset synchronizers (run 037): 428
  gates, 16.07 mW on the workload, and about the same in a 4K frame, since the enables
  that they take already follow the units' duty.
- The tree sized for what it carries (run 039): 1.48 mW, at every clock.
- Register enables for the map engine's idle passes (run 040): 10 mW more on the workload
  and about 11 mW in a 4K frame, not taken in release 1.2 because the mutant draw of that
  RTL missed the bar under that release's bench; release 1.3 holds the RTL's five mends
  alone.
- Holding the operands of wide arithmetic: the logic of idle units draws under 0.2 mW in
  the power table, so nothing is held.
- Sizing down on the routed database: no cell was resized (run 038).

Base 1.3 draws 102.44 mW at sign-off (run 048), 20.97 mW of it in the clock network, 63.58
mW in the registers and 17.13 mW in logic, and an estimated 108.39 mW in a 4K frame. The
map engine and its passes still hold 15.2 mW of clock power while idle in a 4K frame, in
registers without an enable of their own, which the register enables of run 040 would
take.
