Release 1.0 build
=================

Run: ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of commit ``1b4452f``, with ``build/`` linked to a new, empty folder. This is the first whole run with the side store (``shallow_fix.rst``). The make call synthesized the RTL, built the floorplan in the frozen outline, placement, clock trees, routing and ECO, streamed the GDS with seal ring and fill, wrote the hand-off views, ran the pad order, floorplan, four-state reset, scan shift and layer checks, then the whole sign-off run, and last the grid current check. It took 120 minutes, the sign-off run about 100 of them, with the kit's stricter antenna deck (below) beside it. The run wrote ``runs/signoff.csv``.

::

   SIGNOFF OPEN feg_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item is the routing check's ``top_layer``, a 'tool:' row of ``signoff/pending``. The command counts the pins of the 40 signal pads and their bond pads on TopMetal2, which every signal pad of the kit has. ``make layer-check`` stands in for it and passes (below). An earlier ``--only routing`` run of the same command (1.6d) on the build of ``e9d805b`` gave the same item. The record check does not apply to a run that writes the record.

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
     - 0.586 (``stepper.write_data[39]`` to ``stepper.w1_xl[3][1]``)
     - 0.069 (``out_data[2]``)
     - 0.375 (lane 1 to lane 3 probe data, scan input)
     - 1.230
   * - func, typical
     - 2.134 (``in_data[4]``)
     - 0.305
     - 0.220
     - 1.332
   * - func, fast
     - 2.330 (``in_data[4]``)
     - 0.467
     - 0.125 (``level_bank3.in_addr[7]`` to the SRAM's ``A_ADDR[7]``)
     - 1.362
   * - shift, slow
     - 17.437
     - 1.894 (``spi_miso``)
     - 0.375
     - 6.447
   * - shift, typical
     - 18.453
     - 4.820
     - 0.220
     - 3.837
   * - shift, fast
     - 19.034
     - 6.310
     - 0.125
     - 2.573

TNS is zero everywhere. The flow's own report after the ECO (``flow/corner_report.tcl`` on sign-off's extraction, one corner a session) read setup +0.075, +0.308 and +0.468 ns and hold +0.375, +0.220 and +0.125 ns in the func mode at the slow, typical and fast corners, within 6 ps of sign-off. The worst setup path is an output path, so it follows the output budget, not the core. Against the build of ``e9d805b`` it is 51 ps worse, and the worst path between registers lost 0.235 ns (it is now inside the stepper).

Clocks and port budgets
-----------------------

::

   port_skew/func/slow_1p08V_125C/in_clk          0.083 ns (at most 0.5), 0 of 9 port registers over
   port_skew/func/slow_1p08V_125C/out_board_clk   0.044 ns (at most 0.5), 0 of 17 port registers over
   port_skew/func/slow_1p08V_125C/spi_sclk        0.174 ns (at most 3), 0 of 80 port registers over
   port_skew/shift/slow_1p08V_125C/clk            0.432 ns (at most 1.2), 0 of 32 port registers over
   slew/func/typ_1p20V_25C                        124.92 ps (at most 150), 0 of 21743 pins over

The mean clock arrival at the ``clk`` registers is 2.63 ns at the slow corner, and the command's own skew figure (``clock_skew_ns``) is 0.603 ns. The flow's report of the ``clk`` register arrivals:

.. list-table::
   :header-rows: 1

   * - stage
     - slow
     - typical
     - fast
   * - clock tree, placement estimates (ungated / all)
     - 0.150 / 0.236 ns
     - 0.115 / 0.172 ns
     - 0.117 / 0.160 ns
   * - after the ECO, extracted wires (ungated / all)
     - 0.282 / 0.415 ns
     - 0.172 / 0.258 ns
     - 0.115 / 0.176 ns

The spread of all ``clk`` registers at the slow corner, 0.415 ns, is over the 0.3 ns aimed at. Setup and hold pass at every corner with it.

IR drop and grid currents
-------------------------

::

   drop/VDD  0.627 % (at most 3), 7.53 mV at max_cap25395 (2256.55, 794.077)
   drop/VSS  0.572 % (at most 3), 6.86 mV at u_core.u_stepper.r0_addr[1]$_DFF_P_ (1803.3, 615.837)

``make em-check`` on the run's current files (worst item of each rail and of the via rows)::

   net  layer     worst   mA      limit mA  at (um)
   VDD  Metal1    0.767   0.1993  0.260     (3028.198, 2041.035)  0.26 um sg13g2_a21oi_1 pin
   VSS  Metal1    0.592   0.1479  0.250     (397.770, 1916.247)   0.25 um sg13g2_buf_1 pin
     VDD worst via row taken as one cut: 0.302 on Via4 at (2570.225, 2354.380)
     VSS worst via row taken as one cut: 0.266 on Via4 at (2523.275, 2349.320)
   check_em: PASS: every wire and via is inside its DC limit

Power on the sign-off workload is 129.4 mW, 47.5 mW of it in the clock network and 35.4 mW in the pads.

Layout
------

Global routing left 1,770 gcell edges over the adjusted capacity, all with free tracks (``GRT-9038``: 0 edges short of tracks), and the router and the sign-off routing check found no violation, open or short. ``make cell-changes`` on this build:

.. list-table::
   :header-rows: 1

   * - DEF
     - standard cells (um2)
     - (cells + SRAMs) / core
   * - placement
     - 2,193,568
     - 54.9%
   * - clock tree
     - 2,347,841
     - 57.7%
   * - route
     - 2,370,911
     - 58.2%
   * - ECO
     - 2,378,473
     - 58.3%

