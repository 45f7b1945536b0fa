Clock trees, routing and finishing
==================================

The back end takes the placed chip (``2_place.odb``) to a routed, filled GDS. It builds the four clock trees, repairs timing in both modes at the slow and the fast corner, routes on Metal1 to Metal5, and streams the layout with the pad ring, the bond pads, a seal ring and metal fill. The scripts are ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl``, with their settings in ``flow/backend_settings.tcl``. The router's make fragment in ``tools/`` runs them (see ``tools/README.rst``).

Timing is read in four scenes: the functional and the shift mode (``constraints/feg_func.sdc`` and ``constraints/feg_shift.sdc``), each at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C; SRAMs at -55 C). Every repair sees all four, so a hold fix for scan shift is weighed against the functional setup of the same path. Each stage also reports every corner, the typical one included, in a session of its own (``flow/corner_report.tcl``), with the clock latency at the registers, gated and ungated apart.

Clock trees
-----------

The core clock enters at the middle pad of the north side and runs down the 50 um channel between the hash banks to the centre of the core, where the lanes and the crossbar sit, and the tree fans out from there. Three trunk buffers (``sg13g2_buf_16``) are meant to step down from the hash banks' south edge to the centre, 12, 420 and 830 um below it but never past the centre. In releases 1.0 and 1.1 the search for the channel's mouth also took the south level bank 2, which straddles the core's centre line below the centre, so every step ended at the centre: all three stood together there, and the pad drove the 1.3 mm channel wire alone. The standard outline keeps that placement (``trunk_steps`` of ``centre`` in ``flow/outline_standard.tcl``); the mouth is now found among the SRAMs above the centre, and the compact outline places the three buffers 12, 330 and 650 um below it, along the wire. At the slow corner on extracted wires (release 1.1 flow), the clock reaches the pad's core pin at 0.56 ns, the first trunk buffer's output at 0.84 ns and the tree's root at 1.08 ns. Placing the trunk by hand keeps the tree's root at the centre, where no branch has to reach farther than half the core, and the trunk buffers are kept out of the repair steps. The three port clocks pass their test muxes first, and each tree starts at its mux output.

In the compact outline the builder left the two halves of the ``clk`` tree 0.15 ns apart as a whole. After the tree, where the outline's ``clock_branch_levels`` asks for it, ``flow/cts.tcl`` takes the mean arrival of the registers below each buffer of the top levels and puts on the input of an early branch the delay cell whose delay comes nearest the gap to its latest sibling, until the gaps are within 0.04 ns or no cell narrows them. The standard outline leaves the tree as the builder made it.

The kit's Liberty limits every pin to a fanout of 8, clock pins included. Leaf clusters therefore hold at most 8 sinks, within 80 um. The tree's skew is bounded at 60 ps, so the builder spends no skew on data paths and the port registers stay at their clock's mean arrival.

The leaves aim at a slew of 180 ps at the slow corner, about 120 ps at typical, where sign-off allows 150 ps on clock pins, and the builder aims a fifth below that. They are driven by ``sg13g2_buf_2`` or ``sg13g2_buf_4``. Release 1.0 left the aim at the libraries' own pace of 84 ps, which took 1,995 leaves for about 11,100 sinks and made half of them ``sg13g2_buf_8`` or ``sg13g2_buf_16``. A leaf ``sg13g2_buf_8`` takes 16 uW on the workload and a leaf ``sg13g2_buf_4`` about half that, while the load it drives costs the same either way (``runs/power.rst``). At an aim of 150 ps with only the two small buffers, the builder could not balance the heavier leaves and the spread at the tree stage rose to 0.61 ns, so the aim went to 180 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - root
     - tree latency (slow)
     - tree skew (slow)
   * - ``clk``
     - trunk end at the core centre
     - 1.46 to 1.63 ns
     - 167 ps
   * - ``in_clk``
     - ``u_in_clock_mux`` output
     - 1.11 to 1.24 ns
     - 131 ps
   * - ``out_board_clk``
     - ``u_out_clock_mux`` output
     - 0.70 to 0.80 ns
     - 97 ps
   * - ``spi_sclk``
     - ``u_spi_clock_mux`` output
     - 0.92 to 0.93 ns
     - 9 ps

