Closure of the clock-gated chip
===============================

The first full sign-off of the clock-gated chip (``runs/signoff_gated.rst``, flow of ``6641c83``) missed setup at the slow corner on three endpoints, had no run record, and left the top-layer item open. A review of the repository and its records then found six things to fix. This record takes them class by class, each with the report lines, the cause, the fix and the figures before and after. The die stays at 3,450 x 2,842 um and the RTL at its freeze, and the placement of this session is the one that every run below starts from (flow of ``976981d``; 87,624 cells after synthesis, 2,880 clock gates).

Runs of the clock-tree stage were judged with ``flow/corner_report.tcl``, which times one corner a session as sign-off does and reports the late arrival of the active edge at every register clock pin, gated and ungated apart. The spread in the tables is the latest minus the earliest arrival over all registers of ``clk``. On placement it uses the router's estimates; on routed wires the parasitics of ``flow/extract.tcl``.

Skew behind the clock gates
---------------------------

Before, in the clock-tree stage's report of this placement (flow of ``58e7c6f``, slow corner, placement estimates)::

   domain                             kind       count      min     mean      max   spread
   u_pad_clk                          ungated     4921    2.702    2.754    2.852    0.150
   u_pad_clk                          gated      15348    2.998    3.264    3.872    0.874
   u_pad_clk                          all        20269    2.702    3.140    3.872    1.170

The tree builder took every gate's output net as a tree of its own, with the gate's clock pin a plain sink of the ``clk`` tree. A gated register therefore came a gate delay and a whole tree later than the ungated ones, up to 1.2 ns at the slow corner. The three setup misses at sign-off started at such a register and ended at an ungated one. Trees behind 2,880 gates also took 8,422 clock buffers (5,340 of them ``sg13g2_buf_16``) and 17.7 GB in the stage.

The clock-tree stage now copies each gate so that every copy clocks at most four registers that lie within 120 um of each other, and places the copy at their centre. The gate copies need no tree, and they are sinks of the ``clk`` tree, which the builder then balances with the delay behind each gate taken into account. No gated net spans a macro row. Five runs of the stage on the same placement chose the cluster size and the builder's skew aim:

.. list-table::
   :header-rows: 1

   * - run
     - registers a gate copy
     - skew aim (ns)
     - gate copies
     - clock buffers
     - builder's skew (ps)
     - spread, slow (ns)
     - spread, typical (ns)
   * - before
     - all
     - 0.15
     - 0
     - 8,422
     - \-
     - 1.170
     - 0.786
   * - 1
     - 6
     - 0.15
     - 562
     - 2,283
     - 216.6
     - 0.486
     - 0.287
   * - 2
     - 6
     - 0.08
     - 562
     - 2,264
     - 180.5
     - 0.307
     - \-
   * - 3
     - 6
     - 0.15, then the router's tree repair at 0.1
     - 562
     - 2,283
     - 216.6 (the repair changed no cell)
     - \-
     - \-
   * - 4
     - 6
     - 0.04
     - 562
     - 2,449
     - 167.0
     - 0.247
     - \-
   * - 5 (kept)
     - 4
     - 0.06
     - 2,822
     - 2,244
     - 155.2
     - 0.205
     - 0.160

With six registers a copy, the weakest gate drove up to 293 ps of slew at the slow corner, and the spread of its branches stayed. Four a copy brought that to 201 ps. The kept setting in the flow (``364fca1``) reproduced run 5 exactly. Its reports, from the clock-tree stage on placement estimates and from the route and ECO stages on extracted wires:

.. list-table::
   :header-rows: 1

   * - stage
     - slow: ungated / gated / all (ns)
     - typical: all (ns)
     - fast: all (ns)
   * - clock tree (estimates)
     - 0.156 / 0.205 / 0.205
     - 0.160
     - 0.155
   * - route (extracted)
     - 0.279 / 0.408 / 0.408
     - 0.245
     - 0.162
   * - ECO (extracted)
     - \- / \- / 0.404
     - 0.242
     - 0.162

On extracted wires the spread at the slow corner is 0.40 ns, over the 0.3 ns that was aimed at. Between the 1st and the 99th percentile the arrivals lie within 0.23 ns. The latest registers are a few stepper registers beside an SRAM (``r1_entry``, up to 3.08 ns), and the south of the core is about 0.1 ns later than the north, where the trunk comes in. A tree repair on the routed design was tried once on the router's own extraction, which reads the pad pins as metal: it read 1.7 ns of skew and 2.9 ns clock slews that sign-off's extraction does not see, so it was stopped and is not used. Setup and hold pass at every corner (see the next section), so the spread is left as it is. The mean arrival at ``clk`` registers at sign-off's slow corner is 2.68 ns.

Timer against sign-off
----------------------

Before, the route and ECO stages timed routed wires on the router's own extraction. It differs from sign-off's in three ways: a platform script sets every via to a tenth of the technology LEF's resistance, the extractor reads the pad cells' pins as metal (about 1.5 pF inside each pad pin, against 0.2 pF at sign-off), and sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The ECO stage read the failing paths over 0.2 ns better than sign-off did.

