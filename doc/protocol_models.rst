Protocol models
===============

The ordering and replay rules of the lookup pipeline, the hazard tracker and the relocation are checked by two Murphi models in ``model/``, explored exhaustively by Rumur. The message model, ``crb_messages.m``, follows the host requests, the metadata engine, the compactor and the channel controllers as messages between state machines, and a message that its receiver does not expect in its current state is an error. The pipeline model, ``crb_pipeline.m``, steps the lookup pipeline cycle by cycle with its tag and data rows, miss entries, replay queue, hazard tracker entry and metadata request queue, and has only the stalls and bypasses that the architecture states or that this document adds as decisions. Both models are cut down to the smallest size at which requests collide.

Running the models
------------------

``make -C model`` generates each verifier into ``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs it on four threads. A model passes only when the verifier prints ``No error found``, which requires every invariant, assertion, liveness property and cover statement to hold. ``make -C model check-bugs`` builds each broken variant listed in the makefile, runs it on one thread so that the trace is the shortest and the same on every run, and fails unless the variant fails on its expected property. Neither target runs in CI. The normal run takes about 1.5 minutes and ``check-bugs`` about 11 minutes.

A variant is selected by the ``BUG_`` constants at the top of each model. All of them are false in the normal run.

Message model
-------------

The host sends LOOKUP, MAP with the ALLOC before it and the FREE after it, and RELOC through the L0 register, one request at a time and in any order within its budget. A request passes L1 to L3 in one step, in the priority of the architecture (commit, compactor lookup, replay, host). A LOOKUP is held while the page relocates, misses when the line is not cached, and waits in the replay queue. A MAP needs the previous entry, so a MAP that misses waits in the replay queue like a LOOKUP. The line of the page can be evicted at any time, which stands for the fills of other lines of its set.

The compactor takes a relocation from the tracker, looks the page up from its retry register, allocates a destination on another channel or answers FULL, and hands the chunk to the mover. The mover sends the write beats to the destination partition. The destination controller accepts them one at a time, and the partition reports WRITE_DONE after the last accepted beat. The commit updates the cached line, marks an outstanding line read stale, queues the entry write, releases the tracker entry and queues the RELOC response. The metadata engine serves line reads and entry writes strictly in order.

Every run of the two channels has an owner (free, allocated to the host, mapped, returned by MAP, relocation destination, relocation source, or another page). A location that the host takes from a LOOKUP response is leased for 1,024 cycles from the response transfer, and the source run of a relocation is freed 1,024 cycles after the RELOC response transfers. All these timers have the same length, so they expire in the order in which they started. The model keeps them in one queue that expires its oldest timer at any time, which is exact for every delay of the host and needs no cycle count.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - pages
     - 2\ :sup:`25`
     - P, which is mapped, remapped and moved, and Q in the same line, which is only looked up
   * - cache
     - 256 sets of 4 ways
     - the line of P, evicted at any time
   * - miss entries
     - 4
     - 1
   * - replay queue
     - 16
     - 2
   * - hazard tracker
     - 16
     - 2
   * - response queue
     - credits for L1 to L4
     - 2
   * - metadata request queue
     - in order
     - 2
   * - channels and runs
     - 4 channels
     - 2 channels of 2 runs, one run of channel 1 held by another page
   * - chunk
     - up to 128 beats
     - 2 beats
   * - host requests
     -
     - 3 LOOKUP of P or Q, 1 MAP with its ALLOC and FREE, 2 RELOC of P

The message model leaves out cycle timing inside the pipeline, other sets and lines, SIZE, CONFIG and the extent table, the response of ALLOC (the run goes straight to the host), RELOC of an unmapped page, the bitmap search (a run is one slot), the balance policy (any other channel with a free run can be chosen), the source read timing, the partition relay and reset.

Pipeline model
--------------

One rule firing is one clock cycle. The environment chooses in each cycle the host request that enters L0 (when L0 is empty), whether the metadata engine serves the head of its queue, and whether a relocation in its move ends in a commit, ends in FULL, or continues. L1 selects one operation on the registers at the start of the cycle. A line write from the merge register comes first, then the read pass of a fill, of a commit, the compactor lookup, the oldest ready replay entry and the host request. L2 carries the registered tag row and data row, and L3 decides hit, miss or held on that copy. A line change merges at L3 against the copy that it read and writes in the next L1 slot, and the set is held from its read to its write. When the write takes L1, every lookup in L2 or L3 is sent back to the replay queue, ready at once, or to the compactor's retry register. A replay entry is written after the releases of its cycle and checks its condition then, while a release wakes only the entries already written.

