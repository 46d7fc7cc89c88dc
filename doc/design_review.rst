Design review
=============

The plan was reviewed before design work against the requirements alone, by working
concrete cases through it. Each row below is a fault shown with a failing case, the fix
taken into the specification, and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - On a ring of host, A, lde, B, a write for A reaches lde with hop 0 and is executed
       again, and B overwrites the data of a read for lde.
     - serious
     - A node serves a packet only with hop 0 and the acknowledge clear. Acknowledged
       packets pass unchanged, and only unacknowledged ones are decremented.
     - ``ring``
   * - R2
     - With a minimum level of 64 and a blurred level of 16, the lanes divided by 64 while
       the back panel showed 16. Coefficients that summed to 256 without the factor 2 gave
       a gain of 1.625 a pass.
     - serious
     - The vertical interpolator clamps to the minimum before the line-buffer write, and
       both readers use that value. The rule is c0 + 2(c1 + c2 + c3 + c4) = 256, and both
       blur passes saturate.
     - ``levels``, ``make model-check``
   * - R3
     - Uniform 64-code decode segments made codes 0 to 63 one line, so code 16 decoded
       5.3 times too bright.
     - serious
     - Fixed segment boundaries finer near black (4, 4, 8, 16, 32 codes first). Knots
       stay programmable.
     - ``make model-check`` (every code), ``levels`` (dark ramp)
   * - R4
     - With display off the root gate closed over the update logic, so clearing display
       off was never seen and the ring waited for an acknowledge forever.
     - serious
     - The update handshake and control shadows run ahead of the root gate. The table
       shadows have their own gate, enabled by the load.
     - ``idle``
   * - R5
     - The first frame after reset used a blurred map and a filtered map that were never
       written, and four-state outputs stayed unknown.
     - serious
     - The first frame after reset is a safe frame with the back level at full scale,
       and its passes force a scene cut.
     - ``reset_core``, the four-state simulation
   * - R6
     - A ring reset alone returned the toggle to 0, so the core saw a change and loaded
       reset values into the running pipeline.
     - serious
     - Each reset crosses into the other domain. No load starts while the ring domain is
       in reset, and after its release the core adopts the toggle's level without loading.
     - ``reset_ring``, ``reset_min``
   * - R7
     - With 2 lanes a back row took 3,840 clocks for 1,920 pixels. With 3 lanes a clock
       held pixels of two blocks.
     - serious
     - LANES is 2 or 4. A back-pixel counter sends one back pixel a valid clock until the
       row is out.
     - the two-lane bench (``tests/run_lanes2.sh``)
   * - R8
     - A raster-order vertical blur needed nine map rows of flops, 12,960 flops.
     - minor
     - The vertical pass runs in column-group order with a window of nine 64-bit words.
     - the bench's model checks, flop count at synthesis

