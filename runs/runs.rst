Runs
====

Each row is one run of the flow; records of the runs that decided something are beside this file. Timing is at the slow corner with 5% OCV and the specification's uncertainty, by the stage's own timer. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - record
   * - first synthesis
     - ``12241e3``
     - synthesis
     - -3.62 (output pads, ideal clocks)
     - \-
     - \-
     - \-
     - \-
     - 163,904
     - ``synth_size.rst``
   * - LEVEL_DEPTH 12, SORT_WINDOW 8
     - ``4ea3cc0``
     - synthesis
     - -3.62 (output pads, ideal clocks)
     - \-
     - \-
     - \-
     - \-
     - 122,165
     - ``synth_size.rst``
   * - leaner lane, stepper and packer
     - ``27ff061``
     - synthesis
     - -3.62 (output pads, ideal clocks)
     - -159.5
     - \-
     - \-
     - \-
     - 112,577
     - ``synth_size.rst``
   * - deeper buffers, scan, placement
     - ``7137d9f``
     - global placement
     - -0.10 on clk; -3.86 on out_clk with ideal clocks
     - -60.1
     - \-
     - \-
     - \-
     - 120,779
     - ``throughput.rst``
   * - lane retires by fill rule, placement
     - ``c740b1c``
     - global placement
     - +0.17 on clk; -3.63 on out_clk with ideal clocks
     - \-
     - \-
     - \-
     - \-
     - 120,658
     - ``mutants.rst``
   * - clock trees, routing, ECO, GDS; full sign-off
     - ``c740b1c``
     - GDS with seal ring and fill
     - -0.73 (3 scan-input hops, func slow); +0 after the constraint fixes
     - -2.17
     - -0.96 (shift slow, 4 endpoints); +0 after the fixes
     - 42 edges over adjusted capacity, none over real
     - 0 (router); decks not judged
     - 120,658
     - ``signoff_full.rst``
   * - clock gates from register enables
     - ``55b5387``
     - synthesis
     - -3.63 (output pads, ideal clocks)
     - \-
     - \-
     - \-
     - \-
     - 87,624
     - ``synth_size.rst``
   * - gated netlist, placement
     - ``55b5387``
     - global placement
     - -0.53 on clk; -3.83 on out_clk with ideal clocks
     - -71.9
     - \-
     - \-
     - \-
     - 87,624
     - ``signoff_gated.rst``
   * - first gated layout
     - ``096becf``
     - GDS with seal ring, metal and front-end fill
     - -0.046 (spi_miso, shift slow, sign-off)
     - -0.046
     - +0.12 (stage report)
     - 1,574 edges over adjusted capacity, none over real
     - 0 (router)
     - 87,624
     - ``signoff_gated.rst``
   * - SPI read data tap, repair margins
     - ``429ccbb``
     - GDS
     - -0.17 pulse width at ungated-tree clock pins (sign-off)
     - \-
     - +0.33 (stage report)
     - 1,576 edges over adjusted capacity, none over real
     - 0 (router)
     - 87,624
     - ``signoff_gated.rst``
   * - trees behind every clock gate
     - ``d930acb``
     - GDS
     - -0.075 (2 endpoints, func slow, sign-off)
     - -0.14
     - +0.19 (stage report)
     - 1,446 edges over adjusted capacity, none over real
     - 0 (router)
     - 87,624
     - ``signoff_gated.rst``
   * - ECO margins; full sign-off
     - ``6641c83``
     - GDS with seal ring, metal and front-end fill; full sign-off
     - -0.325 (3 endpoints, func slow, sign-off)
     - -0.519
     - +0.052 (fast, sign-off)
     - 1,446 edges over adjusted capacity, none over real
     - 0 (router); 0 (sign-off drc)
     - 87,624
     - ``signoff_gated.rst``
   * - clock-tree stage of the clock-gated netlist, each gate with a tree of its own (before)
     - ``976981d``
     - clock trees and repair
     - +0.142 (func slow, estimates; clk latency spread 1.170)
     - 0.000
     - +0.100 (fast)
     - \-
     - \-
     - 87,624
     - ``closure.rst``
   * - five clock-tree runs with gate copies (cluster size, skew aim)
     - working tree on ``976981d``
     - clock trees and repair
     - +0.111 to +0.132 (func slow, estimates; spread 0.486 to 0.205)
     - 0.000
     - +0.099 to +0.100 (fast)
     - \-
     - \-
     - 87,624
     - ``closure.rst``
   * - gate copies, incremental global route after repair
     - working tree on ``976981d``
     - stopped at the global-route check
     - -1.148 (func slow, global routes)
     - -13.213
     - +0.179
     - 1,436 edges over adjusted capacity
     - \-
     - 87,624
     - ``closure.rst``
   * - gate copies, full global route after repair, sign-off extraction in the ECO; partial sign-off
     - ``364fca1``
     - GDS with seal ring and fill; sign-off slack, clocks, electrical
     - +0.105 (func slow, sign-off)
     - 0.000
     - +0.103 (fast, sign-off)
     - 1,469 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - 87,624
     - ``closure.rst``
   * - final build from a fresh clone, whole sign-off with --record
     - ``e9d805b``
     - GDS, views, project checks, full sign-off (OPEN: routing 'tool:' row only)
     - +0.120 (func slow, sign-off)
     - 0.000
     - +0.112 (fast, sign-off)
     - 1,431 edges over adjusted capacity, all with free tracks
     - 0 (router); 0 (sign-off drc)
     - 87,624
     - ``signoff_final.rst``
   * - side store, layout in the frozen outline
     - ``acb30f3``
     - GDS with seal ring and fill, flow's corner reports after the ECO
     - +0.075 (func slow, sign-off extraction)
     - 0.000
     - +0.125 (fast)
     - 1,770 edges over adjusted capacity, all with free tracks
     - 0 (router)
     - 89,854
     - ``shallow_fix.rst``
   * - side store, whole sign-off with --record from a fresh clone (FAIL: mutants 25 of 30)
     - ``82ef1fc``
     - GDS, views, project checks, full sign-off
     - +0.069 (func slow, sign-off)
     - 0.000
     - +0.125 (fast, sign-off)
     - 1,770 edges over adjusted capacity, all with free tracks
     - 0 (router); 0 (sign-off drc)
     - 89,826 (sign-off size check)
     - ``shallow_fix.rst``
   * - shallow page in the workload run; sign-off ``--only bench,mutants`` (26 of 30, 16 of 20)
     - ``59ad0c7``
     - simulation only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``shallow_fix.rst``
   * - release build from a fresh clone, whole sign-off with --record (OPEN: routing 'tool:' row only)
     - ``1b4452f``
     - GDS, views, project checks, full sign-off, grid current check
     - +0.069 (func slow, sign-off; +0.586 between registers)
     - 0.000
     - +0.125 (fast, sign-off)
     - 1,770 edges over adjusted capacity, all with free tracks
     - 0 (router); 0 (sign-off drc)
     - 89,826 (sign-off size check)
     - ``release.rst``
   * - release run: fresh clone, ``make signoff`` with --release (FAIL: routing 'tool:' row only; record 39 of 39 within 2%)
     - ``7c6f46a``
     - GDS, views, project checks, release sign-off, grid current check
     - +0.069 (func slow, sign-off; +0.586 between registers)
     - 0.000
     - +0.125 (fast, sign-off)
     - 1,770 edges over adjusted capacity, all with free tracks
     - 0 (router); 0 (sign-off drc)
     - 89,826 (sign-off size check)
     - ``release.rst``
   * - release 1.1, try 1: gates for small enables, gate copies by load, leaves at 150 ps, ``clk`` balance in the ECO; sign-off ``--only power`` 117.63 mW and ``--only slack,clocks,electrical`` (all pass)
     - ``d4d11be``
     - GDS
     - +0.037 (func slow, sign-off; ``out_data``)
     - 0.000
     - +0.092 (fast, sign-off)
     - 765 edges over adjusted capacity at the last global route, all with free tracks
     - 0 (router)
     - \-
     - ``power.rst``
   * - release 1.1, try 2: leaves only ``sg13g2_buf_2`` or ``sg13g2_buf_4`` at 150 ps (spread 0.609 ns at the tree stage; stopped in the ECO)
     - ``34b4d47``
     - ECO (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power.rst``
   * - release 1.1, try 3: leaves at 180 ps; sign-off ``--only power,slack,clocks,electrical``: 112.09 mW, clocks failed (152.6 ps at typical on five FIFO registers)
     - ``d41b975``
     - GDS
     - +0.065 (func slow, sign-off)
     - 0.000
     - +0.104 (fast, sign-off)
     - 704 edges over adjusted capacity at the last global route, all with free tracks
     - 0 (router)
     - \-
     - ``power.rst``
   * - try 3 with the ECO's gate split (working copy before the sibling rule of ``8687ea6``): 112.11 mW, clocks pass, electrical failed (one leaf at fanout 9)
     - ``d41b975`` and working copy
     - GDS
     - +0.065 (func slow, sign-off)
     - 0.000
     - +0.117 (fast, sign-off)
     - 704 edges, as above
     - 0 (router)
     - \-
     - ``power.rst``
   * - try 3 with the sibling rule, through the ECO (six gates split, every clock net within the fanout limit; ``clk`` spread 0.248 ns at slow)
     - ``8687ea6``
     - ECO
     - +0.067 (func slow, stage report)
     - 0.000
     - +0.117 (fast, stage report)
     - 704 edges, as above
     - 0 (router)
     - \-
     - ``power.rst``
   * - release 1.1 build from a fresh clone, whole sign-off with --record (OPEN: routing 'tool:' row only; 112.11 mW)
     - ``6a737ed``
     - GDS, views, project checks, full sign-off, grid current check
     - +0.065 (func slow, sign-off; ``out_data[1]``; +0.657 between registers)
     - 0.000
     - +0.117 (fast, sign-off)
     - 704 edges over adjusted capacity at the last global route (659 at the first), all with free tracks
     - 0 (router); 0 (sign-off drc)
     - 89,069 (sign-off size check)
     - ``release_1_1.rst``
   * - release 1.1 release run: fresh clone, ``make signoff`` with --release (FAIL: routing 'tool:' row only; goals 4 of 4, record 39 of 39)
     - ``e9e902e``
     - GDS, views, project checks, release sign-off, grid current check
     - +0.065 (func slow, sign-off; +0.657 between registers)
     - 0.000
     - +0.117 (fast, sign-off)
     - 704 edges over adjusted capacity at the last global route, all with free tracks
     - 0 (router); 0 (sign-off drc)
     - 89,069 (sign-off size check)
     - ``release_1_1.rst``
   * - release 1.2: standard outline built again, flow of release 1.1, to ECO
     - ``c877770``
     - GDS (flow reports)
     - +0.067 (func slow, ECO report)
     - 0.000
     - +0.117 (fast, ECO report)
     - 659 edges at the first global route, 704 at the last, all with free tracks
     - 0 (router)
     - \-
     - ``compact.rst``
   * - compact try 1: die 2,500 um, utilization bound 0.66, density 0.70 (scratch copy)
     - ``c877770`` with those three settings
     - GDS (flow reports)
     - +0.094 (func slow, ECO report; -0.444 after routing)
     - 0.000
     - +0.122 (fast, ECO report)
     - 2,119 edges at the first global route, 1,639 at the last, all with free tracks; 18.7% of the wire off the tracks
     - 0 (router)
     - \-
     - ``compact.rst``
   * - compact placement variants: density 0.70, 0.80; south pin edge 300 um; both
     - ``0b17816`` with those settings
     - placement (trial global route), and the tree stage for the last
     - \-
     - \-
     - \-
     - 1,343, 1,004, 848 and 910 congested gcells at the trial global route
     - \-
     - \-
     - ``compact.rst``
   * - compact try 3: south pin edge 300 um, trunk along the channel, branch balance, ECO hold only under the margin
     - ``07b59a8``
     - GDS; partial sign-off (placement, grid, antenna, macros, electrical, slack, clocks, power, ir, drc, lvs)
     - +0.072 (func slow, ECO report)
     - 0.000
     - +0.101 (fast, ECO report)
     - 840 edges at the first global route, 922 at the last, all with free tracks
     - 0 (router)
     - \-
     - ``compact.rst``
   * - release 1.2 compact outline from a fresh clone, whole sign-off with --record (OPEN: routing 'tool:' row only; 110.41 mW)
     - ``8f8112c``
     - GDS, views, project checks, full sign-off, grid current check
     - +0.072 (func slow, sign-off)
     - 0.000
     - +0.100 (fast, sign-off)
     - 708 gcells at the first global route (1,720 tracks), 922 edges at the last, all with free tracks
     - 0 (router); 0 (sign-off drc)
     - 89,069 (sign-off size check)
     - ``compact.rst``
   * - release 1.2 compact outline release run (--release), fresh clone; stopped by the out-of-memory killer, no verdict
     - ``e184fd0``
     - GDS, views, project checks; sign-off up to routing (FAIL on the 'tool:' row); LVS, gatesim, mutants, goals, record not reported
     - \-
     - \-
     - \-
     - as in the record run
     - 0 (sign-off drc)
     - \-
     - ``compact.rst``
   * - release 1.2: standard outline, plain ``make signoff`` from a fresh clone (OPEN: routing 'tool:' row only; record 39 of 39)
     - ``5dddcf8``
     - GDS, views, project checks, full sign-off, grid current check
     - +0.065 (func slow, sign-off)
     - 0.000
     - +0.117 (fast, sign-off)
     - as in release 1.1 (same final DEF)
     - 0 (router); 0 (sign-off drc)
     - 89,069 (sign-off size check)
     - ``compact.rst``
   * - release 1.2 compact outline release run (--release), fresh clone, alone: FAIL on the routing 'tool:' row only; goals 5 of 5, record 39 of 39
     - ``812b89d``
     - GDS, views, project checks, full sign-off, grid current check, strict antenna deck
     - +0.072 (func slow, sign-off)
     - 0.000
     - +0.100 (fast, sign-off)
     - as in the record run (all 37 recorded figures equal)
     - 0 (router); 0 (sign-off drc)
     - 89,069 (sign-off size check)
     - ``compact.rst``
   * - release 1.3: release 1.2 rebuilt on a clean worktree, both outlines; fill bound on release 1.2's fill (compact func slow setup -0.047 with fill)
     - ``fda84c9`` (scripts of ``1838c35``)
     - GDS, fill bound
     - +0.067 / +0.072 (func slow, flow timer, without fill)
     - 0.000 (compact -0.089 with fill)
     - +0.117 / +0.101 (fast, without fill)
     - as in release 1.2 (same final DEFs)
     - 0 (router)
     - \-
     - ``tapeout.rst``
   * - release 1.3: fill kept out of the SRAM and pad cells only; fill bound (compact func slow setup -0.059 with fill)
     - working tree before ``42f998c``
     - GDS, fill report, fill bound
     - as above
     - 0.000 (compact -0.117 with fill)
     - as above
     - as above
     - 0 (router); kit density deck 0
     - \-
     - ``tapeout.rst``
   * - release 1.3: keep-away 1.0 um on the own layer and 0.5 um on the neighbours for clock and setup nets (fill script refused: Metal2 37.30% global)
     - working tree before ``42f998c``
     - GDS (stopped in the fill step)
     - as above
     - \-
     - \-
     - as above
     - \-
     - \-
     - ``tapeout.rst``
   * - release 1.3: fill kept out of the cells, off the clock wires' neighbouring layers and 2.42 um from the setup nets; fill bound non-negative on both outlines (compact +0.015)
     - ``42f998c``
     - GDS, fill report, fill bound, views, pad tables
     - +0.070 / +0.015 (func slow, flow timer, with fill)
     - 0.000
     - +0.116 / +0.087 (fast, with fill)
     - as in release 1.2 (same final DEFs)
     - 0 (router)
     - \-
     - ``tapeout.rst``
   * - release 1.3: clock wires also 1.42 um from the fill on their own layer except Metal2 (try 3, kept); fill bound non-negative (compact +0.034)
     - ``4e0f61d``
     - GDS, fill report, fill bound
     - +0.066 / +0.034 (func slow, flow timer, with fill)
     - 0.000
     - +0.117 / +0.098 (fast, with fill)
     - as in release 1.2 (same final DEFs)
     - 0 (router)
     - \-
     - ``tapeout.rst``
   * - release 1.3: sign-off DRC with the kit's extra rules on release 1.2's standard GDS (PASS, 0 markers, 847 Pad.fR not counted; 2 h 55 min, 26.4 GB)
     - ``fda84c9`` (extra rules switched on in the worktree)
     - DRC (main, density, extra)
     - \-
     - \-
     - \-
     - \-
     - 0 (sign-off drc with extra rules)
     - \-
     - ``tapeout.rst``
   * - release 1.3: the same on release 1.2's compact GDS (PASS, 0 markers; 2 h 30 min, 24.6 GB)
     - ``fda84c9`` (extra rules switched on in the worktree)
     - DRC (main, density, extra)
     - \-
     - \-
     - \-
     - \-
     - 0 (sign-off drc with extra rules)
     - \-
     - ``tapeout.rst``
   * - release 1.3: single sign-off LVS checks on the final GDS of both outlines (24 of 24 each; 46 and 35 min)
     - ``4e0f61d``
     - LVS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``tapeout.rst``
   * - release 1.3: ``make drc-extra`` on the standard outline's final GDS (PASS, 0 markers, 847 Pad.fR not counted; 2 h 35 min, 27.5 GB)
     - ``4e0f61d``
     - DRC (main, density, extra)
     - \-
     - \-
     - \-
     - \-
     - 0 (sign-off drc with extra rules)
     - \-
     - ``tapeout.rst``
   * - fixes of release 1.3's faults without the FIFO, standard outline (sign-off clocks check failed on one register's clock pin, 177 ps)
     - ``4ccfc03``
     - GDS
     - +0.028
     - 0
     - +0.126
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - fixes and 32-record output FIFO, ECO moves a far gate copy, standard outline
     - ``eef510c``, flow of ``0860227``
     - GDS
     - +0.171
     - 0
     - +0.127
     - \-
     - 0
     - 90,285
     - ``design_faults.rst``
   * - the same, compact outline (the fill refused Metal2 at 37.77%)
     - ``eef510c``, flow of ``0860227``
     - ECO
     - +0.075
     - 0
     - +0.101
     - \-
     - 0
     - 90,285
     - ``design_faults.rst``
   * - fixes without the FIFO, standard outline
     - ``e11a62b``, flow of ``0860227``
     - GDS
     - +0.028
     - 0
     - +0.126
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - the same, compact outline
     - ``e11a62b``, flow of ``0860227``
     - GDS
     - +0.118
     - 0
     - +0.101
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - the same standard outline, make signoff on a fresh clone (SIGNOFF FAIL: power 120.28 mW; extra rules stopped)
     - ``7ab2aa0``
     - sign-off
     - +0.027
     - 0
     - +0.126
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - balance window where it holds the most registers, standard outline (power estimate 113.90 mW)
     - ``e11a62b``, flow of ``f3fb293``
     - GDS
     - +0.028
     - 0
     - +0.116
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - the same, compact outline
     - ``e11a62b``, flow of ``f3fb293``
     - GDS
     - +0.118
     - 0
     - +0.101
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - the standard outline of that flow, make signoff on a fresh clone (main call SIGNOFF OPEN, routing only; 114.08 mW; extra rules cut off)
     - ``f3fb293``
     - sign-off
     - +0.027
     - 0
     - +0.116
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - the compact outline of that flow, make signoff OUTLINE=compact on a fresh clone (main call SIGNOFF OPEN, routing only; 111.18 mW; em-check passed)
     - ``085122c``
     - sign-off
     - +0.116
     - 0
     - +0.101
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - the standard outline of that flow, make signoff on a fresh clone of 9f49d69 (main call SIGNOFF OPEN, routing only; 114.08 mW; em-check passed; extra rules: no verdict when recorded)
     - ``9f49d69``
     - sign-off
     - +0.027
     - 0
     - +0.116
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
   * - the compact outline of that flow, make signoff OUTLINE=compact on a fresh clone of 8e4c2bc (main call SIGNOFF OPEN, routing only; 111.18 mW; em-check passed; extra rules: no verdict when recorded); the standard outline's extra rules run again: no verdict after 5 h 34 min
     - ``8e4c2bc``
     - sign-off
     - +0.116
     - 0
     - +0.101
     - \-
     - 0
     - 89,153
     - ``design_faults.rst``
