Integration
===========

``lde`` is delivered as one hardened block for the timing controller's top level. It
sits between the link receiver, which drives its pixel input from the west, and the front
panel output and the back-panel serializer, which take its outputs on the east. The
frame-rate converter's vector stream and the configuration ring enter from the north.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Notes
   * - ``core_clk``
     - 128 MHz, the panel pixel rate over four
     - Enters at the south edge, in the gap of the outer SRAM row. The block's tree
       starts at this pin and includes the datapath's root clock gate.
   * - ``ring_clk``
     - 27 MHz, asynchronous
     - Enters at the north edge with the ring ports.
   * - ``core_rst_n``, ``ring_rst_n``
     - Asynchronous, active low
     - Each must stay low for at least 160 ns with both clocks running. Either may be
       asserted alone.

Port delays count from the mean clock arrival at the block's registers, so the top
level balances ``core_clk`` to that mean, not to the pin. The mean arrival at the slow
corner is given with each sign-off run in ``runs/``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - ``rx_*``
     - input delay up to 3.1 ns
   * - ``front_*``
     - output delay up to 3.5 ns
   * - ``back_*``
     - output delay up to 4.3 ns
   * - ``mv_*``
     - 3.9 ns in and out
   * - ``ring_*``
     - 15 ns in and out, in the ring clock
   * - ``scan_*``
     - 8 ns in and out, shift mode only

Every switching port has a buffer beside its pin. Inputs are timed with a
``sg13g2_buf_4`` driver and outputs with a 20 fF load.

Power
-----

The block's supply pins are the TopMetal1 straps ``VDD`` and ``VSS``, which run north to
south across the whole block. The top level connects them from TopMetal2, which the block
leaves free. The SRAMs' supplies are joined inside the block by Metal5 straps. The
static drop inside the block stays far below its share of the 3% limit at the sign-off
workload, so most of that limit remains for the top level's grid.

Fill and density
----------------

The block's GDS carries no metal fill and no fill keep-out. It has no shapes on the kit's
filler or nofill datatypes of any layer, and neither have the SRAM macros as the kit
delivers them. The kit's density rules were not run on the block, on either revision. The
chip's fill and its density check are expected to cover the block's area, the SRAMs
included, and the block asks for no keep-out of its own.

Modes
-----

In functional mode ``scan_en`` must be held at 0. In shift mode it is 1, both clocks run
at 25 MHz, every clock gate passes the clock and the internal resets are held inactive.
The 17 chains are listed by ``scan_in`` and ``scan_out`` index. Chains 0 to 15 are in the
core clock domain and chain 16 in the ring clock domain, so no chain needs a lockup
latch.

Configuration
-------------

The register map and the update protocol are given in the interface document. The block
answers every packet whose hop count reaches zero at it, so it can stand anywhere on the
ring. Software should write the tables and settings, write ``UPDATE`` and wait for it to
read 0 before starting video. Writes made while an update is pending are rejected and
reported in ``STATUS``.

Revisions
---------

The block ships in two revisions with the same outline, pins, SRAM places and clock tree.
The base revision is the signed-off layout. The fast-attack revision is the base layout
with the ECO of the ECO document applied, and it awaits the back panel's flicker approval.
Since release 1.1 the base carries spare cells for that ECO, and the fast-attack revision
differs from the base only in its metal and via layers: every cell, its place and every
base layer are the same in both, so its masks can follow the base's.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Base
     - Fast attack
   * - Ports
     - as listed in the interface document
     - the same
   * - 0x0025, 0x0026
     - reserved, reads 0, writes ignored
     - ``FAST_THRESHOLD``, reset 4095
   * - Temporal filter
     - the table of the specification
     - fast attack ahead of the table's rows
   * - Threshold at its reset value
     - no threshold
     - 4095, which gives the base's front and back pixels
   * - Build
     - ``make gds``, views by ``make views``
     - ``make eco-gds``, views by ``make eco-views``

Software that never writes ``FAST_THRESHOLD`` sees no difference between the revisions
except the readback of 0x0025 and 0x0026.

In release 1.3, as in 1.1 and 1.2, the fast-attack revision's 37 new registers are 37 of the
base's 56 spare flops, which are sinks of the tree in both revisions, so the tree is the
same cell for cell and no leaf of either revision drives more than Liberty's fanout limit
of 8. The base's leaves carry up to eight sinks with none kept free; a placement ECO puts
each new register in the place, leaf and scan link of an unused spare flop of its branch.

.. list-table:: Power at the typical corner, 128 MHz, release 1.3 layouts (run 048)
   :header-rows: 1

   * - Revision
     - Sign-off, workload
     - 4K frame (estimate)
     - Full load, cells
     - No input, cells
     - Display off, cells
     - SRAMs at full load (estimate)
   * - Base
     - 102.44 mW
     - 108.4 mW
     - 95.67 mW
     - 1.667 mW (1.74%)
     - 1.919 mW (2.01%)
     - 1.14 mW
   * - Fast attack
     - 102.45 mW
     - 108.4 mW
     - 95.68 mW
     - 1.669 mW (1.74%)
     - 1.921 mW (2.01%)
     - 1.14 mW

The sign-off figure is the whole workload run, the goal of at most 108 mW, from 120.05 mW
(base) and 120.08 mW (fast attack) in release 1.1 and 103.46 and 103.48 mW in release 1.2.
The 4K-frame figure scales each unit's duty-dependent power from the workload's small
frames to a 4K frame (the floorplan document's "Power"). The last four columns come from
the own power check on the active part of the workload case and on the two idle cases; the
idle limit is 15% of full load. The SRAMs' share rests on their Liberty tables and
behavioral models and is an estimate.

Views
-----

``make views`` writes the base revision's GDS, netlist, SDC of each mode, abstract LEF,
and SPEF and Liberty for the slow, typical and fast corners to ``build/lde/views/``, and
``make eco-views`` writes the same set for the fast-attack revision to
``build/eco/views/``. The SPEF views are extracted with the kit's rules, with 12% more
wire capacitance at the slow corner and 12% less at the fast one, as the sign-off takes
them. Each Liberty view is written in a session with only its corner loaded, from the
SPEF of that corner. Figures that rest on the SRAMs' behavioral models, such as their share of
power, are estimates.

The small views of each release are committed: ``views/base/`` and ``views/fast_attack/``
hold the abstract LEF, the Liberty of each corner and the SDC of each mode, as ``make
views`` and ``make eco-views`` wrote them from release 1.3's layouts. The sign-off's
``rebuilt`` check compares them with the views built in each ``make signoff``. The GDS,
netlist and SPEF stay build output; the release notes in the README give the checksums of
the GDS and netlist.
