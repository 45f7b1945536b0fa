Sustained rate on overlapped pages
==================================

Runs: top-level testbench in the simulator, seed 1, ``+test=overlap`` on pages of the overlapped-layer family that ``python3 model/make_cases.py --seed N --groups 90`` writes into a scratch folder (``--top narrow`` for the second kind), each page measured between the snapshots at 20% and 80% of its output records. The RTL was that of ``980e70d``, then scratch copies with one change each, then the commits below. Counters were read from a monitor bound into the lanes and the output port for these runs only, and synthesis was ``make synth`` (cells as it prints them).

The attempts were made on a side branch that is not kept. Its commit ``69a4a29`` is ``eef510c`` of the main line, ``c8b44fa`` is held by ``runs/patches/two_lookups.patch``, and ``a7c3560`` is that change with the lane's level retirement fix (``992c09e``).

Cause
-----

The pages are ten layers of shapes, one level deep each, under an opaque top layer that leaves gaps of 30 to 70 px. Almost every span lies in those gaps, and since the top shapes cover whole blocks, all four rows of a group reach a gap at the same x and all four lanes meet a burst of spans at once. On a page at 1.876 (an earlier draw of the family, 0.124 spans and 0.166 output records a crossing) each lane applied 0.47 crossings a cycle and sent 1,423 spans in 24,802 cycles, 1,363 of them through the hash and 13 from its fingerprint cache. A lookup was out 47% to 50% of the cycles, about 9 cycles each, the job queue was full 29% to 32% of the cycles and the sweep stopped 22% to 25%. The packer refused a span 6% to 11% of the cycles, the output FIFO was full 14% of the cycles and the output port sent in 71% of its cycles. So the span path sets the pace in the gaps: one lookup at a time, about 9 cycles, behind a fingerprint walk of about 5 cycles for the usual depth of 2.

The output side follows close behind. With two lookups out the lookup wait fell to 35% of the cycles, but lanes then waited on the packer in 10% of the cycles and the output FIFO was full 17% of the time, although the port was busy only 71%. The records of a gap come in a burst that the 16-record FIFO cannot hold.

Attempts
--------

1. Two hash lookups a lane (``c8b44fa``). The stack behind the waiting job has its fingerprint walked anyway, so its lookup now goes out at once with a tag bit, and an answer that comes first waits in the lane. The crossbar delays a second same-cycle answer to one lane by a cycle in a skid register. Eight lookups could fill both forward queues of four and wait on each other for good, so a bank takes a new lookup only while both banks held at most three a cycle earlier, which keeps them at seven. Alone it gained little (1.876 to 1.879 on the page above) because the output side then held the lanes, and it took the dense page down to 2.000.
2. A 32-record output FIFO (``69a4a29``). Alone it gained about 1%, and together with the first attempt 2% to 3% on the pages that miss.
3. A deeper job queue (scratch only). Eight entries gained 3% (1.876 to 1.939), sixteen no more (1.937), because queued stacks keep their slots of the active-level table pinned, and the sweep then stopped for want of a free slot in 19% of the cycles. It cost 1,823 cells at eight entries and 970 at six on top of the first attempt, and the three together (1.976 on that page) came to 91,621 cells, over the budget. It was dropped.

A cache fed with the other lanes' answers was also tried. It served 13% to 21% of the spans and left the rate unchanged (1.877), because the lane that reaches a gap first still makes every lookup and the others wait for it through the stepper.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - dense
     - shallow
     - overlap (committed page)
   * - ``980e70d``
     - 89,097
     - 2.014
     - 2.006
     - 1.928
   * - 32-record FIFO (``69a4a29``)
     - 89,864
     - 2.030
     - 2.023
     - 1.963
   * - and two lookups a lane (``c8b44fa``)
     - 90,612
     - 2.016
     - 2.012
     - 1.990

