Floorplan of the fillmap edge generator
=======================================

The chip is one flat core inside a ring of 60 pads. Its width is set by the south pad row, which must keep the previous part's lead order, and its height by the area of the netlist at 52% utilization. Inside the core, eight SRAMs stand in two rows along the north and south edges, with the logic spine between them and the port band below the south row. The scripts in ``flow/`` compute every size below from the kit's LEF and the netlist, and write them to ``build/pnr/reports``.

Die and core
------------

The south edge carries 35 pads in the previous part's lead order, abutted at the 80 um pad pitch. The four I/O supply pads at its east end get a 2 um gap on each side, which the kit's 2 um filler fills, because the kit's supply pads break rules where they abut another pad and its 1 um filler breaks the latch-up rules LU.d and LU.d1. A corner cell is 180 um square, and the pad cells start 140 um from the die edge, which leaves 70 um for the bond pads and 70 um for the seal ring.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - die width
     - 2 x (140 + 180) + 35 x 80 + 5 x 2
     - 3,450.00 um
   * - ring band
     - between the pad cells and the core, for the supply ring and the pad connections
     - 75 um
   * - core width
     - 3,450 - 2 x (320 + 75), cut to the 0.48 um site
     - 2,659.68 um
   * - core height
     - (cell area + macro area) / 0.52 / core width, in whole 3.78 um rows
     - 2,048.76 um (542 rows)
   * - die height
     - core height + 2 x 395, up to an even micron
     - 2,842.00 um

The cell area counts every flip-flop at the size of its scan twin, since the swap follows the floorplan. The clock-gated netlist of commit ``55b5387`` holds 87,624 cells, 21,098 of them flip-flops, and the floorplan stage gives a core of 5.45 mm2 at 51.9% utilization with the eight SRAMs (798,364 um2). The core is never made lower than the macro rows need, 391.34 + 480 + 191.34 um, so a netlist too small to reach that height is placed at a lower utilization.

The core is about twice as tall as the 1,070 um first estimated for some 31,000 cells. The rows keep their places at the north edge and 200 um above the south edge, so the extra height goes to the spine.

The other sides spread their pads evenly, on 2 um steps from the corner so that the gaps fill with the 2 um and larger fillers. The clock pad is the middle one of the five on the north side, at the die's centre line.

Macro rows
----------

Every SRAM has its signal pins on its bottom edge. The north row is placed as is (R0), flush with the north core edge, so its pins face south into the spine. The south row is mirrored (MX), so its pins face north into the same spine. No pin edge faces another macro, and none faces the core edge.

.. list-table::
   :header-rows: 1

   * - instance
     - SRAM
     - orientation
     - lower left (um)
     - upper right (um)
   * - ``u_level_bank0``
     - 256x32
     - R0
     - 468.96, 2,326.88
     - 885.60, 2,445.66
   * - ``u_hash_bank0``
     - 512x64
     - R0
     - 915.60, 2,254.32
     - 1,700.08, 2,445.66
   * - ``u_hash_bank1``
     - 512x64
     - R0
     - 1,750.08, 2,254.32
     - 2,534.56, 2,445.66
   * - ``u_level_bank1``
     - 256x32
     - R0
     - 2,564.56, 2,326.88
     - 2,981.20, 2,445.66
   * - ``u_edge_list0``
     - 512x64
     - MX
     - 395.04, 598.68
     - 1,179.52, 790.02
   * - ``u_level_bank2``
     - 256x32
     - MX
     - 1,288.32, 671.24
     - 1,704.96, 790.02
   * - ``u_level_bank3``
     - 256x32
     - MX
     - 1,744.80, 671.24
     - 2,161.44, 790.02
   * - ``u_edge_list1``
     - 512x64
     - MX
     - 2,270.24, 598.68
     - 3,054.72, 790.02