Two reviewers held that ``back_pixel`` and ``mv_ready`` fail their output budgets once
insertion delay reaches 3.0 ns. Port delays count from the mean clock arrival at the
block's registers, so insertion delay cancels and only each port register's offset from
the mean remains. Sign-off's clock check holds that offset, so no change was made.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The register file was held until the core's first load, which waited for a frame
       start, so configuration written before video was lost.
     - serious
     - The core loads at once when it is idle, has taken no frame start since its reset,
       or has not loaded since its core reset, so the first load after a core reset comes
       once both domains are out of reset. Writes during a hold are rejected,
       acknowledged and reported in ``STATUS``.
     - ``update``, ``ring``, ``reset_late_ring``
   * - S2
     - An update taken while the root gate was closed acknowledged the load, but the table
       shadows behind the gate kept their old values.
     - serious
     - The table shadows are clocked by their own gate, enabled by the load strobe,
       ahead of the root gate.
     - ``idle``, ``update``
   * - S3
     - A ring reset one clock before a load let the register file clear while the core
       captured it.
     - serious
     - The register file and toggle clear synchronously two ring clocks after the reset
       is seen. The core sees the reset through a synchronizer within three core clocks
       and starts no load after that, and a load that it starts before reads still data.
     - ``reset_min``, ``reset_cross``
   * - S4
     - The vector stream had no field marker, so a field taken early or cut by a reset
       landed in the wrong regions.
     - serious
     - A marker word (``16'h8000``, dy of -128 being outside any map) returns the write
       address to 0. A field is used only when complete.
     - ``mv_edges``

Found in verification
---------------------

These faults were found after the reviews, by the bench or at integration, and were fixed
in the RTL and the specification. The specification was reviewed again for each change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With 2 lanes a full line is 1,920 clocks, which a 10-bit pixel clock index could not
       count, so pooling and the back output broke above 64 blocks of width.
     - serious
     - The index is 11 bits wide.
     - the two-lane bench
   * - V2
     - A frame cut short set the measured frame period, so an ordinary blank after it could
       put the block to sleep and lose the next frame.
     - minor
     - The idle timeout is measured over complete frames only.
     - ``geometry``
   * - V3
     - The frame start at which an update loads display off still gave one output clock.
     - minor
     - That frame start is not taken.
     - ``idle``
   * - V4
     - A frame that started right after the previous one let its vectors into the memory
       before the previous frame's filter pass had read its field.
     - serious
     - ``mv_ready`` is low from the last pixel of a pooled frame until its filter pass ends.
     - ``overrun``
   * - V5
     - A table load at a frame start that followed the previous frame by fewer clocks than
       the pipeline is deep changed that frame's last pixels.
     - minor
     - Each gamma stage keeps its own copy of its table, loaded with the frame's first
       pixel.
     - ``update``

ECO review
----------

The fast-attack plan (the ECO document, with the specification and the interface
document) was reviewed against the requirements alone, by working the threshold at 0, at
4095 and at reset, a held block, a scene cut, clamped vectors, writes during an update and
both resets through it. The function itself held in every case. The rows are faults of
the patch method and of the plan's coverage, and readings of the documents that a bench
writer could take two ways.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Random words reach the write and read decodes of 0x0025 in fewer than one pattern
       in 65,536, so the new write strobe matches a wrong base net whose words are all 0,
       and the readback register is judged unchanged. The first ECO layout failed the
       equivalence proof at ``ring_out_data``.
     - high
     - A net that a new register reaches is never matched. The access address is biased
       to 0x0025 and 0x0026 in two thirds of the patterns. Equal words only name a
       candidate: a base net is taken only when a SAT solver proves it equal to the ECO
       net with ``scan_en`` free, and every end that the edits reach is proved equal in
       functional mode (run 020: 121 matches proved, 4 refuted, among them the write
       enable that run 018's layout had taken).
     - ``eco/test_cone_proof.py``; sign-off ``equiv`` of ``lde-eco`` (passes, run 020)
   * - E2
     - With ``scan_en`` random, every stitched flop's next state differs from the ECO
       netlist's, and every cone is copied.
     - medium
     - ``scan_en`` is held at 0 in both simulations, and new flops are stitched as a
       separate step.
     - ECO patch report, ``make eco-scan-shift``
   * - E3
     - The final database is full of fillers, so new cells placed beside fixed ones find
       no site.
     - medium
     - Each new register starts in the free stretch of a row nearest its anchor, chosen
       by the patch from the base's fillers, and is held there; fillers within 50 um of
       each new cell are removed, the new cells are legalized with every base cell
       locked, and the gaps are filled again. Sign-off's frozen check counts the result,
       and its clocks check the slew of the leaves that the new registers join.
     - ``lde-eco`` frozen and goals
   * - E4
     - A clock leaf that gains a sink is rerouted, which moves the wire of every sink on it.
     - low
     - Accepted, since the tree's cells, places and sinks stay as they were. Insertion
       delay and skew are measured on the ECO layout.
     - ``make eco-check-insertion``, ``lde-eco`` clocks
   * - E5
     - The plan gave the ECO layout no netlist, constraints, abstract or power figures.
     - low
     - The ECO revision has its own views and power run.
     - ``make eco-views``, ``make eco-power``
   * - E6
     - A fast-attack flag one block late gives (750, 4) and (500, 0) where (3000, 0) and
       (600, 1) are right, and no plan test would see it.
     - medium
     - Adjacent blocks in one pass take and refuse fast attack.
     - ``fast_attack`` frames 2 to 4
   * - E7
     - The base's clock tree clustered eight sinks to a leaf, Liberty's fanout limit, so its
       112 ring-clock leaves kept 9 free sinks. The ECO adds 12 ring-domain registers, and
       three leaves of run 020's ECO layout drove 9 sinks.
     - serious
     - The specification reserves one free sink on every clock leaf, and the base's tree
       clusters seven sinks to a leaf.
     - ``make check-reserve`` on the base (fails on run 017's layout), ``make
       eco-check-reserve`` and the ``lde-eco`` electrical check
   * - A1
     - A write of 1 to ``STATUS`` bit 1 during a hold can be read as clearing the bit or as
       a rejected write, and a base-revision write to 0x0025 during a hold as ignored or
       rejected.
     - low
     - The interface document states that every write during a hold is rejected and sets
       the bit, reserved addresses and ``STATUS`` included.
     - ``ring`` in both revisions, which writes 1 to ``STATUS`` bit 1 and writes 0x0025,
       each in a hold of its own that starts with the bit clear

Release 1.1 review
------------------

The plan for release 1.1 (the fast-attack revision as a metal-only change of a base with
spare cells) was reviewed against the requirements, the ECO review above and the runs of
release 1.0. Row L1 is the clock reserve (E7 above). The later rows are faults of the
first plan for the spares.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L2
     - Spare flops with a tied-off clock stop the scan stitcher, which takes only flops
       clocked from ``core_clk`` or ``ring_clk``, and fail the floorplan and scan checks
       outside the chains; held out of the tree, they stop the tree builder.
     - serious
     - Every spare flop is a clocked sink of the branch that its register needs, stitched
       into a chain of its domain, with its domain's reset and a tied data input. Only the
       combinational spares and their tie cells are held.
     - The base builds through stitching and the tree (runs 028, 031); ``make
       check-spares`` (each spare flop's branch, reset, scan enable and chain), ``make
       check-floorplan`` (no flop without scan) and ``make scan-shift`` on both revisions
   * - L3
     - A spare flop joined by metal to any leaf of its domain can sit on another branch, so
       a shadow reloads every clock and the crossing check's qualified entry fails, and a
       stub of 100 to 300 um takes a leaf's slew over 150 ps.
     - serious
     - Spare flops are clocked in the base on the branch that they serve, at least 1.5 times
       the need per branch; the ECO adds no clock sink.
     - ``make check-spares`` (spare flops per branch against the reference register);
       ``lde-eco`` frozen ``clock_tree`` with no exception, clock slew in ``electrical``, and
       the settings-in-flight cases (``overrun``, ``update``) in ``bench`` and ``gatesim``
   * - L4
     - A spare joined to the chain of a register on another leaf sees up to 0.279 ns of
       skew against +0.054 ns of hold; a pool sized from synthesis alone has no delay cells
       or diodes and too few buffers.
     - serious
     - Spares are in their chains from the base. Buffers, delay cells and diodes are kept
       from the placement ECO's routed layout and the first metal-only build, and each
       pool holds at least 1.5 times what that build took.
     - ``lde-eco`` slack in mode ``shift`` at the fast corner, ``make eco-scan-shift``, and
       ``make check-spares`` (used and unused by type, with the 1.5 margin, which run
       028's layout fails on eight types)
   * - L5
     - The pool fills the whitespace where the placement ECO's cells landed, so the
       fallback finds room only in filler stretches and its flops stretch their leaves.
     - serious
     - The placement ECO may take the places of unused combinational spares near its
       cells; it is built once on the base with spares.
     - The fallback's build and its frozen, slack and electrical checks (run 032)
   * - L6
     - One tie cell per island carries dozens of spare inputs against Liberty's limit of 8;
       re-tying the inputs of gates that the change no longer needs adds more.
     - serious
     - At most eight loads on a tie cell, beside its loads; a gate that the change no longer
       needs keeps its inputs, and only an output net that nothing reads is cut.
     - ``make check-spares`` (loads on every tie cell of the layout) and the
       ``electrical`` check of ``lde`` and ``lde-eco``

Release 1.2 review
------------------

The plan for release 1.2 (power recovery to at most 108 mW at sign-off in both revisions)
was reviewed against the requirements and the runs of release 1.1. The minor findings are
that the clock-leaf reserve may go only with the rule that replaces it, stated in the
specification and held by a check on the fallback's layout; that sizing down runs before
the hold stage; and that holding the lanes' operands in the blanking saves almost nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L7
     - A clock gate placed among its registers is a sink of the root gate's tree at about
       1.7 ns; the gate and a subtree of three or four levels take its registers near
       3.1 ns against the cap of 3.0 ns, or the tree builder moves the mean arrival that
       the root and shadow gates' enables depend on.
     - serious
     - A unit's activity goes into its registers' enables, so that inferred gates one level
       below the root stop its clock; a gate that cannot be made so stands beside the root
       gate with its own tree. The floorplan document derives the budget of each level.
     - The insertion check by gate level on base 1.2 (run 042); mean arrival, hold in both
       modes at the fast corner and clock power by branch in run 042; the register
       enables of run 040, which the mutant draw kept out of the release
   * - L8
     - A spare flop on its reference register's clock net inherits any gate that the
       register comes to have, so the fast-attack threshold, whose register file bits load
       on their own write, would load only when the cut threshold is written.
     - serious
     - Each pool's flops hang on a named clock net whose enable covers every load of the
       register that each will hold: the ring clock, the shadow gate and the root gate.
     - ``make check-spares`` traces each spare flop to its named net, and fails on a copy
       with one spare under an inferred gate (run 041); the fast-attack cases in
       ``lde-eco``'s ``bench`` and ``gatesim``, which write ``FAST_THRESHOLD`` alone
   * - L9
     - The fast-attack paths exist only after the ECO, so the base's repairs never see them,
       and a pool sized on base 1.1 can run short on base 1.2.
     - serious
     - Each pool is sized again from metal-only builds on base 1.2's own tree, and the
       change's nets stay out of downsizing, which found nothing to take (run 038).
     - The metal-only builds of runs 041 and 042: slack at the slow corner and hold in both
       modes at the fast corner, and ``make eco-check-spares`` (at most two thirds of each
       type used), which failed on two types in run 041 and passes on base 1.2
