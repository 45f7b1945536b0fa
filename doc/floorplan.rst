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
     - 468.96, 2,364.68
     - 885.60, 2,483.46
   * - ``u_hash_bank0``
     - 512x64
     - R0
     - 915.60, 2,292.12
     - 1,700.08, 2,483.46
   * - ``u_hash_bank1``
     - 512x64
     - R0
     - 1,750.08, 2,292.12
     - 2,534.56, 2,483.46
   * - ``u_level_bank1``
     - 256x32
     - R0
     - 2,564.56, 2,364.68
     - 2,981.20, 2,483.46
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

The coordinates are those of the die, whose core spans 395.04 to 3,054.72 um in x and 396.90 to 2,483.46 um in y. The north row is centred on the core's centre line, where the crossbar sits. The 50 um channel between the two hash banks carries the clock from the north pad down to the core's centre, where the tree will be built. The two 30 um channels beside it are dead ends. The south row puts ``u_edge_list0`` at the west end and ``u_edge_list1`` at the east end, and centres the two level banks under the crossbar with 40 um between them. The 108.80 um gaps beside the level banks let the port buses reach the spine. All south pin edges are level, 391.34 um above the south core edge, so the edge lists stand about 200 um above it, and the 72 um under the level banks joins the port band.

The spine between the rows is 1,502.10 um tall. It is meant for the decoder in the west, the stepper, the four lanes around the crossbar at the centre, and the packer south of the crossbar. The port band below the south row is meant for the input port under its pads in the west, the output port under its pads in the middle, and SPI and reset logic at the east end.

Placement runs without module regions. The lanes then take the four quarters around the core's centre and the crossbar settles just south of the hash banks, while the input port lands in the port band east of its pads, and the output port and the SPI end up in the spine. A trial with inclusive regions that held the registers of the input port, the output port and the SPI in the port band under their pads cost timing, because the SPI's snapshot registers read counters from all over the core. In that trial the total negative slack went from -62.98 to -86.75 ns, ``in_clk`` from +1.19 to -0.46 ns and the clock crossings from -0.71 to -1.76 ns, so the regions were dropped.

Keep-outs
---------

Rows stop 10 um short of every macro, which serves as the halo, and row pieces narrower than 40 um are removed, so no cell or filler can land in a blocked channel without rails. Placement blockages then keep the channels and pin edges for what belongs there.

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
     - 30% density
     - room for the port buses and their buffers
   * - 30 um in front of every pin edge, past the halo
     - 50% density
     - room for the bank registers and the pin escapes

Power grid
----------

The core supply enters at the six VDD and VSS pad pairs on the west, north and east sides and is spread by the pads' own supply rails around the ring. A ring of 10 um wide TopMetal1 and TopMetal2 lines, 6 um outside the core, is joined to the pads on the west, north and east sides. Inside the core, 6 um TopMetal1 columns at a 75.6 um pitch and 10 um TopMetal2 rows at a 100 um pitch carry the current to the Metal1 rails, each net on every other line. Over each SRAM, 2 um Metal5 rows at a 15 um pitch cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are joined to the TopMetal1 columns above them. ``VDD!`` and ``VDDARRAY!`` both go to VDD.

Metal5 straps were first foreseen in the core grid as well. We keep them to the macro grids, because Metal5 is the top signal layer and carries the horizontal crossbar buses through the spine. The drop below shows that TopMetal1 and TopMetal2 are enough without them.

For a hand estimate, 200 mW at 1.2 V spread evenly over the 5.45 mm2 core is 3.0e-8 A/um2. The TopMetal2 rows of one net form a sheet of 0.0145 x 100 / 10 = 0.145 ohm/sq, fed from the west and east sides of the ring, so the drop at the centre is about 3.0e-8 x 0.145 x 2,660^2 / 8 = 3.9 mV, and the TopMetal1 columns add a parallel path. A Metal1 rail between two columns of its net carries at most 9 uA, far below its limit of 0.44 mA, and no strap comes near its DC limit (15 and 16 mA/um on TopMetal1 and TopMetal2). The measured drop is several times larger, since the current enters at six pads a net and not along whole sides of the ring. The placement stage measures the static drop with the supply pads as sources and the pads' own current left out.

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

The 134 mW are the core's power at the default activity of the analysis. VSS drops more than VDD because each VSS pad stands one place farther from the south half of the core than its VDD partner. Scaled to the top of the expected range, both rails stay within 3%.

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

Running the flow
----------------

The make fragment ``tools/pnr.mk`` runs the stages. ``make -f tools/pnr.mk floorplan`` writes ``1_floorplan.odb``, ``place`` writes ``2_place.odb``, the placed DEF (``2_place.def``, also the input of the early sign-off check), the placed netlist and the pictures, and ``pnr-checks`` runs ``scripts/check_pads.py`` and ``scripts/check_floorplan.py`` on the placed DEF. A stage runs again only when the content of one of its inputs changes.
