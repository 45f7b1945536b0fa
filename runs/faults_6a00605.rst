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
