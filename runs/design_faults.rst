Design faults found at 980e70d
==============================

A top-level check of the chip against its documents found seven faults in the RTL of release 1.3 (commit ``980e70d``). Six are mended here, each with a test in the project's testbench that fails on the old RTL and passes on the new. The seventh, the sustained rate on dense overlapped pages, has a run record of its own (``overlap_rate.rst``).

Faults and fixes
----------------

A row that holds exactly LEVEL_DEPTH levels stalled with a false level overflow when one level left the table a pixel before another entered it. The lane kept every level of the still-open span's stack in the table, so the new level's crossing found no free slot before the pixel was judged. The lane now gives up a slot that only the open span holds when the sweep stalls for one, and the next judgement then always starts a new span, since the reused slot can put another level in the same place of the mask.

An abort dropped the next page when its PAGE_START waited in the decoder's head register for the previous page to leave the core. The decoder now keeps a PAGE_START through an abort, and a page starts only after the abort cycle, so a PAGE_START that has left the input FIFO survives an abort as one in the FIFO does.

The decoder kept no state of the page order, so an EDGE between the LEVEL records and the first GROUP was drawn, and a GROUP with the wrong number was taken as the next group. It now keeps the next group number and the page's last group, and drops every EDGE before the first GROUP and every GROUP out of order or after the last group, with the format-error bit. A PAGE_END before the last group and a PAGE_START inside a page stay as they were, because dropping them would hold the page (integration notes, Aborts and known limits). The reference model drops the same records.

With clk stopped, every second SPI read returned the value of the last read made before the stop, because the read path only compared the acknowledge with the request toggle. The SPI port now registers at the command byte whether the handshake is in step, and sends the held register only if clk has acknowledged this frame's request. Writes had the same flaw: a second write with clk stopped turned the toggle back, and a restart near its end gave two write pulses. A write now waits until clk has taken the previous one.

The reset synchronizer's comment is corrected.

Tests
-----

Run: the affected bench runs and unit benches of commit ``4ccfc03`` (all fixes except the rate), in the simulator, once with the RTL of ``4ccfc03`` and once with one file of ``980e70d`` put back at a time.

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - old file put back
     - result with the old file
     - result with the fix
   * - false level overflow
     - ``+test=levelover``, cases ``levelswap`` and ``levelswap_over``
     - ``rtl/feg_lane.sv``
     - ``BENCH FAIL: no output for 200 us``
     - ``BENCH PASS``
   * - false level overflow
     - lane unit bench, full rows with a level swap
     - ``rtl/feg_lane.sv``
     - ``BENCH FAIL 4 errors``
     - ``BENCH PASS``
   * - page lost by an abort
     - ``+test=twopage``, case ``abort_next``
     - ``rtl/feg_decoder.sv``
     - ``BENCH FAIL: no output for 200 us``
     - ``BENCH PASS``
   * - EDGE before the first GROUP
     - ``+test=spi``, case ``misplaced_edge``
     - ``rtl/feg_decoder.sv``
     - ``group 0 differs: expected 0040000a span row 0 bg 0 depth 1 x 10, received 0040001e ... x 30``
     - ``BENCH PASS``
   * - GROUP out of order
     - stepper unit bench, decoder page order
     - ``rtl/feg_decoder.sv``
     - ``BENCH FAIL decoder: 2 format errors for 7 records out of place (cycle 150)``
     - ``BENCH PASS``
   * - SPI reads with clk stopped
     - ``+test=spi``, reads with clk stopped
     - ``rtl/feg_spi.sv``
     - ``BENCH FAIL: CONFIG with clk stopped: register 0c reads 0000080c, expected 00000000``
     - ``BENCH PASS``
   * - SPI reads with clk stopped
     - SPI unit bench
     - ``rtl/feg_spi.sv``
     - ``BENCH FAIL CONFIG with clk stopped at 406170.0 ns``
     - ``BENCH PASS``

