Compact outline (release 1.2)
=============================

Release 1.2 lays the netlist of release 1.1 out a second time, in a die of the same width and at most 2,500 um high (``floorplan.rst``, Compact outline). This record holds the measurements of the release 1.1 layout that the work started from, the tries, and the figures before and after. Stage figures come from the flow's own reports (``flow/corner_report.tcl`` on extracted wires after routing), region figures from ``make cell-changes``, congestion from ``make congestion-map``, hold buffers from ``make -f tools/backend.mk hold-report``.

Release 1.1 layout, measured
----------------------------

The standard outline was built again in this release from the flow of ``c877770`` (the build of release 1.1): its ECO-stage report read the release figures again (setup +0.067, +0.302 and +0.465 ns and hold +0.373, +0.212 and +0.117 ns in the func mode at slow, typical and fast). Builds of the standard outline with the later flows gave DEFs with the same checksums: placed, ECO and final DEF with ``0b17816``'s first form, tree-stage and ECO DEF after the trunk and hold options moved into the outline files, and placed and tree-stage DEF with the flow of ``07b59a8``.

Utilization by region, standard cells over the free area of each region (the region less the SRAMs and their 10 um halo), fill left out:

.. list-table::
   :header-rows: 1

   * - region
     - after placement
     - after the ECO
   * - spine (790.02 to 2,254.32 um)
     - 51.1%
     - 53.5%
   * - port band under the south row
     - 33.9%
     - 34.9%
   * - under the south level banks
     - 55.4%
     - 59.9%
   * - beside and under the north level banks
     - 0.4% and 16 to 22%
     - 0.9% and 22 to 26%
   * - north channels, south gaps
     - 0 (blocked)
     - 0 (blocked)
   * - pin strips, 30 um in front of each pin edge
     - 0
     - 0
   * - whole core, SRAMs as cells
     - 54.8%
     - 56.7%

The pin strips and the south side gaps carry placement blockages of 50% and 30% density, and hold no cell at all, fill included, in either outline: the placer and the fill treat them as full blockages. The plan meant them as half-used room for bank registers and pin escapes; the layouts lose about 140,000 um2 of row area there (compact outline). This is recorded and not changed in release 1.2, since it would move the placement of both outlines.

Cells by group after the ECO (cells, area in um2): logic 57,560 (553,913); flip-flops 21,743 (1,381,129); clock network 7,043 (175,716), of which 2,212 tree buffers and inverters, 3,266 clock gates from synthesis, 1,502 gate copies and 59 balance delay cells (428); repair buffers 21,346 (147,647); hold buffers 2,226 (20,960); tie cells 1,271 (9,224); antenna diodes 6 (33).

Global route of the route stage, gcells over the adjusted capacity: 592 (16 horizontal, 576 vertical), 1,195 tracks over in all, by layer Metal2 1,105, Metal3 19, Metal4 69 and Metal5 2, every one with free tracks left. By place: the south side gaps 177 and 254 gcells (240 and 521 tracks), the centre gap between the south level banks 84 (343), the spine 53 (61). The router reports the tightest area at 103% of what detailed routing can fill. The route's log prints the table by layer only for its first global route; the two later ones (after repair, and the incremental one of the antenna step) give totals: 716 and 704 gcell edges.

Hold buffers
~~~~~~~~~~~~

The tree stage adds 763 hold buffers, the global-route repair 138 and the ECO 1,325 (2,226 in all; release 1.0: 1,018 from the ECO). ``hold-report`` on the final database at the fast corner, with each buffer's worst path re-timed without the buffers of its own stage, shows why the ECO adds so many: its hold repair pads every endpoint that it visits, including those that already meet the 0.1 ns margin. At the route stage only 54 of the 1,158 endpoints that the ECO buffered were under 0.1 ns; the other 1,104 had 0.10 to 0.17 ns (median 0.135 ns) and were lifted to a median of 0.185 ns. 1,216 of the 1,325 buffers would leave their endpoint at or above the margin without them. By kind: 784 on scan data (Q to the scan input of the next flop), 256 on SRAM inputs, 163 on crossings and synchronizers (hold timed in shift only), 121 on register data, 1 from a port. Only 33 are needed in the shift mode alone, and only 15 serve a register behind one of the ECO's balance delay cells, so neither the shift scenes nor the balance cells are the cause; the margin is only in part, since at 0.05 ns the same repair gave 185 buffers and 47 of the 76 buffers needed at 0.1 ns are on SRAM inputs. The count does not follow the arrival spread, which fell from 0.415 to 0.248 ns, but the number of endpoints that stand just above the margin.

