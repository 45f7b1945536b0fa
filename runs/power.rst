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

Quick estimate
--------------

Sign-off takes about two hours on this chip, so the layout's own power is estimated by ``make activity`` and ``make power-estimate``. The first runs the workload (``+test=workload``, both pages) on the synthesized netlist in the simulator with cell models made from the Liberty functions, and writes the toggle counts of every net as SAIF (about 14 minutes at 8 threads). The run fails unless the testbench passes with the RTL bench's crossing rate. The second reads a layout database, the typical-corner libraries, the functional SDC with propagated clocks, and either a typical SPEF or placement estimates, and prices every instance (``flow/power_estimate.tcl``, about a minute). The gate copies of the layout are not in the simulated netlist, so each copy's gated clock takes the activity of its synthesized gate. The estimate fails if the simulation annotates under half of the pins or a synthesized gate has no simulated activity. Each of these was seen to fail once on a bad input: the run with ``+test=shallow`` in place of the workload (2.006 crossings a cycle against the RTL bench's 2.014), the estimate with the least share raised to 0.9 (71.2% of the pins annotated), and the estimate with a wrong SAIF scope. ``scripts/power_groups.py`` fails on a table line it cannot parse, and was seen to on a copy with a field cut out.

On release 1.0's final database with sign-off's typical SPEF, 305,776 of 437,809 pins take their activity from the simulation, 11,327 are the copies' gated clocks, and the rest are propagated or are clocks:

.. list-table::
   :header-rows: 1

   * - group
     - estimate (mW)
     - sign-off (mW)
   * - pads and bond pads
     - 35.411
     - 35.410
   * - SRAMs
     - 3.107
     - 3.120
   * - clock tree buffers, inverters and muxes
     - 32.659
     - 32.655
   * - clock gates from synthesis, and copies
     - 7.347 and 7.479
     - 7.346 and 7.479
   * - registers behind a gate, and on an ungated clock
     - 14.579 and 23.106
     - 14.579 and 23.196
   * - hold cells, other buffers, other logic
     - 0.065, 1.595, 3.850
     - 0.065, 1.632, 3.869
   * - total
     - 129.197
     - 129.351

The estimate is 0.12% under sign-off on the final layout. On release 1.0's clock-tree database with placement estimates it reads 130.45 mW, 0.85% over the final figure. The simulation has no delays, so glitches are not counted, as in sign-off's own run. The activity is that of the current synthesis, so a layout of another netlist needs its own run of ``make activity``. The timer passes no activity through the SRAMs' clock-to-output arcs, which leaves 1,310 pins behind the read data without it (about 0.04 mW), and the estimate reads the flow's standard-cell Liberty, not the kit's own copy.

Release 1.1
-----------

Every change below leaves the RTL, the testbench, the constraints and the outline as they were. Each try was built from synthesis to the ECO stage in a build folder of its own and judged at the clock-tree stage by the spread of the ``clk`` arrivals (``flow/corner_report.tcl``, placement estimates), then on the final DEF by ``signoff run --only power`` (with ``slack,clocks,electrical`` where noted).

.. list-table::
   :header-rows: 1

   * - try
     - flow
     - change
     - gates (copies)
     - leaf buffers of clk
     - spread, tree stage / after ECO, slow (ns)
     - sign-off power (mW)
   * - release 1.0
     - ``1b4452f``
     - \-
     - 5,984 (2,990)
     - 1,995
     - 0.236 / 0.415
     - 129.35
   * - 1
     - ``d4d11be``
     - gates for enables of one or two bits; copies split by estimated load (30 fF); leaves aimed at 150 ps within 80 um; ``clk`` balance in the ECO
     - 4,762 (1,496)
     - 1,655
     - 0.209 / 0.261
     - 117.63
   * - 2
     - ``34b4d47``
     - as 1, leaves only ``sg13g2_buf_2`` or ``sg13g2_buf_4``
     - 4,762 (1,496)
     - 1,692
     - 0.609 / stopped
     - not run
   * - 3
     - ``d41b975``
     - as 2, leaves aimed at 180 ps
     - 4,762 (1,496)
     - 1,842
     - 0.223 / 0.263
     - 112.09

The quick estimate above was ready only after the tries, so they were judged by sign-off's power check at the time. Run afterwards on their clock-tree databases (placement estimates, ``make power-estimate``), it reads 119.05 mW for try 1, 119.24 mW for try 2 and 113.36 mW for try 3 (the recorded build's own tree stage), each about 1% above the final layout's sign-off figure, as on release 1.0. On the recorded build's final layout with sign-off's typical SPEF it reads 111.97 mW against sign-off's 112.11 mW.