In the spi run the case ``misplaced_edge`` comes before ``misplaced_group``, so the old decoder fails there first. The top-level check of ``misplaced_group`` (a second GROUP(0), a GROUP(5), a GROUP(3) after the last group) was seen to fail on the old decoder only in separate runs with the earlier pages left out, which are not kept. The SPI write case was seen to fail on the old write path in the SPI unit bench (``one abort write gave more than one pulse``).

``make test`` on ``4ccfc03`` passed: 32 model tests, 20 unit and bench runs. The sign-off command's lock, design and bench checks passed, with the twelve Verilator runs at 39.97 s together (35.4 s at ``980e70d``).

Layout with the 32-record FIFO
------------------------------

The fixes and the 32-record output FIFO (``runs/overlap_rate.rst``) are laid out as a new run of the whole flow, from synthesis, for both outlines: ``make synth``, ``make place`` and ``make -f tools/backend.mk finish BACKEND_ECO=1`` (``OUTLINE=compact`` for the compact outline) on commit ``eef510c`` with the ECO change of ``0860227``, four and eight threads pinned as the flow sets them. Synthesis gives 90,285 cells (89,097 at ``980e70d``) and 22,301 registers.

A first layout of the fixes without the FIFO (``4ccfc03``) left one clock gate copy 193 um from its one register, and the sign-off clocks check failed on that register's clock pin (177 ps at typical, limit 150). The ECO now moves such a copy next to its register (``0860227``). On that build the clocks check then passed 16 of 16, with 133.65 ps at worst.

.. list-table::
   :header-rows: 1

   * - figure
     - standard outline
     - compact outline
   * - setup, func slow, after the ECO (flow's timer, extracted)
     - +0.171 ns
     - +0.075 ns
   * - hold, fast, after the ECO
     - +0.127 ns
     - +0.101 ns
   * - router DRC after the ECO
     - 0
     - 0
   * - clk register arrival spread, slow, after the ECO
     - 0.293 ns
     - 0.406 ns
   * - clock gates over the slew limit in the ECO (copies added, moved)
     - 3 (3, 0)
     - 23 (22, 1)
   * - sign-off slack, clocks and electrical checks (``--only``)
     - 36 of 36, 16 of 16, 19 of 19; setup +0.169 ns, hold +0.127 ns
     - not run
   * - fill bound (``fill-timing``), func slow setup with fill
     - +0.008 ns (0.163 ns taken by the fill), TNS 0 in all 12 scenes
     - not run
   * - metal fill
     - written; Metal2 global 38.93%, lowest window 33.21%
     - refused: Metal2 global 37.77%, under the fill's own target of 38% (the kit's bar is 35%), so no GDS was written

The sign-off command's function checks on ``eef510c`` (``--only lock,design,bench,mutants,coverage``) passed: lines 99.18%, branches 98.17%, mutants 26 of 30 and 17 of 20 caught (survivors 0, 12, 15 and 18 over all modules and 97, 100 and 111 in control logic). Six of them are the known survivors of ``runs/mutants.rst``. Mutant 111, new in this draw, drops the datapath reset from a level bank's ``access_valid``, and no test for it has been written yet, and the twelve bench runs at 35.5 s together.

Sign-off of the standard outline's layout with the FIFO
-------------------------------------------------------