The coordinates are those of the die, whose core spans 395.04 to 3,054.72 um in x and 396.90 to 2,445.66 um in y. The north row is centred on the core's centre line, where the crossbar sits. The 50 um channel between the two hash banks carries the clock from the north pad down to the core's centre, where the tree will be built. The two 30 um channels beside it are dead ends. The south row puts ``u_edge_list0`` at the west end and ``u_edge_list1`` at the east end, and centres the two level banks under the crossbar with 40 um between them. The 108.80 um gaps beside the level banks let the port buses reach the spine. All south pin edges are level, 393.12 um above the south core edge (the 391.34 um of the settings, put on the row grid), so the edge lists stand about 200 um above it, and the 72 um under the level banks joins the port band.

The spine between the rows is 1,464.30 um tall. It is meant for the decoder in the west, the stepper, the four lanes around the crossbar at the centre, and the packer south of the crossbar. The port band below the south row is meant for the input port under its pads in the west, the output port under its pads in the middle, and SPI and reset logic at the east end.

Placement runs without module regions. The lanes then take the four quarters around the core's centre and the crossbar settles just south of the hash banks, while the input port lands in the port band east of its pads, and the output port and the SPI end up in the spine. A trial with inclusive regions that held the registers of the input port, the output port and the SPI in the port band under their pads cost timing, because the SPI's snapshot registers read counters from all over the core. In that trial the total negative slack went from -62.98 to -86.75 ns, ``in_clk`` from +1.19 to -0.46 ns and the clock crossings from -0.71 to -1.76 ns, so the regions were dropped.

Keep-outs
---------

Rows stop 10 um short of every macro, which serves as the halo, and row pieces narrower than 40 um are removed, so no cell or filler can land in a blocked channel without rails. Placement blockages then keep the channels and pin edges for what belongs there, and every one of them is a full blockage in both layouts.

.. list-table::
   :header-rows: 1

   * - area
     - blockage
     - reason
   * - the three channels of the north row
     - full
     - dead ends; the middle one carries the clock entry
   * - the 40 um gap between the south level banks
     - full
     - too narrow for logic that its neighbours could use
   * - the two side gaps of the south row
     - full (set as 30% density)
     - routing room for the port buses to the spine
   * - 30 um in front of every pin edge, past the halo
     - full (set as 50% density)
     - routing room for the pin escapes

The side gaps and the pin strips were planned as partial blockages, half used by the bank registers and the port buses' buffers. ``flow/macros.tcl`` sets them with a maximum density of 30% and 50% but without the soft flag. A blockage that is not soft is a hard one, and the placer and the filler step keep every cell out of it whatever its density, so both layouts hold no cell there, fill cells included, and lose about 140,000 um2 of rows in the compact outline (``runs/compact.rst``). The bank registers sit in the rows next to the strips, the SRAM inputs keep more than 2 ns of setup slack, and the strips and gaps give the router free tracks over the SRAM pins, which the south side gaps need most (``runs/compact.rst``, global route). We keep the blockages as they are, since making them soft would move the placement of both outlines.

Power grid
----------

The core supply enters at the six VDD and VSS pad pairs on the west, north and east sides and is spread by the pads' own supply rails around the ring. A ring of 10 um wide TopMetal1 and TopMetal2 lines, 6 um outside the core, is joined to the pads on the west, north and east sides. Its VDD and VSS loops stand 5 um apart, the least space that the kit's recommended rule TM2.bR gives beside a line wider than 5 um over a parallel run of more than 50 um; ``make drc-tm2`` checks that rule on the final GDS. Inside the core, 6 um TopMetal1 columns at a 75.6 um pitch and 10 um TopMetal2 rows at a 100 um pitch carry the current to the Metal1 rails, each net on every other line. Over each SRAM, 2 um Metal5 rows at a 15 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are joined to the TopMetal1 columns above them. ``VDD!`` and ``VDDARRAY!`` both go to VDD.

Metal5 straps were first foreseen in the core grid as well. We keep them to the macro grids, because Metal5 is the top signal layer and carries the horizontal crossbar buses through the spine. The drop below shows that TopMetal1 and TopMetal2 are enough without them.