The floorplan check read 53.0% in the frozen outline (at most 56%). The ECO added 1,018 hold buffers and 2 repair buffers and resized 123 logic cells and buffers. The die is 3,450 x 2,842 um (9,804,900 um2, goal at most 9,805,000) and the core 2,659.68 x 2,048.76 um.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc
     - 3 of 3; 591 KLayout rules and density, no marker (extra rules off)
   * - lvs
     - 24 of 24; 308,335 instances, 116,041 nets and 44 ports compared, no mismatch
   * - equiv, rtl
     - 6 of 6 each; 21,743 of 21,743 registers' next states, clocks and resets proved equal to the synthesized netlist and to the RTL
   * - gatesim
     - 24 of 24
   * - bench
     - 18 of 18; 2.014 crossings a cycle on the dense page and 2.006 on the shallow page, no slow group on either; bank access 6 cycles
   * - mutants
     - 26 of 30 caught (86.7%, at least 85%; 3 others proved equivalent, 1 set aside), 16 of 20 in control logic (80%, at least 70%)
   * - coverage
     - lines 99.1% (2,027 of 2,046), branches 98.0% (794 of 810)
   * - size, goals
     - 84,270 cells without buffers and ties (at most 93,000), 89,826 in all; die 9,804,900 um2
   * - clocks, electrical, crossings, constrained, sdc, exceptions, antenna, structure, placement, grid, macros, parasitics, corners, power, ir
     - all items pass

The project's own checks in the same make call all passed: south pad order (35 pads), floorplan and scan targets, four-state reset, scan shift through the four chains of the routed netlist (5,435 or 5,436 flops each, each pattern out after exactly its length), and ``make layer-check``::

   NETS: 115,997 signal and clock nets judged (USE CLOCK 8,343, USE SIGNAL 107,654), 0 of them without wiring
   pad and bond pad pins above Metal5 (counted, not failed): 80 pins on 40 nets
   PASS: every signal and clock wire and via of NETS lies on Metal1 to Metal5

Hand-off views
--------------

The same make call wrote the six views of ``make views`` into ``build/views``: the GDS, the LEF abstract, the netlists without and with supply pins, SPEF at three corners, the SDC of each mode, and a Liberty model at each corner, each written in a session with only its corner loaded. Their own timing of the func mode reads setup +0.075, +0.308 and +0.468 ns and hold +0.375, +0.220 and +0.125 ns at the slow, typical and fast corners, and the clock-to-output of ``out_data[0]`` at the smallest load is 4.97, 3.03 and 2.11 ns, so each model carries its own corner's delays.

Antenna, stricter deck
----------------------

``make antenna-strict`` runs the kit's antenna deck with a change made at run time, so that a net counts as protected only by a diode on it. It ran on this build's GDS with seal ring and fill (60 minutes at 4 threads, 6.3 GB)::

   PASS: 0 markers in 31 rule categories of antenna_strict.lyrdb

Release run
-----------

Run: ``make signoff SIGNOFF_ARGS="--release -j 4"`` in a fresh clone of ``7c6f46a``, with ``build/`` linked to a new, empty folder, 2026-12-21. The commits between ``1b4452f`` and ``7c6f46a`` change no design input (documents, run records, a comment of the case generator, CI's comments and the ``antenna-strict`` target). The make call rebuilt the chip from synthesis to GDS, wrote the six views, ran the project's checks (all passed, with the same figures as above: views' func setup +0.075, +0.308 and +0.468 ns, 35 south pads in order, layer check as above), then the release run, and last the grid current check (passes, worst item 0.767 of its limit). It took 130 minutes, the release run 111 of them. A release run started on the build of ``1b4452f`` the day before was cut off by a machine stop and gave no verdict; this is the one release run that ended.

::

   FAIL  routing      5 of 6 items passed, 4629 s
           fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 1726.000 2737.000 um, in_clk on TopMetal2
           at 1160.000 105.000 um, in_data[0] on TopMetal2 at 360.000 105.000 um, ... and 35 more [open: tool: ...]
   PASS  record       39 of 39 items passed, 0 s
   figures: ... setup_slack_ns=0.069392 hold_slack_ns=0.12466 synth_cells=89826 power_mw=129.35 die_area_um2=9.8049e+06
   SIGNOFF FAIL feg_chip (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Under ``--release`` a pending row no longer makes a check open: the release bars allow nothing open, so the routing top-layer item, a 'tool:' row that ``make layer-check`` stands in for, fails the release. Every other check passed: lock, design, size, structure, placement, antenna, equiv, grid, bench, crossings, coverage, parasitics, electrical, corners, slack (36 of 36), exceptions, constrained, sdc, clocks, power, macros, rtl, ir, drc (3 of 3), gatesim (24 of 24), lvs (24 of 24), mutants (26 of 30 and 16 of 20, the same survivors as in ``mutants.rst``), goals and record. The record check compared this build's main figures with ``runs/signoff.csv`` from the build of ``1b4452f`` and found all 39 within 2%; the 37 figures that the run prints on its ``figures:`` line equal those of ``runs/signoff.csv`` to the printed precision, so the rebuild gives the recorded layout's figures. The release is therefore not signed off by the command: its one failing item is the 'tool:' row above, and the design's own figures meet every limit.

``make antenna-strict`` ran again on the GDS of this rebuild, beside nothing else (16:22 to 17:27, 4 threads, 5.2 GB at most)::

   PASS: 0 markers in 31 rule categories of build/antenna/strict.lyrdb

Not run
-------

The kit's extra DRC rules were not run (the sign-off configuration leaves them off above 10,000 cells). The metal fill inside the SRAM and pad cells is not modelled in timing.