Run: ``signoff run signoff/feg_chip.toml --out build/signoff/feg_chip -j 4`` on the standard outline built above (not a fresh clone, and not ``make signoff``, so the project's own checks of that target and the extra-rule DRC did not run), 77 minutes::

   N/A rebuilt no [[rebuilt]] view is listed
   N/A frozen the configuration freezes nothing
   PASS lock 3 of 3
   PASS design 14 of 14
   PASS size 2 of 2
   PASS structure 6 of 6
   PASS antenna 1 of 1
   PASS placement 3 of 3
   PASS equiv 6 of 6
   PASS crossings 9 of 9
   PASS parasitics 3 of 3
   PASS bench 18 of 18
   PASS electrical 19 of 19
   PASS corners 12 of 12
   PASS slack 36 of 36
   PASS constrained 19 of 19
   PASS sdc 23 of 23
   PASS clocks 16 of 16
   PASS exceptions 3 of 3
   PASS power 6 of 6
   PASS grid 11 of 11
   PASS drc 3 of 3
   PASS coverage 3 of 3
   PASS ir 2 of 2
   PASS lvs 24 of 24
   PASS rtl 6 of 6
   PASS macros 15 of 15
   OPEN routing 5 of 6
   PASS gatesim 24 of 24
   PASS mutants 2 of 2
   N/A levels no macro is a hardened block with a gds and no netlist
   FAIL goals 3 of 4
   N/A faults no [[fault]] is listed for this run
   FAIL record 35 of 39
   SIGNOFF FAIL feg_chip (not signed off): 27 passed; failed: goals, record; open: routing; not applicable: frozen, rebuilt, levels, faults

Setup +0.169 ns, hold +0.127 ns, LVS 24 of 24, DRC with main and density rules 0 markers, gate-level runs 24 of 24. The goals check fails on power: 116.59 mW against the project's own goal of 116.4 mW (release 1.1's tenth below release 1.0), 4.5 mW over release 1.2's 112.11 mW, with 558 more registers (the 32-record FIFO holds 512 of them) and the workload running 0.8% faster. The record check fails where figures moved from ``runs/signoff.csv`` (cell area 2.344e6 against 2.289e6 um2, timed endpoints 99,613 against 97,558, excepted endpoints 1,798 against 1,686, and power), as expected for a new netlist before a ``--record`` run.

Layout without the FIFO
-----------------------

The FIFO is taken out again at ``e11a62b`` (``runs/overlap_rate.rst``), and the chip is laid out once more by the whole flow for both outlines, as above: ``make synth``, ``make place`` and ``make -f tools/backend.mk finish BACKEND_ECO=1`` on ``e11a62b`` (flow of ``0860227``, unchanged since), the compact outline beside the standard one on other cores (``BACKEND_CPUS=7-14``), eight threads pinned. Synthesis gives 89,153 cells and 21,779 registers, as on ``4ccfc03``.

