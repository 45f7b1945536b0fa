First synthesis against the cell plan
=====================================

Run: synthesis of the whole chip at the slow corner (8.695 ns), commits ``12241e3`` and ``4ea3cc0``, with ``tools/synth.tcl`` at medium effort and registers kept by name.

The first synthesis of the complete RTL came to 163,904 cells, of which 26,259 were flip-flops, against about 31,000 planned and a ceiling of 62,000. Counting registers by instance showed where they went:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
   * - each lane (four)
     - 3,984
   * - edge stepper
     - 4,085
   * - packer
     - 1,631
   * - hash banks (two)
     - 704 each
   * - crossbar, SPI, ports, decoder, level banks
     - 2,900 together

Synthesized alone, one lane was 27,200 cells. Its active-level table cost about 1,100 cells a slot (fixed slots with order matrices, and a clip-link match of every slot against every other), and its sort window about 400 cells an entry. The stepper's window held 16 full 64-bit entries, and its four shadows another 16 values each.

We set LEVEL_DEPTH to 12, the lowest value the plan allows, and SORT_WINDOW to 8. The reference model still predicts no unsorted group on the dense page with windows of 8 (and none on the text, comb, offsets, two-page and reset cases). The chip then came to 122,165 cells and 20,823 flip-flops. The lane, stepper and packer were then reworked for area with their function unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - LEVEL_DEPTH
     - SORT_WINDOW
     - cells
     - flip-flops
   * - first synthesis
     - 16
     - 16
     - 163,904
     - 26,259
   * - smaller tables and windows
     - 12
     - 8
     - 122,165
     - 20,823

Not checked here: timing beyond synthesis's own estimate, which missed only at the output pads (their 8 pF load, which the forwarded clock cancels once clocks are propagated).

After the area rework of the lane, stepper and packer, the chip came to 112,577 cells (19,272 flip-flops), or 103,048 without buffers and tie cells. That is still above the sign-off size bar of 93,000 logic cells (1.5 times the specification's 62,000) and more than three times the plan's 31,000. Synthesized alone, a lane is 17,800 cells, the stepper 15,300 and the packer 6,400.

Clock gating
------------

Run: synthesis of the chip at commit ``55b5387`` (RTL of ``c740b1c``), with register enables turned into the kit's scan-enabled clock gates, then ``signoff run --only size``.

The library has no flip-flop with an enable, so every register that holds its value had a two-input multiplexer in front of it. Synthesis now gives each enable that several bits share a gate of its own (at most six registers behind one gate) and drops the multiplexers. The output registers (out_data) are left ungated, since the forwarded clock's inverter must hang on their clock leaves. No RTL changed.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flip-flops
     - clock gates
     - area (um2)
   * - without gates (``c8ca5c9``)
     - 120,658
     - 21,098
     - 0
     - 3,613,614
   * - with gates (``55b5387``)
     - 87,624
     - 21,098
     - 2,880
     - 3,388,868

The size check now passes (``synth_cells=87596``, against 1.5 times the specification's 62,000). The count is still 2.8 times the plan's 31,000, since the lanes, the stepper and the packer keep their windows and tables in flip-flops.