Each data row carries two fields for checking that the hardware does not store: the line it belongs to and, for line A, the epoch of the INVALIDATE that it was read after.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - sets and ways
     - 256 sets of 4 ways
     - 1 set of 2 ways
   * - lines of the set
     -
     - A (pages P and Q), B and C (one page each)
   * - miss entries
     - 4
     - 2
   * - replay queue
     - 16
     - 2
   * - hazard tracker
     - 16
     - 1
   * - metadata request queue and fill buffer
     -
     - 3 requests, 2 lines
   * - host requests
     -
     - 3 LOOKUP of any page, 1 MAP of P, 1 RELOC of P, 1 INVALIDATE of line A
   * - relocation move
     - 128 cycles each way
     - any number of cycles

The pipeline model leaves out L4 and the response queue with its credits, the other sets (whether a line write sends back lookups of other sets is not checked), lookups held for other pages, a second relocation, ALLOC, FREE, SIZE and the other CONFIG registers. L0 takes a new request only when it is empty, one cycle later than the design.

Properties
----------

.. list-table::
   :header-rows: 1

   * - kind
     - property
     - model
     - seen failing in
   * - ownership
     - exactly one run holds the page, a run changes owner only by the protocol's steps, and a relocation moves the run that the page maps
     - message
     - M3, M4
   * - ownership
     - no line is in two ways
     - pipeline
     - P2
   * - data
     - a location leased to the host stays allocated to the page with all its beats written until its 1,024 cycles end
     - message
     - M10
   * - data
     - a relocation commits only after the destination controller accepted the last write beat
     - message
     - M7
   * - data
     - LOOKUP, the compactor lookup and MAP never return a stale entry or an entry of another line
     - both
     - M5, M6, P1, P5, P7, P8
   * - data
     - an INVALIDATE is never undone by a fill read before it
     - pipeline
     - P4, P6
   * - order
     - a LOOKUP sent after a MAP of its page returns the MAP's entry, unless the MAP was answered BUSY
     - pipeline
     - P13
   * - messages
     - no line arrives without a read outstanding, no WRITE_DONE arrives without a move waiting for it, and no response arrives without its request outstanding
     - message
     - M8, M9
   * - loss
     - the replay queue and the metadata request queue never overflow
     - pipeline
     - P10, P12
   * - deadlock
     - some rule is always enabled (message model), and from every state every request can still complete
     - both
     - M1, M2, P3, P9, P11

Cover statements show that the collisions are reached in the normal run: the compactor looks up with the replay queue full of held lookups, a relocation finds no destination, MAP and RELOC are answered BUSY, a stale line is dropped, an old location leaves the port after the commit, a run is allocated while a lease is live, lookups and the compactor lookup are sent back by a line write, a replay entry is ready as it is written, a miss waits for a free miss entry, a fill replaces the victim, a commit meets an outstanding read of its line, and a LOOKUP sent after a MAP waits for it.

Results
-------

The normal runs were made with Rumur 2025.02.02 on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - verdict
   * - message
     - 1,263,404
     - 4,830,627
     - 20 s
     - no error
   * - pipeline
     - 692,617
     - 2,064,839
     - 60 s (8 s exploration, the rest the liveness pass)
     - no error

Each variant below was run on one thread.

