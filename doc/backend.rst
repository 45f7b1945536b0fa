Clock trees, routing and finishing
==================================

The back end takes the placed chip (``2_place.odb``) to a routed, filled GDS. It builds the four clock trees, repairs timing in both modes at the slow and the fast corner, routes on Metal1 to Metal5, and streams the layout with the pad ring, the bond pads, a seal ring and metal fill. The scripts are ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl``, with their settings in ``flow/backend_settings.tcl``. The router's make fragment in ``tools/`` runs them (see ``tools/README.rst``).

Timing is read in four scenes: the functional and the shift mode (``constraints/feg_func.sdc`` and ``constraints/feg_shift.sdc``), each at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C; SRAMs at -55 C). Every repair sees all four, so a hold fix for scan shift is weighed against the functional setup of the same path.

Clock trees
-----------

The core clock enters at the middle pad of the north side. Three trunk buffers (``sg13g2_buf_16``) take it down the 50 um channel between the hash banks to the centre of the core, where the lanes and the crossbar sit, and the tree fans out from there. Placing the trunk by hand keeps the tree's root at the centre, where no branch has to reach farther than half the core, and the trunk buffers are kept out of the repair steps. The three port clocks pass their test muxes first, and each tree starts at its mux output.

The kit's Liberty limits every pin to a fanout of 8, clock pins included. Leaf clusters therefore hold at most 8 sinks, within 60 um. The tree's skew is bounded at 150 ps, so the builder spends no skew on data paths and the port registers stay at their clock's mean arrival.

.. list-table::
   :header-rows: 1

   * - clock
     - root
     - sinks
     - buffers
     - depth
     - tree latency (slow)
     - tree skew (slow)
   * - ``clk``
     - trunk end at the core centre
     - 20,280
     - 5,853
     - 8
     - 1.35 to 1.48 ns
     - 133 ps
   * - ``in_clk``
     - ``u_in_clock_mux`` output
     - 606
     - 111
     - 5
     - 1.05 to 1.08 ns
     - 29 ps
   * - ``out_board_clk``
     - ``u_out_clock_mux`` output
     - 112
     - 51
     - 5
     - 1.02 to 1.03 ns
     - 14 ps
   * - ``spi_sclk``
     - ``u_spi_clock_mux`` output
     - 112
     - 40
     - 6 to 7
     - 1.06 to 1.08 ns
     - 16 ps

The latencies are the tree builder's own, from the root net. Timed from the pads at sign-off, the registers of ``clk`` see a mean arrival of 2.63 ns at the slow corner and 1.11 ns at the fast one.

**Forwarded clock.** ``out_clk`` is driven by an inverter of the ``out_board_clk`` domain. Once the tree is built, the inverter takes its clock from a copy of the leaf buffer that clocks the nearest output register, driven from the same net. Its input is thus clocked at the same level as the output registers, and both then pass a 30 mA pad into the board's 8 pF. At sign-off, ``out_data`` meets the window around the falling edge of ``out_clk`` with 0.08 ns of setup slack at the slow corner and 1.37 ns of hold slack at the fast corner. The data lags the clock by the register's clock-to-output delay and the scan output mux, which makes the setup side the tight one.

**Clock gates.** About 2,900 clock gates from synthesis are sinks of the ``clk`` tree, and each gate's output net gets a tree of its own. The registers behind a gate share an enable but not a place (the stepper's lane memory bits of one entry, for example, sit beside the lanes that read them), so an unbuffered gate output can run over a millimetre. The tree builder buffers each gated net where its registers lie apart, and balances the gated branches against the rest of the tree. It may also copy a gate beside each group of its registers, but made no copy in the final run.

**SPI read data.** The flip-flop that drives ``spi_miso`` launches on the falling edge. In shift mode the SPI domain runs on ``clk`` at 25 MHz, which leaves it 20 ns minus its clock latency to reach the tester's strobe 10 ns before the next rising edge, and its pad takes over 4 ns into 8 pF. Its clock inverter is therefore moved from its leaf to the first net below the SPI tree's root buffer, about 0.5 ns earlier. No register in the chip captures from this flip-flop, so only its pad path sees the change.

