Run 047: five RTL faults mended, their tests, and the first build of the mended base
==================================================================================

Release 1.2's RTL had five faults, each seen at the ports or traced in the RTL:

- with both resets and the ring released after the core, a frame start taken before the
  ring's release had crossed made the first load wait for the next frame start, and the
  register file stayed held (every write rejected, ``UPDATE`` reading 0 at once);
- the idle period could expire one or two clocks after valid input resumed, and the drain
  took no frame start, so a frame that started as the block went idle was lost whole;
- the frame after an overrun frame that was cut short was not safe, and its first lines
  used the map of two frames back;
- a change of ``WIDTH`` made with the enable bit clear forced no scene cut, so the filter
  fetched map entries that no pass had written;
- each reset was carried into the other domain asserted at once, so it reached the
  register file's write enables and the load's enable at any phase of their clocks.

The RTL commits ``f8cb30d``, ``a052f89``, ``cbb9e5c``, ``0d3e5ae`` and ``d0b0821`` mend
them one each, and ``c9e5499`` adds the assertions that the hold, the write enables and
the load's ring term move only at their own clock's edges. The specification, interface
and design review state the rules as the design now follows them.

Tests
-----

Each fault has a test in the project's testbench, written from the specification and run
on release 1.2's RTL first (commit ``9755b41`` with the new bench), where each failed:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Checks
     - On release 1.2's RTL
   * - ``reset_late_ring`` (with ``reset_core``)
     - both resets, the ring released 4 to 300 ns after the core with a frame start between
       (19 placements); writes stored, ``UPDATE`` served, tables in use
     - all 19 rounds, 133 failures: ``write after both resets: register 0020 reads 40,
       expected eb``
   * - ``idle_edge`` (with ``idle``)
     - a frame start at every gap from two clocks before the period to six past idle, with
       the passes idle and with them still running; each frame output whole
     - 68 failures: with P = 632 the frame starting 633 clocks after the last valid clock
       gave 1 front clock for 32, and 634 to 650 gave none; with P = 43, 44 to 92
   * - ``cut_overrun`` (with ``overrun``)
     - overrun frames cut short after 1, 30, 500 and 1,023 clocks; the next frame safe,
       the one after it on the model's map; a port-level check in every run that a frame
       after one that ended early is safe
     - every word of each frame after the cut: ``got 17edfb7edfb... expected 14ad2b4ad2b...``,
       back ``658`` where ``7ff`` was expected
   * - ``geometry_change`` (with ``geometry``)
     - ``WIDTH`` 2 to 6 and ``HEIGHT`` 64 to 96 with the enable bit clear, a height that
       keeps its block rows, a change while idle; outputs equal the model's
     - output frames 9 to 11 and 13 to 15 differ (back code 462 where the model gives 113)
   * - ``reset_cross`` (with ``reset_ring``)
     - each reset asserted at 10 to 12 phases into a served write or a load; the byte reads
       old or new and ``STATUS`` bit 1 agrees, the frames continue whole
     - passes at the ports, as a zero-delay simulation must; the assertions fail (below)

The model now follows the two frame rules that it used to refuse: an overrun frame that is
cut short, and a change of ``W`` or ``HB`` with a valid map, which forces a scene cut.
Every existing case came out unchanged, the workload case included.

The enables' assertions are in the RTL and run in every bench run; they sample at both
edges and see a change in the second half of a clock. ``tests/crossing_tb.sv`` checks the
same enables at every time step from a second top, which CI runs over every bench run
(``tests/run_crossing.sh``). On release 1.2's RTL the second top fired 30 times in
``reset_cross`` (22 on the write enables, 8 on the load) and 11 times in the existing
``reset_min``; a scratch top that asserts each reset in the second half of the other
domain's clock made the RTL assertions fail::

  [2326000] %Error: lde_regfile.sv:97: Assertion failed in cross_tb.dut.u_regfile.hold_steady
  [2308000] %Error: lde_update.sv:49: Assertion failed in cross_tb.dut.u_update.ready_steady

With the mended RTL every bench run passes, the second top fires nowhere, and the ECO
revision's bench passes.

First build
-----------

The mended base was built at eight threads from synthesis to GDS in 6 minutes and judged
by a whole ``signoff run`` at four jobs (82 minutes, beside other work). It failed only
what a new layout must fail: the committed views and the recorded figures::

  FAIL  rebuilt      2 of 6 items passed
  FAIL  record       17 of 18 items passed
          fail excepted_endpoints: 4084, recorded as 4080 (within 0.02)
  figures: synth_cells=95326 power_mw=102.99 setup_slack_ns=0.16899 hold_slack_ns=0.055014 ...
  SIGNOFF FAIL lde (not signed off): 29 passed; failed: rebuilt, record

Crossings, equivalence, the bench, coverage, mutants, gatesim, DRC, LVS and timing passed.
The sign-off's size check counts 89,952 logic cells (89,606 in base 1.2).

The metal-only fast attack on this base did not finish: the netlist patch's end proofs ran
35 minutes and grew to 8.7 GB. The patch had taken a base net as the equal of an ECO net
whose copy fed a rewired load upstream of that same net, a combinational loop in the
patched netlist that the cone builder followed without end. The patch now takes no net
after a rewired load for an ECO net, and the cone builder fails on a loop (``3b55fe6``):
with both it finished in 2 minutes (117 cells, 51 matches proved, 67 ends proved). Its
layout then failed the spare check::

  FAIL pool u_map.u_filter holds 4 sg13g2_a21oi_1, under 1.5 times the 3 used

and the filter's pool now holds 6 AOI21 (``815ccdc``), which run 048 builds.

Not run on this build: the kit's extra DRC rules, and the own checks of ``make signoff``.
