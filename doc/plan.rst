Fillmap edge generator
======================

The fillmap edge generator (FEG) turns the page objects that a printer controller SoC streams to it into a fillmap. For every pixel row of a page it writes a run of 32-bit span records, each naming the compositing stack that owns the pixels from the span's start up to the next span of the same row. It is one flat chip in IHP SG13G2, clocked at 115 MHz, with about 31,000 standard cells and eight SRAMs in a 60-pad ring.

This document is the specification. The ports and registers are in the interface specification (``interface.rst``), and the review of this plan is in ``design_review.rst``.

Data flow
---------

Records arrive on the input port as bytes, eight to a 64-bit record. The decoder writes level descriptors into the level table and passes edges and markers on to the edge stepper. The page is processed in groups of four pixel rows. For each group the edge stepper reads every edge of the current edge list once, computes the edge's crossing in each of the four rows and sends one crossing to each of the four row lanes. At the same time it writes each edge, stepped by four rows, to the other edge list, merged with the new edges of the next group. The two lists swap at the end of the group.

Lane k owns row 4g+k of group g. It sorts its crossings into x order, keeps the winding count of each active level, and finds the visible stack of every pixel. Where the visible stack changes, the lane looks the stack up in the stack hash, which returns the stack's ID, and sends a span record to the packer. The packer writes span records, stack definitions and markers to the output port.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - peak rate
   * - input port
     - feg_in_port
     - in_clk, then clk
     - one byte per in_clk cycle
   * - decoder
     - feg_decoder
     - clk
     - one record per cycle
   * - edge stepper
     - feg_edge_stepper
     - clk
     - one edge per cycle, four crossings
   * - row lanes (4)
     - feg_lane
     - clk
     - one sweep step per cycle
   * - crossbar
     - feg_xbar
     - clk
     - one request per bank per cycle
   * - level banks (4)
     - feg_level_bank
     - clk
     - one access per cycle
   * - hash banks (2)
     - feg_hash_bank
     - clk
     - one probe per cycle
   * - packer
     - feg_packer
     - clk
     - one record per cycle
   * - output port
     - feg_out_port
     - clk, then out_board_clk
     - 16 bits per out_board_clk cycle
   * - control
     - feg_spi
     - spi_sclk, then clk
     - one register access per SPI frame

The stepper and the lanes have a peak above the sustained target: one edge, so four crossings, per cycle into the lanes, and one sweep step per cycle in each lane. A lane needs up to 1.5 steps a crossing (a crossing that closes a level can add a step where its touch range ends), so four lanes peak at about 2.7 crossings a cycle, a margin of a third over the target. Rows of a group differ in length, and each row starts by filling the sort window, so a peak equal to the target could never sustain it.

The sustained target also needs the ports to keep up. The input port delivers 12.5 million records a second, against 230 million crossings a second at the target, so the page's edges must average at least 18.4 crossings (rows) each. The output port delivers 50 million records a second, so spans, DEF records and markers together must stay below 0.217 records a crossing. The dense page of the sustained run has 0.019 input and 0.144 output records a crossing.

Input records
-------------

A record is 64 bits, sent as eight bytes, least significant byte first. Bits [63:62] give the class.

.. list-table::
   :header-rows: 1

   * - record
     - bits [63:58]
     - fields
   * - PAGE_START
     - ``00_0001``
     - width W in pixels [13:0] (1 to 16,383), height H in groups [25:14] (1 to 4,095), band height B in groups [33:26] (1 to 255)
   * - LEVEL
     - ``00_0010``
     - level number [41:32], attribute word [22:0] (see below)
   * - GROUP
     - ``00_0011``
     - group number g [11:0]
   * - PAGE_END
     - ``00_0100``
     - none
   * - EDGE
     - ``11`` in [63:62]
     - level [61:52], direction [51] (1 for +1, 0 for -1), start row offset j [50:49], row count [48:38] (1 to 2,047), x0 [37:16] (unsigned, 14.8 fixed point, in pixels), slope [15:0] (signed, 8.8 fixed point, in pixels per row)

Unused bits are zero. Any other class or kind is a format error: the record is dropped and the format-error interrupt is set.

A page is sent as PAGE_START, the page's LEVEL records, then for every group g = 0 to H-1 a GROUP record followed by the new edges of that group, and finally PAGE_END. The new edges of a group are one run, in order of x0. An edge with start row offset j starts at row 4g+j.

Level attributes
----------------