The four trees hold 2,212 buffers (1,548 ``sg13g2_buf_2``, 396 ``sg13g2_buf_4``, 178 ``sg13g2_buf_8`` and 90 ``sg13g2_buf_16``) over 21,755 sinks (registers, SRAM clock pins, clock gates and their copies). The latencies are the tree builder's own, from the root net, in the release 1.1 build of ``6a737ed``. The tree stage's own report puts the ``clk`` registers at 2.97 to 3.19 ns at the slow corner on placement estimates (spread 0.223 ns, 0.155 ns ungated). On extracted wires after the ECO they come at 2.65 to 2.89 ns (spread 0.248 ns, mean 2.74 ns), and the gates themselves take 0.15 to 0.32 ns, 0.24 ns on average.

**Forwarded clock.** ``out_clk`` is driven by an inverter of the ``out_board_clk`` domain. Once the tree is built, the inverter takes its clock from a copy of the leaf buffer that clocks the nearest output register, driven from the same net. Its input is thus clocked at the same level as the output registers, and both then pass a 30 mA pad into the board's 8 pF. At sign-off of the release 1.1 build, ``out_data`` meets the window around the falling edge of ``out_clk`` with 0.065 ns of setup slack at the slow corner and 1.38 ns of hold slack at the fast corner (release 1.0: 0.069 and 1.36 ns). The data lags the clock by the register's clock-to-output delay and the scan output mux, which makes the setup side the tight one.

**Clock gates.** Synthesis gives 3,266 clock gates, which include enables of one or two bits, since an idle register's clock pin takes about twice the energy of a gate. The registers behind a gate share an enable but not a place (the stepper's lane memory bits of one entry, for example, sit beside the lanes that read them), so a gate's output could run over a millimetre. Before the tree is built, each gate is therefore copied so that every copy clocks a cluster of registers close together, and the copy is placed at their centre. A cluster is split in halves until it holds at most 8 registers and its estimated load stays under 30 fF, counting 3 fF a clock pin and 0.19 fF a micron of the cluster's half perimeter. The gate's rising edge at typical grows by 4.3 ps a fF, so 30 fF keeps it near 125 ps. Release 1.0 split every cluster at four registers within 120 um, which cut most enable sets of five or six registers in two and gave 2,990 copies; the load rule gives 1,496. The gates and their copies are sinks of the ``clk`` tree and need no tree of their own, and the builder balances them against the ungated registers with the delay behind each gate taken into account. When each gate's output net had a tree of its own instead, the builder balanced those trees apart from the ``clk`` tree, and the gated registers came up to 1.2 ns later than the ungated ones at the slow corner (``runs/closure.rst``).

Repairs after the tree move some registers, and a few copies then drive more than the tree stage allowed. The ECO stage therefore splits again every gate whose edge at the slow corner passes 210 ps on extracted wires (about 130 ps at typical), with the new copies driven from the gate's own clock net.

**SPI read data.** The flip-flop that drives ``spi_miso`` launches on the falling edge. In shift mode the SPI domain runs on ``clk`` at 25 MHz, which leaves it 20 ns minus its clock latency to reach the tester's strobe 10 ns before the next rising edge, and its pad takes over 4 ns into 8 pF. Its clock inverter is therefore moved from its leaf to the first net below the SPI tree's root buffer, about 0.5 ns earlier. No register in the chip captures from this flip-flop, so only its pad path sees the change.

**SRAM clocks.** The SRAM clock pins are plain sinks of the ``clk`` tree, and they come out about 0.3 to 0.5 ns ahead of the registers. The read path gains that time, since the read data is captured by the bank read registers in the rows next to the strips in front of the pin edges (the strips themselves hold no cell, ``doc/floorplan.rst``, Keep-outs). The SRAM inputs keep more than 2 ns of setup slack, and hold into the SRAMs is repaired with a margin of 0.1 ns at both corners.

**Test mode.** In scan shift every domain runs on ``clk`` through its mux. The mux's clk input is therefore not left on a leaf of the ``clk`` tree, where the port domains would run a whole port tree behind the core. It is moved to the ``clk`` tree net whose depth, plus the mux and the port tree below it, equals the depth of the core registers, taking the nearest such net. In the release 1.1 build the ``in_clk`` mux takes the root net itself, and the ``out_board_clk`` and ``spi_sclk`` muxes lie 0.67 and 0.53 mm from their taps at depth 2 of 7, and slew repair puts repeaters on those wires. The remaining offset is left to hold repair in the shift scenes.