Try 1 took 11.7 mW off, 6.1 mW of it in the tree, 2.8 mW in the gates and 2.6 mW in the registers that synthesis now gates. Its leaves were still 762 ``sg13g2_buf_8`` at 15.8 uW each against 817 ``sg13g2_buf_2`` at 6.4 uW. Sign-off passed slack (setup +0.037 ns at ``out_data``, hold +0.092 ns), clocks (worst clock pin 137.6 ps at typical) and electrical on it. Try 2 kept the leaves to the two small buffers at the 150 ps aim, and the builder could not balance the heavier leaves: the spread at the tree stage went from 0.21 to 0.61 ns, and the ECO's balance step began to put a delay cell on hundreds of clock inputs, so the run was stopped there. At 180 ps (try 3) the same two buffers carry all but 35 leaves, the spread at the tree stage is 0.22 ns, and 1,510 of the 1,932 leaf buffers of the four trees are ``sg13g2_buf_2``.

Sign-off on try 3 failed the clock slew limit on five registers of the output FIFO (152.6 ps at typical against 150 ps). Their gate copy met the load rule at the tree stage, but repairs had moved its registers apart, and on the final placement 59 copies were over 30 fF by the same estimate. Over all 4,762 copies the typical slew follows 13 ps + 3.47 ps a fF of that estimate, within 25 ps. The ECO now splits again each gate whose edge at the slow corner passes 210 ps on extracted wires (flow of ``8687ea6``). On the rebuild, with six gates split, clocks passed, power was 112.11 mW, setup +0.065 ns and hold +0.117 ns. One copy had been put on a leaf that already drove eight pins, which failed the fanout limit, so a copy now takes a sibling leaf below the same parent where its own is full. That flow is the one recorded below.

Release 1.1 as recorded
-----------------------

Run: ``make signoff SIGNOFF_ARGS="--record -j 4"`` on a fresh clone of ``6a737ed`` with an empty build folder, its ``power/instances.tsv``, activity and final DEF, grouped as above and set beside release 1.0:

.. list-table::
   :header-rows: 1

   * - group
     - cells, 1.0
     - mW, 1.0
     - cells, 1.1
     - mW, 1.1
     - change (mW)
   * - pad cells and bond pads
     - 284
     - 35.41
     - 284
     - 35.41
     - +0.00
   * - SRAM macros
     - 8
     - 3.12
     - 8
     - 3.12
     - +0.00
   * - clock tree buffers, inverters and clock muxes
     - 2,361
     - 32.64
     - 2,274
     - 21.14
     - -11.50
   * - clock gates from synthesis
     - 2,994
     - 7.35
     - 3,266
     - 8.37
     - +1.02
   * - copies of clock gates
     - 2,990
     - 7.48
     - 1,502
     - 3.54
     - -3.94
   * - registers behind a clock gate
     - 16,606
     - 14.58
     - 17,157
     - 14.74
     - +0.16
   * - registers on an ungated clock
     - 5,137
     - 23.20
     - 4,586
     - 20.61
     - -2.59
   * - hold delay cells
     - 852
     - 0.07
     - 619
     - 0.04
     - -0.03
   * - other buffers
     - 33,612
     - 3.01
     - 31,705
     - 2.76
     - -0.25
   * - other logic
     - 49,772
     - 2.51
     - 48,809
     - 2.38
     - -0.13
   * - total
     - \-
     - 129.35
     - \-
     - 112.11
     - -17.24

Power is 112.11 mW, 13.3% below release 1.0 and 4.3 mW under the 116.4 mW goal. The tree gives 11.5 mW of the 17.2 mW, since its leaves are small buffers loaded up to the fanout limit: its internal power fell from 16.40 to 8.12 mW while its switching power, the wires and clock pins it drives, fell only from 16.24 to 13.02 mW. The gates give 2.9 mW: 272 more gates from synthesis, for enables of one or two bits, and 1,488 fewer copies. Those new gates take 551 registers off the free-running clock, which gives 2.6 mW. Of the 17,157 gated registers, 96.7% see their clock run on the workload, 8.1% in half the cycles or more, and a gated register is clocked on 12.5% of the clk edges on average. The pads, the SRAMs and the logic are as they were. The 2,306 registers without an enable in the RTL (10.9 mW in release 1.0) stay on the free-running clock, since gating them needs an RTL change that the goal did not call for. So do the 1,024 ``defined_word`` bits of the packer, which synthesis reads as set and clear logic with no enable. A copy of the packer that writes a whole word under a word enable was synthesized once (not committed), and synthesis folded the enable into the same logic and gave those bits no gate either.