For a hand estimate, 200 mW at 1.2 V spread evenly over the 5.45 mm2 core is 3.0e-8 A/um2. The TopMetal2 rows of one net, every other row and so 200 um apart, form a sheet of 0.0145 x 200 / 10 = 0.29 ohm/sq, fed from the west and east sides of the ring, so the drop at the centre is about 3.0e-8 x 0.29 x 2,660^2 / 8 = 7.7 mV, and the TopMetal1 columns add a parallel path. A Metal1 rail between two columns of its net carries at most 9 uA, far below its limit of 0.44 mA, and no strap comes near its DC limit (15 and 16 mA/um on TopMetal1 and TopMetal2). The measured drop is several times larger, since the current enters at six pads a net and not along whole sides of the ring. The placement stage measures the static drop with the supply pads as sources and the pads' own current left out.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop at 134 mW
     - scaled to 200 mW
     - limit
   * - VDD
     - 19.7 mV
     - 29.4 mV
     - 36 mV
   * - VSS
     - 21.3 mV
     - 31.8 mV
     - 36 mV

These figures come from the first placement run of the flow (commit ``4a04513``), on an earlier netlist and grid; the 134 mW are the core's power at the default activity of the analysis there. Sign-off of release 1.1 read 6.10 mV on VDD and 5.54 mV on VSS at 112.11 mW on the sign-off workload. VSS drops more than VDD because each VSS pad stands one place farther from the south half of the core than its VDD partner. Scaled to the top of the expected range, both rails stay within 3%.

Scan
----

After the floorplan, every rising-edge flip-flop is swapped for its scan twin with the same reset (``sg13g2_dfrbp_1`` to ``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, and the same for their drive 2 versions), and its scan enable is tied to the net of the ``scan_en`` pad. This happens before the power grid, because the stock scan replacement crashes once the grid exists. Of the 19,272 flip-flops, 19,271 are swapped. The one falling-edge flop (``u_spi.spi_miso``) stays a plain flop, because in a chain of rising-edge flops it would take its bit in the same cycle as its neighbour and shorten the chain by one shift.

After global placement, the flops are cut into four chains of equal length by location, in strips from west to east. Each chain runs north through the west half of its strip and back south through the east half, so both ends lie near the south pads. Chain n starts at the net of ``in_data[n]``'s pad and ends at the A1 input of ``u_scan_mux<n>/u_cell``, which drives ``out_data[n]`` in test mode. No chain ends on a synchronizer register: where one would, the last flop of that chain that belongs to no synchronizer moves to the end.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - flops
     - scan out
   * - 0
     - ``in_data[0]``
     - 4,817
     - ``out_data[0]``
   * - 1
     - ``in_data[1]``
     - 4,818
     - ``out_data[1]``
   * - 2
     - ``in_data[2]``
     - 4,818
     - ``out_data[2]``
   * - 3
     - ``in_data[3]``
     - 4,818
     - ``out_data[3]``

The chains are listed in ``build/pnr/results/scan_chains.txt`` as chain, index and instance, in shift order, beside the placed netlist ``2_place.v``. A shift simulation of that netlist brings a random pattern out of every chain after exactly its length in cycles.

Placement results
-----------------

The placement stage runs a timing-driven global placement at a target density of 0.60, stitches the chains, repairs slew, capacitance and fanout (the scan enable net gets its buffer tree here), and legalizes. Timing is read at the slow corner (1.08 V, 125 C) with the functional constraints and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after repair
     - about 126,000
   * - utilization
     - 53%
   * - setup WNS, all groups
     - -3.63 ns (``out_data`` to ``out_clk``)
   * - setup TNS
     - -58.91 ns
   * - worst setup slack of ``clk``
     - +0.01 ns
   * - trial global route
     - 8 gcell edges over the adjusted capacity by 8 tracks, none over the real one
   * - run time at 4 threads
     - 5 s for the floorplan, 45 s for placement