After the tree the constraints are read again with ``clock_tree_built`` set, so that port budgets taken with ``at_mean_arrival`` follow the tree, and the clocks are propagated. Then come slew and load repair, setup repair and hold repair with a margin of 0.1 ns. Slew and load repair keep 20% of each limit in hand, because sign-off's extraction reads some nets a few percent heavier than the router's. The stage checks that the scan enable reaches every SCE pin (26,799 with the gate copies) through buffers with a fanout of 8 at most.

Routing
-------

Signals use Metal1 to Metal5. The grid owns TopMetal1 and TopMetal2, and uses Metal5 only over the SRAMs. The floorplan stage lays the tracks on the cells' grid, 0.48 um in x and 0.42 um in y on Metal1 to Metal5. Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for pin access and the detailed router, since crowding Metal2 slows detailed routing most.

After global routing the stage times the design on the global routes and repairs it. Every net is then routed globally again, since an incremental update of the routes once sent a register's output round an SRAM. Antennas are repaired with ``sg13g2_antennanp`` diodes and a ratio margin of 30%. Fill cells go into every row gap before detailed routing. Only ``sg13g2_fill_1`` to ``sg13g2_fill_8`` are used, because the decap cells break the kit's Metal1 rule M1.b. The routed DEF is then extracted by ``flow/extract.tcl`` as sign-off extracts it: the kit's extraction rules, every via at the technology LEF's resistance, and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The router's own extractor reads the pad cells' pins as metal, and a platform script sets the vias to a tenth of their resistance, so no stage times routed wires with it.

The ECO stage (``flow/eco.tcl``) reads the routed database and times it on those parasitics. The tree was balanced on estimated wires, and on extracted ones the arrivals at the ``clk`` registers spread wider, mostly at the early end. After removing the fill cells, the stage puts a window of 0.26 ns where it holds the most ``clk`` registers at the slow corner (the latest such place on a tie), and puts a delay cell (``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1`` or ``sg13g2_dlygate4sd2_1``, about 0.13, 0.24 and 0.32 ns there) on the clock input of each gate, and then of each leaf buffer, whose registers come before the window, as long as its latest register stays inside it. Registers after the window are left to the timing repair: a late tail of a few branches would otherwise pull the whole tree after it. Then it splits the gates over the slew limit and repairs slew, setup and hold with a margin of 0.05 ns for setup and 20% for slew and load (in the compact outline, the hold repair buffers only endpoints under its margin of 0.1 ns; in the standard outline it pads every endpoint that it visits, as built for release 1.1), and then slew and load once more, because timing repair can leave a weak buffer on a long scan-enable branch. Only new and resized cells are legalized. Every net on a changed cell loses its wires, the global routes are updated and the detailed router closes them. Diodes and fill cells are then placed again.

Finishing
---------

The finishing stage writes ``6_final.def`` and a flat ``6_final.v`` without the fill cells, for the scan shift simulation and the equivalence check. ``flow/stream_gds.py`` reads the DEF over the kit's LEFs in KLayout and replaces each cell with its own layout from the cell, pad, bond pad and SRAM libraries. The kit's pin purpose is datatype 2 on every metal. The stream copies the top cell's pin shapes onto the drawing datatype as well, so that the DRC deck sees the wires end on metal. The kit's ``sealring.py`` adds the seal ring in the 70 um band at the die edge. Two marker steps and three fill steps follow, each into the top cell only.

The SRAMs, pad cells and bond pads are the kit's hard layouts, characterized without fill. No document of the kit allows fill inside them (the SRAM and I/O documents say nothing on fill), and SG13G2 Layout Rules, section 5.18, note 2, asks for sensitive areas to be kept clear with the metal no-fill layers. ``flow/fill_keepout.py`` therefore draws the kit's no-fill marker (datatype 23 of the metal) over the outline of every such instance, on each metal that its cell draws: Metal1 to Metal4 over the SRAMs, Metal1 to TopMetal2 over the pad and corner cells (Metal2 only over those pad fillers that draw it), and Metal2 to TopMetal2 over the bond pads. Metal5 and the top metals over the SRAMs, which the SRAM layouts leave empty, are filled as before.

