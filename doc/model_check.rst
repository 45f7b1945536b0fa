Model check of the stack hash
=============================

The stack hash hands out the stack IDs that every span and DEF record carries, and four lanes share it through two banks that forward probes to each other. An ordering mistake here shows up as a wrong picture long after the event, so we check the insert and ordering protocol with two small Murphi models before the RTL relies on it. The checker is rumur (Debian package ``rumur``). It turns a model into a C program that explores every reachable state, and that program is compiled and run.

``make model`` builds and runs the checks from the repository root into ``build/model/murphi/`` and fails unless every run ends with exit status 0 and ``No error found``. ``make model-faults`` runs the planted faults and fails unless each of them reports an assertion, invariant, liveness or deadlock error. The rules are in ``model/murphi/model.mk``.

Both models use the same reduced hash of four slots, two words in each bank. Slot s is in bank s mod 2 at address s div 2, as in the full design. A fingerprint is reduced to its probe sequence, a first slot and an odd step, so every second probe goes to the other bank:

.. list-table::
   :header-rows: 1

   * - stack or print
     - first slot
     - step
     - slots probed
   * - 0 (and 4)
     - 0
     - 1
     - 0, 1, 2, 3
   * - 1 (and 5)
     - 0
     - 3
     - 0, 3, 2, 1
   * - 2 (and 6)
     - 1
     - 1
     - 1, 2, 3, 0
   * - 3 (and 7)
     - 1
     - 3
     - 1, 0, 3, 2

Stacks 0 and 1 collide on their first slot and part after it, stack 2 starts on the second slot of stack 0, and stack 3 runs against stack 2 the way 1 runs against 0.

Protocol model
--------------

``model/murphi/hash_protocol.m`` is an asynchronous model of the messages between two lanes, the two hash banks and the packer. Each step is one message taken or sent. A lane meets up to two stacks in its row of a band (three in ``hash_protocol_spans3``), looks each one up in its fingerprint cache and otherwise in the hash, pushes a DEF when the response carries the new flag, pushes the span, and ends its row with a band-last row end. It then stops until band_go, on which it clears its cache. A bank probe reads, compares and writes in one step, and a miss goes to the other bank's forward queue, which the bank serves ahead of lane requests. The packer serves the DEF queues ahead of the span queues, holds a span back until its ID is in the defined-in-band vector, and ends the band when it has taken every lane's row end. It then writes GROUP_END and BAND_END, clears the vector and pulses band_next. When both banks have advanced their tag and neither is clearing, it sends band_go to every lane. The tag has two values, so the third band wraps it and both banks clear. The banks also start with their clear after reset.

A message that the receiving state does not expect is an assertion failure, for example a hash response to a lane that has no lookup, band_go to a lane that is still in its row, or band_next while a lookup or response is in flight.

Pipeline model
--------------

``model/murphi/hash_pipeline.m`` is a cycle model of the bank's compare-and-insert pipeline. One rule is the clock edge and updates every register from the present state. Between edges the lanes load lookups into their request registers in any combination, which stands for every input timing. The registers follow the crossbar and bank access table of the specification:

.. list-table::
   :header-rows: 1

   * - register
     - in the model
   * - lane request register
     - ``lanes[l].loaded``
   * - crossbar request stage
     - ``crossbar[b]``, loaded by round robin between the lanes
   * - bank input register
     - ``banks[b].input``
   * - SRAM capture
     - ``banks[b].capture``, with the word read at that edge
   * - bank read register
     - ``banks[b].read``, compared at once
   * - forward queue
     - ``forward[b]``, from bank b to the other bank, in order

The compare gives a hit, an insert, a miss or an overflow. An insert writes the word back at the next edge through the single SRAM port, so the probe in the input register waits for that cycle. A miss goes into the forward queue when the queue has a free entry, and otherwise the read register and the stages behind it hold. A bank fills its input register from the other bank's forward queue first and from the crossbar stage only while that queue is empty. The hazard check holds a request, forwarded or new, while its slot equals the slot of a probe in the input register, the capture stage or the read register of the bank. These are the only stalls in the model, and there is no bypass.