All other clock groups meet. The output port misses by 3.6 ns because, with ideal clocks, the data path counts the 4 ns that a 30 mA pad takes to drive the board's 8 pF, while ``out_clk``, which leaves through the same kind of pad, is taken at its source. Once the clock is propagated, both sides carry the pad delay. Placement moves the slack of ``clk`` by about half a nanosecond from one netlist to the next, so the figure above is no margin.

Compact outline (release 1.2)
-----------------------------

The compact outline is a second build of the same netlist, with the same pad order, package, board, constraints and function, in a die of the same width and at most 2,500 um high (at most 8,625,000 um2, against 9,804,900 um2). It is a derivative for area: it does not replace the standard outline above, which stays frozen as releases 1.0 and 1.1 built it. The settings that differ between the two stand in one file each, ``flow/outline_standard.tcl`` and ``flow/outline_compact.tcl``; ``make ... OUTLINE=compact`` selects the second and builds into ``build/compact/``.

The compact outline starts above the 52% utilization that the requirements give for the first outline, on purpose: the 52% set the frozen outline's height, and the standard outline keeps it. The area that the released layout leaves free is what the compact outline takes back.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - standard
     - compact
   * - die width
     - set by the south pad row, as above
     - 3,450.00 um
     - 3,450.00 um
   * - south pin edge above the core edge
     - set in the outline's file, put on the row grid
     - 391.34 um (393.12 um)
     - 300 um (298.62 um)
   * - least core height
     - south pin edge + least spine + hash bank height, as set
     - 1,062.68 um
     - 971.34 um
   * - die height
     - standard: frozen at RTL freeze; compact: the target's bound
     - 2,842.00 um
     - 2,500.00 um
   * - core height
     - die height - 396.90 (core bottom on the row grid) - 395, cut to whole 3.78 um rows
     - 2,048.76 um (542 rows)
     - 1,704.78 um (451 rows)
   * - core area
     - 2,659.68 um x core height
     - 5.449 mm2
     - 4.534 mm2
   * - utilization after the floorplan
     - (cells at their scan twins' size + SRAMs) / core, netlist of release 1.1 (2,088,677 + 798,364 um2)
     - 53.0%
     - 63.7%
   * - utilization after repair, estimate
     - release 1.1's final cell area without fill, 2,288,621 um2, with the SRAMs
     - 56.7%
     - 68.1%
   * - spine height
     - lowest north SRAM edge - south pin edge
     - 1,464.30 um
     - 1,214.82 um
   * - port band under the edge lists
     - lowest south SRAM edge - core edge
     - 201.78 um
     - 107.28 um

The rows keep their rules: the north row flush with the core's north edge and centred on the crossbar, the south row's pin edges level, the same channels, halos and blockages. The north row moves 343.98 um down with the core's north edge, and the south row 94.50 um down, which leaves a port band of 107 um under the edge lists instead of 202 um. The standard outline's port band is a third used (34% of its free area after placement and 35% after the ECO, by ``make cell-changes`` on this release's build of the standard outline). In the first compact trial (try 1 in ``runs/compact.rst``), which kept the 391.34 um, the spine was 1,120 um high and the placer filled the port band to 55% with stepper and lane logic, whose wires to the spine then loaded the south side gaps and drew a level-3 clock buffer of the tree into the band. With the lower south row the spine loses 249 um of its 1,464 um, and the same logic stands about 21% denser there.

The west and east pads are spread again over the shorter sides, with the same rule as before (even steps, each pad on a 2 um step from the corner): over 1,860 um of side, the 9 west pads stand 206.7 um apart and the 11 east pads 169.1 um apart, against 244.7 and 200.2 um in the standard outline, and every gap between pad cells is still 88 um wide or more (compact pad table) and filled by the kit's fillers. The north pads keep their x places and move down with the die edge; the clock pad stays in the middle of the five, on the die's centre line. The bond pads stay 5 um outside their pads. The pad table of the compact outline is ``doc/pads_compact.rst``.

The clock's entry gets shorter: from the north pad to the mouth of the channel between the hash banks and on to the core centre it runs about 930 um in a straight line instead of 1,100 um. In the standard outline the three ``clk`` trunk buffers stand together at the core centre, as built for releases 1.0 and 1.1, and the pad drives the channel wire alone. In the compact outline they stand along that wire, 12, 330 and 650 um below the channel's mouth, the last at the core centre.

The crossbar's paths get shorter, not longer: the south level banks are 249 um nearer the hash banks and the crossbar, which sits just south of the hash banks, so the worst bank-to-lane distance falls. The 6-cycle bound is kept by the RTL's pipeline, and the layout only has to meet each stage's 8.695 ns.

The power grid keeps its pitches. Over the lower core it has 17 TopMetal2 rows instead of 21, and the same 35 TopMetal1 columns. By the hand estimate above, 200 mW over 4.534 mm2 is 3.7e-8 A/um2, and the drop at the centre 3.7e-8 x 0.29 x 2,660^2 / 8 = 9.5 mV, against 7.7 mV in the standard outline: the width, which the sides feed across, is the same, and only the current density rises by the ratio of the core areas, 1.20. The placement stage's static analysis (the analysis' default activity, slow corner, pads' own current left out) read 12.0 mV on VDD and 10.0 mV on VSS for compact try 1 (``runs/compact.rst``), against 10.7 and 7.5 mV for the standard outline's build of the same flow; scaled by 1.20 from release 1.1's sign-off figures (6.10 and 5.54 mV at 112 mW), and then to 200 mW, the compact outline's drop would be about 13 mV on VDD and 12 mV on VSS, against the limit of 36 mV. Sign-off of the compact layout gives the figure that counts (``runs/compact.rst``).

Placement gets a target density of 0.70 instead of 0.60, since the cells at their scan twins' size fill 59% of the core less the SRAMs and 60% less their halos too. With 0.60 the placer would have to spread the spine's logic into the port band and the north row's side areas, which lengthens the paths to the lanes and loads the south gaps.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um), compact
     - upper right (um), compact
   * - ``u_level_bank0``
     - R0
     - 468.96, 1,982.90
     - 885.60, 2,101.68
   * - ``u_hash_bank0``
     - R0
     - 915.60, 1,910.34
     - 1,700.08, 2,101.68
   * - ``u_hash_bank1``
     - R0
     - 1,750.08, 1,910.34
     - 2,534.56, 2,101.68
   * - ``u_level_bank1``
     - R0
     - 2,564.56, 1,982.90
     - 2,981.20, 2,101.68
   * - south row
     - MX
     - x as in the standard outline, y 94.50 um lower
     - x as in the standard outline, y 94.50 um lower

The core spans 396.90 to 2,101.68 um in y, so the north row moves 343.98 um down (91 rows). The south row keeps its x places; its pin edges stand at 695.52 um, the edge lists from 504.18 um and the level banks from 576.74 um.

The compact layout is judged by the same sign-off as the standard one: ``signoff/feg_chip_compact.toml`` includes the same locked limits through ``signoff/feg_chip.common.toml`` and adds the compact die's area bound, and the pad order, floorplan, scan shift, four-state reset, layer and grid current checks run on the compact build too. The standard outline's settings moved into ``flow/outline_standard.tcl`` unchanged; a build of the standard outline after the move gave the same placed DEF, byte for byte, as before it, and a plain ``make signoff`` on a fresh clone of the release commit shows the release 1.1 figures again (``runs/compact.rst``).

Running the flow
----------------

The make fragment ``tools/pnr.mk`` runs the stages. ``make -f tools/pnr.mk floorplan`` writes ``1_floorplan.odb``, ``place`` writes ``2_place.odb``, the placed DEF (``2_place.def``, also the input of the early sign-off check), the placed netlist and the pictures, and ``pnr-checks`` runs ``scripts/check_pads.py`` and ``scripts/check_floorplan.py`` on the placed DEF. A stage runs again only when the content of one of its inputs changes.