**SRAM clocks.** The SRAM clock pins are plain sinks of the ``clk`` tree, and they come out about 0.3 to 0.5 ns ahead of the registers. The read path gains that time, since the read data is captured by the bank read registers in the strips in front of the pin edges. The SRAM inputs keep more than 2 ns of setup slack, and hold into the SRAMs is repaired with a margin of 0.1 ns at both corners.

**Test mode.** In scan shift every domain runs on ``clk`` through its mux. The mux's clk input is therefore not left on a leaf of the ``clk`` tree, where the port domains would run a whole port tree behind the core. It is moved to the ``clk`` tree net whose depth, plus the mux and the port tree below it, equals the depth of the core registers, taking the nearest such net. In this run the muxes lie 1.3 to 1.6 mm from their taps, and slew repair puts repeaters on those wires. The remaining offset is left to hold repair in the shift scenes.

After the tree the constraints are read again with ``clock_tree_built`` set, so that port budgets taken with ``at_mean_arrival`` follow the tree, and the clocks are propagated. Then come slew and load repair, setup repair and hold repair with a margin of 0.1 ns. Slew and load repair keep 20% of each limit in hand, because sign-off's extraction reads some nets a few percent heavier than the router's. The stage checks that the scan enable reaches all 21,097 SCE pins through buffers with a fanout of 8 at most.

Routing
-------

Signals use Metal1 to Metal5. The grid owns TopMetal1 and TopMetal2, and uses Metal5 only over the SRAMs. The floorplan stage lays the tracks on the cells' grid, 0.48 um in x and 0.42 um in y on Metal1 to Metal5. Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for pin access and the detailed router, since crowding Metal2 slows detailed routing most.

After global routing the stage times the design on the global routes, repairs it and updates the routes. Antennas are repaired with ``sg13g2_antennanp`` diodes and a ratio margin of 30%. Fill cells go into every row gap before detailed routing. Only ``sg13g2_fill_1`` to ``sg13g2_fill_8`` are used, because the decap cells break the kit's Metal1 rule M1.b. The routed design is then extracted with the kit's extraction rules and timed again.

The ECO stage (``flow/eco.tcl``) reads the routed database, times it on extracted wires, removes the fill cells and repairs slew, setup and hold, and then slew and load once more, because timing repair can leave a weak buffer on a long scan-enable branch. Only new and resized cells are legalized. Every net on a changed cell loses its wires, the global routes are updated and the detailed router closes them. Diodes and fill cells are then placed again.

Finishing
---------

The finishing stage writes ``6_final.def`` and a flat ``6_final.v`` without the fill cells, for the scan shift simulation and the equivalence check. ``flow/stream_gds.py`` reads the DEF over the kit's LEFs in KLayout and replaces each cell with its own layout from the cell, pad, bond pad and SRAM libraries. The kit's pin purpose is datatype 2 on every metal. The stream copies the top cell's pin shapes onto the drawing datatype as well, so that the DRC deck sees the wires end on metal. The kit's ``sealring.py`` adds the seal ring in the 70 um band at the die edge. Three fill steps follow, each into the top cell only:

* The kit's ``filler.py`` fills TopMetal1 and TopMetal2. Its Metal1 to Metal5 squares (1 um on a 3 um pitch) left the routed core below the kit's window minimum of 25% on Metal2 to Metal5, and its Activ and poly step does not finish on this die, so both are switched off.
* ``flow/fill_metal.py`` fills Metal1 to Metal5 with strips along each layer's routing direction, cut to fit between the routes on the tracks, and with 3 um blocks in open areas. Every shape keeps 0.42 um from drawn metal and 0.6 um from other fill, is 1 um wide at least and 5 um at most, and covers 4 um2 at least. Fill stops at 48% in each 200 um tile, since the pad ring alone takes Metal5 near its global maximum of 60%. The script computes the global density and every 800 um window (stepped by 400 um) and writes nothing when one is outside 38 to 55% or 28 to 70%.
* ``flow/fill_frontend.py`` fills the ring between the core and the seal ring with tiles of a 3.8 x 4.0 um Activ filler crossed by a 4.4 x 2.0 um GatPoly filler, on a 5.3 x 5.0 um pitch, clear of every cell outline by 2 um. The free area is only about 1.8 mm2, so the GatPoly filler sits across the Activ filler, which the rules allow with 0.18 um of overhang. The script fails unless Activ ends between 36% and 54% and GatPoly at 16% or more.