.. list-table::
   :header-rows: 1

   * - case
     - variant
     - fails on
     - states
     - time
   * - M1
     - ``compactor_uses_replay``
     - deadlock
     - 2,740
     - 0 s
   * - M2
     - ``full_keeps_entry``
     - every request completes
     - 1,191,995
     - 37 s
   * - M3
     - ``map_not_busy``
     - relocation source is no longer the page's run
     - 11,270
     - 0 s
   * - M4
     - ``reloc_not_busy_overlap``
     - relocation source is no longer the page's run
     - 847,543
     - 9 s
   * - M5
     - ``no_stale_mark``
     - LOOKUP returned a stale location
     - 240,300
     - 2 s
   * - M6
     - ``split_meta_queues``
     - LOOKUP returned a stale location
     - 17,379
     - 0 s
   * - M7
     - ``done_on_last_sent``
     - commit before the last write beat was accepted
     - 18,407
     - 0 s
   * - M8
     - ``done_per_beat``
     - WRITE_DONE while no move waits for it
     - 12,424
     - 0 s
   * - M9
     - ``reread_at_mark``
     - line with no read outstanding
     - 259,700
     - 2 s
   * - M10
     - ``free_at_commit``
     - a location the host holds is intact
     - 109,745
     - 1 s
   * - P1
     - ``no_replay_on_write``
     - LOOKUP returned a stale location
     - 60,064
     - 2 s
   * - P2
     - ``no_reuse_no_replay``
     - no line in two ways
     - 9,275
     - 0 s
   * - P3
     - ``no_wake_check``
     - every lookup is answered
     - 705,652
     - 117 s
   * - P4
     - ``no_set_hold``
     - an invalidate is never undone
     - 13,895
     - 0 s
   * - P5
     - ``no_set_hold_no_map``
     - LOOKUP returned an entry of another line
     - 52,472
     - 2 s
   * - P6
     - ``no_stale_mark``
     - an invalidate is never undone
     - 20,480
     - 1 s
   * - P7
     - ``no_stale_mark_no_invalidate``
     - MAP returned a stale previous entry
     - 157,977
     - 7 s
   * - P8
     - ``split_meta_queues``
     - LOOKUP returned a stale location
     - 664,378
     - 28 s
   * - P9
     - ``compactor_uses_replay``
     - every lookup is answered
     - 661,667
     - 100 s
   * - P10
     - ``admit_on_one_slot``
     - replay queue full, lookup lost
     - 7,949
     - 0 s
   * - P11
     - ``no_miss_retry``
     - every lookup is answered
     - 715,949
     - 123 s
   * - P12
     - ``no_meta_credit``
     - metadata request queue overflow
     - 294,137
     - 10 s
   * - P13
     - ``replay_any_order``
     - LOOKUP sent after a MAP returned the entry that the MAP replaced
     - 42,979
     - 1 s

Two rules were found to carry no safety on their own. With the send-back and one miss entry per line, a fill never finds its line already in the set, so the variant without the reuse rule passes, and P2 needs the send-back removed as well. The rule stays as a guard, and no test can reach it. With a compactor that takes one relocation at a time, a second RELOC of a relocating page would only queue a second move, so the variant that accepts it passes. The BUSY answer becomes necessary as soon as the compactor looks up the next relocation during a move (M4).

Decisions for the specification
-------------------------------

Writing the models required the decisions below. The first group concerns the lookup pipeline and the second the messages. Where the interface specification or the architecture already states a decision, the model agrees with it, and the entry says so.

