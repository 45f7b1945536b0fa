Integration of the fillmap edge generator
=========================================

The fillmap edge generator is a 60-pad chip between the printer controller SoC and the receiver of the fillmap. The SoC sends page objects as bytes on the input port, controls the chip over SPI and takes its interrupt. The receiver takes the fillmap from the output port as 32-bit records (spans, stack definitions and markers) and returns credit for them. The record formats are in the specification, and the ports and registers in the interface specification. Every pad, with its place in the ring, its position, cell and drive, is listed in the pad table (Pads of feg_chip), which is generated from the final layout.

Supplies and clocks
-------------------

The core runs from VDD and the pad ring from IOVDD. Timing is checked at three corners, and the supplies must stay between the slow and the fast one.

.. list-table::
   :header-rows: 1

   * - corner
     - VDD
     - IOVDD
     - temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C

The core supply enters through six VDD and VSS pairs on the west, north and east edges, and the I/O supply through four IOVDD and IOVSS pairs, two of them at the east end of the south edge. The static drop of the core grid (within 36 mV on each rail) was analysed with current entering at every core supply pad, so every one of them must be bonded and connected.

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - use
   * - clk
     - north, centre
     - 115 MHz (8.695 ns), 25 MHz in scan shift
     - the core, and every domain in test mode
   * - in_clk
     - south
     - 100 MHz
     - forwarded by the SoC with in_data
   * - out_board_clk
     - south
     - 100 MHz
     - the board's clock of the output port
   * - out_clk
     - south, output
     - 100 MHz
     - out_board_clk inverted, forwarded to the receiver
   * - spi_sclk
     - east
     - 10 MHz at most, SPI mode 0
     - from the SPI master, only inside a frame

The input clocks are asynchronous to one another and may come from separate sources. The constraints allow 0.26 ns of setup uncertainty on clk, 0.30 ns on the port clocks and 50 ps for hold, and the clocks' jitter must fit inside these.

The input pads have no pull resistors, so the board must drive every input. In normal use test_mode and scan_en are held low.

Power-up and reset
------------------

rst_n is active low. Every clock domain takes it through its own two-flop reset synchronizer, so the chip is reset only while its clocks run. Until then its registers and the outputs in_ready, out_valid and irq are undefined. The power-up order is:

1. Bring up VDD and IOVDD. The design sets no order between them, and the kit's pad library documentation states none.
2. Hold rst_n, test_mode, scan_en and in_valid low and spi_cs_n high. out_credit may rest at either level.
3. Start clk, in_clk and out_board_clk, and keep rst_n low for at least 350 ns (40 cycles of clk), as for every assertion of rst_n (interface specification, Resets) and as the four-state reset check does. Shorter pulses are not verified. spi_sclk need not run.
4. Release rst_n. An SPI frame may start at once. in_ready rises a few in_clk cycles later, and the SoC sends its first byte when it sees in_ready high. The output port leaves reset at most nine out_board_clk cycles after rst_n rises and counts a credit transition after the ninth rising edge of out_board_clk that follows the rise of rst_n.
5. Software reads ID (0xFE60_0001) and CONFIG, and writes IRQ_ENABLE, which the reset cleared.

After every core reset the stack hash clears its valid bits for 512 clk cycles (4.5 us). Lookups wait for the clear, so the SoC need not. The level table's SRAMs keep their contents through every reset and start unknown at power-up, so every level that a page uses must have been written by a LEVEL record since power-up. out_data is not reset. While out_valid is low it holds its last value (after power-up, any value), except that it can change once, in the first cycle of a reset of the output port or the core.

Input port
----------

A byte is taken at every rising edge of in_clk at which in_valid is high. Eight bytes make a record, least significant byte first, and the SoC may pause between any two bytes. At one byte a cycle the port carries 12.5 million records a second.

