Mutants
=======

Run: the sign-off command's mutant check (``--only mutants``) on the top-level testbench, first at commit ``33475a7`` and again at ``c740b1c``, after the directed case ``corner`` was added to the offsets run.

The first run caught 24 of 30 mutants over all modules (bar 26) and 13 of 20 in control logic (bar 14). The survivors sat where the existing cases never reached a particular order of events: the lane's clip pointer when a clip level enters after the level it clips and another clip enters in between, the lane's touch-end order when touch ranges end in another order than they started, and the stepper's shadow bookkeeping for a crossing exactly one window late. The case ``corner`` builds each of these, and caught five of the survivors. While it was written, a probe with an even-odd level at winding 2 under twelve other levels stalled a lane with a false level overflow: the lane retired a level only at winding 0. The lane now retires a level that its fill rule puts outside, and the probe passes.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - ``33475a7``
     - 24 of 30 (80%)
     - 13 of 20 (65%)
   * - ``c740b1c``
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)

Survivors of the second run
---------------------------

We took each survivor of ``c740b1c`` back to the interface and the specification, and decided what its outcome must be. The sign-off command's list of mutants was not at hand, so each one was rebuilt from its description as a copy of the RTL with the one line changed, outside the repository, and run in Verilator through the runs that could reach it. The mutated netlist that the stopped run below left behind (``mutants/mutated.v``) confirmed the place of each. Mutants 0 and 100 drop the datapath reset from one register, 12 and 97 hold bit 1 of a two-bit round-robin pointer at 1, 15 inverts a reset constant, 18 holds the write term of a read enable true, 90 holds the D input of one bank's ``input_kind`` at 0, and 107 holds one term of the overflow condition true.

Mutant 90 was described as the kind of a forwarded probe. It is the request kind of hash bank 0, held at lookup. An access probe of bank 0 then runs as a lookup of fingerprint 0, and a probe of a slot whose band has ended claims the slot as free and writes it. The same fault in bank 1 was already caught, because the probe run reads the probe case's slot in bank 1 from all four lanes. The probe run now ends with two one-group pages built in the testbench, of three stacks each, and between them probes one bank-0 slot that the first page wrote from two lanes. A probe only reads (the ``PROBE_DATA`` registers give the word read), so both must return the word that the page wrote, with band tag 1. The pages also send a lookup into each bank first through the other bank's forward queue, right after that bank served a probe, and each page must come out with its three DEFs.

Every new check was seen to fail on a copy of the RTL with one line changed:

.. list-table::
   :header-rows: 1

   * - change in the copy
     - probe run
   * - bank 0's request kind held at lookup (mutant 90)
     - ``BENCH FAIL: hash slot 52 read 8027540534ce8834, then 8040000000000000``
   * - both banks keep the old request kind for a forwarded lookup
     - first page stops at its first two-level stack: ``BENCH FAIL: no output for 200 us``
   * - as above, bank 0 only
     - first page matches, the second stops: ``BENCH FAIL: no output for 200 us``
   * - band tag advances by 2
     - ``BENCH FAIL: hash slot 52 holds 8047540534ce8834, expected valid, band tag 1 ...``

The other seven survivors stay. None of them has a check that the correct RTL passes and the mutant fails:

.. list-table::
   :header-rows: 1

   * - mutant
     - finding
   * - the packer's defined-in-band vector keeps its bits through a datapath reset (0)
     - The outcome is specified, since the specification's Output records section puts each DEF before the first span that uses its ID. The vector never acts in our cases, though. A monitor in a separate build counted no cycle, in the resets, workload, text, twopage, stacks and offsets runs and in five runs again with throttled credit, in which a span of a stack without its DEF stood at the head of its queue while every DEF queue was empty. The rule that DEF queues go first always let the DEF out first, so a stale bit is never read. An abort in the first band followed by a rerun, which gives the stale bits the rerun's own IDs, was tried and did not catch it either. We have found no input that reaches this race.
   * - the crossbar's round-robin pointer for hash bank 1, bit 1 held at 1 (12)
     - The interface asks for round-robin service (Requests that meet, for lanes on one bank in one cycle at other addresses), but at the pins the order shows only in the cycle count of a probe made during traffic, and the interface bounds that count for no hash bank (its SPI section only says that a probe made while pages run counts its waits), since forwarded probes go first and slot hazards wait. What else follows from the order is free, namely which lane gets the new flag (Requests that meet) and which ID a stack gets (specification, Output records). On the level banks a bound of three waits would follow, but the lanes never load a level bank enough to test it. Over the dense page no level read waited more than three cycles, and no more than four with a fixed-priority arbiter in its place.
   * - the packer's round-robin pointer, bit 1 held at 1 (97)
     - The order is free. The specification (Output records) allows the four rows' spans in any interleaving that keeps each row in x order, and the interface gives no order for the packer.
   * - the SPI read toggle synchronizer's reset value (15)
     - No legal input shows it. The false request ends three core cycles after the core reset synchronizer releases, and a frame's read toggle comes only at its eighth bit, at least 0.75 us into a frame at 10 MHz (interface, SPI). Only spi_sclk edges inside those three cycles, far above 10 MHz, could show it.
   * - SRAM read enable held high during writes (18)
     - No output changes. The kit's model writes the new word through to the macro output, and the banks take the macro output only in the cycle after a read.
   * - the hash clear address loses its reset (100)
     - Equivalent. A reset that cuts a clear short leaves the address where the clear stopped, the words below it are already clear, and no lookup runs in between (lookups wait for the clear). After a full clear the address rests at 0.
   * - one term of the lane's overflow condition held true (107)
     - The level-overflow interrupt is raised a few cycles earlier on a row that really overflows. Its latency is not specified. The interface's SPI section gives only the IRQ_STATUS bit, and the specification's Lanes section gives no cycle. With any one of six of the seven terms dropped, the levelover, offsets, workload, unsorted, comb, text, twopage and resets runs still pass, and so do two pages built with the reference model whose rows hold exactly twelve levels while levels leave and enter at one position.

