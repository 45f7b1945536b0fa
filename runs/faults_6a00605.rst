Faults found at 6a00605
=======================

A check of commit ``6a00605`` from a clean checkout found one break of the kit's rules that the sign-off command does not show, and one one-line fault of the RTL that passed every test of continuous integration. This record gives what was changed, what was run and what was measured.

TopMetal2 space beside the ring's wide lines
--------------------------------------------

Finding: ``feg_chip:drc:rule/TM2.bR``, 2 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um', at (1724.88, 378.90) and (1724.88, 2463.66) in ``feg_chip``.

Cause: the core ring's VDD and VSS loops are 10 um wide and stood 4.0 um apart (``grid_ring_spacing`` in ``flow/settings.tcl``). On the south and north sides both loops are TopMetal2 and run side by side for about 2,690 um, so the space between them is under the 5.0 um of the kit's recommended rule TM2.bR. The two places are the midpoints of those two runs. On the west and east sides the loops are TopMetal1, which has no such rule in the kit's deck.

Fix (``6bf930e``): the loops stand 5.0 um apart. The ring band between core and pads is 75 um, and the ring now takes 31 um of it. The core, its rows and the TopMetal1 and TopMetal2 straps inside it keep their places; the outer loop moves out by 1 um on every side.

Check (``make drc-tm2``, ``scripts/check_tm2_wide_space.drc``): the rule with the values of the kit's rule table (``TM2_bR``, ``TM2_bR_w``, ``TM2_bR_cr``), measured between each TopMetal2 shape and the parts of TopMetal2 wider than 5.0 um, with the checker's shielding off. The kit's own deck measures the same pairs with shielding on, and a wide line's own copy among the wide parts then shields the space to its neighbour. Run here with KLayout 0.30.8, the kit's deck (tables ``topmetal1 topmetal2``, recommended rules on) gave no TM2.bR marker on a test layout with two 10 um lines 100 um long and 4.0 um apart. The same shielding is in the kit's rules M1.e, M1.f, Mn.e and Mn.f (space beside wide Metal1 to Metal5 lines); those were not checked with shielding off.

.. list-table:: make drc-tm2, run 2026-12-25
   :header-rows: 1

   * - input
     - TopMetal2 polygons, wide parts
     - TM2.bR markers
     - result
   * - test layout: two 10 um lines 4.0 um apart, two 5.0 um apart, each 100 um long
     - 4, 4
     - 2 (both on the 4.0 um pair, one from each side)
     - FAIL, as it must
   * - floorplan of ``6a00605`` (standard outline, ring loops 4.0 um apart), DEF written to GDS without the cells' layouts
     - 2,152, 230
     - 4: the south pair from y 376.9 to 380.9 um and the north pair from y 2,461.66 to 2,465.66 um, each from x 376.04 to 3,073.72 um, one marker from each side; the midpoints are the two reported places
     - FAIL, as it must
   * - floorplan of ``6bf930e`` (loops 5.0 um apart), the same way
     - 2,152, 230
     - 0
     - PASS
   * - final GDS of ``6bf930e``, standard outline (``build/gds/feg_chip.gds``)
     - 3,536, 305
     - 0
     - PASS
   * - final GDS of ``6bf930e``, compact outline (``build/compact/gds/feg_chip.gds``)
     - 3,339, 261
     - 0
     - PASS

The test layout and the floorplan GDS files were made for this run only and are not kept.

Interrupt held high by reset
----------------------------

Finding: with ``irq <= 1'b1;`` in place of ``irq <= 1'b0;`` in the reset branch of ``rtl/feg_spi.sv`` (line 315), every test of continuous integration passed.

What the fault does: irq is high while the core's reset from rst_n is asserted and for the two clk cycles of the reset synchronizer after rst_n rises, although the reset has cleared IRQ_ENABLE and IRQ_STATUS. The interface specification (SPI, IRQ_ENABLE; Resets) says irq is high only while an enabled IRQ_STATUS bit is set, and rst_n clears both registers, so irq must be low through the reset. The top-level bench, which ``make test`` and continuous integration run, checked irq only after it had written IRQ_ENABLE. The four-state reset check (``make xcheck``), which ``make signoff`` runs and continuous integration does not, does see the fault: run on the RTL with the fault, it failed at 352.2 ns, just after rst_n rose, with 'irq is 1 with no interrupt enabled'.