in_ready is a flow-control hint, driven from a register on in_clk. It falls when fewer than three 64-bit words of the eight-word input FIFO are free, and it is low while the input port or the core is in reset. The SoC synchronizes in_ready, and the number of bytes that it may still send after in_ready falls is given in the interface specification, Input port. A record that completes while the FIFO is full is dropped and sets the input-overflow interrupt, and the page must then be aborted.

Output port
-----------

A record leaves as two 16-bit transfers, low half first, with out_valid high in both. The output registers launch on the rising edge of out_board_clk, and out_clk is out_board_clk inverted from the same clock tree. out_data and out_valid therefore change at out_clk's falling edge, and the receiver samples them at its rising edge, in the middle of the 10 ns window. At one transfer a cycle the port carries 50 million records a second.

The port starts a record only while it holds credit for one, and it holds none after its reset. Every transition of out_credit, rising or falling, returns eight records of credit. Transitions must be at least three out_board_clk periods (30 ns) apart. The port counts credit up to 255 records and loses any above that, so the receiver must never hold more than 31 transitions (248 records) of unused credit. The level of out_credit at the end of the port's reset is the reference, so a transition made during the reset returns nothing.

Timing at the pads
------------------

The functional constraints give these budgets at the pads. Every output drives the board's 8 pF, and every input is timed as driven by the kit's sg13g2_buf_4 cell.

.. list-table::
   :header-rows: 1

   * - pads
     - reference
     - at the pads
   * - in_data[7:0], in_valid
     - rising edge of in_clk
     - stable from 3.0 ns before to 1.5 ns after the edge (input delay 1.5 ns minimum, 7.0 ns maximum)
   * - out_data[15:0], out_valid
     - falling edge of out_clk
     - change within 1.5 ns either side of the edge, into 8 pF
   * - in_ready
     - rising edge of in_clk
     - changes at most 15 ns after the edge, no hold time, asynchronous to the SoC
   * - irq
     - rising edge of clk
     - changes at most 15 ns after the edge, no hold time, asynchronous to the SoC
   * - spi_mosi
     - falling edge of spi_sclk
     - changes 0 to 20 ns after the edge
   * - spi_cs_n
     - rising edge of spi_sclk
     - changes 0 to 40 ns after the edge
   * - spi_miso
     - rising edge of spi_sclk
     - changes after the falling edge and is valid 20 ns before the rising edge
   * - rst_n, out_credit
     - none
     - asynchronous, synchronized on receipt

Software
--------

An SPI frame is 48 bits, sent MSB first while spi_cs_n is low: a command byte with the read flag in bit 7 and the register address in bits 6 to 0, eight turnaround bits, and 32 data bits. The chip samples spi_mosi on the rising edge of spi_sclk and changes spi_miso on the falling edge. A write takes effect after the 48th bit, and a frame cut short by spi_cs_n writes nothing. In a read, spi_miso carries the register in the data bits and is low otherwise. The register is read on clk during the turnaround bits, so a read returns zero while clk is stopped. A write needs clk running. One made while clk is stopped can be lost, or take effect when clk runs again.

Only rst_n resets the registers. The ones that software needs are:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - fields
   * - 0x00
     - ID
     - R
     - 0xFE60_0001
   * - 0x01
     - CONTROL
     - RW
     - [0] core_reset, [1] in_reset, [2] out_reset, [8] abort (write 1, reads 0)
   * - 0x02
     - IRQ_STATUS
     - R, write 1 to clear
     - one bit an event, listed below
   * - 0x03
     - IRQ_ENABLE
     - RW
     - as IRQ_STATUS, 0 after rst_n
   * - 0x08
     - SNAPSHOT
     - W
     - any write copies the counters at 0x09 to 0x0B and 0x10 to 0x15 at once
   * - 0x09
     - SNAP_CROSSINGS
     - R
     - crossings taken in by the four lanes
   * - 0x0A
     - SNAP_CYCLES
     - R
     - core cycles since the last core reset or abort
   * - 0x0B
     - SNAP_SLOW_GROUPS
     - R
     - groups run on the unsorted path
   * - 0x0C
     - CONFIG
     - R
     - [7:0] LEVEL_DEPTH (12), [15:8] SORT_WINDOW (8)

