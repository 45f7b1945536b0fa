Final sign-off of the clock-gated chip
======================================

Run: ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of commit ``e9d805b``, with ``build/`` linked to a new, empty folder. The make call synthesized the RTL, built the floorplan, placement, clock trees, routing and ECO, streamed the GDS with seal ring and fill, wrote the hand-off views, ran the pad order, floorplan, four-state reset, scan shift and layer checks, then the whole sign-off run, and last the grid current check. It took 86 minutes on this machine, alone, the sign-off run about an hour of it. The run wrote ``runs/signoff.csv``.

::

   SIGNOFF OPEN feg_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item is the routing check's ``top_layer``, a 'tool:' row of ``signoff/pending``: the command counts the pins of the 40 signal pads and their bond pads on TopMetal2. ``make layer-check`` stands in for it and passes (below). The record check does not apply to a run that writes the record.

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
     - 0.821 (``edge_list1`` read data to ``stepper.r0_data1[57]``)
     - 0.120 (``out_data[0]``)
     - 0.310 (``level_bank2.in_wdata[30]`` to the SRAM's ``A_DIN[30]``)
     - 1.262
   * - func, typical
     - 2.259 (``in_data[1]``)
     - 0.333
     - 0.183
     - 1.345
   * - func, fast
     - 2.439 (``in_data[1]``)
     - 0.483
     - 0.112
     - 1.370
   * - shift, slow
     - 18.017
     - 1.519 (``spi_miso``)
     - 0.310
     - 6.724
   * - shift, typical
     - 18.782
     - 4.662
     - 0.184
     - 3.978
   * - shift, fast
     - 19.213
     - 6.264
     - 0.112
     - 2.641

TNS is zero everywhere. The flow's own report after the ECO (``flow/corner_report.tcl`` on sign-off's extraction) read setup +0.122, +0.336 and +0.483 ns and hold +0.310, +0.183 and +0.112 ns in the func mode at the slow, typical and fast corners.

Clocks and port budgets
-----------------------

::

   port_skew/func/slow_1p08V_125C/in_clk          0.061 ns (at most 0.5), 0 of 9 port registers over
   port_skew/func/slow_1p08V_125C/out_board_clk   0.021 ns (at most 0.5), 0 of 17 port registers over
   port_skew/func/slow_1p08V_125C/spi_sclk        0.072 ns (at most 3), 0 of 80 port registers over
   port_skew/shift/slow_1p08V_125C/clk            0.366 ns (at most 1.2), 0 of 33 port registers over
   slew/func/typ_1p20V_25C                        113.71 ps (at most 150), 0 of 21098 pins over

The mean clock arrival at the ``clk`` registers is 2.71 ns at the slow corner. The command's own skew figure (``clock_skew_ns``) is 0.596 ns. The flow's report gives the spread of the ``clk`` register arrivals after the ECO as 0.374 ns at the slow corner, 0.225 ns at typical and 0.150 ns at fast.

IR drop and grid currents
-------------------------

::

   drop/VDD  0.604 % (at most 3), 7.25 mV at clkbuf_leaf_746__000385_ (1986.68, 657.267)
   drop/VSS  0.626 % (at most 3), 7.51 mV at hold30271 (2175.08, 797.787)

``make em-check`` on the run's current files (worst item of each rail and of the via rows)::

   net  layer     worst   mA      limit mA  at (um)
   VDD  Metal1    0.745   0.1937  0.260     (3026.605, 1844.325)  0.26 um sg13g2_a22oi_1 pin
   VSS  Metal1    0.562   0.1321  0.235     (2993.680, 2006.932)  0.235 um sg13g2_sdfrbpq_1 pin
     VDD worst via row taken as one cut: 0.296 on Via4 at (2570.225, 2354.380)
     VSS worst via row taken as one cut: 0.259 on Via4 at (2523.275, 2349.320)
   check_em: PASS: every wire and via is inside its DC limit

Power on the sign-off workload is 125.4 mW, 45.1 mW of it in the clock network and 35.2 mW in the pads.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 3 of 3; 591 KLayout rules and density, no marker (extra rules off)
   * - lvs
     - 24 of 24; no mismatch
   * - equiv, rtl
     - 6 of 6 each; 21,098 of 21,098 registers' next states, clocks and resets proved equal to the synthesized netlist and to the RTL
   * - gatesim
     - 24 of 24
   * - bench
     - 18 of 18; 2.007 crossings a cycle on the dense page, bank access 6 cycles
   * - mutants
     - 26 of 30 caught (86.7%, at least 85%; 2 others proved equivalent, 1 set aside), 17 of 20 in control logic (85%, at least 70%)
   * - coverage
     - lines 99.0% (1,905 of 1,924), branches 97.9% (747 of 763)
   * - size, goals
     - 87,596 cells; die 9,804,900 um2 (at most 9,805,000)
   * - clocks, electrical, crossings, constrained, sdc, exceptions
     - all items pass

The project's own checks in the same make call all passed: south pad order (35 pads), floorplan and scan targets, four-state reset, scan shift through the four chains of the routed netlist (5,274 or 5,275 flops each), and ``make layer-check``::

   NETS: 111,515 signal and clock nets judged, 0 of them without wiring
   pad and bond pad pins above Metal5 (counted, not failed): 80 pins on 40 nets
   PASS: every signal and clock wire and via of NETS lies on Metal1 to Metal5

Not run here: the release run (``--release``), the kit's extra DRC rules, and the kit's antenna deck on this GDS.
