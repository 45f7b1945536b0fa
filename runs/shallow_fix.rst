Shallow edges: side store
=========================

The dense page with shallow edges (``+test=shallow``, ``runs/throughput.rst``) ran at 1.006 crossings a cycle with 12 slow groups on the frozen RTL, half the sustained rate. That failing test is the reason for this RTL change. The figures below are from the branch ``shallow-side-store`` before its merge. The whole sign-off run of the merged RTL is in ``release.rst``.

Cause
-----

A shallow edge moves 240 to 266 pixels a group against its neighbours in the list. The list was keyed by xg, the x at the top of the group, while a falling shallow edge is leftmost at the bottom of row 3. Its crossings then reached the lanes behind 9 to 59 larger ones, which no window of 8 absorbs, and the shadows marked the group unsorted. A slow group costs about 2,741 cycles. Neither a wider sort window (16: 8 slow groups) nor the other merge order (10 slow groups) was enough in the model.

Change
------

A falling edge of 16 pixels a row or more is keyed by xg + 4 * slope. Up to two shallow entries that the write window releases in order go to a side store instead of list B, and each is fed to the shadows just ahead of the first released entry with a larger key. The stepper keeps the list position of each feed and sends the side entry's crossings just ahead of that list entry in the next group, so the lanes see the order that the shadows checked. The positions are computed from registers when an entry enters the window, so no key compare sits on the stepper's advance path. A slow group takes its side entries into the list in its first sort pass. Each lane FIFO of the stepper holds 11 entries instead of 10, since the lanes' coupling through one full FIFO left the shallow page at 1.99996 crossings a cycle with 10.

The plan's section on the edge stepper states the new rules, and the reference model follows them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - this branch
   * - shallow page (``+test=shallow``)
     - 1.006 crossings a cycle, 12 slow groups
     - 2.006, no slow group
   * - dense page (``+test=workload``)
     - 2.007, no slow group
     - 2.014, no slow group
   * - cells at synthesis
     - 87,624
     - 89,854 (21,743 registers)
   * - worst internal slack at synthesis (ideal clocks)
     - -1.543 ns
     - -0.953 ns
   * - die
     - 3,450 x 2,842 um
     - 3,450 x 2,842 um (utilization 53.0% at the floorplan, 58% after the ECO)
   * - setup / hold WNS after the ECO, func, slow
     - +0.117 / +0.382 ns
     - +0.075 / +0.375 ns
   * - setup / hold WNS after the ECO, func, fast
     - +0.482 / +0.103 ns
     - +0.468 / +0.125 ns
   * - clk latency spread after the ECO, slow / typical / fast
     - 0.404 / 0.242 / 0.162 ns
     - 0.415 / 0.258 / 0.176 ns

The slack figures are the flow's own, on sign-off's extraction (``flow/extract.tcl``), one corner a session. All 13 runs of the top-level testbench pass, as do the unit testbenches and the reference model's tests (30). The placed and the routed netlists are equivalent to the RTL (``make equivalence``), the scan shift passes through all four chains on the routed netlist, and the layer check passes. A sign-off run of ``--only size,bench,coverage,rtl`` passed all four on the synthesized netlist of this branch; its mutant check was stopped, because it ran beside a whole sign-off run and the machine ran out of memory.

With the larger netlist the floorplan stage had grown the die to 2,884 um, over the locked die-area goal. The floorplan now keeps the outline frozen with the RTL and checks utilization against a ceiling of 56% (``scripts/check_floorplan.py`` fails on a die of another height, seen with a frozen height of 2,884 um).

Whole sign-off run
------------------

Run: ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of ``82ef1fc`` with ``build/`` linked to a new, empty folder (about 100 minutes)::

   SIGNOFF FAIL feg_chip (not signed off): 27 passed; failed: mutants; open: routing; not applicable: frozen, rebuilt, levels, faults, record
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   survivor 2 (all): rtl/feg_edge_stepper.sv:66: u_core.u_stepper.merge_entry[36] inverted in '$signed(slope) <= SHALLOW_DOWN', in the logic of u_core.u_stepper.window_shallow

Every other check passed: slack in both modes at all corners, DRC, LVS, IR, equiv, rtl, gatesim, bench, coverage and the control-logic mutants. The new survivor changes which edges count as shallow, which moves only the rate and the count of slow groups. The sign-off bench holds twelve runs and the shallow page is not among them, so no run of the sign-off bench measures it. The better test is to measure the shallow page inside an existing sign-off run (the workload run, after the dense page), comparing its slow groups with the model and its rate with 2.0. That run was not made yet. The other four survivors are those of the frozen RTL (``runs/mutants.rst``).

The workload run now measures the shallow page after the dense one (``59ad0c7``). A copy of the RTL whose window reads the slope's bit 12 inverted fails it (``shallow: 8 slow groups, 0 predicted``), where the dense page alone had passed that copy. ``signoff run --only bench,mutants`` on ``59ad0c7``: bench 18 of 18, mutants 26 of 30 (86.7%, at least 85%) and 16 of 20 in control logic (80%, at least 70%); the shallow-edge survivor is gone.

The branch was merged at ``84cb22e``. The whole sign-off run of ``1b4452f``, which has the same RTL apart from one comment, gave SIGNOFF OPEN with only the top-layer 'tool:' row open, mutants 26 of 30 and 16 of 20 (``release.rst``).