The 32-record output FIFO was taken into the design at ``eef510c`` and taken out again at ``e11a62b``: on the standard outline's layout of ``eef510c`` the whole sign-off run put power at 116.59 mW, over the project's goal of 116.4 mW (``runs/design_faults.rst``), for a gain of 0.5% to 2% on pages that miss the rate either way. The two lookups a lane are kept as ``runs/patches/two_lookups.patch`` (the RTL and unit benches of that attempt, which ``git apply`` puts on the main line) and are not in the chip. They change the hash protocol that the model check proved (plan, Insert and ordering rules, and the model check's models keep one lookup a lane), and they do not bring the family to 2.0 either, so we keep the proved protocol until its models cover two lookups a lane. The deeper job queue was dropped for its cells.

The family
----------

Each page is 4,000 px wide with 90 groups in bands of 8, from ``python3 model/make_cases.py overlap --seed 1 --seeds 26 --groups 90``. The model finds about 235 edges a row on them (the issue that asked for the family speaks of about 400 active edges a row, so the generator's pages are sparser than that description), 0.10 to 0.14 spans and 0.12 to 0.18 output records a crossing, and 31 to 247 stacks a band. No page has an unsorted group or an overflow, and none holds more than 11 levels.

Run: ``make build/bench/overlap.pass`` on each of the 26 pages in turn, simulator seed 1, in a worktree of ``eef510c`` with its RTL, then with the RTL of ``980e70d``, of ``a7c3560`` (the two lookups a lane and the FIFO, with the level retirement fix) and of ``e11a62b`` (the chip's RTL: the fixes without the FIFO) put in its place. ``e11a62b`` gives the figure of ``980e70d`` on every one of the 26 pages.

.. list-table::
   :header-rows: 1

   * - page seed
     - ``980e70d`` and ``e11a62b`` (in the chip)
     - ``eef510c`` (32-record FIFO)
     - ``a7c3560`` (not taken)
   * - 6
     - 1.864
     - 1.874
     - 1.917
   * - 24
     - 1.938
     - 1.952
     - 1.990
   * - 25
     - 1.956
     - 1.964
     - 1.999
   * - 19
     - 1.985
     - 1.998
     - 2.016
   * - 23
     - 1.995
     - 2.006
     - 2.014
   * - the other 21
     - 2.015 to 2.213
     - 2.027 to 2.218
     - 2.043 to 2.247

So the chip misses the rate on 5 of the 26 pages, by up to 6.8% (seed 6 at 1.864). Pages of the second kind, with top shapes 100 to 300 px wide and gaps of 40 to 90 px, come out with 0.208 to 0.237 spans and 0.259 to 0.306 output records a crossing from this generator, beyond the target's terms and the port's limit of 0.217, and ran at 1.42 to 1.67 before and after, at the port's rate.

The committed case ``overlap`` is the top 24 groups of seed 24 (three bands), at 1.928 on ``980e70d`` and ``e11a62b`` against 1.938 for the full page, 1.963 with the 32-record FIFO and 1.990 with the two lookups a lane as well. With 16 groups the same seed showed no drop (2.007).

::

   window of records 699 to 2796: 14314 crossings in 7192 cycles
   FIGURE overlap_crossings_per_cycle 1.990
   BENCH FAIL: overlap: 1.990 crossings a cycle in the window, under 2.0

What is left
------------

The target is missed on this family: the worst page runs at 1.864 crossings a cycle on the chip's RTL (``e11a62b``), and 5 of the 26 pages are under 2.0. The run ``overlap`` of ``make bench`` (the committed page, 1.928) stays in. ``signoff/pending`` lists it as ``feg_tb:overlap:crossings_per_cycle``, and ``make test`` counts it open while its last line is this rate miss, and fails on any other ending or on a pass. It is not part of the sign-off bench's workload run, whose dense and shallow pages give 2.014 and 2.006. The cause is the span path: a stack walk of about 5 cycles and one lookup of about 9 cycles a lane serve at most one span in about 9 cycles, and where all four lanes meet a gap of the top layer at once their job queues and the output FIFO fill.

The synthesis slack estimates of the two lookups a lane (ideal clocks and fan-out wires only) showed the lane's request register losing 0.66 ns, the hash state 0.40 ns and the crossbar's answer registers 0.87 ns. The chip's layout with the FIFO alone closed (``runs/design_faults.rst``). Only simulator seed 1 was run.
