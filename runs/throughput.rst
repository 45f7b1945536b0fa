Sustained rate on the dense page
================================

Run: top-level testbench, ``+test=workload`` (case ``dense``: 4,480 pixels wide, 56 groups, bands of 14 groups, 57,692 crossings in the measured window), in the simulator, seed 1, on the RTL of commit ``80d33bd`` and then with the buffer depths below changed one at a time. The lanes' input handshakes, span handshakes and the output FIFO were counted by a monitor bound beside the testbench for these runs only.

The first run gave 1.915 crossings a cycle against the target of 2.0. Over the whole run the lanes had no crossing waiting in 56% of the cycles, refused one in 12%, and were held by the packer in 12%. The output port ran at its full rate (two transfers a record, never waiting for credit) whenever it had a record, but its FIFO was full in 5,036 cycles. Spans come in bursts (text regions give a span every few crossings, solid panels almost none), and a lane that waits on the packer fills its stepper FIFO. Every edge feeds all four lanes, so the stepper then stops and the other three lanes starve.

Larger bands, which cut the DEF bursts at band starts in half, changed nothing (1.911), so the bursts of spans and not of definitions set the rate. We deepened the buffers between a slow lane and the rest instead:

.. list-table::
   :header-rows: 1

   * - stepper lane FIFOs
     - output FIFO (records)
     - packer span queues
     - crossings a cycle
   * - 3
     - 8
     - 1
     - 1.915
   * - 6
     - 8
     - 1
     - 1.948
   * - 6
     - 16
     - 1
     - 1.965
   * - 6
     - 16
     - 4
     - 1.982
   * - 10
     - 16
     - 4
     - 2.007

The last row was the design until the side store (below), which also took the stepper lane FIFOs to 11 entries. It costs about 1,800 flip-flops more than the first. The margin over the target was 0.35%, which is small, and a lane that is slower on some page would miss it.

Dense page with shallow edges
-----------------------------

Run: top-level testbench, ``+test=workload``, seed 1, on the RTL of commit ``976981d``, with the files of case ``shallow`` in place of ``dense`` in a scratch copy of ``tests/cases``. The testbench now has a run of its own for this page, ``+test=shallow`` (the last run of ``make bench``), which gave the same figures and failed on the rate: ``BENCH FAIL: shallow: 1.006 crossings a cycle in the window, under 2.0``. It was kept in the bench as a known miss until the RTL change below. The case is the dense page with four of its translucent stripes turned by about one degree, two each way, so that their long sides are edges of 53 to 67 pixels a row. It stays within the limits of the dense page (0.11 spans and 0.14 output records a crossing, 58,122 crossings in the window). A second run of the same kind, with a monitor bound into the edge stepper, logged the length of every pass and gave the same figures.

::

   window GROUP_END 3 to 54: 58454 crossings in 58113 cycles (58122 crossings expected)
   FIGURE crossings_per_cycle 1.006
   FIGURE slow_groups 12

The output matched the model record by record, and SLOW_GROUPS matched the model's prediction of 12 unsorted groups, group by group (3, 4, 8 to 10, 32 and 39 to 44). The rate is half the target, so this page misses the sustained rate.

.. list-table::
   :header-rows: 1

   * - page
     - crossings in the window
     - cycles
     - crossings a cycle
     - slow groups
   * - dense (``+test=workload``)
     - 56,500
     - 28,153
     - 2.007
     - 0
   * - shallow
     - 58,454
     - 58,113
     - 1.006
     - 12

Every cycle of the window went to the stepper passes of groups 4 to 54, which add up to exactly 58,113 cycles. Eleven of those groups took the unsorted path:

.. list-table::
   :header-rows: 1

   * - pass
     - passes
     - cycles
     - cycles a pass
   * - step pass of a sorted group
     - 40
     - 21,869
     - 547
   * - sort pass of a slow group
     - 46
     - 14,884
     - 324
   * - run pass of a slow group (one row, one lane)
     - 33
     - 15,272
     - 463
   * - step pass of a slow group (row 3 only)
     - 11
     - 6,088
     - 553

A slow group's last pass costs what a step pass does, so the sort and run passes are the loss: 30,156 cycles, 2,741 a slow group and 52% of the window. A sort pass copies the list at about one entry a cycle, a slow group needs four of them on average, and each run pass feeds one lane at 0.64 crossings a cycle while the other three wait. Without the sort and run passes the window would take 27,957 cycles, and at 2.0 crossings a cycle it may take 29,227. The margin of 1,270 cycles is less than half of what one slow group costs, so a single slow group in the window already misses the target.

The groups are marked unsorted for two reasons, both found by replaying the stepper in the model:

* The list is keyed by xg, the x at the top of the group's first row, but a falling shallow edge crosses row k between (k+1) x 59 and (k+1) x 67 pixels further left. A row of this page has a crossing about every 16 pixels, so the edge's crossing reaches the lane behind 9 to 59 larger ones, more than the seven places that the lane's window absorbs. This marks groups 3, 4, 8 to 10 and 39 to 44.
* Stepping a rising shallow edge by four rows moves its key 258 pixels right, ahead of its neighbours in the list that the stepper reads. The merge with the next group's new edges compares each new edge with that key, so the 36 new edges of a text block at x 2,910 to 3,095 go ahead of the stepped entries behind it. The write window moves those entries up by only seven places, and one of them reaches lane 3 behind 33 larger crossings. This marks group 32.

On the frozen RTL the page was a miss of the sustained rate. Only seed 1 was run.

With the side store
-------------------

The side store (``shallow_fix.rst``) keys a falling shallow edge where it is leftmost and sends up to two shallow entries a pass by list position, and the stepper lane FIFOs hold 11 entries. The sign-off bench's workload run now measures the shallow page after the dense one, and fails if either page's slow groups differ from the model's prediction or its rate is under 2.0. These figures are from that run in the final sign-off run of the clean build of ``1b4452f`` (seed 1)::

   case dense: 1608 records, 12978 expected words, 61630 crossings
   window GROUP_END 3 to 54: 56511 crossings in 28056 cycles (57692 crossings expected)
   FIGURE crossings_per_cycle 2.014
   FIGURE slow_groups 0
   case shallow: 1598 records, 13507 expected words, 62066 crossings
   window GROUP_END 3 to 54: 56929 crossings in 28382 cycles (58122 crossings expected)
   FIGURE shallow_crossings_per_cycle 2.006
   FIGURE shallow_slow_groups 0

.. list-table::
   :header-rows: 1

   * - page
     - before (``e9d805b``)
     - with the side store (``1b4452f``)
   * - dense
     - 2.007, no slow group
     - 2.014, no slow group
   * - shallow
     - 1.006, 12 slow groups
     - 2.006, no slow group

The margins over the target are 0.7% on the dense page and 0.3% on the shallow page, still small. ``+test=shallow`` in ``make bench`` (continuous integration, ``.ci/run`` on a fresh clone of ``80374b3``) passes at 2.006 with no slow group (28,381 cycles in the window, against 28,382 in the workload run).
