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