The level table holds one 32-bit word for each of 1,024 levels. Bits above [22] are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - fill rule
     - 0 nonzero winding, 1 even-odd
   * - [3:1]
     - operation
     - 0 OVER, 1 COPY, 2 MULTIPLY, 3 XOR, 4 CLIP; 5 to 7 behave as OVER
   * - [11:4]
     - opacity
     - 0 to 255
   * - [21:12]
     - clip link
     - the level that clips this one
   * - [22]
     - clip enable
     - 1 if the clip link is used

A level is opaque when its operation is COPY, or OVER with opacity 255. A level whose operation is CLIP is a clip path: it is never painted and never appears in a stack.

Edges and crossings
-------------------

An edge is a fixed-point line. In row n of the edge (n = 0 at its start row, up to row count - 1), its x at the top of the row is ``xt(n) = x0 + n * slope`` and at the bottom ``xb(n) = xt(n) + slope``, both in 1/256 pixel and computed exactly in signed integers. Pixel p covers x from p to p+1. The crossing of the edge in that row is the range of pixels that the line touches:

* ``lo = min(xt, xb)``, ``hi = max(xt, xb)``
* ``xl = floor(lo / 256)`` and ``xr = max(xl, ceil(hi / 256) - 1)``
* both are then clamped to 0 to W-1.

For example, a vertical edge at x = 10.0 touches pixel 10 only, and an edge that runs from 10.5 to 13.25 in one row gives the crossing 10 to 13. The SoC keeps its objects on the page, and the clamp only keeps the hardware defined when it does not.

Coverage and the visible stack
------------------------------

A crossing adds its direction to the winding count of its level at pixel xl. In a row, pixel p is covered by level L when a crossing of L touches p (xl <= p <= xr), or when the fill rule of L, applied to the sum of the directions of the crossings of L with xl < p, says inside. Nonzero winding is inside for a sum other than 0, and even-odd for an odd sum. This is the any-part-of-pixel rule: a pixel belongs to every object that touches any part of it.

The visible stack of pixel p is found from the set C(p) of levels that cover p:

1. Drop every CLIP level, and every level whose clip is enabled and whose clip link is not in C(p).
2. Order the rest by level number, highest first (a higher level is painted later, on top).
3. Keep them from the top down to, and including, the first opaque level.

An empty result is the background. For example, with level 9 opaque and clipped by level 3, level 5 opaque and unclipped, and level 3 not covering the pixel, step 1 drops level 9 and the stack is {5}.

Spans
-----

A row starts at x = 0 with the background. A span record is written at every pixel x of the row whose visible stack differs from that of pixel x-1 (for x = 0, from the background). It gives x and the new stack. A row without crossings therefore has no records, and the receiver paints each span up to the next span of the row or to the row's end.

Output records
--------------

Output records are 32 bits. Bits [31:30] give the class.

