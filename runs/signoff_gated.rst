Clock-gated chip: layout and sign-off
=====================================

Runs: the RTL of ``c740b1c`` synthesized with clock gates (``55b5387``), placed, routed and finished by the flow of each commit named below, and judged by ``signoff run`` with its own ``--out`` for each partial run. All figures are from sign-off's reports unless a stage report is named.

DRC on the previous layout
--------------------------

The decks ran alone (``--only drc,lvs``) on the routed chip of ``c740b1c``, with the kit's extra rules off. DRC took 78 minutes and found density misses only. No spacing, width, enclosure or antenna rule failed outside the 847 markers where bond pads meet their I/O cells, which sign-off does not count. The LVS half of that run was stopped, since a new finishing run had replaced its DEF.

::

    fail rule/AFil.g: Min. global Activ density [%]: 35.00      (31.85%)
    fail rule/GFil.g: Min. global GatPoly density [%]: 15.00    (13.28%)
    fail rule/M2.j: Min. global Metal2 density [%]: 35.00       (31.08%)
    fail rule/M2Fil.h: 23 of ... coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00
    fail rule/M3Fil.h: 20 ...   M4Fil.h: 22 ...   M5Fil.h: 19 ...

Cause: the kit's filler places 1 um metal squares on a 3 um pitch, which fit few gaps in the routed core, and its Activ and poly step does not finish on this die. Fix: own fill scripts for Metal1 to Metal5 and for Activ and GatPoly (``3ac2901``, ``1e4273b``). The kit's density deck then passed every density rule on their outputs (Activ 41.4%, GatPoly 18.8%, Metal2 41.6% with every window at 34.6% or more).

First gated layout
------------------

Sign-off ``--only slack,clocks,electrical,sdc,constrained,exceptions,crossings`` on the first routed chip with clock gates (flow of ``096becf``):

::

    FAIL  slack  fail output_setup/shift/slow_1p08V_125C: -0.046127 ns, u_core.u_spi.spi_miso$_DFF_NP0_/Q to spi_miso
    FAIL  electrical  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_core.u_stepper.lane_mem[1][11]$_DFFE_PP_/SCE 2.861 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _081583_/Y 306.8 fF (at most 300)

The SPI read data flop launches on the falling edge, so in shift mode it has half a period less than the other outputs to reach the tester's strobe through a pad into 8 pF. Its clock inverter now takes the SPI tree's first net, about 0.5 ns earlier. The slew and load misses came from buffers that timing repair left after the last design repair. The repairs now keep 20% of each limit in hand, and the ECO stage repairs the design again after timing repair (``429ccbb``).

Second gated layout
-------------------

Sign-off without DRC on the second routed chip (``429ccbb``). The run was killed for memory after 33 minutes, while the netlist-against-RTL check, LVS and IR drop ran beside a routing job, so those three have no result.

::

    FAIL  clocks  fail slew/func/typ_1p20V_25C: 1530 ps (at most 150), u_core.u_stepper.lane_mem[1][57]$_DFFE_PP_/CLK; 2252 of 21098 pins over
    FAIL  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst clockgate$_1562/GCLK 393.7 fF (at most 300)
    FAIL  slack  fail pulse_width/func/slow_1p08V_125C: -0.16723 ns, u_core.u_stepper.lane_mem[1][57]$_DFFE_PP_/CLK

The clock-tree stage listed only the four clock roots for the tree builder, and nets behind a clock gate were left unbuffered. Synthesis groups registers by their enable, and the placer does not pull a gate's registers together, so one gate drove three registers above a south SRAM and three below it. Every gate's output net is now listed too (``d930acb``).

Third gated layout
------------------

Sign-off ``--only slack,clocks,electrical,structure,placement,routing,antenna,equiv,crossings,gatesim`` on the third routed chip:

