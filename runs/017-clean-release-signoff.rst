Run 017: make signoff-base from a clean checkout, with the release bars
======================================================================

``make signoff-base`` ran from a fresh clone of commit 645042a with an empty ``build/``:
every stage to GDS, ``signoff run signoff/lde.toml --release -j 4``, then the own checks.
The base revision's RTL, scripts and flow are those of run 014, with the reason of the
``scan_en`` case analysis given back (f074dab), so the layout is again run 013's (the
same final DEF).

::

  PASS  slack        36 of 36 items passed, 1132 s
  PASS  clocks       16 of 16 items passed, 1803 s
  PASS  exceptions   3 of 3 items passed, 1803 s
  PASS  lvs          12 of 12 items passed, 3973 s
  PASS  drc          3 of 3 items passed, 4766 s
  PASS  rtl          7 of 7 items passed, 5776 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lde: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first attempt of this run, on commit 038ec89 with the sign-off on 8 cores beside the
kit's extra DRC rules, was ended by the machine's out-of-memory killer 22 minutes into
the sign-off. Make signoff now gives the command 4 cores.

Every sign-off figure equals the record (run 013), and the own checks repeat run 014's:
insertion delay 1.780 ns (``core_clk``) and 1.343 ns (``ring_clk``), floorplan and scan
targets 0 failed, scan shift through 17 chains, no unknown control sample in the
four-state run, full load 104.860 mW with 1.44% with no input and 1.68% with the
display off, and the equivalence proof.

Port budgets
------------

``tests/port_budgets.tcl`` reads this layout with the flow's parasitics, one mode and
corner a session, with port delays counted from the mean arrival of the built tree as in
the specification, and prints the worst slack of each interface (ns). Sign-off checks
the same constraints with its own extraction; its worst output setup is 1.045 ns at
``mv_ready`` (func, slow) against 1.163 ns here.

.. list-table::
   :header-rows: 1

   * - Interface
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
   * - ``rx_*`` in
     - 0.644
     - 0.142
     - 4.501
     - not timed
   * - ``front_*`` out
     - 2.903
     - 0.094
     - 6.665
     - not timed
   * - ``back_*`` out
     - 2.172
     - 0.111
     - 6.735
     - not timed
   * - ``mv_valid``, ``mv_data`` in
     - 1.289
     - 0.179
     - 5.567
     - not timed
   * - ``mv_ready`` out
     - 1.163
     - 0.523
     - 5.393
     - not timed
   * - ``ring_in_*`` in
     - 17.099
     - 0.305
     - 3.231
     - not timed
   * - ``ring_out_*`` out
     - 20.098
     - 0.336
     - 6.113
     - not timed
   * - ``scan_in``, ``scan_en`` in
     - 6.338 (wire bound)
     - not timed
     - 30.178
     - 0.142
   * - ``scan_out`` out
     - 5.147 (wire bound)
     - not timed
     - 29.019
     - 0.185

In shift mode the functional ports have no hold requirement, and in functional mode the
scan ports are bounded by ``set_max_delay`` on their wires alone, as the SDC of each mode
gives.
