Tape-out checks (release 1.3)
=============================

Release 1.2 left three things of a tape-out unshown on both outlines: the kit's extra DRC rules had never run, the metal fill was not in the timing, and the fill went into free gaps inside the SRAM and pad cells. This record holds the measurements on release 1.2's layouts, the changes, and the same measurements after them.

The release 1.2 layouts were rebuilt on a clean worktree of ``fda84c9`` with ``build/`` linked to an empty folder (``make place`` and ``make -f tools/backend.mk finish BACKEND_ECO=1``, each outline). Their final DEFs have the SHA-256 sums of release 1.2's runs (standard ``dea60f7e...``, as in release 1.1, compact ``e98f3513...``). The release 1.3 layouts come from the same flow with the new finishing steps of ``4e0f61d``. Their final DEFs, netlists and databases are byte for byte those of release 1.2: only the GDS changes.

Fill inside the cells
---------------------

``make fill-report`` (``scripts/fill_report.py``) on each GDS. Fill inside the SRAM and pad outlines, on the layers that those cells draw, in um2 (shapes in brackets). Activ and GatPoly fill lie inside no outline in either release.

.. list-table::
   :header-rows: 1

   * - cells, layer
     - standard 1.2
     - standard 1.3
     - compact 1.2
     - compact 1.3
   * - SRAM, Metal1
     - 9,769 (1,324)
     - 0
     - 10,158 (1,343)
     - 0
   * - SRAM, Metal2
     - 5,009 (1,005)
     - 0
     - 4,951 (992)
     - 0
   * - SRAM, Metal3
     - 17,675 (2,188)
     - 0
     - 16,919 (1,793)
     - 0
   * - SRAM, Metal4
     - 70,656 (8,786)
     - 0
     - 132,216 (16,697)
     - 0
   * - pad cells, Metal1
     - 176,480 (22,961)
     - 0
     - 150,283 (19,871)
     - 0
   * - pad cells, Metal2 (the 7 of 12 cells that draw it)
     - 267,278
     - 0
     - 264,800
     - 0
   * - pad cells, Metal3 / Metal4 / Metal5
     - 31,663 / 27,000 / 31,991
     - 0
     - 21,255 / 19,236 / 20,234
     - 0
   * - pad cells, TopMetal1 / TopMetal2
     - 5,675 / 127,026
     - 0
     - 4,356 / 123,956
     - 0
   * - bond pads, Metal2 to TopMetal2
     - 0
     - 0
     - 0
     - 0

The report fails on both release 1.2 files (11 cell groups and layers each) and passes on both release 1.3 files. Fill still lies inside outlines on layers that the cells do not draw, which the kit's layouts leave free: Metal5 and the top metals over the SRAMs (204,883 um2 of Metal5 in the standard outline), Metal2 in the pad fillers and corners that have none (507,473 um2), and Metal1 under the bond pads (114,420 um2). No document of the kit allows fill inside these cells or forbids it on their empty layers. SG13G2 Layout Rules, section 5.18, note 2, asks for sensitive areas to be kept clear with the no-fill layers. The SRAM datasheets and the I/O documents say nothing on fill.

Density
-------

Density in percent of the die, as the kit's density deck computes it (``make fill-report``), global and in the lowest 800 um window, with fill. The kit's limits are 35 to 60% global and 25% or more in a window on Metal1 to Metal5, 35 to 55% on Activ, 15% or more on GatPoly, and 25 to 70% on the top metals.