#. L1 priority in full: line write, fill read pass, commit read pass, compactor lookup, replay, host request. The architecture names the four classes but not where the read passes of fills and commits fall.
#. The read pass of a line change issues only while its set is not held. A fill waits in the fill buffer, a commit in the compactor, and a host MAP or INVALIDATE at L0, which backs up the host port for at most three cycles. A MAP waits even when it will be answered BUSY, because its hazard compare happens in the same L1 cycle.
#. The replay queue keeps its entries in age order and issues the oldest ready entry. When that entry is a MAP whose set is held, or no metadata credit is free, nothing issues from the replay queue, and a host request issues only when no replay entry is ready. Without this rule a LOOKUP sent after a MAP can overtake it, which breaks the interface specification's outcome for "MAP, then LOOKUP of the same page" (P13).
#. A line change takes effect at its L3. There the MAP's previous entry and the RELOC's new entry are produced, the entry write is queued, the outstanding miss entry of the line is marked stale, and a commit releases its tracker entry. The SRAM write follows in the next L1 slot. A commit or INVALIDATE whose line is not cached writes no line.
#. A MAP that misses takes or joins the miss entry of its line, waits in the replay queue, and is counted by the admission rule like a LOOKUP.
#. A miss entry is released, and its waiters are woken, in the cycle of the fill's line write. A replay entry or retry register written in the same cycle as a release must see it, which is how "checks its wake-up condition when it is written" is to be read (P3).
#. The stale check of a fill is made when the fill takes L1. A stale fill is dropped there and its line read is sent again in the same cycle. Exactly one line read is outstanding per miss entry, and the read is never sent again at the time of the marking (M9).
#. L1 issues a LOOKUP, MAP, compactor lookup or commit only while the metadata request queue has a free slot for it and for each such operation in L2 and L3, and a stale fill is dropped only with a free slot (P12). The fill buffer holds one line per miss entry, so ``meta_rsp_ready`` stays high as the interface specification requires.
#. INVALIDATE clears only the way of its line and marks only that line's miss entry stale, as the interface specification's register table states.
#. The tracker entry is allocated when RELOC reaches L1, as the architecture states, so lookups already in L2 and L3 return the old location.
#. The commit takes a response-queue credit and a metadata request slot in its own L1 cycle and waits for them.
#. RELOC is answered BUSY when all tracker entries are in use, and FULL only when no eligible channel other than the source can take the chunk, as the interface specification states.
#. WRITE_DONE is sent once per MOVE_WRITE, after ``wr_valid``, ``wr_ready`` and ``wr_last`` are high together at the destination controller, as the interface specification states (M7, M8).
#. The lease of a returned location and the wait before the source run is freed both start at the response transfer and last exactly 1,024 cycles, so they end in the order of the responses.
#. The host frees a run returned by MAP only after its own use of that run has ended, writes a new run completely (last beat accepted) before it sends MAP, and keeps its new run when MAP is answered BUSY. The interface specification states that the host frees exactly that run, but not when.
#. The compactor takes one relocation at a time, as the architecture states. If its lookup of the next relocation ever overlaps a move, RELOC of a relocating page must still be answered BUSY (M4).

Counterexamples as test cases
-----------------------------

Each case below is the shortest trace of its variant, written as a run of the top-level testbench. P is a page, Q another page of the same line, and B and C pages of other lines in the same set, which differ from P in page[24:10] only. In the design, a line of P is evicted by filling four other lines of its set, where the model needs two. Where the outcome depends on the cycle in which two operations meet, the run should sweep the gap between the requests over 0 to 4 cycles and the metadata response delay over 0 to 8 cycles. The correct outcome is the check, and the broken behaviour is what the variant shows.

M1, hot page under relocation (DR-3, run ``hot_page``). P's line is not cached. RELOC P is accepted, then LOOKUPs of P are sent back to back until ``host_req_ready`` falls, so that the held lookups fill the 16-entry replay queue. Correct: the compactor looks P up, the relocation commits, the RELOC response carries the new entry and every LOOKUP is answered with it. Broken: the compactor's lookup needs a replay slot and the block hangs.

M2, relocation without a destination (DR-3, run ``hot_page``). Every eligible channel other than P's is full, and the host holds the last free run of the other channel from an ALLOC for a MAP of P. RELOC P is accepted, two LOOKUPs of P are held, and MAP P waits at L0 behind them. Correct: RELOC is answered FULL, the held LOOKUPs return P's current entry, and the MAP completes. Broken: the compactor keeps the entry and retries for space that only the blocked host can free.

M3, MAP that replays into a relocation (DR-4, run ``map_reloc``). P's line is not cached. ALLOC, then MAP P with the new run, which misses, then RELOC P, which is accepted before the fill. After the fill the compactor reads P's old entry and the MAP replays. Correct: the MAP is answered BUSY and changes nothing, the relocation moves the old run, and the host still holds its new run. Broken: the MAP installs the new run, the host frees the old one, and the relocation copies and later frees a run that the host no longer owns.

M4, second RELOC during a move. This case applies only to a compactor that looks up the next relocation during a move. ALLOC and MAP P, then two RELOCs of P back to back. Correct: the second RELOC is answered BUSY. Broken: the second relocation reads the source that the first then frees, and commits over the first's new entry.

M5, commit against an outstanding read (DR-1 and DR-13, run ``same_set``). LOOKUP P and LOOKUP Q miss together, RELOC P is accepted, and the compactor reads P from the fill. During the move P's line is evicted and the waiting LOOKUP of Q replays and misses, so a line read of P's line is outstanding when the commit queues its entry write. The metadata engine answers that read with the old entry after the commit. Correct: the fill is dropped, a second line read follows on ``meta_req``, and the LOOKUP of P that was held returns the new entry. Broken: the old entry is filled and returned.