::

    PASS  clocks       16 of 16 items passed
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.075137 ns, u_core.g_lane[3].u_lane.slot_te[2][0]$_DFFE_PP_/Q to u_core.g_lane[3].u_lane.te_less[1][11]$_DFFE_PP_/D; 2 of 45542 endpoints miss
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer3051/A 2.545 ns (at most 2.507)

Sign-off takes the slow corner's wires at 1.12 times the nominal extraction that the ECO stage times on, so the ECO's repairs met setup by 0.086 ns and slew with 20% in hand on its own figures and still missed. The ECO stage now aims 0.2 ns of setup and 30% of slew and load clear.

Final layout: full sign-off
---------------------------

Run: ``signoff run signoff/feg_chip.toml -j 4`` on the chip built by the flow of ``6641c83`` (ECO stage with the wider margins), alone on the machine, in 141 minutes (LVS alone took 140, most of it Magic's extraction of the filled die). Then ``make em-check`` on its current files, and ``make scan-shift`` on the routed netlist.

::

    PASS  design, size (synth_cells 87596), bench 18/18, coverage, equiv 6/6, crossings 9/9, structure, placement
    PASS  parasitics, corners 12/12, electrical 19/19, clocks 16/16, sdc, constrained, exceptions
    PASS  grid, antenna, macros, power, ir (VDD 7.58 mV 0.63%, VSS 6.54 mV 0.54%), gatesim 24/24
    FAIL  slack  35 of 36: setup/func/slow_1p08V_125C -0.32488 ns, slot_te[4][2] to te_less[9][7] in lane 3; 3 of 45542 endpoints, 0.5187 ns in all
    OPEN  routing  top_layer: 40 nets above Metal5 (the signal pads' bond pads, pending)
    drc   no marker; only the stale pending row failed ("nothing fails under the pending row feg_chip:drc")
    rtl   passed; only the stale pending row failed
    PASS  mutants  26 of 30 and 16 of 20 caught; survivors 0, 12, 15, 18 (all) and 90 and three more (control), listed in runs/mutants.rst
    lvs   no mismatch; only the stale pending row failed ("nothing fails under the pending row feg_chip:lvs")

The run's verdict was SIGNOFF FAIL: besides slack, it failed rtl, drc and lvs only on their stale pending rows, which then left ``signoff/pending``, and record, since ``runs/signoff.csv`` does not exist yet (it needs a whole run with ``--record``, which did not fit in this session). The slack miss took the place of the removed rows, with its cause.

::

    SIGNOFF FAIL feg_chip (not signed off): 24 passed; failed: rtl, drc, lvs, slack, record; open: routing

.. list-table::
   :header-rows: 1

   * - figure
     - first gated layout
     - final layout
   * - setup, all scenes (sign-off)
     - met but spi_miso in shift, -0.046 ns
     - met but 3 endpoints at func slow, -0.325 ns
   * - hold, all scenes (sign-off)
     - met
     - met, worst +0.052 ns
   * - clock pins over 150 ps at typical
     - 2,252 (second layout)
     - 0
   * - slew, capacitance, fanout misses
     - 9
     - 0
   * - DRC markers
     - density only, 5 rules (previous layout)
     - 0
   * - grid current, worst item against its limit
     - 0.83 (previous layout)
     - 0.80

The setup miss comes from the clock tree. In the clock-tree stage's report the ``clk`` registers' latency runs from 2.34 ns to 3.87 ns, the late end behind clock gates, where the tree without gates had 133 ps of skew. The failing paths start at a gated ``slot_te`` register (2.86 ns at sign-off) and end at an ungated ``te_less`` register (2.23 ns). The ECO stage read them over 0.2 ns clear on its nominal extraction and left them alone. Not tried yet: balancing the gated branches after the tree is built, and timing the ECO's slow corner at sign-off's capacitance.

The scan shift simulation on the routed netlist passed for all four chains, and the grid current check passed with the worst item, a Metal1 cell pin stub on VDD, at 0.80 of its limit.