The constant ``RESIDENT_COUNT`` fills the first slots with stacks from earlier in the band. The four-lane run fills all four slots, so every lookup misses on every probe and ends in overflow, which puts the most probes through the forward queues.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - stacks
     - lookups
     - bands
     - forward queue
     - states
     - time
   * - ``hash_protocol``
     - 2
     - 3
     - up to 2 a row
     - 3
     - 2
     - 285,802
     - 13 s
   * - ``hash_protocol_spans3``
     - 2
     - 3
     - up to 3 a row
     - 3
     - 2
     - 2,299,066
     - 118 to 123 s
   * - ``hash_pipeline``
     - 2
     - 4
     - 4 a lane
     - 1
     - 1
     - 459,513
     - 7 s
   * - ``hash_pipeline_lanes4``
     - 4
     - 4 resident, 4 looked up
     - 1 a lane
     - 1
     - 2
     - 2,614,177
     - 58 s

The protocol model has a DEF queue of one definition and a span queue of two entries a lane. With three spans a row one lane can meet every stack in a band. The times are for two threads on the project machine, including the liveness proof of the protocol model. Generating and compiling each checker takes another 10 to 15 s, and ``make model`` takes about four minutes from a clean tree. Every run ends with ``No error found``.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - model
     - checked as
   * - one DEF per stack per band
     - protocol
     - assertion when the packer writes a DEF
   * - IDs unique within a band
     - protocol
     - assertion, one DEF per ID per band
   * - every span's DEF written before the span, with the span's stack
     - protocol
     - assertion when the packer writes a span
   * - a new band's DEF never reuses an ID ahead of an old band's span
     - protocol
     - assertions on every queued span when a DEF is written, and a DEF or span written outside its own band
   * - one valid word per stack and tag
     - protocol
     - invariant
   * - two requests for one new fingerprint get one slot and one new flag
     - pipeline
     - assertions on every response
   * - no slot holds two fingerprints
     - pipeline
     - assertion on every write-back, and invariant
   * - overflow only when no slot is free
     - pipeline
     - assertion on an overflow response
   * - no cyclic wait between the banks
     - pipeline
     - invariant, both read registers waiting on full forward queues whose heads wait on the other bank
   * - every lookup is answered, the packer drains
     - protocol
     - liveness, from every state a state with every lookup answered and the page written can be reached
   * - every lookup is answered, no deadlock
     - pipeline
     - assertion that a clock edge changes the state while a lookup is pending
   * - no deadlock
     - both
     - no state without a next step (``--deadlock-detection stuck``)

The pipeline model needs no liveness property. Its clock edge is a function of the state, every change it makes moves some lookup forward, and only a lane can add work. A run that does not finish therefore ends in a state that the edge leaves unchanged, and the assertion catches that state. With four lanes a liveness proof took about two and a half times as long as the state search, and the assertion finds the same faults (the forward deadlock, and a dropped response tried while writing the model).

Each model also has cover properties, for example a span that waits for another lane's DEF, a forwarded probe held by the hazard, a lane request held behind a forwarded probe, and the write-back holding the input register. A cover that is never hit counts as an error, so a model that cannot reach the situations it is meant to check fails. Note that rumur proves liveness only after the whole state space is explored and skips it once any error has been found. A failed cover therefore also hides the liveness result, and the make target passes only on ``No error found``.

Planted faults
--------------

Each model has a boolean constant, false by default, that plants a protocol bug. The third fault is the four-lane run with a one-entry forward queue.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - first error reported
   * - ``hash_protocol_early_go``
     - ``EARLY_BAND_GO``, band_next and band_go as soon as every lane has stopped, before the band's spans are written
     - span outside its own band
   * - ``hash_pipeline_no_hazard``
     - ``NO_HAZARD_CHECK``, no slot compare at the bank input
     - slot written while it holds a fingerprint
   * - ``hash_pipeline_depth1``
     - ``FORWARD_DEPTH`` 1 with four lanes
     - invariant "no forward deadlock"