M6, entry write and later line read (DR-13, run ``same_set``). ALLOC, MAP P with its line missed and then filled, P's line evicted, then LOOKUP P. Correct: ``meta_req`` carries the MAP's entry write before the LOOKUP's line read, and the LOOKUP returns the MAP's entry. Broken: with separate queues the read is served first and the LOOKUP returns the replaced entry.

M7, commit before the last beat is accepted (DR-14, run ``reloc_hold``). RELOC P, and the destination controller holds ``wr_ready`` low from the last beat of the chunk. Correct: no RELOC response, no entry write on ``meta_req`` and no change in LOOKUP P until the cycle after ``wr_valid``, ``wr_ready`` and ``wr_last`` are high together. Broken: the commit follows the last beat that left the partition.

M8, early WRITE_DONE (DR-14, run ``reloc_hold``). As M7, with ``wr_ready`` low after the first beat. Correct as in M7. Broken: WRITE_DONE after the first accepted beat, and a second WRITE_DONE that no move expects.

M9, single re-read per stale fill (run ``same_set``). As M5, with the engine answering the outstanding line read after the commit. Correct: exactly one ``meta_rsp`` transfer for each line read on ``meta_req``, and LOOKUP P returns the new entry. Broken: a re-read is sent at the commit, the stale line is filled, and the second line arrives with no read outstanding.

M10, source freed under a live location (DR-7, run ``backpressure``). LOOKUP P misses and is answered with P's old location, which stays in the response queue while ``host_rsp_ready`` is low. RELOC P then commits. ``host_rsp_ready`` rises, and ALLOCs to P's old channel are sent until one returns P's old run. Correct: no ALLOC or relocation returns any sector of the old run earlier than 1,024 cycles after the RELOC response transfers, which is later than 1,024 cycles after the LOOKUP response transfers. Broken: the run is handed out 1,024 cycles after the commit, while the host may still read it.

P1, lookup behind a MAP's line write (DR-2, pipeline model, run ``same_set``). P's line is not cached. MAP P, then LOOKUP P one cycle later, then a second LOOKUP P. The MAP and the first LOOKUP miss and wait for the same fill. After the fill the MAP replays and the LOOKUP follows one cycle behind, so the LOOKUP reaches L3 in the cycle of the MAP's line write. Correct: the LOOKUP is sent back and returns the MAP's entry, after the MAP's response. Broken: it returns the replaced entry after the MAP's response.

P2, second fill of one line (DR-2, run ``same_set``). LOOKUP P misses. In the cycle before its fill is written, a second LOOKUP P reads the set at L1. Correct: the second LOOKUP is sent back when the fill is written and hits, with a single line read on ``meta_req``. Broken: it misses on its old copy, sends a second line read, and that fill puts line A in a second way.

P3, hold released in the cycle of the replay write (DR-2, run ``hot_page``). P's line is cached. RELOC P is accepted, the compactor reads P, and a LOOKUP of P is held at L1. Every eligible channel other than P's is full, and the relocation is answered FULL in the cycle in which that LOOKUP leaves L3 for the replay queue. Correct: the LOOKUP replays at once and returns P's entry. Broken: it waits for a release that has already happened and is never answered.

P4, invalidate during a fill (DR-1, run ``same_set``). Two LOOKUPs of P miss. The line arrives and its fill reads the set at L1, and INVALIDATE of P's line reads the set in the next cycle, before the fill is written. Correct: the INVALIDATE waits for the set, clears the way, and the next LOOKUP of P reads the line again. Broken: the INVALIDATE merges against a copy without the line, and the fill read before it stays in the cache.

P5, tag row restored over another line (DR-1, run ``same_set``). RELOC P, and LOOKUPs of B, C and P miss so that fills of B and C overlap the commit of P. The commit reads the tag row before the fill of B is written and writes it back after. Correct: the commit waits for the set, and B and C return their own entries. Broken: the commit's copy restores a tag over another line's data row, and LOOKUP of B returns the entries of another line.