A trial of the ECO on a copy of the route-stage database, with the repair's option to buffer only endpoints under the margin, added 54 hold buffers (51 needed) instead of 1,325, changed 165 cells instead of 1,520, rerouted 333 nets instead of 2,782, and left setup as it was (+0.067 ns slow, +0.465 ns fast) with hold at +0.101, +0.160 and +0.264 ns (fast, typical, slow), router DRC 0. The standard outline keeps the padding as built for release 1.1; the compact outline takes the option (``flow/outline_compact.tcl``).

Cell area that the design may not need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two causes were weighed with figures, on the final DEF of the compact record build (cell areas from the kit's LEF, fill, taps, diodes and ties left out):

* Cells sized above their need: logic cells of drive 2 or more are 609 cells of 7,468 um2, buffers 1,946 of 18,514 um2 and flip-flops 179 of 11,677 um2, 37,659 um2 in all, 0.8% of the compact core. Sizing every one of them down would free at most about half of that. Rejected as a cause; it was not tried.
* The hold margin: the compact flow's hold buffers, 1,036 cells, take about 11,000 um2, 0.24% of the core; the ECO's padding of endpoints already over the margin (above) is what release 1.1 lost, and the compact ECO no longer does it. The 0.1 ns margin itself stays, since about 60% of the needed buffers are on SRAM inputs.

The area is in the flip-flops: 21,743 of them take 1,381,077 um2, 61% of the cell area, and logic 516,220 um2. Neither a margin nor sizing changes that; only the RTL could.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - flow
     - what changed
     - result
   * - 1
     - ``c877770`` with a die of 2,500 um, utilization bound 0.66 and placement density 0.70, in a scratch copy
     - the die only
     - Floorplan 63.7%. The placer filled the port band to 55% (13,144 cells under the south row against 8,010 in the standard outline, half of the stepper's named cells among them); trial route at placement 1,343 congested gcells (5,531 tracks), 2,296 and 1,809 of them in the south side gaps. Route stage: 2,119, 2,201 and 1,639 gcell edges over the adjusted capacity, tightest area 116% at the centre gap, and the router routed 18.7% of the wire off the tracks (GRT-9013) to carry it; detailed route clean. Setup -0.444 ns at slow after routing (``u_stepper.r1_xr``), +0.094 ns after the ECO. ``clk`` spread 0.313 ns at the tree stage, 0.424 after routing and 0.394 after the ECO, whose balance step put delay cells on 3,517 clock inputs: the south-east of the spine came late, because a level-3 buffer of the tree stood in the port band at y = 540 um and its branch ran down and up through the east side gap.
   * - placement variants
     - ``0b17816`` (compact outline as committed there), placement only
     - density 0.70; density 0.80; south pin edge at 300 um; both
     - Trial route at placement: 1,343, 1,004, 848 and 910 congested gcells; cells under the south row 13,144, 10,956, 5,662 and 3,998. The lower south row takes the spine's logic back and halves the load on the side gaps; the higher density adds little to it and packs the spine. With both, the tree stage read a spread of 0.384 ns.
   * - 3
     - ``07b59a8``
     - south pin edge at 300 um, ``clk`` trunk along the channel, branch balance after the tree, ECO hold repair only under the margin
     - The tree builder left the west half of the tree 0.148 ns before the east (means 2.740 and 2.889 ns, spread 0.353 ns); one ``sg13g2_buf_1`` on the west half's input took the tree-stage spread to 0.221 ns (ungated 0.138). Route stage: 840, 929 and 922 gcell edges over the adjusted capacity, all with free tracks, tightest area 103%, no wire off the tracks, detailed route clean, setup +0.075 ns at slow. ECO: 121 balance delay cells, 7 gates split, 44 hold buffers, 208 cells new or resized; setup +0.072, +0.339, +0.497 ns and hold +0.238, +0.157, +0.101 ns (slow, typical, fast); ``clk`` spread 0.261 ns (ungated 0.206), mean insertion 2.698 ns against 2.742 in the standard outline.

Record run of the compact outline
---------------------------------

``make signoff OUTLINE=compact SIGNOFF_ARGS="--record -j 4"`` on a fresh clone of ``8f8112c`` with ``build/`` linked to an empty folder, 90 minutes: ``SIGNOFF OPEN feg_chip_compact (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record``. The routing item is the top-layer 'tool:' row (40 pad nets with pins on TopMetal2); ``make layer-check OUTLINE=compact`` passed in the same call, with the pad order, floorplan and scan checks, the four-state reset check, the scan shift of the four chains on the final netlist and ``make em-check``. The layout is the one of try 3: its ECO DEF has the same checksum. Its 37 figures are in ``runs/signoff.csv`` under ``feg_chip_compact``.

.. list-table::
   :header-rows: 1

   * - figure
     - standard outline, release 1.1 record
     - compact outline, this record
   * - die, core
     - 3,450 x 2,842 um; 2,659.68 x 2,048.76 um
     - 3,450 x 2,500 um; 2,659.68 x 1,704.78 um
   * - utilization after the floorplan and after the ECO (cells and SRAMs over the core)
     - 53.0%, 56.7%
     - 63.7%, 67.8%
   * - spine, port band after the ECO (cells over free area)
     - 53.5%, 34.9%
     - 65.4%, 49.7%
   * - cell area without fill (sign-off)
     - 2,288,621 um2
     - 2,275,147 um2
   * - global route, route stage: first (by layer) and last
     - 592 gcells, 1,195 tracks (Metal2 1,105, Metal3 19, Metal4 69, Metal5 2); 704 edges
     - 708 gcells, 1,720 tracks (Metal2 1,565, Metal3 5, Metal4 150); 922 edges
   * - router DRC after detailed route and ECO; sign-off DRC; LVS
     - 0; 0; 24 of 24
     - 0; 0; 24 of 24
   * - setup WNS func slow, typical, fast; TNS
     - +0.065, +0.301, +0.464 ns; 0
     - +0.072, +0.337, +0.496 ns; 0
   * - setup WNS shift slow, typical, fast
     - +1.708, +4.744, +6.285 ns
     - +2.136, +5.014, +6.480 ns
   * - hold WNS slow, typical, fast (both modes)
     - +0.373, +0.212, +0.117 ns
     - +0.238, +0.157, +0.100 ns
   * - output setup, func slow
     - +0.065 ns
     - +0.105 ns
   * - ``clk`` spread after the ECO, slow, typical, fast (flow report)
     - 0.248, 0.167, 0.136 ns
     - 0.261, 0.180, 0.163 ns
   * - ``clock_latency_ns``, ``clock_skew_ns``, ``clock_slew_ps`` (sign-off)
     - 2.59, 0.49, 133
     - 2.54, 0.46, 135
   * - power on the workload
     - 112.11 mW (tree 21.14)
     - 110.41 mW (tree 19.96, gate copies 3.11, gates 8.38, gated registers 14.75, ungated 20.60, pads 35.40)
   * - hold buffers: tree stage, global-route repair, ECO
     - 763, 138, 1,325
     - 804, 188, 44
   * - IR drop VDD, VSS; grid currents
     - 6.10, 5.54 mV; 0.612 of the limit
     - 5.77, 5.64 mV; 0.708 of the limit
   * - rate dense, shallow; bank access
     - 2.014, 2.006; 6
     - 2.014, 2.006; 6

The ``clk`` trunk, slow corner on the ECO stage's extracted wires: in the compact layout the pad's core pin switches at 0.457 ns, and the three trunk buffers at (1,725, 1,882), (1,730, 1,572) and (1,721, 1,254) um hand the edge to the tree's root at 0.909 ns; in the standard layout the pad, which drives the whole channel wire, switches at 0.563 ns, and the three buffers stacked at the centre reach the root at 1.081 ns. Placing the trunk along the wire took 0.17 ns off the insertion delay.

The compact ECO's 44 hold buffers by kind and by the mode that needs them on the final wires (``hold-report`` at the fast corner): SRAM inputs 23 (9 needed in both modes, 14 in neither), scan data between registers 6 (both modes), scan data into crossings 13 (12 in shift only, 1 in neither), scan data into synchronizers 2 (shift only). Of the tree stage's 804, 562 are closest in the func mode and 242 in shift; of the global-route repair's 188, 92 and 96.

Release run of the compact outline
----------------------------------

``make signoff OUTLINE=compact SIGNOFF_ARGS="--release -j 4"`` on a fresh clone of ``e184fd0`` (whose design inputs are those of ``8f8112c``) with ``build/`` linked to an empty folder rebuilt the layout (pad order, floorplan and scan, four-state reset, scan shift and layer checks passed) and ran the sign-off command until the machine's out-of-memory killer stopped the command 57 minutes in, at 23 GB, when the plain sign-off of the standard outline had been started beside it. Up to then lock, design, size, structure, antenna, placement, crossings, equiv, bench, grid, parasitics, electrical, corners, slack, exceptions, constrained, clocks, sdc, coverage, macros, power, drc, rtl and ir had passed, and routing had failed on the top-layer 'tool:' row, which ``--release`` counts. LVS, gatesim, mutants, goals and the record check had not reported. The run gave no verdict and does not count. Two sign-off runs of this chip do not fit in the machine's 47 GB side by side.

A second release run, on a fresh clone of ``812b89d``, was started alone and was ended by a machine stop before its verdict; it gave none and does not count.

The release run that counts: ``make signoff OUTLINE=compact SIGNOFF_ARGS="--release -j 4"`` on a fresh clone of ``812b89d`` (design inputs of ``8f8112c``) with ``build/`` linked to an empty folder, alone on the machine, 97 minutes (sign-off command 84 minutes, largest process 24 GB). The pad order, floorplan and scan, four-state reset, scan shift of the four chains on the final netlist and layer checks passed before the command, and ``make em-check`` after it (worst item 0.708 of its limit). Excerpt of the command's output:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 3810 s
           fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 1726.000 2395.000 um, in_clk on
           TopMetal2 at 1160.000 105.000 um, ... and 35 more [open: tool: the kit's I/O cells carry
           their pad pin on Metal2 through TopMetal2 ...]
   PASS  lvs          24 of 24 items passed, 2889 s
   PASS  drc          3 of 3 items passed, 3472 s
   PASS  ir           2 of 2 items passed, 3764 s
   PASS  gatesim      24 of 24 items passed, 4146 s
   PASS  mutants      2 of 2 items passed, 5015 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF FAIL feg_chip_compact (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Every other check passed (lock, design, size, structure, placement, crossings, antenna, equiv, coverage, bench, grid, parasitics, electrical, corners, slack, exceptions, constrained, clocks, sdc, rtl, macros, power). Its only failure is the top-layer 'tool:' row, which ``--release`` counts, as in the release runs of releases 1.0 and 1.1. Each of the 37 figures under ``feg_chip_compact`` in ``runs/signoff.csv`` came out equal in the run's report (setup +0.072 ns, hold +0.100 ns, 110.41 mW, die 8,625,000 um2, cell area 2,275,147 um2, wire 7,069,806 um, 2.014 and 2.006 crossings a cycle); IR 5.77 mV on VDD and 5.64 mV on VSS. ``make antenna-strict OUTLINE=compact`` on the run's GDS (37 minutes, 5.9 GB): ``PASS: 0 markers in 31 rule categories``. SHA-256 of the run's final DEF ``e98f3513...``, of its GDS ``3bf9685a...``.

Standard outline, plain sign-off
--------------------------------

``make signoff`` with default arguments on a fresh clone of ``5dddcf8`` (the design and flow inputs of ``8f8112c`` and of the later commits of this release), ``build/`` linked to an empty folder, 77 minutes: ``SIGNOFF OPEN feg_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults``. Goals 4 of 4 (112.11 mW), record 39 of 39 against ``runs/signoff.csv``; setup +0.065 ns, hold +0.117 ns, rate 2.014 and 2.006, IR 6.11 mV (VDD) and 5.54 mV (VSS), ``clock_latency_ns`` 2.59, ``clock_slew_ps`` 133; ``make em-check`` and the project's checks passed. Its final DEF has the same SHA-256 as that of this release's rebuild from the flow of ``c877770``: the standard outline is unchanged. The run's sign-off peaked near 43 GB of the machine's 47 GB on its own.
