Interface of the fillmap edge generator
======================================

The chip has 40 signal pads and 20 supply pads. All inputs are sampled and all outputs are driven by registers. The core, input-port and output-port domains each take rst_n through their own reset synchronizer, and the SPI frame logic is reset directly by spi_cs_n and rst_n, since spi_sclk runs only inside a frame. The record formats and the processing are in the specification (``plan.rst``).

Pads
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - in_data[7:0]
     - in
     - in_clk
     - input byte; scan in of chain n on in_data[n] in test mode
   * - in_valid
     - in
     - in_clk
     - in_data holds a byte
   * - in_ready
     - out
     - in_clk
     - flow-control hint to the SoC (see below)
   * - in_clk
     - in
     - \-
     - forwarded input clock, 100 MHz
   * - out_data[15:0]
     - out
     - out_board_clk
     - half a record, low half first; scan out of chain n on out_data[n] in test mode
   * - out_valid
     - out
     - out_board_clk
     - out_data holds half a record
   * - out_credit
     - in
     - asynchronous
     - each transition returns eight records of credit
   * - out_clk
     - out
     - \-
     - forwarded output clock, the inverse of out_board_clk
   * - out_board_clk
     - in
     - \-
     - 100 MHz board clock of the output port
   * - clk
     - in
     - \-
     - core clock, 115 MHz; 25 MHz in scan shift
   * - rst_n
     - in
     - asynchronous, synchronized on receipt
     - reset, active low
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - spi_sclk
     - SPI, mode 0, 10 MHz
   * - spi_miso
     - out
     - spi_sclk
     - SPI read data
   * - irq
     - out
     - clk
     - interrupt, active high
   * - test_mode
     - in
     - static
     - 1 selects clk for every domain and the scan pads
   * - scan_en
     - in
     - clk
     - scan shift enable, test mode only

Input port
----------

A byte is transferred on every rising edge of in_clk at which in_valid is high, while the input port is out of reset. The port takes every such byte. in_ready is a hint: it is low while fewer than three 64-bit words of the input FIFO are free. The SoC may send at most 19 bytes after the rising edge of in_clk at which in_ready falls, the pad's delay and the SoC's synchronizer included. The port assembles eight bytes into a record before it writes the FIFO, so a record that is complete while the FIFO is full is dropped with all eight of its bytes, and sets the input-overflow interrupt. in_ready is driven from a register in the in_clk domain and is low throughout the port's reset and the core's.

Output port
-----------

A record goes out as two transfers of 16 bits in consecutive out_board_clk cycles, the low half first, with out_valid high in both. The port sends a record only while it holds credit for one. It starts with no credit after its reset. Every transition of out_credit, rising or falling, returns eight records of credit, and the transitions must be at least three out_board_clk periods apart. out_valid is low throughout the port's reset and the core's.

Resets
------

rst_n resets every domain. Each time rst_n is asserted it stays low for at least 350 ns (40 cycles of clk), with clk, in_clk and out_board_clk running. Through register CONTROL, software can also hold one domain in reset.

.. list-table::
   :header-rows: 1

   * - domain in reset
     - effect
   * - core (rst_n or CONTROL.core_reset)
     - The datapath stops and forgets the page. Both FIFOs are emptied and held, so in_ready and out_valid are low, and the output port's credit is cleared as in an output-port reset. The hash is cleared after the reset ends (512 cycles), and lookups wait for it. The level table's contents are kept. CONTROL, IRQ_ENABLE and IRQ_STATUS keep their values unless rst_n caused the reset.
   * - input port (CONTROL.in_reset)
     - The input FIFO and the byte assembly are emptied and held, and in_ready is low. Bytes are ignored. The core sees no more records, so the page in progress must be aborted.
   * - output port (CONTROL.out_reset)
     - The output FIFO is emptied and held, out_valid is low and the credit is zero. The packer waits. Records in the FIFO are lost, so the page in progress must be aborted.
   * - SPI frame (spi_cs_n high, or rst_n low)
     - The frame's bit counter and shift register are cleared. A frame cut short by spi_cs_n has no effect. The registers are kept.