.. list-table::
   :header-rows: 1

   * - layer
     - drawn only, standard / compact
     - standard 1.2
     - standard 1.3
     - compact 1.2
     - compact 1.3
   * - Activ
     - 31.76 / 32.00
     - 41.65 / 34.72
     - 41.65 / 34.72
     - 42.39 / 36.86
     - 42.39 / 36.86
   * - GatPoly
     - 12.87 / 10.91
     - 18.60
     - 18.60
     - 16.92
     - 16.92
   * - Metal1
     - 28.76 / 30.28
     - 46.16 / 44.91
     - 45.38 / 44.17
     - 46.42 / 44.50
     - 45.43 / 43.77
   * - Metal2
     - 12.70 / 14.05
     - 41.43 / 34.30
     - 39.20 / 33.25
     - 40.57 / 33.36
     - 38.04 / 32.37
   * - Metal3
     - 28.74 / 31.05
     - 44.57 / 37.57
     - 42.63 / 33.41
     - 45.31 / 37.12
     - 43.48 / 32.71
   * - Metal4
     - 26.69 / 28.96
     - 47.75 / 43.89
     - 46.39 / 40.23
     - 49.06 / 43.79
     - 47.24 / 39.91
   * - Metal5
     - 24.86 / 26.99
     - 48.33 / 46.01
     - 48.05 / 45.58
     - 49.80 / 47.50
     - 49.50 / 46.14
   * - TopMetal1
     - 29.37 / 30.36
     - 47.50
     - 44.43
     - 47.95
     - 44.74
   * - TopMetal2
     - 27.58 / 28.18
     - 44.88
     - 43.19
     - 45.59
     - 43.96

The highest window with fill is 52.94% (compact Metal5, release 1.2), against a maximum of 75%. The compact outline's Metal2 stands at 38.04% global, just above the fill script's own target of 38% and 3% above the kit's minimum. The kit's density deck alone (``run_drc.py --density_only``) passed on both outlines with the keep-out markers and no keep-away yet (913 and 694 s). The lowest window of release 1.3 is 32.71% (compact Metal3), against 25%. The report's global figures equal the deck's to 0.01%.

Fill and timing
---------------

The bound: ``make -f tools/backend.mk fill-timing`` writes the fill of the final GDS into a copy of the final DEF as VSS special wires, each box as it is, and extracts both DEFs with ``flow/extract.tcl``. Each corner is then timed in both modes in a session of its own on each set of parasitics. On small DEFs the extraction was seen to count the special wires. A 102 um Metal2 wire has 8.33 fF alone, 13.42 fF with Metal2 fill 0.6 um away on both sides, 11.21 fF with Metal3 fill across it, and 8.33 fF with the fill 40 um away. The whole die fitted in one extraction (about 3 minutes and 1.5 GB for 1.2 million fill shapes), so no window around the worst nets was needed. Without fill the slacks equal those of the flow's extracted ECO-stage reports.

Grounded fill adds at least as much capacitance to ground as floating fill, so the figures are an upper bound on that part. The method leaves out signal-to-signal coupling through floating fill (the fill takes part of the signal-to-signal coupling to ground instead: 1,142,740 coupling capacitors become 957,672), the accuracy of the kit's extraction rules for fill shapes, thickness changes with density, the front-end fill, and coupling to metal inside the cells. The timer is the flow's own, not sign-off's slack check, whose worst setup and hold it matches within 2 ps on these layouts.

Release 1.2's fill (standard outline: 1,253,273 shapes, total net capacitance at typical +16.0%; compact: +13.6%), worst slack in ns without and with fill:

.. list-table::
   :header-rows: 1

   * - scene
     - standard, without / with
     - compact, without / with
   * - func setup, slow / typ / fast
     - +0.067 / +0.064, +0.302 / +0.300, +0.465 / +0.463
     - +0.072 / **-0.047**, +0.339 / +0.332, +0.497 / +0.495
   * - func hold, slow / typ / fast
     - +0.373 / +0.370, +0.212 / +0.210, +0.117 / +0.116
     - +0.238 / +0.253, +0.157 / +0.176, +0.101 / +0.096
   * - shift setup, slow / typ / fast
     - +1.711 / +1.364, +4.746 / +4.532, +6.286 / +6.150
     - +2.139 / +1.868, +5.016 / +4.844, +6.481 / +6.361
   * - shift hold, slow / typ / fast
     - +0.373 / +0.342, +0.212 / +0.205, +0.117 / +0.111
     - +0.238 / +0.217, +0.157 / +0.140, +0.101 / +0.082