.. list-table::
   :header-rows: 1

   * - record
     - bits [31:30]
     - fields
   * - SPAN
     - ``00``
     - row offset [29:28], background [27], stack ID [26:17] (0 in a background span), x [13:0]
   * - DEF
     - ``01``
     - depth d [28:24] (1 to LEVEL_DEPTH), stack ID [9:0]
   * - DEF_LEVELS
     - ``10``
     - up to three levels, [29:20], [19:10] and [9:0], in stack order from the top; unused slots zero
   * - MARKER
     - ``11``
     - kind [29:26]: 0 GROUP_END (group [11:0]), 1 BAND_END (band [11:0], the band's number in the page from 0), 2 PAGE_END, 3 ABORT

Bits that no field names are zero. A DEF record is followed by ceil(d/3) DEF_LEVELS records. A span's row is 4g + row offset, where g is the group of the next GROUP_END marker.

For each group g the output holds the spans of its four rows, in any interleaving that keeps each row's spans in x order, then GROUP_END(g). After a band's last group comes BAND_END, and after the page's last group BAND_END and then PAGE_END. Each stack that appears in a band is defined by exactly one DEF in that band, before the first span that uses its ID, and IDs are unique within a band. Which ID a stack gets is not specified, since it follows the order in which the lanes reach the hash.

Stack hash
----------

A stack is identified by a 53-bit fingerprint of its level list, from the top. With depth d and levels l1 (top) to ld::

    s = d * 0x1F3D5B79
    for each level l, top first:
        s = (rotate_left_53(s, 17) + E(l)) mod 2^53
    fingerprint = s

E(l) places l at bits [9:0], l xor 0x3A5 at [20:11], l xor 0x1C3 at [31:22], l xor 0x2F1 at [42:33] and l xor 0x0D6 at [52:43], and is zero elsewhere.

The hash has 1,024 slots, two banks of 512 64-bit words. Slot s is in bank s[0] at address s[9:1]. A word holds a valid bit [63], a band tag [62:53] and the fingerprint [52:0]. A lookup probes slot fingerprint[9:0] first and steps by the odd value {fingerprint[18:10], 1} modulo 1,024, so it visits all slots. A slot whose word is valid and holds the current band tag and the same fingerprint is a hit, and its number is the stack ID. A slot that is not valid, or holds an older tag, is free: the lookup writes its word there and returns the slot with the new flag, and the lane that asked writes the stack's DEF. Only the 1,025th distinct stack of a band finds no slot, which sets the hash-overflow interrupt.

The 1,025th distinct stack of a band stalls its lane and holds the band until software aborts the page, as a level overflow does.

Two stacks with the same fingerprint would share an ID. With 1,024 stacks a band this happens with a probability of about 6e-11 a band if the fingerprint behaves like a random function. The mixing step is not a cryptographic hash, so the figure is an estimate, and it is a known limit of the design.

A probe that finds another fingerprint goes on to the next slot, which is in the other bank for every odd step. A lookup of a full or nearly full band can visit all 1,024 slots, so the last stacks of a band cost up to 1,024 probes each. Requests to a slot that is being probed or written wait until that probe is done, so two lanes that meet the same new stack get the same ID and exactly one of them gets the new flag. Each lane keeps its four most recently used fingerprints and their IDs (a hit moves to the front), which it clears at every band's end. A lane has at most one lookup outstanding, so a lookup's probe chain sets the lane's pace while its cache misses. The dense page has a few hundred stacks a band and needs about one probe a lookup. Near 1,024 stacks a band the average chain grows to about four probes, and the rate falls, which the 1,024-stack run measures.

The SRAMs keep their contents through a reset and start unknown. Both banks are cleared (every valid bit low, 512 cycles) after every core reset and every abort, and when the band tag wraps from 1,023 to 0. Lookups wait while a clear runs.

Bands
-----

A band is B groups. The band tag advances at every band's end, so the stack IDs of a band are its own. At a band's end every lane stops before its next span, including one whose ID its fingerprint cache would give, until the packer has written the band's last records (all four rows' spans, GROUP_END and BAND_END). The packer then advances the tag in both banks, clears its defined-in-band vector, and the lanes clear their fingerprint caches and go on. Without this, a new band's DEF could reuse an ID ahead of spans of the old band that still carry it.

Levels between pages
--------------------

The decoder holds PAGE_START until the previous page has left the core: every lane idle, every hash request retired and PAGE_END written by the packer. It then writes the page's LEVEL records into the level table in order, so a later record of a level replaces an earlier one. It tells every lane to clear its cache of retired levels, and passes nothing else on until the level writes are acknowledged by the banks. A lane therefore never reads a level while it changes, and never uses an attribute of the previous page.

Edge stepper and sorting
------------------------

An edge list entry holds the level, the direction, the start row offset j within the group (0 once the edge has been stepped), the rows left counted from row j, the slope, and xg, the edge's x at the top of the group's first row (``xg = x0 - j * slope``, 24-bit signed 16.8). Row k of the group (k >= j) has ``xt = xg + k * slope``. After the group the entry is written with ``xg + 4 * slope``, j = 0 and rows left reduced by 4 - j, unless no rows are left.

Each list holds 512 edges. An edge that would be the 513th of a list sets the list-overflow interrupt and holds the band, as a level overflow does.

A step pass reads list A and, for each entry, sends its crossing in row k to lane k (k = 0 to 3, where the edge is active in that row). It writes the stepped entry to list B through a sort window of SORT_WINDOW entries, keyed by the new xg. The new edges of the next group (keyed by their xg) join the same window as they are merged in. The next group's GROUP record and its new edges are taken from the decoder during this pass. The first pass of a page reads nothing and writes the new edges of group 0.

A lane sorts its crossings in a window of SORT_WINDOW entries, keyed by xl. A crossing leaves the window when the window is full, or when the row's end has arrived, always the smallest first (ties in arrival order). This works only while no crossing arrives with an xl below that of a crossing that has already left. While it writes list B, the stepper keeps a shadow of each lane's window for each of the next group's four rows: it feeds the shadow the xl of the written entries in write order and applies the same rule. If a shadow sees a crossing arrive below one that has already left, the next group is marked unsorted.