P6, invalidate during an outstanding read (DR-1, run ``same_set``). LOOKUP P misses, INVALIDATE of P's line follows while the line read is outstanding, and the metadata engine answers the read after the INVALIDATE. Correct: the fill is dropped and read again. Broken: the line read before the INVALIDATE is installed.

P7, commit while a neighbour's read is outstanding (DR-1 and DR-13, run ``map_reloc``). RELOC P, and LOOKUPs of B, C and Q miss. The compactor reads P, P's line is evicted by the fills of B and C, and LOOKUP Q misses again, so a line read of P's line is outstanding when the commit takes effect. Then MAP P. Correct: the fill read before the commit is dropped, and the MAP returns the relocation's new entry as its previous entry. Broken: the old entry is filled and the MAP returns it, so the host would free the run that the relocation already freed.

P8, entry write overtaken by a line read (DR-13, run ``same_set``). LOOKUP P misses, RELOC P is accepted, INVALIDATE of P's line clears it after the compactor's lookup, and LOOKUP Q is sent back and misses. The commit queues its entry write and the LOOKUP of Q queues a line read behind it. Correct: the read returns the new entry and the held LOOKUP of P returns it. Broken: the read is served first and LOOKUP P returns the old location after the commit.

P9, compactor lookup behind held lookups (DR-3, run ``hot_page``). As M1 at cycle level: RELOC P, the compactor's lookup misses, and LOOKUPs of P are held until the replay queue is full, before the fill returns. Correct: the compactor retries from its own register and the relocation commits. Broken: the compactor waits for a replay slot and nothing completes.

P10, admission counts lookups in flight (DR-6, run ``backpressure``). LOOKUPs of P back to back while P's line is not cached, one more than the replay queue holds. Correct: ``host_req_ready`` falls while the free replay slots do not cover every lookup in L1 to L3, and every LOOKUP is answered. Broken: a LOOKUP admitted on one free slot misses when the slot is already taken and is lost.

P11, miss without a free miss entry (DR-6, run ``backpressure``). LOOKUP C misses, RELOC P is accepted and the compactor misses on P's line, then LOOKUP B misses with both miss entries in use (five misses to five lines of one set in the design). Correct: LOOKUP B retries when a miss entry is released and is answered. Broken: it is parked and never retried.

P12, metadata queue credits. MAP P and LOOKUP B miss, the MAP replays and writes through, and RELOC P, a LOOKUP of C and the commit follow while the metadata engine holds ``meta_req_ready`` low. Correct: ``meta_req_valid`` stays high with its request unchanged, nothing is lost, and every request completes when the engine resumes. Broken: the metadata request queue overflows.

P13, LOOKUP sent after a MAP (run ``map_reloc``). P's line is not cached. MAP P, then two LOOKUPs of P. The MAP and the first LOOKUP miss and wait for the same fill and become ready together. Correct: the MAP replays first, and both LOOKUPs return the MAP's entry. Broken: the first LOOKUP replays first and returns the entry that the MAP replaced, which the interface specification does not allow.

Departures of the RTL from the pipeline model
---------------------------------------------

The pipeline model has one set, so every line that it fills shares the set of every waiting lookup. In the RTL a fill of another set can release a miss entry without sending any lookup back. A MAP that waited for a free miss entry is then parked again behind a later LOOKUP of its own line, becomes the younger entry under the model's park-order rule, and replays after that LOOKUP, which returns the replaced entry. The RTL therefore ages a replay entry by its first admission and keeps that age until the operation leaves L3. The model still uses park order and does not show this case; a second set in the model is the way to cover it. The top-level testbench runs ``map_reloc`` and ``same_set`` cover the MAP-then-LOOKUP order on the RTL.

The RTL also moves the hazard compare and the tag compare from L1 and L3 to L2. Operations pass L2 in L1 order, so the model's ordering still holds, but the model steps the pipeline with the compare at L1 and has not been run with the RTL's stage assignment.

The models require a replay slot for every MAP and have no L0 skid register. In the RTL a MAP or RELOC that waits at L0 while its page relocates is answered BUSY without a slot, because otherwise it would take effect after the commit that it overlapped, against the order of transfer. The decision above that a MAP waits even when it will be answered BUSY holds only for a MAP that is already at L1, and case M2 is met by a MAP that completes or is answered BUSY. The models have not been rerun with this rule.