Test (``fe8193a``, ``tb/feg_tb.sv``): the bench keeps the IRQ_ENABLE bits that its SPI writes may have set. They are cleared when rst_n falls; a write sets its bits from the start of its frame, since the write can take effect before the frame's task returns, and keeps them only if the frame is whole. Whenever those bits have been zero for 16 clk cycles, irq must be low. 16 cycles cover the reset synchronizer, the write's crossing into clk and the irq register; every rst_n assertion of the bench is longer (about 33 cycles at the start, about 29 in mid-page). No RTL was changed.

.. list-table:: Bench runs with and without the fault, run 2026-12-25
   :header-rows: 1

   * - RTL
     - runs
     - result
   * - ``rtl/`` of ``fe8193a``
     - ``make test``
     - 20 passed, 0 failed, 1 open (``overlap``, the listed rate miss)
   * - the same, with line 315 of ``rtl/feg_spi.sv`` set to ``irq <= 1'b1;``
     - all 14 bench runs (``+test=`` workload, probe, resets, stacks, comb, levelover, unsorted, twopage, spi, offsets, bands, text, shallow, overlap), seed 1
     - all 14 fail at 143 ns, in the first reset: ``irq is 1 with IRQ_ENABLE zero for 16 cycles of clk (rst_n 0)``

Layout and sign-off of the new ring, standard outline
-----------------------------------------------------

The main checkout at ``56bdd5f`` (the design, flow and testbench of ``af1d2bb``), with ``build/`` linked to an empty folder at the start of the session. The stages up to the fill bound ran first, as ``make signoff`` runs them (``make place``, ``pnr-checks``, ``finish BACKEND_ECO=1``, ``views``, ``xcheck``, ``scan-shift``, ``layer-check``, ``fill-report``, ``fill-timing``), standard outline on cores 0 to 7 and compact outline on cores 7 to 14 side by side, 21 minutes each from synthesis. ``make drc-tm2`` ran on each final GDS by hand; ``make signoff`` runs it since ``f590424``. Then ``make signoff SIGNOFF_ARGS="--record -j 4"``, which found every stage up to date and made the sign-off call.

