Release 1.1 build
=================

Run: ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of commit ``6a737ed``, with ``build/`` linked to a new, empty folder. The make call synthesized the RTL, built the floorplan in the frozen outline, placement, clock trees, routing and ECO, streamed the GDS with seal ring and fill, wrote the hand-off views, ran the pad order, floorplan, four-state reset, scan shift and layer checks, then the whole sign-off run, and last the grid current check. The layout stages took 8 minutes at 8 threads and the sign-off run 80 minutes. The run wrote ``runs/signoff.csv``.

::

   SIGNOFF OPEN feg_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item is the routing check's ``top_layer``, the 'tool:' row of ``signoff/pending``, on the same 40 pad nets as in release 1.0 (``clk`` on TopMetal2 at the north pad, and the 39 others). ``make layer-check`` stands in for it and passes. The power goal of release 1.1 is met in the goals check (112.11 mW, at most 116.4).

Timing
------

Worst slack of each kind, as the slack check reports it (ns, at least 0 required):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup between registers
     - output setup
     - hold
     - output hold
   * - func, slow
     - 0.657 (``edge_list1`` read data into ``stepper.r0_data1[55]``)
     - 0.065 (``out_data[1]``)
     - 0.373 (``stepper.r0_data0[58]`` to a scan input)
     - 1.299
   * - func, typical
     - 2.282 (``in_data[3]``)
     - 0.301
     - 0.212
     - 1.367
   * - func, fast
     - 2.439 (``in_data[3]``)
     - 0.464
     - 0.117 (``level_bank0.in_write`` to the SRAM's ``A_WEN``)
     - 1.384
   * - shift, slow
     - 17.773
     - 1.708 (``spi_miso``)
     - 0.373
     - 6.325
   * - shift, typical
     - 18.644
     - 4.744
     - 0.212
     - 3.735
   * - shift, fast
     - 19.130
     - 6.285
     - 0.117
     - 2.493

TNS is zero everywhere. The flow's own report after the ECO read setup +0.067, +0.302 and +0.465 ns and hold +0.373, +0.212 and +0.117 ns in the func mode at the slow, typical and fast corners, within 2 ps of sign-off. The ECO added 1,325 hold buffers (release 1.0: 1,018), for 85 endpoints under the 0.1 ns margin.

Clocks
------

Arrival of the active edge at the ``clk`` registers, late, from the ECO stage's report on sign-off's extraction (``flow/corner_report.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - ungated: min / mean / max (ns)
     - gated: min / mean / max (ns)
     - spread, all (ns)
     - spread in release 1.0 (ns)
   * - slow
     - 2.647 / 2.716 / 2.809
     - 2.645 / 2.749 / 2.893
     - 0.248
     - 0.415
   * - typical
     - 1.676 / 1.722 / 1.787
     - 1.673 / 1.747 / 1.839
     - 0.167
     - 0.258
   * - fast
     - 1.115 / 1.154 / 1.207
     - 1.118 / 1.175 / 1.251
     - 0.136
     - 0.176

The tree stage read 0.223 ns at the slow corner on placement estimates. The ECO put delay cells on 59 clock inputs whose registers came more than 0.26 ns before the latest one, and split 6 gates whose edge had passed 210 ps at the slow corner. The sign-off clocks check passed 16 of 16 items, with the worst clock pin at 133 ps at typical (limit 150 ps), ``clock_latency_ns`` 2.59, ``clock_skew_ns`` 0.49 and ``port_skew_ns`` 0.32.

The mean insertion delay at the slow corner is 2.74 ns in the stage's report. The pad's input cell gives 0.56 ns, the unbuffered 1.3 mm wire from the north pad down the channel between the hash banks 0.28 ns, the three trunk buffers, which all stand at the core centre, 0.24 ns, the tree of seven levels about 1.5 ns to the leaf outputs, and a clock gate 0.24 ns on average (0.15 to 0.32 ns).

Power, IR drop and grid currents
--------------------------------

Power on the sign-off workload is 112.11 mW (release 1.0: 129.35 mW), by group in ``power.rst``. The static IR drop is 6.10 mV on VDD (0.51%) and 5.54 mV on VSS (0.46%), against 36 mV. ``make em-check`` on the run's current files passes, and the worst item is a Metal1 pin of an ``sg13g2_buf_2`` at 0.612 of its limit.

Layout and other checks
-----------------------

Global routing left 659 gcell edges over the adjusted capacity on its first pass and 704 on the last, which the detailed router follows (release 1.0: 1,770 and 1,795), all with free tracks. The router and the ECO ended with no violation, and the antenna check with none. Sign-off passed DRC with no marker (main and density rules, the kit's extra rules off), LVS 24 of 24, equiv 6 of 6 and rtl 6 of 6 with 21,743 registers, gatesim 24 of 24, bench 18 of 18 (2.014 and 2.006 crossings a cycle, bank access 6 cycles), coverage 99.1% of lines and 98.0% of branches, and mutants 26 of 30 and 16 of 20. The size check counted 89,069 cells, 83,638 without buffers and ties. The pad order, floorplan and scan, four-state reset, scan shift (four chains of 5,435 or 5,436 flops) and layer checks of the same make call passed.

Antenna, stricter deck
----------------------

``make antenna-strict`` on this build's GDS (the kit's antenna deck with a net protected only by a diode on it, 4 threads, about an hour): ``PASS: 0 markers in 31 rule categories``.

Release run
-----------

Run: ``make signoff SIGNOFF_ARGS="--release -j 4"`` in a fresh clone of ``e9e902e``, whose design inputs are those of ``6a737ed`` (later commits change records and documents only), with ``build/`` linked to a new, empty folder. It rebuilt the chip from synthesis, ran the project's checks and the release run, and last the grid current check, which passed. It took 87 minutes.

::

   SIGNOFF FAIL feg_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Under ``--release`` the open 'tool:' row of the routing top-layer item counts as a failure, on the same 40 pad nets as above. Every other check passed. The goals check passed 4 of 4 (power 112.11 mW, at most 116.4), and the record check 39 of 39 against ``runs/signoff.csv``. The 37 figures that the run prints equal the recorded ones to the printed precision.

Not run
-------

The kit's extra DRC rules.