The fill also loads the wires beside it. Grounded fill 0.42 um from a Metal2 wire on both sides adds 94% to the wire's capacitance in the kit's extraction rules, 14% at 1.42 um and under 1% at 2.42 um, and fill on the next layer adds 35 to 41% where it crosses the wire. With release 1.2's fill, the compact outline's worst func path at the slow corner (SRAM read data of ``u_edge_list1`` into ``u_stepper``) lost 0.17 ns and went below zero (``runs/tapeout.rst``). Before streaming, the stage therefore times the routed design in the func mode at the slow corner on its extracted parasitics and lists every clock net and every net of a setup path with less than 0.25 ns of slack. The margin covers the largest loss that the fill bound showed on a func path, 0.171 ns. ``flow/fill_keepaway.py`` grows the wires of the listed setup nets by 2.0 um on their own layer and 0.5 um on the layers above and below, and draws the no-fill marker there, so fill keeps 2.42 um from them on their layer and does not cross them. The clock nets are grown by 1.0 um on their own layer, so fill keeps 1.42 um from them, and get markers on their outlines on the layers above and below, so no fill crosses a clock wire. Metal2 is the exception: with the clock trees' 6,400 to 7,000 nets, any growth there took the compact outline's Metal2 below the fill's global target of 38% (37.53% at 0.3 um; the kit asks 35%), so on Metal2 the clock wires keep the usual 0.42 um. The settings are in ``flow/backend_settings.tcl``.

The fill steps:

* The kit's ``filler.py`` fills TopMetal1 and TopMetal2, clear of the TopMetal no-fill markers. Its Metal1 to Metal5 squares (1 um on a 3 um pitch) left the routed core below the kit's window minimum of 25% on Metal2 to Metal5, and its Activ and poly step does not finish on this die, so both are switched off.
* ``flow/fill_metal.py`` fills Metal1 to Metal5 with strips along each layer's routing direction, cut to fit between the routes on the tracks, and with 3 um blocks in open areas. Every shape keeps 0.42 um from drawn metal and from the no-fill markers, and 0.6 um from other fill, is 1 um wide at least and 5 um at most, and covers 4 um2 at least. Fill stops at 48% in each 200 um tile, since the pad ring alone takes Metal5 near its global maximum of 60%. The script computes the global density and every 800 um window (stepped by 400 um) and writes nothing when one is outside 38 to 55% or 28 to 70%.
* ``flow/fill_frontend.py`` fills the ring between the core and the seal ring with tiles of a 3.8 x 4.0 um Activ filler crossed by a 4.4 x 2.0 um GatPoly filler, on a 5.3 x 5.0 um pitch, clear of every cell outline by 2 um. The free area is only about 1.8 mm2, so the GatPoly filler sits across the Activ filler, which the rules allow with 0.18 um of overhang. The script fails unless Activ ends between 36% and 54% and GatPoly at 16% or more.

``make fill-report`` measures what fill lies inside the SRAM, pad and bond pad outlines, by layer, and the density of every filled layer globally and in its worst 800 um window as the kit's density deck computes it. It fails on fill inside an outline on a layer that the cell draws. ``make -f tools/backend.mk fill-timing`` bounds the fill's effect on timing. It puts the fill of the final GDS into a copy of the final DEF as VSS wires, extracts both DEFs with ``flow/extract.tcl`` and times each corner in both modes in a session of its own (``flow/fill_timing.tcl``). ``scripts/fill_compare.py`` then prints the worst slack by scene with and without the fill, the change on the 20 worst endpoints and the nets that gain the most capacitance, and fails when a slack with fill is negative. Grounded fill bounds the capacitance that floating fill adds to ground from above. The method leaves out the coupling between signals through floating fill, the extraction's accuracy for fill shapes (the rules are fitted to wires), thickness changes from density, the front-end fill and coupling to metal inside the cells. ``make signoff`` runs both after the layer check.

Results
-------

The figures below are from the release 1.1 build of ``6a737ed`` (``runs/release_1_1.rst``) at 8 threads, with the ECO stage, on the clock-gated netlist (89,069 cells, 21,743 flip-flops, 3,266 clock gates). The stage columns come from the stage's own report a corner, on placement estimates after the tree and on sign-off's extraction after the ECO. The sign-off column is from the slack check of that build's sign-off run.