.. list-table::
   :header-rows: 1

   * - figure
     - standard outline
     - compact outline
   * - setup, func slow, after the ECO (flow's timer, extracted)
     - +0.028 ns, at ``out_data[0]``; +0.53 ns at worst from register to register
     - +0.118 ns
   * - hold, fast, after the ECO
     - +0.126 ns
     - +0.101 ns
   * - router DRC after the ECO
     - 0
     - 0
   * - clk register arrival spread, slow, after the ECO
     - 0.321 ns
     - 0.276 ns
   * - clock gates over the slew limit in the ECO (copies added, moved)
     - 5 (4, 1)
     - 14 (14, 0)
   * - fill bound (``fill-timing``), func slow setup with fill
     - +0.021 ns (0.007 ns taken by the fill), TNS 0 in all 12 scenes
     - +0.117 ns (0.002 ns taken by the fill), TNS 0 in all 12 scenes
   * - metal fill
     - written; Metal2 global 38.93%, lowest window 32.43%
     - written; Metal2 global 38.02%, lowest window 31.13%

The function checks of ``.ci/run`` on a fresh clone of ``7ab2aa0`` (the RTL and testbench of ``e11a62b``) drew the same mutants as on ``eef510c`` and left the same seven alive (``runs/mutants.rst``, Function checks of the fixes of release 1.3's faults).

Fresh-clone sign-off of e11a62b
-------------------------------

Run: ``make signoff SIGNOFF_ARGS="--record -j 4"`` on a fresh clone of ``7ab2aa0`` (the RTL of ``e11a62b``, flow of ``0860227``) with ``build/`` linked to an empty folder, standard outline, 2026-12-23. The final DEF came out with the checksum of the main build's above. The project's checks passed (pad order, floorplan and scan, four-state reset, scan shift, layer check, fill report, fill timing), and the main call took 83 minutes::

   PASS lock 3 of 3, design 14 of 14, size 2 of 2, structure 6 of 6, crossings 9 of 9
   PASS placement 3 of 3, antenna 1 of 1, equiv 6 of 6, grid 11 of 11, rtl 6 of 6
   PASS bench 18 of 18, parasitics 3 of 3, electrical 19 of 19, corners 12 of 12, slack 36 of 36
   PASS coverage 3 of 3, power 6 of 6, drc 3 of 3, exceptions 3 of 3, constrained 19 of 19
   PASS clocks 16 of 16, sdc 23 of 23, macros 15 of 15, ir 2 of 2, lvs 24 of 24
   PASS gatesim 24 of 24, mutants 2 of 2
   OPEN routing 5 of 6
   FAIL goals 3 of 4
   N/A record 37 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL feg_chip (not signed off): 27 passed; failed: goals; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.0267 ns, hold +0.1262 ns, power 120.28 mW against the goal of 116.4 mW, cell area 2.3309e6 um2 (2.2886e6 at release 1.2) and wire 7.55e6 um (7.42e6). ``make em-check`` passed. The extra-rules call was stopped after 34 minutes, since the layout was to be replaced, so it gave no verdict, and the ``runs/signoff.csv`` that the run wrote is not kept.

``scripts/power_groups.py`` on the run's power table put 28.86 mW in the clock tree buffers (5,652 cells) against 21.14 mW (2,274 cells) at release 1.1; the other groups were within 0.3 mW of release 1.1's. The final DEF held 6,410 ``clk_balance`` cells: the ECO's balance step had delayed 3,205 clock inputs. At the route stage the clk registers came at 2.742 to 3.169 ns at slow, 20,000 of them between 2.75 and 3.0 ns and 836 between 3.0 and 3.17 ns, under leaf buffers and gates in the channel of the south SRAM row and the rows just above it, among others. A window that ends at the latest register (3.169 ns) started at 2.909 ns, before half of the registers, so the step delayed most of the tree to meet the tail. The route stage had +0.50 ns register to register at slow without any balance.

Layout of the flow of f3fb293
-----------------------------

The ECO's balance window is now put where it holds the most registers (``f3fb293``, ``doc/backend.rst``, ECO). Both outlines' ECO and finishing stages were run again in the main build on their routed databases (``make -f tools/backend.mk finish BACKEND_ECO=1``, eight threads, ``BACKEND_CPUS=7-14``):

.. list-table::
   :header-rows: 1

   * - figure
     - standard outline
     - compact outline
   * - balance window at slow; registers in it, after it; clock inputs delayed
     - 2.777 to 3.037 ns; 20,446 of 20,947, 431; 36
     - 2.705 to 2.965 ns; 20,842 of 20,947, 56; 27 (229 with the flow of ``0860227``)
   * - setup, func slow, after the ECO (flow's timer)
     - +0.028 ns at ``out_data[0]``, +0.50 ns register to register
     - +0.118 ns
   * - hold, fast, after the ECO
     - +0.116 ns
     - +0.101 ns
   * - router DRC after the ECO
     - 0
     - 0
   * - clk register arrival spread, slow, after the ECO
     - 0.403 ns
     - 0.311 ns
   * - sign-off slack, clocks and electrical checks (``--only``)
     - 36 of 36, 16 of 16, 19 of 19; setup +0.0268 ns, hold +0.1163 ns
     - 36 of 36, 16 of 16, 19 of 19; setup +0.1161 ns, hold +0.1007 ns
   * - fill bound (``fill-timing``), func slow setup with fill
     - +0.021 ns, TNS 0 in all 12 scenes
     - +0.117 ns, TNS 0 in all 12 scenes
   * - metal fill, Metal2 global and lowest window
     - 39.07%, 32.91%
     - 38.04%, 31.14%
   * - power estimate (``make power-estimate``, final database, typical SPEF of the ECO)
     - 113.90 mW; 120.10 mW on the fresh clone's layout of ``e11a62b`` above, which sign-off put at 120.28 mW
     - not run

Fresh-clone sign-off of the flow of f3fb293
-------------------------------------------

Run: ``make signoff SIGNOFF_ARGS="--record -j 4"`` on a fresh clone of ``f3fb293`` with ``build/`` linked to an empty folder, standard outline, 2026-12-23. The clone stood outside the project's folder, so the sign-off command found no lock to compare and gave lock N/A; ``signoff run signoff/feg_chip.toml --only lock`` on the project's checkout of the same files passed 3 of 3. The final DEF has the checksum of the main build's layout of the same flow (``88122f3ae97f``). The project's checks passed (pad order, floorplan and scan, four-state reset, scan shift, layer check, fill report, fill timing), and the main call took 82 minutes::

   PASS design 14 of 14, size 2 of 2, structure 6 of 6, placement 3 of 3, crossings 9 of 9
   PASS equiv 6 of 6, antenna 1 of 1, bench 18 of 18, grid 11 of 11, parasitics 3 of 3
   PASS electrical 19 of 19, corners 12 of 12, slack 36 of 36, coverage 3 of 3, clocks 16 of 16
   PASS exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23, drc 3 of 3, rtl 6 of 6
   PASS macros 15 of 15, power 6 of 6, ir 2 of 2, gatesim 24 of 24, lvs 24 of 24, mutants 2 of 2
   PASS goals 4 of 4
   OPEN routing 5 of 6
   N/A lock, frozen, rebuilt, levels, faults, record (37 figures were written to runs/signoff.csv, not compared)
   SIGNOFF OPEN feg_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Power 114.08 mW (goal 116.4 mW), setup +0.0268 ns, hold +0.1163 ns, cell area 2.3076e6 um2, wire 7.52e6 um, 2.014 and 2.006 crossings a cycle. The mutant check left 0, 12, 15, 18, 97, 100 and 111 alive, as on ``eef510c``. ``make em-check`` passed. ``runs/signoff.csv`` holds this run's figures for ``feg_chip``. The power groups put 22.89 mW in the clock tree buffers (2,531 cells), 1.75 mW over release 1.1, and the other groups as in the run of ``e11a62b`` above.

The extra-rules call of the same ``make signoff`` had started when the session's time ran short, and it was cut off without a verdict, so this ``make signoff`` did not run to its end.

Fresh-clone sign-off of the compact outline
-------------------------------------------

Run: ``make signoff OUTLINE=compact SIGNOFF_ARGS="--record -j 4"`` on a fresh clone of ``085122c`` (the RTL of ``e11a62b`` and the flow of ``f3fb293``; the commits after ``f3fb293`` change only records and docs), cloned inside the project's folder, with an empty build folder, 2026-12-23 and 24. The final DEF has the checksum of the main build's compact layout of the same flow (``46ecbd6bb361``). The project's checks passed (pad order, floorplan and scan, four-state reset, scan shift, layer check, fill report, fill timing), and the main call took 133 minutes (21:53 to 00:06; the standard outline's took 82 in the run above)::

   PASS lock 2 of 2, design 14 of 14, size 2 of 2, structure 6 of 6, placement 3 of 3
   PASS antenna 1 of 1, crossings 9 of 9, equiv 6 of 6, grid 11 of 11, electrical 19 of 19
   PASS parasitics 3 of 3, bench 18 of 18, corners 12 of 12, slack 36 of 36, rtl 6 of 6
   PASS exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16, sdc 23 of 23, power 6 of 6
   PASS coverage 3 of 3, ir 2 of 2, drc 3 of 3, lvs 24 of 24, macros 15 of 15, gatesim 24 of 24
   PASS mutants 2 of 2, goals 5 of 5
   OPEN routing 5 of 6
   N/A frozen, rebuilt, levels, faults, record (37 figures were written to runs/signoff.csv, not compared)
   SIGNOFF OPEN feg_chip_compact (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Power 111.18 mW (goal 116.4 mW; 110.41 mW at release 1.2), setup +0.1161 ns, hold +0.1007 ns, IR drop 5.80 mV on VDD (0.48%) and 5.62 mV on VSS, cell area 2.2808e6 um2 (2.2752e6 at release 1.2), wire 7.02e6 um (7.07e6), 2.014 and 2.006 crossings a cycle, mutants 26 of 30 and 17 of 20 with 0, 12, 15, 18, 97, 100 and 111 alive, as on the standard outline. The routing top-layer item failed as before (40 nets above Metal5, each a pad's own pin on TopMetal2), so its 'tool:' row stands with this machine's command (1.6d). ``make em-check`` passed (108 seconds). ``runs/signoff.csv`` holds this run's figures for ``feg_chip_compact``.

``scripts/power_groups.py`` on the run's power table: 20.75 mW in the clock tree buffers (2,208 cells), 35.40 mW in the pads, 20.65 mW in the 4,597 registers on the free-running clock, and 67.41 mW in the clock network as a whole (nets, sink pins, gates and registers).

``make antenna-strict OUTLINE=compact`` on the run's final GDS, beside the extra-rules call below: ``PASS: 0 markers in 31 rule categories`` (93 minutes). The same on the standard outline's layout of the flow of ``f3fb293``, rebuilt from a fresh clone to its final GDS (final DEF ``88122f3ae97f``, as in the run above): ``PASS: 0 markers in 31 rule categories`` (86 minutes).

The extra-rules call of the same ``make signoff`` (``make drc-extra OUTLINE=compact``, started at 00:12) had given no verdict after four hours, when the session's time ran out (its last deck still running, with an antenna run and a CI run beside it for part of the time), so this ``make signoff`` did not run to its end either.

Fresh-clone sign-off of 9f49d69, standard outline
-------------------------------------------------

Run: ``make signoff SIGNOFF_ARGS="--record -j 4"`` on a fresh clone of ``9f49d69`` (the RTL of ``e11a62b`` and the flow of ``f3fb293``; the commits after ``f3fb293`` change only records and docs, ``8e4c2bc`` among them), cloned inside the project's folder, with an empty build folder, 2026-12-24, started at 04:56. The build to the final GDS and the project's checks took 49 minutes, and the final DEF has the checksum of the runs above (``88122f3ae97f``). The project's checks passed (pad order, floorplan and scan, four-state reset, scan shift, layer check, fill report, fill timing). The main call took 150 minutes (05:46 to 08:16)::

   PASS lock 3 of 3, design 14 of 14, size 2 of 2, structure 6 of 6, antenna 1 of 1
   PASS equiv 6 of 6, placement 3 of 3, crossings 9 of 9, bench 18 of 18, grid 11 of 11
   PASS parasitics 3 of 3, electrical 19 of 19, slack 36 of 36, corners 12 of 12, coverage 3 of 3
   PASS drc 3 of 3, rtl 6 of 6, lvs 24 of 24, exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23
   PASS clocks 16 of 16, power 6 of 6, macros 15 of 15, ir 2 of 2, gatesim 24 of 24, mutants 2 of 2
   PASS goals 4 of 4
   OPEN routing 5 of 6
   N/A frozen, rebuilt, levels, faults, record (37 figures were written to runs/signoff.csv, not compared)
   SIGNOFF OPEN feg_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Power 114.08 mW (goal 116.4 mW), setup +0.0268 ns, hold +0.1163 ns, IR drop 6.2 mV on VDD (0.52%) and 5.7 mV on VSS (0.475%), 2.014 and 2.006 crossings a cycle, mutants 26 of 30 and 17 of 20 with 0, 12, 15, 18, 97, 100 and 111 alive. Every figure that ``--record`` wrote equals the committed row of ``runs/signoff.csv`` for ``feg_chip`` (the file came out unchanged). The routing top-layer item failed as before, on the 40 pads' own pins on TopMetal2, so its 'tool:' row stands. ``make em-check`` passed (103 seconds).

The extra-rules call of the same ``make signoff`` (``make drc-extra``, started at 08:20) had not given a verdict when this record was written (10:00); its four decks were still running.

Beside the build, and before the main call started, the compact outline was rebuilt on other cores (``BACKEND_CPUS=7-14``) from another fresh clone of ``8e4c2bc`` through every step of ``make signoff OUTLINE=compact`` before the sign-off call (``make place``, ``pnr-checks``, the finishing stage with the ECO, ``views``, ``xcheck``, ``scan-shift``, ``layer-check``, ``fill-report``, ``fill-timing``). All of them passed, and the final DEF has the checksum of the compact run above (``46ecbd6bb361``). Its extra-rules call was not made this session: it does not fit in memory beside the standard outline's main call or extra-rules call. ``.ci/run`` on a third fresh clone of ``8e4c2bc`` with an empty home folder passed every step (``make test`` 20 passed, 0 failed, 1 open: ``overlap``) in 25 minutes, beside the two builds.

Fresh-clone sign-off of 8e4c2bc, compact outline, and the standard outline's extra rules again
-----------------------------------------------------------------------------------------------

Run: ``make signoff OUTLINE=compact SIGNOFF_ARGS="--record -j 4"`` in the fresh clone of ``8e4c2bc`` whose build is described above, 2026-12-24, started at 16:24. The finishing stages (clock tree to final GDS) ran again, since their command line carries the core set and the earlier build had used ``BACKEND_CPUS=7-14``; with the default set they gave the same final DEF (``46ecbd6bb361``). The project's checks passed again (pad order, floorplan and scan, four-state reset, scan shift, layer check, fill report, fill timing). The main call ran from 17:08 to about 19:40::

   SIGNOFF OPEN feg_chip_compact (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every group passed but routing (the 'tool:' top-layer row, as before), goals 5 of 5, lvs 24 of 24, drc 3 of 3, gatesim 24 of 24, mutants 2 of 2: power 111.18 mW, setup +0.1161 ns, hold +0.1007 ns, IR drop 5.80 mV (0.48%), 2.014 and 2.006 crossings a cycle, mutants 26 of 30 and 17 of 20. The figures that ``--record`` wrote equal the committed compact rows of ``runs/signoff.csv`` (the file came out unchanged). ``make em-check`` passed (91 seconds). Its extra-rules call started at 19:43 and had given no verdict when this record was written, at the end of the session's time.

Beside it, the standard outline's extra-rules step was run again on its own (``make drc-extra SIGNOFF_ARGS="-j 4"``) in the clone of ``9f49d69`` and on the build of its ``make signoff`` above, from 13:58, since that step had given no verdict. The command cut the kit's extra deck into six parts and ran them, with the main, well and density decks, four at a time from 14:11: every part but ``extra0`` (the extra rules other than latch-up, metal and via rules, on one core, flat) ended by 16:32. ``extra0`` was still running at 19:45, after 5 hours 34 minutes, with no verdict; in the earlier session it had run for over 4 hours 40 minutes before that session ended. The command gives each deck 180 minutes times the configuration's patience of 4. So neither outline's extra-rules call has given a verdict on the layouts of the flow of ``f3fb293``; on release 1.3's standard GDS the same call had taken 2 hours 35 minutes.

Not checked here
----------------

* That a reused slot never repeats a span without an overflow rests on reasoning and on the lane unit bench's random rows at the table's limit (every span checked against a pixel reference), not on a proof.
* A GROUP that is dropped leaves the EDGE records after it, which then join the group before it. The format-error bit is set for the GROUP.
* Neither outline's whole ``make signoff`` on a fresh clone of the flow of ``f3fb293`` has run to its end: the extra-rules calls gave no verdict (README, Open items).
* The standard outline's clk arrivals spread over 0.403 ns at the slow corner after the ECO, wider than the 0.30 ns that release 1.2 aimed at, since the balance now leaves 431 late registers after its window. No sign-off limit reads the spread, and the sign-off clocks check passes.
* The decoder's branch in the edge stepper for an EDGE that arrives while a GROUP is awaited can no longer be reached. It is left in place.