Every write to CONTROL sets all three reset bits from its data, so an abort alone is written as 0x100. The counters wrap at 2^32. The access probe (0x04 to 0x06) and the bank request counters (0x10 to 0x15) serve characterization and are described in the interface specification.

Interrupt
---------

irq is active high and driven from a register on clk. It is high while any IRQ_STATUS bit is set whose IRQ_ENABLE bit is set. An event sets its status bit, which stays set until software writes 1 to it. The SoC synchronizes irq.

.. list-table::
   :header-rows: 1

   * - bit
     - event
     - cause
     - then
   * - 0
     - level overflow
     - a row needs more than LEVEL_DEPTH active levels
     - the lane stalls and holds the band until software aborts the page
   * - 1
     - hash overflow
     - the 1,025th distinct stack of a band
     - as level overflow
   * - 2
     - list overflow
     - the 513th edge of an edge list
     - as level overflow
   * - 3
     - input overflow
     - a record completed with the input FIFO full
     - the record is dropped, and the page must be aborted
   * - 4
     - format error
     - a record of an unknown kind, or out of its place in the page
     - the record is dropped
   * - 5
     - page done
     - PAGE_END has entered the output FIFO
     - it reaches the pads as credit allows
   * - 6
     - abort done
     - the ABORT marker has entered the output FIFO
     - as page done

Resets of one domain
--------------------

Software can hold the core, the input port or the output port alone in reset through CONTROL. A port accepts nothing while the logic behind it is in reset. The SPI registers and their handshake keep working through every reset that CONTROL sets.

.. list-table::
   :header-rows: 1

   * - reset
     - while it lasts
     - accepting again
   * - core (CONTROL.core_reset)
     - the datapath stops and forgets the page, both FIFOs are emptied and held, in_ready and out_valid are low, and the output credit is cleared
     - as after an input-port and an output-port reset, once the bit clears
   * - input port (CONTROL.in_reset)
     - the input FIFO and the byte assembly are emptied, in_ready is low and bytes are ignored
     - the first byte in the first in_clk cycle in which in_ready is high again
   * - output port (CONTROL.out_reset)
     - the output FIFO is emptied, out_valid is low, the credit is zero and the core waits
     - credit transitions count from the port's first cycle out of reset
   * - SPI frame (spi_cs_n high)
     - the frame's bit counter and shift register are cleared, the registers are kept
     - the next frame

A port leaves reset a few cycles of its own clock after the bit clears. The write passes the SPI synchronizers on clk and then the port's reset synchronizer, which takes under 100 ns at the functional clock rates, far less than one SPI frame (4.8 us at 10 MHz). Software can therefore clear the bit, send one more frame (a read of CONTROL, for example), and then let the SoC or the receiver restart.

The SoC must stop sending at a record boundary before it resets the core or the input port, and restart with a PAGE_START, because bytes sent during the reset are lost. After a core or output-port reset the receiver discards what it holds of the page and restarts its credit count from zero.

in_clk and out_board_clk must run at their rated frequency while the core or their own port is in reset, and until that port has left reset. Each side of a port's FIFO clears its pointers on its own clock, and a FIFO of which one side has missed the reset hands out old records again.

Aborts and known limits
-----------------------

A page is aborted by writing 1 to CONTROL.abort. The datapath is reset for a few cycles and the hash is cleared, while both FIFOs keep their contents and the input keeps its byte framing. The decoder drops input records up to the next PAGE_START, so the SoC can go on sending and start the next page. The output FIFO drains, then the ABORT marker follows and IRQ_STATUS.abort_done is set. The receiver discards the band that the marker ends. Software waits for abort_done before it writes another abort, because an abort written earlier can share the previous abort's marker.

These limits of the design are known and are not errors:

* A row that needs more than LEVEL_DEPTH (12) active levels, the 1,025th distinct stack of a band and the 513th edge of an edge list each stall a lane and hold the band, with an interrupt, until software aborts the page. How the SoC renders that band instead is up to its own software.
* Two different stacks with one 53-bit fingerprint would share a stack ID. At 1,024 stacks a band this happens with a probability of about 6e-11 a band, which is an estimate because the fingerprint is not a cryptographic hash.
* A group whose edges are too far out of x order for the sort windows (SORT_WINDOW is 8) runs on the unsorted path. The output stays exact, but the group runs one row at a time with sort passes between the rows, so the rate falls. A falling shallow edge (16 pixels a row or more) is keyed where it is leftmost, and the edge stepper holds up to two of them a pass in its side store, so the test page with shallow edges of 53 to 67 pixels a row takes no slow group. More shallow edges in one pass than the side store holds can still cause it. SNAP_SLOW_GROUPS counts such groups.
* Near 1,024 stacks a band a lookup takes about four probes, and the rate falls.
* A PAGE_END before the page's last group and a PAGE_START inside a page are not format errors. The PAGE_END ends the page, and the groups left are drawn without new edges. The PAGE_START waits until the page is aborted and then starts its own page.
* The sustained rate is two crossings a cycle on every dense overlapped page with at most one visible span in five crossings, edges of at least 18.4 rows on average, at most 0.217 output records a crossing and no group on the unsorted path. The two port limits are derived in the specification, Data flow. The chip does not yet reach this rate on every such page, and the README's targets table gives the rate measured on such pages.

Scan test
---------

The chip has four scan chains, which shift at 25 MHz on clk. With test_mode high, the clock muxes give every domain clk and the pad-side muxes put the chains' ends on out_data[0] to out_data[3]. With scan_en high as well, every register shifts, the clock-gated ones included.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
   * - 0
     - in_data[0]
     - out_data[0]
   * - 1
     - in_data[1]
     - out_data[1]
   * - 2
     - in_data[2]
     - out_data[2]
   * - 3
     - in_data[3]
     - out_data[3]

For shift, the tester holds test_mode and scan_en high, rst_n high, spi_cs_n high, and in_clk, out_board_clk and spi_sclk low, as the shift simulation does. clk runs with a 40 ns period. The tester changes its inputs 15 to 20 ns after the rising edge of clk, and every output is valid from 10 ns before the next rising edge. A chain brings its first bit out after exactly its length in cycles. The placement stage writes every chain, in shift order, to ``build/pnr/results/scan_chains.txt`` (5,435 or 5,436 flops a chain in the routed chip of the release build of ``1b4452f``).

The SPI read data flop, which runs on the falling edge, is in no chain. The SRAMs are not in the chains, and their BIST ports are tied off. Only the shift is constrained and simulated, and the project has no capture mode and no test patterns.

Views
-----

``make views`` writes the hand-off views from the final layout, after the ECO stage. The pad table goes with them.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - content
   * - layout
     - ``build/views/feg_chip.gds``
     - \-
     - the chip with seal ring, metal and front-end fill, and bond pads
   * - abstract
     - ``build/views/feg_chip.lef``
     - \-
     - the die outline and the pins, as LEF
   * - timing model
     - ``build/views/feg_chip_slow.lib``, ``build/views/feg_chip_typ.lib``, ``build/views/feg_chip_fast.lib``
     - slow, typical and fast, as in the table of corners
     - the chip's timing at its pins, as Liberty
   * - netlist
     - ``build/views/feg_chip.v``
     - \-
     - the final netlist, without supply pins
   * - netlist with supplies
     - ``build/views/feg_chip.pg.v``
     - \-
     - the final netlist with its supply pins and connections
   * - parasitics
     - ``build/views/feg_chip_slow.spef``, ``build/views/feg_chip_typ.spef``, ``build/views/feg_chip_fast.spef``
     - maximum RC at slow, nominal at typical, minimum RC at fast
     - from the same extraction of the final layout that sign-off uses
   * - constraints
     - ``build/views/feg_chip_func.sdc``, ``build/views/feg_chip_shift.sdc``
     - functional and scan shift
     - the constraints of each mode