.. list-table::
   :header-rows: 1

   * - scene
     - after the tree: setup / hold WNS (ns)
     - after the ECO: setup / hold WNS (ns)
     - sign-off: setup / hold WNS (ns)
   * - func, slow
     - +0.084 / +0.227
     - +0.067 / +0.373
     - +0.065 / +0.373
   * - func, typical
     - +0.304 / +0.149
     - +0.302 / +0.212
     - +0.301 / +0.212
   * - func, fast
     - +0.458 / +0.100
     - +0.465 / +0.117
     - +0.464 / +0.117
   * - shift, slow
     - +1.091 / +0.241
     - +1.711 / +0.373
     - +1.708 / +0.373
   * - shift, typical
     - +4.094 / +0.149
     - +4.746 / +0.212
     - +4.744 / +0.212
   * - shift, fast
     - +5.647 / +0.100
     - +6.286 / +0.117
     - +6.285 / +0.117

The worst setup path at every corner of the func mode is the output path to ``out_data[1]``. Between registers the slow corner keeps 0.66 ns (an SRAM read into the stepper).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``clk`` latency at the registers, after the ECO
     - 2.65 to 2.89 ns at the slow corner (spread 0.248 ns), 0.167 ns at typical, 0.136 ns at fast
   * - global route
     - 659 gcell edges over the adjusted capacity on the first pass and 704 on the last, all with free tracks
   * - worst setup between registers on global routes
     - +0.525 ns
   * - router violations
     - 0 after routing, 0 after the ECO
   * - antenna violations
     - 0 after the ECO
   * - ECO stage
     - 59 clock inputs delayed, 6 gates split, 1,520 cells new or resized (1,325 hold buffers), 2,782 nets rerouted
   * - utilization after the ECO
     - 57% in the router's report (standard cells and SRAMs over the core)
   * - run time at 8 threads
     - clock tree 1 min, routing 1 min, ECO 2 min, extraction and corner reports 1 to 2 min a stage, finishing 3 min

The layout picture is ``build/backend/final.png``. The GDS is written to ``build/gds/feg_chip.gds`` and the DEF to ``build/pnr/final.def``, where the sign-off configuration reads them.

Hand-off views
--------------

``make views`` writes the views that an integrator needs into ``build/views/``, from the final routed database (``5_eco.odb``), its DEF and its GDS. ``make signoff`` builds them right after the finishing stage. Each step runs again only when the content of its inputs changes, and the target fails unless every view exists and is not empty.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - how it is made
   * - ``feg_chip.gds``
     - all
     - a copy of the GDS that sign-off reads, with seal ring, fill and bond pads
   * - ``feg_chip.lef``
     - all
     - the router's abstract of the routed database: the die outline (3,450 x 2,842 um), the 44 ports on the TopMetal2 bond pads, and the obstructions of every layer
   * - ``feg_chip.v``, ``feg_chip.pg.v``
     - all
     - the routed netlist without fill cells, without and with supply pins
   * - ``feg_chip_slow.spef``, ``_typ``, ``_fast``
     - slow, typical, fast
     - ``flow/extract.tcl`` on the final DEF, extracted as sign-off does it
   * - ``feg_chip_slow.lib``, ``_typ``, ``_fast``
     - 1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C
     - a timing model of the whole chip in functional mode, with clocks propagated and the SPEF of that corner
   * - ``feg_chip_func.sdc``, ``feg_chip_shift.sdc``
     - all
     - the constraints of each mode, written back by the timer after it reads ``constraints/*.sdc``

We write each Liberty model in a session of its own, with only that corner's libraries loaded. With several corners loaded, the fast model would get the slow corner's clock-to-output and hide hold misses at the board. The models are made from the functional SDC without its ``set_driving_cell`` lines, because a driving cell on the clock ports would be counted into every arc.

The model leaves out path exceptions with ``-through`` or ``-to``. As a result, ``in_data[1]`` to ``in_data[3]`` also carry setup and hold arcs to ``clk`` and ``out_board_clk``. These come from scan data hops that functional mode never selects, which the SDC bounds at 15 ns, and they should not be timed at the board.

The constraints source a helper of the sign-off tools (``at_mean_arrival``). The hand-off SDC is the timer's own copy of the constraints, taken once they have been read, so it stands alone, as a comment at its top says. On the layout of ``364fca1`` the views took about 1.5 minutes at 4 threads, most of it the extraction (58 s, 1.3 GB).