.. list-table:: Standard outline, flow of 6bf930e, run 2026-12-25
   :header-rows: 1

   * - item
     - layout of the flow of ``f3fb293`` (``9f49d69`` fresh clone)
     - layout of the flow of ``6bf930e``
   * - setup and hold after the ECO (flow's timer), func slow and fast
     - +0.028 ns and +0.116 ns
     - +0.028 ns and +0.105 ns
   * - fill bound, func slow setup (``fill-timing``)
     - +0.021 ns
     - +0.021 ns, TNS 0 in all 12 scenes
   * - sign-off main call
     - SIGNOFF OPEN, 28 passed, open routing ('tool:' row) only; 150 minutes
     - SIGNOFF OPEN feg_chip, 28 passed, open routing ('tool:' row) only, goals 4 of 4; about 96 minutes
   * - power on the sign-off workload
     - 114.08 mW
     - 114.10 mW
   * - sign-off setup and hold slack
     - +0.027 ns and +0.116 ns
     - +0.026 ns and +0.105 ns
   * - static IR drop (worst rail)
     - 6.2 mV (0.52%, VDD)
     - 6.28 mV (0.52%)
   * - LVS, DRC (main and density rules), gate-level bench, mutants
     - 24 of 24, 3 of 3, 24 of 24, 26 of 30 and 17 of 20
     - 24 of 24, 3 of 3, 24 of 24, 26 of 30 and 17 of 20
   * - ``make em-check``
     - pass
     - pass (worst item a Metal1 cell pin at 0.615 of its limit)
   * - ``make drc-tm2``
     - not run (the check did not exist)
     - pass, 0 markers

The main call's verdict, from its console output::

   PASS lock 3 of 3, design 14 of 14, size 2 of 2, structure 6 of 6, antenna 1 of 1, crossings 9 of 9
   PASS equiv 6 of 6, parasitics 3 of 3, electrical 19 of 19, corners 12 of 12, slack 36 of 36
   PASS placement 3 of 3, grid 11 of 11, bench 18 of 18, exceptions 3 of 3, constrained 19 of 19
   PASS clocks 16 of 16, sdc 23 of 23, coverage 3 of 3, rtl 6 of 6, drc 3 of 3, power 6 of 6
   PASS macros 15 of 15, ir 2 of 2, gatesim 24 of 24, lvs 24 of 24, mutants 2 of 2, goals 4 of 4
   OPEN routing 5 of 6 (fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 1726.000 2737.000 um, ...)
   SIGNOFF OPEN feg_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Its output folder (``build/signoff/feg_chip``) was later emptied by an unintended second call of the command on the same folder, started by a dry run of ``make signoff`` (make runs a recipe line that calls make even in a dry run, and the sign-off line does) and stopped after 20 minutes with no verdict. The figures above were read from the first call's report before that, and the verdict from its console output.

``--record`` rewrote six figures of the ``feg_chip`` rows of ``signoff.csv``: cell area 2,299,530 um2 (was 2,307,610), hold slack 0.1049 ns (0.1163), power 114.10 mW (114.08), setup slack 0.0264 ns (0.0268), timed endpoints 97,507 (97,499) and wire length 7,512,260 um (7,518,280). ``make signoff`` then started the extra-rules call (``make drc-extra``), which was stopped at once, so that the compact outline's main call could run without it in memory. The kit's extra rules were not run on this layout.

Sign-off of the new ring, compact outline
-----------------------------------------

Right after the standard outline's main call and grid check, in the same checkout and build: ``make signoff OUTLINE=compact BACKEND_CPUS=7-14 SIGNOFF_ARGS="--record -j 4"``, which found every stage up to date (the core set is that of the compact build above) and made the sign-off call.

.. list-table:: Compact outline, flow of 6bf930e, run 2026-12-25
   :header-rows: 1

   * - item
     - layout of the flow of ``f3fb293`` (``8e4c2bc`` fresh clone)
     - layout of the flow of ``6bf930e``
   * - setup and hold after the ECO (flow's timer), func slow and fast
     - +0.118 ns and +0.101 ns
     - +0.107 ns and +0.081 ns
   * - fill bound, func slow setup (``fill-timing``)
     - +0.117 ns
     - +0.110 ns, TNS 0 in all 12 scenes
   * - sign-off main call
     - SIGNOFF OPEN, 28 passed, open routing ('tool:' row) only, goals 5 of 5
     - SIGNOFF OPEN feg_chip_compact, 28 passed, open routing ('tool:' row) only, goals 5 of 5; about 80 minutes
   * - power on the sign-off workload
     - 111.18 mW
     - 111.17 mW
   * - sign-off setup and hold slack
     - +0.116 ns and +0.101 ns
     - +0.107 ns and +0.081 ns
   * - static IR drop (worst rail)
     - 5.80 mV (0.48%)
     - 5.98 mV (0.50%)
   * - LVS, DRC (main and density rules), gate-level bench, mutants
     - 24 of 24, 3 of 3, 24 of 24, 26 of 30 and 17 of 20
     - 24 of 24, 3 of 3, 24 of 24, 26 of 30 and 17 of 20
   * - ``make em-check``
     - pass
     - pass (77 s; worst item a Metal1 cell pin at 0.653 of its limit)
   * - ``make drc-tm2``
     - not run (the check did not exist)
     - pass, 0 markers

The main call's verdict, from its console output::

   PASS lock 2 of 2, design 14 of 14, size 2 of 2, structure 6 of 6, crossings 9 of 9, placement 3 of 3
   PASS equiv 6 of 6, antenna 1 of 1, bench 18 of 18, grid 11 of 11, parasitics 3 of 3, electrical 19 of 19
   PASS slack 36 of 36, corners 12 of 12, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16, sdc 23 of 23
   PASS power 6 of 6, coverage 3 of 3, drc 3 of 3, rtl 6 of 6, ir 2 of 2, macros 15 of 15
   PASS gatesim 24 of 24, lvs 24 of 24, mutants 2 of 2, goals 5 of 5
   OPEN routing 5 of 6 (fail top_layer: 40 nets above Metal5: clk on TopMetal2 at 1726.000 2395.000 um, ...)
   SIGNOFF OPEN feg_chip_compact (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``--record`` rewrote six figures of the ``feg_chip_compact`` rows of ``signoff.csv``: cell area 2,271,180 um2 (was 2,280,810), hold slack 0.0805 ns (0.1007), power 111.17 mW (111.18), setup slack 0.1066 ns (0.1161), timed endpoints 97,043 (97,045) and wire length 7,011,220 um (7,018,940). Its extra-rules call was stopped when it had just started, as the standard outline's was. The kit's extra rules were not run on either new layout this session, and neither ``make signoff`` ran to its end.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``af1d2bb`` (the fixes and these records) with an empty home folder and ``build/`` linked to an empty folder, beside the standard outline's sign-off: every step passed in 18 minutes, with ``make test`` at 20 passed, 0 failed, 1 open (``overlap``) and the sign-off command's lock, design, bench, coverage and mutant checks passing (4 of the 30 and 3 of the 20 drawn mutants survive, the same survivors as before, mutant 111 among them). The same on a fresh clone of ``feb6e9a`` (the sign-off records above and ``make drc-tm2`` in ``make signoff``): every step passed in 17 minutes.