The compact outline's func slow setup went negative at two endpoints, ``u_stepper.r0_data1[21]`` (-0.047 ns) and ``r0_data1[30]`` (+0.113 to -0.042 ns, a loss of 0.155 ns), TNS -0.089 ns. Both take read data of the ``u_edge_list1`` SRAM. On the keep-out fill (before the keep-away) the same path lost 0.132 ns: the launch clock at the SRAM came 0.284 ns later, the capture clock 0.246 ns later, and the data path took 0.100 ns more. The nets that gained the most were clock nets (the root net ``clknet_0__000385_`` +86 to +130 fF, the clk pad's unbuffered channel wire 43 to 74 fF) and long data nets of 150 to 450 fF (+64 to +99 fF each). The shift mode's ``spi_miso`` lost up to 0.35 ns, about 0.21 ns of it clock latency, since the tester's strobe is an ideal clock, but kept over 1.3 ns.

The fix keeps the fill from crossing any clock wire on the layers above and below, and 2.42 um from the wires of the func setup paths under 0.25 ns at the slow corner on their own layer (``doc/backend.rst``, Finishing). Three tries:

1. Every listed wire grown by 1.0 um on its own layer and 0.5 um on the neighbouring ones. Metal2 fell to 37.30% global and a window to 28.65%, and the fill script refused it. In scratch runs of the fill alone, a clock growth of 0.6 um on every layer passed on the standard outline (Metal2 38.20%) but would not on the compact one, and 0.3 um failed there (37.53%).
2. Clock wires with the crossing rule only, setup nets 2.0 um on their own layer and 0.5 um on the others (``42f998c``). Density passed and the bound was non-negative everywhere, with 15 ps left on the compact outline: its worst path lost 0.057 ns, about 0.021 ns of it clock, since the clock wires still had fill 0.42 um beside them on their own layer.
3. As try 2, with the clock wires also grown 1.0 um on their own layer on every metal but Metal2 (``4e0f61d``, kept). The fill then keeps 1.42 um from them, where the extraction adds 14% instead of 94%.

The lists hold 7,048 clock and 34 setup nets (standard) and 6,424 and 28 (compact). In the standard outline the markers of try 3 cover 0.230, 0.063, 0.427, 0.297, 0.222 and 0.018 mm2 on Metal1 to TopMetal1 (try 2: 0.036, 0.063, 0.082, 0.070, 0.040, 0.018).

Worst slack in ns without fill and with the fill of try 2 and try 3:

.. list-table::
   :header-rows: 1

   * - scene
     - standard, without / try 2 / try 3
     - compact, without / try 2 / try 3
   * - func setup, slow
     - +0.067 / +0.070 / +0.066
     - +0.072 / +0.015 / +0.034
   * - func setup, typ / fast
     - +0.302 / +0.305 / +0.301, +0.465 / +0.466 / +0.463
     - +0.339 / +0.336 / +0.337, +0.497 / +0.497 / +0.496
   * - func hold, slow / typ / fast
     - +0.373 / +0.373 / +0.377, +0.212 / +0.212 / +0.214, +0.117 / +0.116 / +0.117
     - +0.238 / +0.255 / +0.238, +0.157 / +0.172 / +0.172, +0.101 / +0.098 / +0.098
   * - shift setup, slow / typ / fast
     - +1.711 / +1.440 / +1.551, +4.746 / +4.579 / +4.651, +6.286 / +6.184 / +6.231
     - +2.139 / +1.917 / +2.040, +5.016 / +4.880 / +4.950, +6.481 / +6.385 / +6.438
   * - shift hold, slow / typ / fast
     - +0.373 / +0.350 / +0.377, +0.212 / +0.211 / +0.214, +0.117 / +0.116 / +0.117
     - +0.238 / +0.232 / +0.238, +0.157 / +0.147 / +0.165, +0.101 / +0.087 / +0.098

