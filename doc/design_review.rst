Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and the plan. The tables below keep each finding that was shown with a failing case, its severity, what the plan does about it, and the test or run that covers it. Testbench runs are named by their plusarg (``+test=offsets`` is the top-level testbench's run), unit testbenches by their file in ``tb/unit/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 34 34

   * - failing case
     - severity
     - fix
     - covered by
   * - A rectangle whose edges start at row 4g+1 is merged by lane 1 only, so rows 4g+2 and 4g+3 miss it and the winding goes wrong
     - serious
     - A new edge is merged into the next list with its start offset j and is active in rows j to 3 of its first group
     - ``+test=offsets`` (objects starting at each offset), ``feg_edge_stepper_tb``
   * - A row-ordered new-edge stream deadlocks the lanes when one row starts more edges than a queue holds
     - serious
     - One GROUP record a group, then the group's new edges as one run sorted by x0. The stepper merges them into the next list while it steps the current one, so no new-edge queue exists that could fill
     - ``feg_edge_stepper_tb`` (dense page of 480 edges at full input rate), ``+test=workload``; every run has a watchdog
   * - Rows of a group would need a 49 kbit buffer to leave in row order, and a DEF could follow its first use
     - serious
     - Spans carry their row offset and rows interleave. DEFs go on per-lane queues that the packer serves first, and a defined-in-band vector holds back early spans. The protocol is model-checked
     - Model check of the hash protocol, ``feg_packer_tb``, ``+test=offsets`` (a stack first met by lane 2)
   * - Four probes a lookup overflow a band at 260 to 320 random stacks
     - serious
     - Double hashing over all 1,024 slots of both banks, so only the 1,025th stack overflows
     - ``feg_hash_tb`` (1,024 random fingerprints), ``+test=stacks`` (1,024 and 1,025 stacks)
   * - Hash entries survive a reset and the band tag's wrap, so a page after a core reset finds stale stacks
     - serious
     - Both banks clear their valid bits after every reset and abort and when the tag wraps
     - ``+test=resets`` (core reset mid-page, then the page again), ``+test=bands`` (1,100 bands), four-state reset run
   * - Page 2's levels arrive while page 1's last rows still run
     - serious
     - The decoder holds PAGE_START until the core is idle and the level writes are acknowledged
     - ``+test=twopage``, ``feg_edge_stepper_tb`` (decoder part)
   * - spi_sclk idles in mode 0, so a synchronized reset of the SPI domain never releases before the first frame
     - serious
     - The frame logic is reset directly by spi_cs_n high and by rst_n; the handshake and registers sit outside that reset
     - ``+test=spi`` (first frame after rst_n, frame cut by spi_cs_n), ``feg_spi_tb``
   * - Reading the level table for every crossing puts 1.6 reads a cycle on one bank under a text block
     - serious
     - A lane reads a level only when it enters the active table and is not in the cache of retired levels
     - ``+test=text`` (prints each bank's request count)
   * - A rectangle rotated by 1 degree sends many groups down the slow path
     - serious
     - Sort windows in the lanes and on the stepper's write side, with shadows that predict exactly which groups need the slow path
     - ``+test=workload`` (slow-path count printed, expected 0), ``+test=unsorted``
   * - Hold into the SRAMs and the die width were understated
     - minor
     - Hold buffers are counted; the die follows from the south pad row
     - Placed and routed timing at the slow and fast corners, DRC of the pad ring
   * - The four crossings of one edge put four reads of one new level on one bank
     - serious
     - The crossbar merges reads of one address that win in the same cycle
     - ``+test=comb``, ``feg_xbar_tb`` (four equal requests, one bank access)

Second review
-------------

The second review was run on the revised plan. Its first six rows below came from cases that were read off the plan without running anything, the rest from an independent reviewer of the revised specification.

.. list-table::
   :header-rows: 1
   :widths: 24 8 34 34

   * - failing case
     - severity
     - fix
     - covered by
   * - Two contours of one level overlap; the edge that leaves by winding order ends the object before pixels that the other contour's edge still touches
     - serious
     - Coverage is defined per pixel: touched by a crossing of the level, or inside by the fill rule. Each active level keeps the largest xr of its crossings, and the sweep ends a level only past it
     - ``+test=offsets``, ``feg_lane_tb``, model unit tests
   * - Lanes whose peak equals the sustained target cannot reach it
     - serious
     - The stepper steps one edge a cycle and a lane makes one sweep step a cycle, about 2.7 crossings a cycle at peak for four lanes
     - ``+test=workload``
   * - The cache of retired levels keeps the previous page's attributes
     - serious
     - The decoder clears every lane's cache at PAGE_START, before the level writes
     - ``+test=twopage``
   * - A new band's DEF overtakes the old band's spans and reuses their ID
     - serious
     - At a band's end every lane waits, before its next span, for the packer to finish the band, advance the tag and clear the defined vector
     - Model check of the hash protocol, ``+test=bands``, ``feg_packer_tb``
   * - An opaque level that is clipped away still hides the levels below it
     - serious
     - Levels whose clip is not covered are dropped before the opaque cut
     - ``+test=offsets``, ``feg_lane_tb``, model unit tests
   * - An asynchronous ready drops bytes, and a one-cycle credit pulse is seen zero times or twice
     - serious
     - Every valid byte is taken and in_ready is a hint with 16 bytes of allowance; each out_credit transition returns eight records, at least three periods apart
     - ``feg_ports_tb``, ``+test=workload`` (credit throttled)
   * - A lane's fingerprint cache lets a stack ID pass the band barrier
     - serious
     - The band wait stops the next span, whether its ID comes from the cache or the hash
     - ``+test=bands``, ``feg_lane_tb`` (band wait)
   * - One lookup outstanding per lane cannot keep up near 1,024 stacks a band
     - serious
     - Not changed. The dense page has a few hundred stacks a band; the specification states the slower rate near a full band
     - ``+test=stacks`` measures it
   * - DEF records can overrun the output port's headroom
     - serious
     - The specification states the output budget (0.217 records a crossing at the target); the dense page has 0.144
     - ``+test=workload``
   * - A core reset mid-record misframes the input, and an abort loses the next page
     - serious
     - An abort keeps both FIFOs and the byte framing. The SoC must stop at a record boundary before a core or input-port reset
     - ``+test=resets``, ``+test=levelover``
   * - The plan and the interface disagreed on the output FIFO at an abort
     - serious
     - Both now say that the FIFO drains and the ABORT marker follows
     - ``+test=levelover``, ``+test=stacks``
   * - Credit is out of step after an output-port reset, and a reset can invent a transition
     - serious
     - The receiver restarts its count with the port, and the level of out_credit at the end of the reset is the reference
     - ``feg_ports_tb``, ``+test=resets``
   * - A level overflow holds the page instead of finishing it
     - serious
     - Not changed. The requirements let a deeper stack stall its lane; the plan holds the band until software aborts it
     - ``+test=levelover``
   * - The plan lacked the floorplan, clocking, grid and full pad order
     - serious
     - Added to the specification and the floorplan document
     - Pad-order script, floorplan check script
   * - A frame right after rst_n was claimed to work through a synchronizer on spi_sclk
     - minor
     - The interface now states the direct reset of the frame logic
     - ``+test=spi``
   * - The 8-bit probe count wraps on a long wait
     - minor
     - The count saturates at 255
     - ``feg_lane_tb`` (probe with waits)
   * - The lane's margin is a third, not twice the target
     - minor
     - The specification states 1.5 steps a crossing at most and a peak of about 2.7 crossings a cycle
     - ``+test=workload``
   * - The input port's bandwidth bound was not stated
     - minor
     - The specification states 18.4 crossings an edge at least
     - ``+test=workload``
   * - The slot lock may end before the insert's write lands
     - minor
     - The hazard check covers the write register too
     - ``feg_hash_tb`` (races on one new stack)
   * - The 1,025th stack had no stated outcome
     - minor
     - It stalls its lane and holds the band until an abort, as a level overflow does
     - ``+test=stacks``
   * - Ordinary shallow edges (slope of 60 pixels a row) can mark a group unsorted
     - serious
     - Fixed by the side store (``doc/plan.rst``, edge stepper; ``runs/shallow_fix.rst``): a falling shallow edge is keyed where it is leftmost in the group, and up to two shallow entries a pass are sent by list position. Before the change the dense page with shallow edges ran at 1.006 crossings a cycle with 12 slow groups; after it, 2.006 with none (``runs/throughput.rst``)
     - ``+test=shallow`` in ``make bench``, and the sign-off bench's workload run, which measures the shallow page after the dense one

Review of the layout and its records
------------------------------------

After the first full sign-off of the clock-gated chip, the repository, the run records and the sign-off records were read again, without running the flow. Each finding below names the run or check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 24 8 34 34

   * - finding
     - severity
     - fix
     - covered by
   * - Registers behind the 2,880 clock gates are clocked up to 1.5 ns after the ungated ones, which caused the setup misses at the slow corner
     - serious
     - Each gate is copied per cluster of at most four registers within 120 um and placed at their centre, and the gates are sinks of the ``clk`` tree, which balances them. Clock latency spread at the slow corner on placement estimates fell from 1.17 ns to 0.21 ns; on extracted wires it is 0.40 ns, over the 0.3 ns aimed at. Release 1.1 copies gates by load and balances the early registers in the ECO, and reads 0.248 ns (``runs/release_1_1.rst``)
     - ``flow/corner_report.tcl`` at every corner after the tree, route and ECO stages; sign-off slack and clocks checks (``runs/closure.rst``)
   * - The flow times routed wires on the router's nominal extraction, which reads paths better than sign-off
     - serious
     - ``flow/extract.tcl`` extracts as sign-off does, and the ECO stage repairs on it. The stage reports and sign-off agree within 12 ps in every mode and corner
     - ``runs/closure.rst`` (correlation on one database)
   * - Utilization grows from 51.9% to 60% without an account of it
     - minor
     - ``make cell-changes`` counts the cells each stage adds by kind. The gate copies removed 6,179 clock buffers and 1,806 hold buffers from the clock-tree stage; 56.7% after the ECO
     - ``runs/closure.rst`` (Utilization)
   * - The top-layer pending row does not say that the command counts the pad cells' own pins
     - minor
     - The row is a 'tool:' row, and a layer check of the project's own stands in
     - ``make layer-check`` (``scripts/check_layers.py``), shown to fail on a TopMetal1 wire and a TopVia1 via
   * - ``runs/signoff.csv`` does not exist
     - minor
     - A whole run with ``--record`` on a clean build writes it
     - sign-off record check
   * - ``make signoff`` has never run from a clean checkout
     - minor
     - The floorplan stage read the netlist by a path that no rule built; the layout stages now wait for synthesis. The whole build ran in a fresh clone with an empty build folder
     - ``make signoff`` in a fresh clone (README, Status)
   * - The reference model keeps LEVEL_DEPTH at 16 against 12 in the RTL, and merges new edges after the write window
     - minor
     - The model reads LEVEL_DEPTH and SORT_WINDOW from the RTL package and sends new edges through the window
     - ``+test=levelover`` at depth 12, the out-of-order page of ``+test=offsets`` (``doc/model_check.rst``)


Review of the compact outline (release 1.2)
-------------------------------------------

The compact outline changes the floorplan, so its plan (``floorplan.rst``, Compact outline) was reviewed the same way: by a reviewer who had no part in it and got only the requirements and that plan. The review read the first version of the plan, with the south row at 391.34 um.

.. list-table::
   :header-rows: 1
   :widths: 24 8 34 34

   * - failing case
     - severity
     - fix
     - covered by
   * - The requirements start the core at 52% utilization; the compact outline starts at 63.7%, and 52% would need a die 2,884 um high
     - serious
     - None in the compact outline, whose purpose is area recovery. The requirement holds for the standard outline, which releases 1.0 to 1.2 keep and build from the same commit; the plan and the README state the compact outline's start as a deviation from Outline and layers
     - ``make signoff`` (standard outline, release 1.1 figures); ``check_floorplan.py`` holds each outline to its own bound
   * - The IR margin of the compact outline is not shown: its placement figures contradict the older table of the standard outline, and a ratio scaling of that table gives 42 mV on VSS at 200 mW
     - serious
     - The older table is marked as the first placement run's, on an earlier grid; both outlines are measured in the same flow, and sign-off's IR check on the compact layout gives the figure
     - sign-off ir check of the compact outline (``runs/compact.rst``)
   * - With a placement density of 0.60 the cells cannot stay in the spine, whose utilization rises to about 61%; they spill into the port band and load the channel mouths
     - medium
     - Density 0.70; the south row moves down to leave a port band of 107 um, and the spine keeps 1,215 um. Seen in try 1: with the old band the placer filled it to 55% and the south side gaps overflowed most
     - trial global route at placement and the route stage's global route of each try, ``make congestion-map`` (``runs/compact.rst``)
   * - Timing, the pad and floorplan checks and sign-off are not planned for the compact build, and nothing shows that the standard outline rebuilds unchanged after its settings moved
     - medium
     - ``signoff/feg_chip_compact.toml`` with the same locked limits; the project's checks run on ``build/compact``; the standard build after the move gave the same placed, tree-stage and ECO DEFs as before it
     - ``make signoff OUTLINE=compact``; ``make signoff`` on a fresh clone (record check)
   * - The hand IR estimate takes one net's TopMetal2 rows 100 um apart, where they are 200 um apart, and reads half the drop
     - minor
     - Corrected to 0.29 ohm/sq: 7.7 mV standard, 9.5 mV compact
     - ``floorplan.rst``, Power grid and Compact outline
   * - The standard macro table is of a 552-row core (north row to 2,483.46 um, spine 1,502.10 um), the north row moves 343.98 um and not 342, the south pin edge is 393.12 um above the core edge, and the compact macro places are missing
     - minor
     - Tables taken from the floorplan reports of both outlines; compact macro table added
     - ``build/pnr/reports/macros.rpt``, ``build/compact/pnr/reports/macros.rpt``
   * - The requirements name Metal5 as a core grid layer; the grid has Metal5 only over the SRAMs
     - minor
     - None: Metal5 carries the grid over the SRAMs and the crossbar buses through the spine, as in releases 1.0 and 1.1; IR and grid currents pass there
     - sign-off ir check, ``make em-check``