An abort (CONTROL.abort) is not a reset of the ports. It resets the datapath for a few cycles and clears the hash, and the decoder drops input records up to the next PAGE_START. Both FIFOs keep their contents, so the byte framing of the input and the records already queued for output survive. The output FIFO drains, then the ABORT marker follows and IRQ_STATUS.abort_done is set.

The SoC must stop sending at a record boundary before it resets the core or the input port, and restart with a PAGE_START, because bytes sent during the reset are dropped. in_clk and out_board_clk must run at their rated frequency while the core or their own port is in reset, and until that port has left reset. After an output-port reset the receiver must also discard what it holds and restart its credit count, since the port starts with no credit. The port takes the level of out_credit when its reset ends as the reference, so only later transitions return credit. Each port leaves reset a few cycles of its own clock after rst_n rises or the CONTROL bit clears (the reset passes a synchronizer), and takes a byte or a credit transition from its first cycle out of reset.

A port accepts nothing while the logic behind it is in reset. The first access after a reset ends is served normally: a byte in the first in_clk cycle in which in_ready is high again, an SPI frame that starts right after rst_n rises, or a credit transition after the ninth rising edge of out_board_clk that follows the rise of rst_n. The output port has no ready signal, and its reset ends at most nine out_board_clk cycles after rst_n rises, because it passes the core's reset synchronizer and its own.

SPI
---

A frame is 48 bits: a command byte, eight turnaround bits and 32 data bits, each MSB first, sampled on the rising edge of spi_sclk and changed on the falling edge. The command byte is a read flag [7] and a register address [6:0]. In a write the data bits come on spi_mosi. In a read they go out on spi_miso, which is low outside the data bits of a read. The write takes effect after the frame's last bit, and a frame cut short by spi_cs_n writes nothing.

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
     - [0] level overflow, [1] hash overflow, [2] list overflow, [3] input overflow, [4] format error, [5] page done, [6] abort done
   * - 0x03
     - IRQ_ENABLE
     - RW
     - as IRQ_STATUS; irq is high while any enabled bit is set
   * - 0x04
     - PROBE
     - W: start; R: result
     - write: [1:0] lane, [4:2] bank (0 to 3 level, 4 and 5 hash), [14:5] word address within the bank (0 to 255 for a level bank, 0 to 511 for a hash bank), [31] start. Read: [31] busy, [30] done, [7:0] cycles, saturating at 255
   * - 0x05
     - PROBE_DATA_LO
     - R
     - bits [31:0] of the word read
   * - 0x06
     - PROBE_DATA_HI
     - R
     - bits [63:32] of the word read (hash banks)
   * - 0x08
     - SNAPSHOT
     - W
     - any write copies the counters below at once
   * - 0x09
     - SNAP_CROSSINGS
     - R
     - crossings taken in by the four lanes since rst_n
   * - 0x0A
     - SNAP_CYCLES
     - R
     - core cycles since the core's last reset or abort
   * - 0x0B
     - SNAP_SLOW_GROUPS
     - R
     - groups run on the unsorted path since rst_n
   * - 0x0C
     - CONFIG
     - R
     - [7:0] LEVEL_DEPTH, [15:8] SORT_WINDOW
   * - 0x10 to 0x15
     - SNAP_BANK_REQUESTS
     - R
     - requests served by bank 0 to 5 since rst_n. A lookup counts once, at the bank of its first probe, and its further probes and its insert write are not counted

The counters wrap at 2^32, and a core reset or an abort restarts SNAP_CYCLES alone. An access probe of a bank is measured without contention only while the core is idle. A probe while pages run is served, and its cycle count then includes the waits between its request and response registers, but not its wait for the lane's request port.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two lanes look up one new stack
     - one ID; exactly one of the lanes gets the new flag and writes the DEF; the other's span waits for that DEF
   * - level writes and lane reads
     - never meet: the decoder writes levels only while the core is idle
   * - hash clear and lookups
     - lookups wait until the clear ends
   * - SPI access during traffic
     - served, and a probe counts the waits between its request and response registers, not its wait for the lane's request port
   * - two lanes read one level in one cycle
     - merged into one bank access, the word goes to both
   * - lanes on one bank in one cycle, other addresses
     - round-robin, one a cycle
   * - soft resets during traffic
     - as in the reset table; the port in reset accepts nothing