TNS is 0 in every scene with the fill of tries 2 and 3. With try 3 the compact outline keeps 34 ps on ``r0_data1[21]``, whose path loses 0.038 ns (0.057 in try 2), and ``r0_data1[30]`` keeps 84 ps. The largest loss on a func slow path outside the list is 0.092 ns (``r0_data1[61]``, +0.441 to +0.350 ns). On the standard outline the worst endpoints are the output ports ``out_data[0]`` to ``out_data[3]``, which move by 1 ps or less. Total net capacitance at typical rises 14.0% (standard) and 11.8% (compact), against 16.0% and 13.6% with release 1.2's fill. ``scripts/fill_compare.py --min-slack 0`` failed on the keep-out fill's compact reports (``func slow setup -0.059``) and passes on both outlines with tries 2 and 3.

The kit's extra DRC rules
-------------------------

The sign-off command's DRC check with ``extra_rules = true`` ran on release 1.2's GDS of each outline (``signoff run signoff/feg_chip.toml --only drc -j 4``, and ``feg_chip_compact.toml``, on the rebuild above, with the configuration's extra rules switched on in that worktree only). The check ran 863 KLayout rules and the density rules, against 591 and density without the extra rules. The kit's SRAM, pad and bond pad cells are black boxes to it, checked at their edges only.

.. list-table::
   :header-rows: 1

   * - outline
     - markers (main, density, extra)
     - not counted
     - run time
     - peak memory of the check
   * - standard, release 1.2
     - 0 (PASS, 3 of 3 items)
     - 847 where a bond pad meets its pad cell (Pad.fR on Metal2 to TopMetal2), as without the extra rules
     - 2 h 55 min (10,521 s)
     - 26.4 GB (sum over its processes, proportional set size); largest process 9.8 GB
   * - compact, release 1.2
     - 0 (PASS, 3 of 3 items)
     - the same 847
     - 2 h 30 min (8,970 s)
     - 24.6 GB; largest process 9.0 GB

The extra rules run in six parts beside the main and density decks. Five of them ended within 70 minutes (standard), while the sixth, with the front-end rules (NWell, pSD, Cont, GatPoly and their kin), ran on one core for 2 h 48 min (standard) and 2 h 24 min (compact) and set the run time. Neither outline has a marker of the extra rules, so nothing needed a fix and no row went to the pending list. The check's processes peaked at 26.4 GB in its first hour, when all parts ran together, and held about 10 GB after. The runs were not alone on the machine as the plan asked: the layout rebuilds, the fill runs, the continuous integration run and each other's check ran beside them (the compact check from 17:47, the standard one until 19:20). They never took more than 38 GB together, so the figures are the check's own, but its run time may be somewhat longer than alone.

A sign-off call peaks near 43 GB of the machine's 47 GB on its own (release 1.2, ``runs/compact.rst``), so the two do not fit together. ``make signoff`` therefore runs the extra rules as a second call on the same build after the main call (``make drc-extra``), and a sign-off of one outline now takes about 85 minutes plus about three hours.

Checks of release 1.3's GDS
---------------------------

Before the sign-off runs, single checks of the sign-off command ran on release 1.3's standard layout (build of ``4e0f61d``): ``signoff run signoff/feg_chip.toml --only lvs -j 4`` gave ``PASS lvs 24 of 24 items passed`` in 46 minutes (largest process 7.6 GB), and ``signoff run signoff/feg_chip_compact.toml --only lvs -j 4`` on the compact layout gave the same, 24 of 24, in 35 minutes, beside the extra-rule check of the standard layout. The new fill and its no-fill markers change nothing that the extraction sees. The extra-rule check of the standard layout's final GDS, ``make drc-extra SIGNOFF_ARGS="-j 4"`` (``signoff/feg_chip_extra.toml``), gave ``PASS drc 3 of 3 items passed`` in 2 h 35 min (9,295 s): 0 markers in the main, density and extra rules, and the same 847 Pad.fR markers not counted. Its processes peaked at 27.5 GB, with the compact LVS beside it. The compact layout's final GDS has not had the extra rules yet. The whole sign-off of the final GDS of either outline, and the release runs, have not been run yet.