``flow/extract.tcl`` now extracts the routed DEF in OpenROAD exactly as sign-off describes its own: the kit's extraction rules, every via at the technology LEF's resistance, and one file a corner with the capacitance unit scaled. The ECO stage repairs on these parasitics, and each corner is reported in a session of its own. The ECO's margins went back to those of the clock-tree stage (0.05 ns of setup for the wires it routes anew, 20% of slew and load).

On one database (the ECO stage's output of ``364fca1``), the stage reports and sign-off (``--only slack,clocks,electrical``) give:

.. list-table::
   :header-rows: 1

   * - scene
     - flow: setup / hold WNS (ns)
     - sign-off: setup / hold WNS (ns)
     - largest difference (% of 8.695 ns)
   * - func, slow
     - +0.117 / +0.382
     - +0.105 / +0.382
     - 0.14
   * - func, typical
     - +0.333 / +0.203
     - +0.327 / +0.203
     - 0.07
   * - func, fast
     - +0.482 / +0.103
     - +0.480 / +0.103
     - 0.02
   * - shift, slow
     - +1.499 / +0.382
     - +1.495 / +0.382
     - 0.05
   * - shift, typical
     - +4.650 / +0.203
     - +4.648 / +0.203
     - 0.02
   * - shift, fast
     - +6.256 / +0.103
     - +6.255 / +0.103
     - 0.01

TNS is zero on both sides in every scene. The flow reads setup up to 12 ps better than sign-off at the slow corner, within 0.14% of the period.

Utilization
-----------

Before, utilization (standard cells and SRAMs over the core) rose from 53.7% after placement to 59.5% in the clock-tree stage and 60% after the ECO. ``scripts/cell_changes.py`` (``make cell-changes``) counts the cells that each stage adds, removes or resizes, by kind, from the stage DEFs. In the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - kind
     - before: cells added
     - after: cells added
   * - clock buffers
     - 8,424
     - 2,245
   * - clock gate copies
     - 0
     - 2,822
   * - hold buffers
     - 2,507
     - 701
   * - logic rebuilt by setup repair
     - 863
     - 776
   * - utilization after the stage
     - 59.5%
     - 56.4%

Most of the clock buffers had driven the separate trees behind the gates, and many hold buffers had made up for the gated registers' late clocks. Route and ECO then add 1,112 and 1,326 repair and hold buffers (the ECO's hold buffers bring the fast corner from +0.04 ns to the 0.1 ns margin), for 56.7% after the ECO. The router's own area report reads 57% there, against 60% before.

Global routes after repair
--------------------------

The first route of the gate-copy tree stopped on its own check before detailed routing::

   route: worst setup slack between registers on global routes -1.148 ns

The path started at a lane register placed south of an SRAM whose loads lie north of it, 210 um away. After repair the global routes were updated incrementally, and the update sent the register's output round the SRAM (380 fF and a 2.3 ns slew on a ``sg13g2_sdfrbpq_1`` output). A new global route of the same netlist gave +0.152 ns. The route stage now routes every net again after its repairs; worst slack between registers on global routes is +0.777 ns.

Top layer
---------

The locked limit holds signals to Metal5, and sign-off counts pins. The kit's I/O cells carry their pad pin on Metal2 through TopMetal2, so every signal pad's net has a pin above Metal5 with or without a bond pad. The command cannot serve a padded chip with a Metal5 top layer, and its row in ``signoff/pending`` now says so as a 'tool:' row. ``scripts/check_layers.py`` (``make layer-check``) stands in: every routed signal and clock wire and via of the final DEF must lie on Metal1 to Metal5, and the pin shapes of pad and bond pad cells are counted apart. On the layout of ``364fca1`` it passes, with 40 signal nets' pad and bond pad pins on TopMetal1 and TopMetal2 and 44 top-level pins on TopMetal2 counted.

Run record and clean build
--------------------------

``runs/signoff.csv`` did not exist, and ``make signoff`` had never run from a clean checkout. On a clean checkout the floorplan stage read the netlist by its full path, which no rule built, and stopped (``sha256sum: build/synth/feg_chip.v: No such file``); the layout stages now wait for synthesis. The final whole run, ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of ``e9d805b`` with ``build/`` linked to a new, empty folder, rebuilt every result from committed files and gave ``SIGNOFF OPEN``, with only the top-layer 'tool:' row open (``runs/signoff_final.rst``). It wrote ``runs/signoff.csv``.

Before and after, on sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - flow of ``6641c83`` (``runs/signoff_gated.rst``)
     - clean build of ``e9d805b``
   * - verdict
     - FAIL: slack, record; open: routing
     - OPEN: routing ('tool:' row)
   * - setup WNS, func slow
     - -0.325 ns (3 endpoints, TNS -0.519)
     - +0.120 ns
   * - hold WNS (fast)
     - +0.052 ns
     - +0.112 ns
   * - IR drop VDD / VSS
     - 7.58 / 6.54 mV
     - 7.25 / 7.51 mV
   * - utilization after the ECO
     - 60%
     - 56.7%
   * - whole run, build included
     - 141 minutes (sign-off alone)
     - 86 minutes