The GDS is the one that the finish stage streams and sign-off reads. The netlists and the LEF abstract are written from the routed database after the ECO (``flow/views.tcl``), with the fill cells left out of the netlists. The SPEF files come from ``flow/extract.tcl``, the extraction that the flow's own timing reports use. The SDC files are the timer's copy of each mode's constraints after it has read them. Each timing model is written by ``flow/views_timing.tcl`` in a session of its own, with only its corner's libraries and SPEF loaded, because with several corners loaded the fast model would get the slow corner's delays and hide hold misses at the board or SoC. The models are written without the board's driving cell on the clock ports, which would otherwise go into every arc. In the release build the clock-to-output of out_data[0] at the smallest load reads 4.97 ns in the slow model, 3.03 ns in the typical and 2.11 ns in the fast one.

The kit characterizes its SRAMs at -55 C for the fast corner, so the fast views time the SRAMs at -55 C and the rest of the chip at -40 C.

Fill and timing
---------------

The GDS carries all the fill that the kit's density rules ask for, so no fill step is needed after hand-off. It holds, in the top cell:

.. list-table::
   :header-rows: 1

   * - layers
     - fill
     - where
   * - TopMetal1, TopMetal2
     - the kit's 5 x 10 um squares
     - inside the seal ring, clear of the pads and bond pads
   * - Metal1 to Metal5 (datatype 22)
     - strips between the routes on each layer's tracks, 3 um blocks in open areas
     - inside the seal ring, 0.42 um from drawn metal, clear of the SRAM, pad and bond pad outlines on the metals that those cells draw
   * - Activ, GatPoly (datatype 22)
     - tiles of a dummy gate
     - only in the ring between the core and the seal ring
   * - no-fill markers (datatype 23 of each metal)
     - \-
     - over the SRAM outlines on Metal1 to Metal4, over the pad cells on the metals they draw, over the bond pads on Metal2 to TopMetal2, 1 um around the clock wires on their own layer (except Metal2) and along them on the layers above and below, and 2 um around the wires of the setup-critical nets

The SRAMs keep fill over them on Metal5 and the top metals, which their layouts do not use. A fill run of the integrator's, for example after the chip is merged into a larger die, must keep out of the no-fill markers. ``make fill-report`` shows that no fill lies inside a cell's outline on a layer that the cell draws, and gives every layer's density.

Sign-off times the routed layout without the fill, and the views above are without it too. The fill's effect is bounded by ``make -f tools/backend.mk fill-timing``, which times the layout with every fill shape tied to VSS. Grounded fill adds at least as much capacitance to ground as floating fill does. On the builds of commit ``4e0f61d`` (the flow's own timer, extracted, both modes at three corners) the worst slack with the fill is:

.. list-table::
   :header-rows: 1

   * - scene
     - standard outline, without / with fill (ns)
     - compact outline, without / with fill (ns)
   * - func setup, slow
     - +0.067 / +0.066
     - +0.072 / +0.034
   * - func hold, fast
     - +0.117 / +0.117
     - +0.101 / +0.098
   * - shift setup, slow
     - +1.711 / +1.551
     - +2.139 / +2.040
   * - shift hold, fast
     - +0.117 / +0.117
     - +0.101 / +0.098

The compact outline keeps 34 ps on its worst func path (SRAM read data of ``u_edge_list1`` into ``u_stepper``) under this bound. The bound leaves out coupling between signals through floating fill, which no crosstalk analysis covers here. The tables of every scene are in ``runs/tapeout.rst``.

Compact outline (release 1.2)
-----------------------------

