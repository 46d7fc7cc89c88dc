Run 016: the fast-attack ECO patch, from the first try to 236 cells
===================================================================

Each try below ran ``make eco-gds`` on the base database of run 014 (the same layout as
run 013) and then the equivalence checker on the ECO layout against the ECO RTL. The ECO
RTL adds 37 registers and changes the next state of 24: ``f10_block`` (16) and
``ring_out_data`` (8).

.. list-table::
   :header-rows: 1

   * - Try
     - Patch
     - Cells added
     - Result
   * - a
     - whole fan-in cones, nets taken from the base by their random words
     - 193
     - NOT-EQUIVALENT at ``ring_out_data[0]``
   * - b
     - no net that a new register reaches is taken from the base
     - 475
     - NOT-EQUIVALENT, and over the 300-cell limit
   * - c
     - small ECO cones stand in for base nets; access address biased to 0x0025 and 0x0026
     - 403
     - over the limit; 200 cells rebuild the read multiplexer
   * - d
     - as c, with the readback ORed in by hand after the multiplexer (``eco/readback.tcl``)
     - 236
     - see below

Try a matched the new write strobe of 0x0025 with a base net whose random words were all 0,
an event of one pattern in 65,536 (design review row E1). The own comparison of both
netlists with the biased address then showed the 12 ``fast_threshold`` registers
differing, and nothing else. Try b copied every cone that a new register reaches whole,
including the register file's read multiplexer, which synthesis had rebuilt around the two
new addresses.

Try d joins each changed ``f10_block`` bit through a cone of 2 to 8 cells that, with the
new flag at 0, equals a base net of the filter's case select, so the base's adder and
multiplexers stay. The 33 readback cells of ``eco/readback.tcl`` OR the threshold bits
into ``ring_out_data`` under the decode of a served read of 0x0025 or 0x0026, which the
base answers with 0. Patch report of try d::

  new registers 37
  changed registers left to another script 8
  rewired base nets 16
  ends mended by rewiring 16
  changed clock-gate enables 0
  cells added 203
    36 in the cones of u_map.pass_fast_threshold
    13 in the cones of u_map.u_filter.f9_fast
    36 in the cones of u_regfile.fast_threshold
    12 in the cones of u_shadow.cfg
  cells removed 52

The layout stage then placed 236 cells (203 and the 33 readback cells), with a
largest displacement of 72 um, and the router ended with 0 violations.

Two faults of the layout stage were found on the way. The scan shift check found two new
registers whose chain branched, because hold repair had put buffers on the shift path
after their anchor; the stitch now follows such buffers. The sign-off's netlist reader
refused a readback cell named like its output net; the cells now take a ``_cell`` suffix.