Like the kit's filler, the metal fill also goes into free gaps inside the SRAM and pad cells. Its effect on their timing is not modelled.

Results
-------

The figures below are from the flow of commit ``6641c83`` at 8 threads, with the ECO stage, on the clock-gated netlist (87,624 cells, 21,098 flip-flops, 2,880 clock gates). The stage columns are the router's own timing on its own extraction. The sign-off column is from the full sign-off run on the final DEF and GDS (``runs/signoff_gated.rst``).

.. list-table::
   :header-rows: 1

   * - scene
     - after the tree: setup / hold WNS (ns)
     - after the ECO: setup / hold WNS (ns)
     - sign-off: setup / hold WNS (ns)
   * - func, slow
     - +0.14 / +0.22
     - +0.04 / +0.19
     - -0.32 / +0.24
   * - func, fast
     - +0.49 / +0.10
     - +0.47 / +0.07
     - +0.49 / +0.05
   * - shift, slow
     - +1.24 / +0.22
     - -1.20 / +0.19
     - +1.98 / +0.24
   * - shift, fast
     - +5.74 / +0.10
     - +5.07 / +0.07
     - +6.38 / +0.05

The router's extraction puts about 1.5 pF and 3.3 kohm inside the pad pin of every input and output pad, where sign-off's extraction sees about 0.2 pF. Port paths such as ``spi_miso`` in shift mode (-1.20 ns) therefore read far worse in the stage reports than at sign-off, where they pass. The other way round, sign-off takes the slow corner's wires at 1.12 times the nominal extraction, and a few paths between registers read worse there than in the stage reports.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route
     - 1,446 gcell edges over the adjusted capacity, none over the real one
   * - router violations
     - 0 after routing, 0 after the ECO
   * - antenna violations
     - 14 on the global routes, 0 after repair and after detailed routing
   * - ECO stage
     - 3,436 cells new or resized (2,670 of them hold buffers), 6,543 nets rerouted
   * - utilization after the ECO
     - 60% (3,277,103 um2 with the SRAMs)
   * - run time at 8 threads
     - clock tree 4 min (17.7 GB peak, for the trees behind 2,880 gates), routing 3 min, ECO 2 min, finishing 10 min (metal fill 5, picture 2)

The clocks check passes in both modes at every corner, with every register clock pin under 150 ps of slew at the typical corner. The tree builder does not balance the gated branches against the rest of the ``clk`` tree, though. In the clock-tree stage's report the ``clk`` registers' latency runs from 2.34 ns (an SRAM) to 3.87 ns (a stepper register behind a gate), where the tree without gates had 133 ps of skew. Paths from a gated register to an ungated one lose that difference. At sign-off three endpoints in lane 3 miss setup at the slow corner, by up to 0.32 ns and 0.52 ns in all. Each starts at a ``slot_te`` register behind a gate, clocked at 2.86 ns, and ends at an ungated ``te_less`` register clocked at 2.23 ns, and the launching register drives 357 fF. The next steps are to balance the gated branches once the tree is built, and to let the ECO stage time the slow corner with sign-off's 1.12 times the capacitance.

The layout picture is ``build/backend/final.png``. The GDS is written to ``build/gds/feg_chip.gds`` and the DEF to ``build/pnr/final.def``, where the sign-off configuration reads them.