Release 1.2 adds a compact outline of the same chip: the same netlist, pad ring, pad order, pad cells, constraints and function, in a die of 3,450 by 2,500 um instead of 3,450 by 2,842 um, for the same 64-lead QFN and board. ``make signoff OUTLINE=compact`` builds and judges it in ``build/compact/``, and ``make views OUTLINE=compact`` writes its views there (``build/compact/views/``, the same files as in the table above). Its pad table is Pads of feg_chip (compact outline), ``pads_compact.rst``.

The die is 342 um lower, and only the north edge moves: the south pads keep their places (y = 105 um, the same x), the north pads keep their x and stand 342 um lower, and the east and west pads are spread again over the shorter sides, each still on a 2 um step and at least 88 um from its neighbour. The bond pads stay 5 um outside their pad cells, and the bond wires of the east, west and north sides land at these new places:

.. list-table::
   :header-rows: 1

   * - place
     - side
     - signal
     - bond pad centre, standard (um)
     - bond pad centre, compact (um)
   * - 36
     - east
     - IOVDD
     - 3,345.00, 420.00
     - 3,345.00, 404.00
   * - 37
     - east
     - IOVSS
     - 3,345.00, 620.00
     - 3,345.00, 574.00
   * - 38
     - east
     - spi_sclk
     - 3,345.00, 820.00
     - 3,345.00, 742.00
   * - 39
     - east
     - spi_cs_n
     - 3,345.00, 1,020.00
     - 3,345.00, 912.00
   * - 40
     - east
     - spi_mosi
     - 3,345.00, 1,220.00
     - 3,345.00, 1,080.00
   * - 41
     - east
     - spi_miso
     - 3,345.00, 1,422.00
     - 3,345.00, 1,250.00
   * - 42
     - east
     - irq
     - 3,345.00, 1,622.00
     - 3,345.00, 1,420.00
   * - 43
     - east
     - VDD
     - 3,345.00, 1,822.00
     - 3,345.00, 1,588.00
   * - 44
     - east
     - VSS
     - 3,345.00, 2,022.00
     - 3,345.00, 1,758.00
   * - 45
     - east
     - VDD
     - 3,345.00, 2,222.00
     - 3,345.00, 1,926.00
   * - 46
     - east
     - VSS
     - 3,345.00, 2,422.00
     - 3,345.00, 2,096.00
   * - 47
     - north
     - VSS
     - 2,850.00, 2,737.00
     - 2,850.00, 2,395.00
   * - 48
     - north
     - VDD
     - 2,288.00, 2,737.00
     - 2,288.00, 2,395.00
   * - 49
     - north
     - clk
     - 1,726.00, 2,737.00
     - 1,726.00, 2,395.00
   * - 50
     - north
     - VSS
     - 1,164.00, 2,737.00
     - 1,164.00, 2,395.00
   * - 51
     - north
     - VDD
     - 602.00, 2,737.00
     - 602.00, 2,395.00
   * - 52
     - west
     - VSS
     - 105.00, 2,400.00
     - 105.00, 2,076.00
   * - 53
     - west
     - VDD
     - 105.00, 2,156.00
     - 105.00, 1,870.00
   * - 54
     - west
     - VSS
     - 105.00, 1,910.00
     - 105.00, 1,664.00
   * - 55
     - west
     - VDD
     - 105.00, 1,666.00
     - 105.00, 1,456.00
   * - 56
     - west
     - scan_en
     - 105.00, 1,422.00
     - 105.00, 1,250.00
   * - 57
     - west
     - test_mode
     - 105.00, 1,176.00
     - 105.00, 1,044.00
   * - 58
     - west
     - rst_n
     - 105.00, 932.00
     - 105.00, 836.00
   * - 59
     - west
     - IOVSS
     - 105.00, 688.00
     - 105.00, 630.00
   * - 60
     - west
     - IOVDD
     - 105.00, 442.00
     - 105.00, 424.00

The core supply still enters at the six VDD and VSS pairs on the west, north and east edges, and every one of them must be bonded. The compact layout has its own timing models and SPEF, whose figures differ from the standard outline's by its own extraction; the budgets at the pads are the same.