Each fault is found within a second. With two threads the first error found, and the number of states explored before it, can differ from run to run. Run with more errors allowed (``--max-errors``), the early band_go fault also gives the ID reuse, a DEF of the new band ahead of the old band's end, a DEF left over at the band's end and deadlocks.

What the models leave out
-------------------------

The protocol model has two lanes instead of four, one group a band, three bands in one page and three stacks in four slots, so the hash never overflows. Probes are atomic, the access probe reads and level requests are left out, and a DEF with its DEF_LEVELS records is one queue entry. Latencies and output back-pressure appear only as the freedom of every unit to wait, and the round robin of the crossbar is any order. The lane cache holds every stack, so there is no eviction. Background spans, abort and the start of a second page are not modelled.

The pipeline model covers one band, so there is no tag and no clear. The response path (crossbar return stage and lane response register) is folded into the compare edge, which only shortens the time before a lane may start its next lookup. The crossbar carries hash lookups only. Four lanes are checked only with a full table and one lookup each, and overflow appears only in that run.

Rules for the specification
---------------------------

The specification left the following open. The models assume them, and they are to be added to the specification as rules.

1. An inserting probe writes its word at the clock edge after its compare. The write uses the single SRAM port, so the probe in the bank input register waits for that cycle.
2. A request, from a lane or forwarded, waits while its slot equals the slot of a valid probe in the bank input register, the SRAM capture stage or the bank read register of its bank. The compare uses the slot alone, whatever the fingerprints and whether the probe will write.
3. A bank takes a lane request only while its incoming forward queue is empty. A forwarded probe held by the hazard check also holds the lane requests behind it.
4. Each bank has a forward queue of two entries toward the other bank, served in order. A miss enters the queue at the clock edge only if the queue has a free entry at that edge. Otherwise the read register holds the probe and the stages behind it wait. A cyclic wait needs both read registers waiting and both queues full, which takes two more lookups than twice the depth. With four lanes a depth of 1 can deadlock and a depth of 2 cannot.
5. The packer takes no span while any lane's DEF queue holds a record.
6. A lane pushes a span whose ID came from a hit at once. The defined-in-band vector holds it until the DEF of the lane that inserted the stack is out.
7. The packer pulses band_next only after it has taken every lane's band-last row end, so no lookup or hash response is in flight. It clears the defined-in-band vector at the same time. The hash bank asserts that its pipeline and forward queues are empty at band_next.
8. band_go follows band_next only when both banks have advanced their tag and neither is busy, so a lookup never waits for the clear of a tag wrap. Only the clear after a reset or an abort holds lookups.
9. band_go is pulsed at the end of every band, the page's last included, and a lane clears its fingerprint cache on it. Otherwise the cache carries IDs into the next page.
10. A hash response to a lane without a lookup, and band_go to a lane that has not stopped, are design errors and are covered by assertions in the RTL.

Counterexamples and directed tests
----------------------------------

Each counterexample met while the models were written should become a directed test in the testbench.

**Two stacks, one first slot, back to back.** With the hazard check off, lane 1 looks up stack 1 and lane 0 stack 0, both starting at slot 0, and the two probes reach bank 0 on consecutive cycles. Lane 0's probe reads slot 0 before lane 1's write-back, finds it free and writes over it, so both lanes get ID 0 with the new flag. The test uses two lanes and two new stacks whose fingerprints agree in bits [9:0] and differ in bits [18:10]. It issues the two lookups so that they reach the bank 0, 1, 2 and 3 cycles apart, and expects both new flags, different IDs, and the second ID at the first slot plus the second stack's step. It is repeated with one new stack on both lanes, where exactly one lane gets the new flag and both get the same ID.