A further gap showed while we tried mutant 100. A copy in which the clear after the band tag wraps starts at word 1 passes the bands, stacks, resets and probe runs, because the bands case uses hash slot 1 in every band and slot 0 in none.

The bands case now closes the gap. Levels 0 and 1 give one-level stacks that hash to word 0 of hash banks 0 and 1, and they appear in band 0 and in band 1,024 only. The case's other two levels moved from 1 and 2 to 2 and 3. The generator checks with the model's hash that no other stack takes slot 0 or 1, and that a hash whose wrap clear keeps word 0 hits both stacks in band 1,024. Run: ``+test=bands`` in the simulator, seed 1, on the working tree on top of ``7dfe5e9``, with the old case files and the new ones:

.. list-table::
   :header-rows: 1

   * - RTL
     - old bands case
     - new bands case
   * - as in the repository
     - ``BENCH PASS``, 1,467 DEFs
     - ``BENCH PASS``, 1,471 DEFs
   * - wrap clear starts at word 1
     - ``BENCH PASS``, 1,467 DEFs
     - ``BENCH FAIL: no output for 200 us``

The failing copy stops in group 1,024 after that band's first DEF (expected word 17,084 of 18,361, 1,024 band ends). A trace in a second copy showed every lookup of slots 0 and 1 in band 1,024 hitting band 0's words (``8006f45d27cf2800`` and ``8006fc5b278f2001``, tag 0) without the new flag, so no DEF follows and the packer holds the span back. The other runs were not repeated, since only the bands files changed.

Third run, stopped
------------------

Run: ``signoff run signoff/feg_chip.toml --only mutants -j 2`` on the working tree on top of ``9e506bf`` (testbench with the checks above), 2026-12-21. It was stopped after about a minute, during its proofs, because its two proof processes held 3.4 GB each and the run 7.6 GB in all, over the 6 GB that a job may take on this machine. It gave no verdict, so the figures above from ``c740b1c`` stand. With the probe run's new check the control-logic draw should gain mutant 90 (17 of 20), but no run has shown that yet. A run with ``-j 1`` would hold one proof at a time.

On the RTL, all twelve runs pass in Verilator (27 to 32 s for all twelve, four at a time, on a loaded machine; the probe run grew by about 0.4 s) and in the simulator that ``make bench`` uses.

Release run
-----------

Run: the mutant check of the whole sign-off run of the clean build of ``1b4452f`` (``runs/release.rst``), with the side store in the RTL and the shallow page in the workload run. It caught 26 of 30 over all modules (86.7%, at least 85%) and 16 of 20 in control logic (80%, at least 70%). Its draw is not the same as that of ``c740b1c``: one survivor has another number and one is new.

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
   * - 0, 12, 15, 18, 97, 100
     - the same faults as the survivors of the second run above, with the same findings
   * - 106 (lane 3's overflow condition, ``!job_in_valid`` held true)
     - the same fault as 107 of the second run (lane 3, ``rtl/feg_lane.sv`` line 685), with another number in this draw
   * - 112 (level bank 0's ``access_valid`` loses its datapath reset)
     - Equivalent for every legal reset. The bank's input register ``in_valid`` is cleared by the same reset, so in the copy ``access_valid`` is low from the second reset cycle on, and ``rsp_valid`` is held low throughout the reset. Only a datapath reset of exactly one cycle would let a stale response out. An abort holds the datapath in reset for five cycles, CONTROL.core_reset holds it for at least one SPI frame, and rst_n must stay low for at least 40 cycles of clk (integration notes, Power-up and reset).

No new test was written for 112, since no legal input tells the copy from the RTL. This was found by reading the RTL, and no copy was simulated.

Function checks of the fixes of release 1.3's faults
----------------------------------------------------

Run: ``signoff run signoff/feg_chip.toml --only lock,design,bench,mutants,coverage`` on ``eef510c`` (``runs/design_faults.rst``). It caught 26 of 30 and 17 of 20. The survivors were 0, 12, 15, 18, 97 and 100, the faults of the second run above, and 111, which is the fault of 112 in the release run (level bank 0's ``access_valid`` without its datapath reset) with another number in this draw.

For 111 a scratch copy of the bench and of level bank 0 (not kept) was simulated, with a probe of lane 1 in bank 0 and an rst_n pulse moved across the probe's read, then the page of the resets run. With rst_n low for one clk edge while a bank 0 read was in flight the copy stopped (``BENCH FAIL: no output for 200 us``: the stale answer left lane 1 waiting for a read that never comes), and the RTL ran the page again to the end. With rst_n low for two or three edges the copy passed. The datapath reset is as long as rst_n is low (rtl/feg_core.sv and rtl/feg_reset_sync.sv pass the length on), an abort holds it for five cycles, and CONTROL.core_reset holds it from one SPI write to the next. The integration notes (Power-up and reset) ask for rst_n low for at least 350 ns, 40 cycles of clk, so no legal input tells the copy from the RTL, and no test was written.

Two weaknesses showed in these runs. The 350 ns is given in the power-up steps only, and neither the interface specification nor the integration notes say that it holds for a reset during operation. And the RTL itself stopped on the eighth one-edge rst_n pulse in one scratch run in mid-page (the stepper not idle, the input FIFO full), so a one-cycle reset is outside what the chip handles, not only outside what it promises. The bench's own rst_n pulse in the resets run is 250 ns, under the 350 ns.
