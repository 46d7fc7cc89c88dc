Run 009: a clock tree 4.8 ns deep
=================================

Run 009 built the first clock tree on the placement of run 008, with the root gate
(``u_root_gate``) and the shadow gate (``u_shadow_gate``) moved beside the ``core_clk`` pin,
leaves of 8 sinks at most, a skew bound of 0.2 ns and 151 um between tree cells (the value
asked for was 150, which the tree builder raised to 40 rows).

The tree met its skew bound and missed the insertion limit by far. Each branch ran through
42 to 58 cells, most of them single inverters and buffers with a fanout of one::

  [INFO CTS-0102]  Path depth 42 - 58
  [INFO CTS-0901]  Latency 4704.6 - 4822.1 ps, skew 117.5 ps, largest slew at a register 196.8 ps

The short distance split every trunk into 151 um pieces, and the branches were then padded to
the longest of them. Ahead of the root gate alone the tree put ten cells (0.84 ns), although
the gate stands beside the pin. With the mean arrival at 4.8 ns, ``rx_valid`` reached the gate
enables 2.1 ns too late, since the gate's own clock arrives first:

::

  Startpoint: rx_valid (input port clocked by core_clk)
  Endpoint: u_root_gate.u_cell/GATE
  slack (VIOLATED)                                             -2.116

The builder was then run on the same placement with other distances, nothing else changed.

.. list-table::
   :header-rows: 1

   * - Distance between tree cells
     - Path depth
     - Insertion at the slow corner (ns)
     - Clock cells
   * - 151 um
     - 42 to 58
     - 4.70 to 4.82
     - 4,301
   * - 400 um
     - 16 to 20
     - 2.01 to 2.12
     - 2,482
   * - 800 um
     - 12 to 15
     - 1.79 to 1.90
     - 4,057
   * - builder's own choice
     - 11 to 13
     - 1.67 to 1.84
     - 4,075

``CTS_BUF_DISTANCE`` is now 800 um. The root gate's clock pin is then 10 ps from the port,
and the setup miss at its enable went away with the tree's delay. These figures are the tree
builder's estimates from the placement, before routing.