**Four lanes across a full table.** With a one-entry forward queue, four stacks fill the table. Lanes 0 and 1 look up new stacks that start at slot 0 (steps 3 and 1), and one cycle later lanes 2 and 3 both look up a new stack that starts at slot 1 with step 1. After nine cycles lane 2's probe waits in bank 0's read register at slot 2 behind lane 1's probe in the queue to slot 1, and lane 3's probe waits in bank 1's read register at slot 1 behind lane 0's probe in the queue to slot 2. Each queue head is held by the hazard check on the other bank's read register, and nothing moves again. The test fills a band so that these four slots are taken, picks level lists whose fingerprints give the first slots and steps above by search, starts the four lookups in that cycle order and expects every lane to get its response (overflow when the band is full) within a watchdog limit.

**band_go before the band's spans are out.** With the early band_go fault, lane 0 meets stack 0 in band 0, gets ID 0 with the new flag and pushes its DEF and span, and lane 1 ends its row with no spans. The packer releases the band before writing them. Lane 1 meets stack 0 in band 1, finds slot 0 free under the new tag, gets ID 0 with the new flag, and its DEF is written ahead of lane 0's band 0 records. Had lane 1 met a different stack with the same first slot, lane 0's span would be painted with that stack. The shortest trace the checker reports is simpler still. A released lane runs through an empty row of the next band and its row end is counted in the old group. The test uses a band height of one group. Lane 0's row in band 0 ends with a span of new stack B, and the output port is held without credit across the band's end so that the span stays queued. Lane 1's row in band 1 starts with a new stack A whose fingerprint agrees with B's in bits [9:0]. The test expects no lookup from a lane between its band-last row end and band_go, A's DEF after BAND_END, and output that decodes to the reference model's picture.

**band_next with a lookup in flight.** An earlier form of the early band_go fault pulsed band_next at the first lane's band-last row end. Lane 0 still had a lookup at the crossbar, and the bank advanced its tag under it, so the stack would have been inserted under the next band's tag. The test lets lane 0 end its band with a lookup that needs many probes (a band filled to a few free slots) while the other lanes end their rows early. It expects band_next only after lane 0's row end is written, with the bank's band_next assertion enabled.

**A lookup never meets the tag wrap clear.** A cover meant to show a lookup held by the clear of a tag wrap was never hit, because band_go waits until both banks are idle. This is rule 8. The test runs a page of 1,025 bands, so that the tag wraps once, and checks that no lane request waits on a busy bank except during the clear after reset.

Reference model against the RTL
-------------------------------

The Python reference model (``model/feg_model.py``) is not model-checked. The top-level testbench compares the RTL with it, and two parts of the model must follow the RTL for that comparison to mean anything.

The model reads LEVEL_DEPTH and SORT_WINDOW from the RTL package (``rtl/feg_pkg.sv``) when it is loaded, and stops with an error if the package holds no definition of either or more than one. It therefore predicts level overflow at the RTL's depth of 12. The levelover case fills one row with exactly LEVEL_DEPTH levels and a later row with one more, so its expected output stops after the right group only when the model and the RTL agree on the depth.

The model's edge stepper merges the stepped entries with the next group's new edges ahead of the write window, as the RTL does, and not behind it. The output is the same either way, but the list order differs where the new edges' x0 order is not their xg order, and with it the groups that the shadows mark unsorted. The second page of the corner case holds such groups, and the bench's offsets run compares the RTL's SLOW_GROUPS with the model's count.

Each comparison was seen to fail once, with a scratch copy of the model that was not committed:

.. list-table::
   :header-rows: 1

   * - wrong model
     - run
     - result
   * - LEVEL_DEPTH 16
     - bench ``+test=levelover`` on the levelover case made by that model
     - fails: the RTL overflows in group 1, "output stopped after 19 of 198 expected words"
   * - new edges merged behind the window
     - bench ``+test=offsets`` on the corner case made by that model
     - fails: "corner: 6 slow groups, 7 predicted"
   * - either of the two
     - ``python3 model/test_model.py`` on the committed cases
     - fails on levelover or corner, and on the unit test of the setting