The list is ordered by a list key. It is xg, except for a falling shallow edge (16 pixels a row or more), which is keyed by xg + 4 * slope, its x at the bottom of row 3, where it is leftmost in the group (for an edge that ends sooner, the key lies beyond its last crossing). The merge, the write window and the shadows use this key. Shallow edges move further in a group than a window can absorb, so the stepper holds up to SIDE_EDGES (2) of them in a side store. While a step pass writes list B, a shallow entry that the window releases in order goes to the lowest free side slot instead, as long as no entry has left out of order earlier in the pass, and it still reaches the shadows at that point. A side entry that carries on is stepped and fed to the shadows just ahead of the first released entry with a larger key. The stepper keeps the list position at which each side entry was fed, and in the next group it sends the entry's crossings just ahead of the list entry at that position, so the lanes see exactly the order that the shadows checked. For example, a falling edge at xg 200 px with a slope of -20 px a row is keyed at 120 px, and once stepped it is fed ahead of the first entry keyed above 40 px. Each lane FIFO of the stepper holds 11 entries.

An unsorted group is run one row at a time. It first takes its side entries into the list, where its first sort pass reads them. For row k, sort passes copy the list between A and B through the sort window, keyed by xl in row k, until a pass releases its entries in order. A run pass then sends row k's crossings to lane k alone. After row 3 a step pass writes the next list as usual. This path is exact and slow, and the number of groups that took it is counted (register SLOW_GROUPS). The dense page must not take it.

Lanes
-----

Each lane has an active-level table of LEVEL_DEPTH entries in registers, ordered by level number. An entry holds the level, its attributes, its winding count and the largest xr of its crossings in the row so far. A level's attributes are read from the level table when one of its crossings enters the window and the level is neither in the active-level table nor in the lane's cache of four recently retired levels, so the bank access is hidden behind the window. Crossings of one level that are still waiting share one read.

The lane sweeps its row in x order. At each step it moves to the next position p: the smaller of the next crossing's xl and the first pixel after the largest xr of a level that covers only by touch. It applies every crossing at p, then finds the visible stack at p. Where that differs from the stack of the open span, the open span is closed. The lane then looks the new stack up (first in its fingerprint cache, else in the hash) and sends the span record to the packer. When a level is no longer inside by its fill rule (an even-odd level with an even count is outside) and its largest xr lies behind the sweep, it leaves the table and goes to the retired cache. At the row's end the table is cleared.

A row that needs one more active level than the table holds stalls its lane, sets the level-overflow interrupt, and holds the band until software aborts the page.

LEVEL_DEPTH may be set from 12 to 24 and is 12, the setting nearest the planned cell count (a first synthesis at 16 came to 164,000 cells). SORT_WINDOW is 8. The reference model finds no unsorted group on the dense page, or on the dense page with shallow edges, with windows of 8.

Crossbar and bank access
------------------------

The crossbar connects the four lanes and the decoder's level-write port to the six level and hash banks. Without contention a read returns in 6 cycles, from the farthest bank too.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - lane request register
     - lane
   * - 1
     - crossbar request stage, after arbitration
     - crossbar centre
   * - 2
     - bank input register
     - at the bank
   * - 3
     - SRAM input capture
     - macro
   * - 4
     - bank read register
     - at the macro's pin edge
   * - 5
     - crossbar return stage (hash compare before it)
     - crossbar centre
   * - 6
     - lane response register
     - lane

No multicycle path is used. Requests to one bank are served one a cycle, in round-robin order between the lanes. Level reads of one address that arrive in the same cycle are merged, and the word returns to every lane that asked. Each lane has at most one hash lookup outstanding.

Each lane has an access probe. An SPI command names a lane, a bank and an address. The lane issues one read through its normal port and counts the cycles from its request register to its response register. The testbench measures all 24 lane and bank pairs this way.

Insert and ordering rules
-------------------------

The insert and ordering protocol was model-checked before the hash bank's RTL was relied on (see ``model_check.rst``). The models fixed these rules, which the RTL follows:

* An inserting probe writes its slot at the edge after its compare. The SRAM port is then busy, so the probe in the bank input register waits one cycle.
* A request waits while its slot is in the bank's input register, SRAM capture stage, read register or write register, whatever the fingerprints.
* A forwarded probe goes ahead of new requests at its bank. Each direction has a forward queue of at least two entries, which rules out two banks deadlocking on each other with four lanes.
* The packer takes no span while any lane's DEF queue holds a record.
* band_next goes out only after every lane's band-last row end has been taken. band_go waits until both banks are idle, so a lookup never waits for a tag-wrap clear.

Packer
------

