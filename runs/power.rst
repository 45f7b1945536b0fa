Power by group
==============

Release 1.0 spends 129.35 mW on the sign-off workload, and two thirds of it goes into the clock network of ``clk``. This record splits the sign-off power by the part of the chip that each cell serves, before and after the clock network was reworked for release 1.1.

The groups come from ``scripts/power_groups.py``, which reads the per-instance table of sign-off's power check (typical corner, extracted wires, every pin annotated from the gate-level run of the workload), the final DEF for connectivity, and the activity that the check used. The clock network is traced back from every register, gate and SRAM clock pin through buffers, inverters, clock muxes and gates. A register counts as gated when a clock gate drives its clock pin. Switching power is booked to the cell that drives the net, so the clock pins' own load and the clock wires sit in the switching column of the tree buffers, and a register's internal power is mostly that of its clock pin.

Release 1.0
-----------

Run: the release run of ``7c6f46a`` (fresh clone, ``make signoff SIGNOFF_ARGS="--release -j 4"``), its ``power/instances.tsv`` and ``activity/activity.tcl``, with the DEF of that build::

   python3 scripts/power_groups.py build/signoff/feg_chip/power/instances.tsv --def build/pnr/final.def \
     --activity build/signoff/feg_chip/activity/activity.tcl

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - pad cells and bond pads
     - 284
     - 13.20
     - 22.21
     - 35.41
     - 27.4%
   * - SRAM macros
     - 8
     - 3.10
     - 0.01
     - 3.12
     - 2.4%
   * - clock tree buffers, inverters and clock muxes
     - 2,361
     - 16.40
     - 16.24
     - 32.64
     - 25.2%
   * - clock gates from synthesis
     - 2,994
     - 6.63
     - 0.72
     - 7.35
     - 5.7%
   * - copies of clock gates
     - 2,990
     - 6.69
     - 0.79
     - 7.48
     - 5.8%
   * - registers behind a clock gate
     - 16,606
     - 14.00
     - 0.57
     - 14.58
     - 11.3%
   * - registers on an ungated clock
     - 5,137
     - 22.95
     - 0.25
     - 23.20
     - 17.9%
   * - hold delay cells
     - 852
     - 0.05
     - 0.01
     - 0.07
     - 0.1%
   * - other buffers
     - 33,612
     - 0.48
     - 2.52
     - 3.01
     - 2.3%
   * - other logic
     - 49,772
     - 0.90
     - 1.60
     - 2.51
     - 1.9%
   * - antenna diodes, fill and taps
     - 193,719
     - 0.00
     - 0.00
     - 0.00
     - 0.0%

Leakage is under 0.03 mW in all. The tree, the gates and the registers together take 85.2 mW. Of the 16,606 gated registers, 16,054 (96.7%) see their clock run at least once on the workload, but only 1,387 (8.4%) in half the cycles or more, and a gated register is clocked on 12.7% of the clk edges on average.

What the figures say
--------------------

The tree's leaves aim at a slew of 84 ps at the registers, which the router's clock-tree report gives as the libraries' own pace. To meet it, the tree of clk has 1,995 leaf buffers for about 11,100 direct sinks (5,137 ungated registers, 5,984 gates and the SRAMs), and 1,033 of the leaves are ``sg13g2_buf_8`` or ``sg13g2_buf_16``. A leaf ``sg13g2_buf_8`` takes 16.3 uW, against 8.6 uW for a leaf ``sg13g2_buf_4``. The sign-off limit on clock pins is 150 ps at typical, and the worst clock pin in release 1.0 has 125 ps, at a gate copy.

A gate takes 2.5 uW whether its enable is on or not, as its latch is clocked every cycle, and an idle register's clock pin takes about 4.5 uW. Most enable sets have five or six registers, and a copy of at most four registers splits nearly each of them in two, so there are 5,984 gates. Eight registers a copy, the kit's fanout limit, would break the clock slew limit: the gate's rising edge at typical grows by 4.3 ps a fF, and eight clock pins alone are 24 fF. A limit on the estimated load of each copy (pins and wire) in place of a count keeps the edge where release 1.0 had it and joins close sets under one gate. On the placement of release 1.0, 30 fF a copy gives 4,340 gates in place of 5,980.

Synthesis leaves 5,137 registers on the free-running clock. Of these, 2,888 have an enable and change on 1.2% of the cycles, and they take 13.1 mW. Most are enables of one or two bits (``te_less`` in the lanes, 528 bits) or bits that are set one at a time (``defined_word`` in the packer, 1,024 bits, 4.7 mW, none of which changes on the workload). The other 2,306 registers have no enable in the RTL and take 10.9 mW. The SPI counters and snapshots keep their multiplexers, since their enables come across a clock crossing.

Hold delay cells (0.07 mW) and logic sized above its need (other buffers and logic, 5.5 mW together) cannot give 10%, so power recovery by downsizing on slack was not tried. The pads' 35.4 mW comes from the 8 pF board load on 18 output pads of 30 mA. A weaker pad would take less, but the output port has only 0.069 ns of setup slack with these, so the pads stay.
