Tape-out checks (release 1.3)
=============================

Release 1.2 left three things of a tape-out unshown on both outlines: the kit's extra DRC rules had never run, the metal fill was not in the timing, and the fill went into free gaps inside the SRAM and pad cells. This record holds the measurements on release 1.2's layouts, the changes, and the same measurements after them.

The release 1.2 layouts were rebuilt on a clean worktree of ``fda84c9`` with ``build/`` linked to an empty folder (``make place`` and ``make -f tools/backend.mk finish BACKEND_ECO=1``, each outline). Their final DEFs have the SHA-256 sums of release 1.2's runs (standard ``dea60f7e...``, as in release 1.1, compact ``e98f3513...``). The release 1.3 layouts come from the same flow with the new finishing steps of ``42f998c``. Their final DEFs, netlists and databases are byte for byte those of release 1.2: only the GDS changes.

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

The report fails on both release 1.2 files (11 cell groups and layers each) and passes on both release 1.3 files. Fill still lies inside outlines on layers that the cells do not draw, which the kit's layouts leave free: Metal5 and the top metals over the SRAMs (203,146 um2 of Metal5 in the standard outline), Metal2 in the pad fillers and corners that have none (507,456 um2), and Metal1 under the bond pads (114,420 um2). No document of the kit allows fill inside these cells or forbids it on their empty layers. SG13G2 Layout Rules, section 5.18, note 2, asks for sensitive areas to be kept clear with the no-fill layers. The SRAM datasheets and the I/O documents say nothing on fill.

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
     - 45.51 / 44.17
     - 46.42 / 44.50
     - 45.54 / 43.83
   * - Metal2
     - 12.70 / 14.05
     - 41.43 / 34.30
     - 39.20 / 33.25
     - 40.57 / 33.36
     - 38.04 / 32.37
   * - Metal3
     - 28.74 / 31.05
     - 44.57 / 37.57
     - 43.46 / 35.38
     - 45.31 / 37.12
     - 44.25 / 34.81
   * - Metal4
     - 26.69 / 28.96
     - 47.75 / 43.89
     - 47.19 / 42.24
     - 49.06 / 43.79
     - 48.20 / 41.91
   * - Metal5
     - 24.86 / 26.99
     - 48.33 / 46.01
     - 48.23 / 45.87
     - 49.80 / 47.50
     - 49.69 / 47.04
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

The highest window with fill is 52.94% (compact Metal5), against a maximum of 75%. The compact outline's Metal2 stands at 38.04% global, just above the fill script's own target of 38% and 3% above the kit's minimum. The kit's density deck alone (``run_drc.py --density_only``) passed on both outlines with the keep-out markers and no keep-away yet (913 and 694 s). The report's global figures equal the deck's to 0.01%.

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

The fix keeps the fill from crossing any clock wire on the layers above and below, and 2.42 um from the wires of the func setup paths under 0.25 ns at the slow corner on their own layer (``doc/backend.rst``, Finishing). The first try grew every listed wire by 1.0 um on its own layer and 0.5 um on the neighbouring ones. It took Metal2 to 37.30% global and a window to 28.65%, and the fill script refused it. A growth of 0.6 um on the clock nets' own layer passed on the standard outline (38.20%) but would not on the compact one, and 0.3 um failed there (37.53%). The clock nets therefore keep only the crossing rule. The lists hold 7,048 clock and 34 setup nets (standard) and 6,424 and 28 (compact), and the markers cover 0.31 mm2 over all layers.

Release 1.3's fill, worst slack in ns without and with fill:

.. list-table::
   :header-rows: 1

   * - scene
     - standard, without / with
     - compact, without / with
   * - func setup, slow / typ / fast
     - +0.067 / +0.070, +0.302 / +0.305, +0.465 / +0.466
     - +0.072 / +0.015, +0.339 / +0.336, +0.497 / +0.497
   * - func hold, slow / typ / fast
     - +0.373 / +0.373, +0.212 / +0.212, +0.117 / +0.116
     - +0.238 / +0.255, +0.157 / +0.172, +0.101 / +0.098
   * - shift setup, slow / typ / fast
     - +1.711 / +1.440, +4.746 / +4.579, +6.286 / +6.184
     - +2.139 / +1.917, +5.016 / +4.880, +6.481 / +6.385
   * - shift hold, slow / typ / fast
     - +0.373 / +0.350, +0.212 / +0.211, +0.117 / +0.116
     - +0.238 / +0.232, +0.157 / +0.147, +0.101 / +0.087

TNS is 0 in every scene. The compact outline keeps 15 ps on ``r0_data1[21]``, whose path now loses 0.057 ns: about 0.021 ns of clock, since the clock wires still have fill beside them on their own layer, and 0.035 ns on the listed data nets, which gain 1 to 3 fF each. The largest loss on a func slow path outside the list is 0.090 ns (``r0_data1[61]``, +0.441 to +0.351 ns). Total net capacitance at typical rises 14.9% (standard) and 12.6% (compact). ``scripts/fill_compare.py --min-slack 0`` failed on the keep-out fill's compact reports (``func slow setup -0.059``) and passes on both outlines now.