The packer takes, from each lane, a queue of DEF records and a queue of span records and row ends. It serves DEF queues ahead of span queues. A 1,024-bit defined-in-band vector holds back any span whose ID has no DEF out yet, so a lane that meets a stack after another lane has inserted it waits for that lane's DEF. When all four lanes have ended their rows of a group, the packer writes GROUP_END, and at a band's end BAND_END, PAGE_END and the band handshake.

Abort
-----

An abort (register CONTROL) resets the core's datapath, as a core reset does, clears the hash, and makes the decoder drop input records up to the next PAGE_START. Records that were already in the output FIFO are still sent, and then an ABORT marker. The receiver discards the band that the marker ends.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - clk
     - clk pad, north centre
     - 8.695 ns (115 MHz); 40 ns in scan shift
     - the core
   * - in_clk
     - in_clk pad, forwarded by the SoC
     - 10 ns
     - input capture and the input FIFO's write side
   * - out_board_clk
     - board clock pad
     - 10 ns
     - the output FIFO's read side and the output registers
   * - out_clk
     - generated on the out_clk pad from out_board_clk, inverted
     - 10 ns
     - forwarded to the receiver
   * - spi_sclk
     - SPI clock pad, mode 0
     - 100 ns
     - the SPI frame logic

All clocks are asynchronous to each other. Data crosses between them only through the two FIFOs (Gray pointers, three-stage synchronizers) and the SPI handshake (toggles through two-stage synchronizers, with held data). The output registers launch on the rising edge of out_board_clk and out_clk is its inverse, taken from the same clock, so the data changes at out_clk's falling edge. The input window (3.0 ns before to 1.5 ns after in_clk's rising edge) and the output window (1.5 ns either side of out_clk's falling edge, into 8 pF) are measured at the pads.

Registers that hold their value are clock gated. The RTL instantiates no clock gate of its own. Synthesis turns register enables, down to those of one or two bits, into gates of the kit's latch type with a test enable, because the library has no flip-flop with an enable and a held register would otherwise cost a multiplexer a bit, and an idle register's clock pin takes about twice the energy of a gate. The output registers (out_data) stay ungated, so that they hang on the same clock leaves as the forwarded clock's inverter. Synthesis of release 1.1 made 3,266 gates over 17,157 of the 21,743 register bits. Every gate's test enable is tied to scan_en, so in scan shift every gated register shifts. The clock-tree stage copies each gate so that every copy clocks up to eight registers close together within an estimated load of 30 fF, and the ``clk`` tree balances the gates against the ungated registers (``doc/backend.rst``, Clock trees).

The modes are functional and scan shift. In test mode (test_mode high) the clock muxes give every domain clk, which shifts four scan chains at 25 MHz. Chain n runs from in_data[n] to out_data[n], through a mux on the pad side. The one falling-edge flip-flop (the SPI read data driver) stays out of the chains, so every chain shifts one bit a cycle.

Floorplan and power
-------------------

The floorplan and the power grid are derived in ``floorplan.rst``. The die is 3,450 um wide, set by the 35 south pads in the previous part's lead order. The SRAMs stand in a north row facing south and a mirrored south row facing north, with the lanes and the crossbar in the spine between them and the ports along the south edge. The core grid runs on TopMetal1 and TopMetal2, joined to the pad ring on both, with Metal5 straps over the SRAMs. The static drop must stay within 36 mV (3%) on each rail, and the grid within the technology's DC current limits.

Release 1.2 adds a compact outline of the same netlist, 3,450 x 2,500 um, with the south row lower and the north row 344 um lower, beside the standard outline of 3,450 x 2,842 um, which is kept. It starts at 63.7% utilization, above the 52% of the first outline, on purpose (``floorplan.rst``, Compact outline; its review in ``design_review.rst``).

RTL freeze
----------

The RTL is frozen at commit ``c740b1c``. At that commit the top-level testbench passes all twelve runs, the sign-off coverage check passes (90% of lines and branches) and the mutant check passes (86.7% and 80% of the draws). From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test, and the coverage check runs in continuous integration. Clock gating is a synthesis setting and left the RTL unchanged. Since the freeze, these changes had such a reason: the side store of the edge stepper (section Edge stepper and sorting), for the failing test of the dense page with shallow edges, which ran at 1.006 crossings a cycle, and the fixes of six faults found at release 1.3 by a top-level check against the documents, each with a test that failed before it (a false level overflow in the lane, a page lost by an abort and records out of their place in the decoder, SPI reads and writes with clk stopped). These fixes are laid out as a new run of the whole flow, not as an ECO.
