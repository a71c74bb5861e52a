Protocol models
===============

The ordering and replay rules of the lookup pipeline, the hazard tracker and the relocation are checked by two Murphi models in ``model/``, explored exhaustively by Rumur. The message model, ``crb_messages.m``, follows the host requests, the metadata engine, the compactor and the channel controllers as messages between state machines, and a message that its receiver does not expect in its current state is an error. The pipeline model, ``crb_pipeline.m``, steps the lookup pipeline cycle by cycle with its tag and data rows, miss entries, replay queue, hazard tracker entry and metadata request queue, and has only the stalls and bypasses that the RTL has and that the architecture states or this document adds as decisions. Both models are cut down to the smallest sizes at which requests collide, and the pipeline model is run at three of them.

Running the models
------------------

``make -C model`` generates each verifier into ``build/model/`` (``BUILD`` selects another folder), compiles it with ``cc -O2 -mcx16`` and runs it on two threads (``THREADS``). The pipeline model runs with its own constants and as two copies in which the makefile sets other sizes, ``crb_pipeline_invalidate`` and ``crb_pipeline_one_miss``. A model passes only when the verifier prints ``No error found``, which requires every invariant, assertion, liveness property and cover statement to hold. ``make -C model check-bugs`` builds each broken variant listed in the makefile, runs it on one thread so that the trace is the shortest and the same on every run, and fails unless the variant fails on its expected property. Neither target runs in CI. The normal run takes about 8 minutes, no single model runs longer than 3 minutes, and ``check-bugs`` takes about 17 minutes.

A variant is selected by the ``BUG_`` constants at the top of each model. All of them are false in the normal run.

Message model
-------------

The host sends LOOKUP, MAP with the ALLOC before it and the FREE after it, and RELOC through the L0 register, one request at a time and in any order within its budget. A request passes L1 to L3 in one step, in the priority of the architecture (commit, compactor lookup, replay, host). A LOOKUP is held while the page relocates, misses when the line is not cached, and waits in the replay queue. A MAP needs the previous entry, so a MAP that misses waits in the replay queue like a LOOKUP. A RELOC stays in L0 while a MAP waits in the replay queue, so that the MAP takes effect first. The line of the page can be evicted at any time, which stands for the fills of other lines of its set.

The compactor takes a relocation from the tracker, looks the page up from its retry register, allocates a destination on another channel or answers FULL, and hands the chunk to the mover. The mover sends the write beats to the destination partition over a data lane with credits. The destination controller accepts them one at a time, and the partition reports WRITE_DONE after the last accepted beat. The commit updates the cached line, marks an outstanding line read stale, queues the entry write, releases the tracker entry and queues the RELOC response. The metadata engine serves line reads and entry writes strictly in order.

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
   * - data lane to the destination
     - 6 credits, one lane to an inner partition and a second one through its relay to an outer partition
     - one lane of 2 credits
   * - host requests
     -
     - 3 LOOKUP of P or Q, 1 MAP with its ALLOC and FREE, 2 RELOC of P

The model's lane stands for the whole path from the spine to the destination controller. Like the other sizes it is cut down, with 2 credits where a lane of the design has 6. Two credits hold the model's whole chunk, so the mover never waits for a credit. The move is therefore checked at 2 credits and not at 6. The model checks that WRITE_DONE and the commit wait until the controller has accepted the last beat, even when that beat has left the spine and still waits in the lane (M7, M8), which the design can reach at any credit count. It does not check the count of 6, the credit return, a mover that waits for credits, or the relay's second lane. These are left to the link assertions in the RTL, which check that no sender holds more than 6 credits and that no entry reaches a receiver whose places are full.

The message model leaves out cycle timing inside the pipeline, other sets and lines, SIZE, CONFIG and the extent table, the response of ALLOC (the run goes straight to the host), RELOC of an unmapped page, the bitmap search (a run is one slot), the balance policy (any other channel with a free run can be chosen), the source read timing, the partition relay and reset.

Pipeline model
--------------

One rule firing is one clock cycle, and every stage works on the registers at the start of the cycle. The environment chooses in each cycle the host request that is transferred into L0, whether the metadata engine serves the head of its queue, when the compactor asks for its lookup, and whether a relocation in its move ends in a commit, ends in FULL, or continues. L0 takes a request when it is empty or when its request issues in that cycle.

L1 selects one operation in the priority of the RTL: a line write from the merge register, a fill or the drop and re-read of a stale fill, the commit, the release of a relocation without a destination, the compactor lookup, the oldest ready replay entry and the host request. It reads the tag row and the data row of the set. L2 compares the page of a LOOKUP or MAP with the hazard tracker, and a RELOC allocates its tracker entry there. L3 decides hit, miss, held or BUSY. The RTL compares the tags at L2, but on the row that L1 read, so the model makes the compare as the row is read, with the same result. A line change merges at L3 against the copy that it read and writes in the next L1 slot, and its set is held from its read to its write. When the write takes L1, every lookup of that set in L2 or L3 is sent back to the replay queue, ready at once, or to the compactor. A MAP answered BUSY is never sent back.

A RELOC at L0 issues on the registered condition of the RTL. It can issue in its first cycle at L0 only if, in the cycle of its transfer, no MAP was in L2, L3 or the replay queue and no MAP issued from L0. Otherwise it waits for a cycle at L0 in which no MAP of its page is in L2, L3 or the replay queue, and can issue in the cycle after. The RTL keeps the slot of a replayed MAP until the MAP leaves L3, and the model counts that MAP in L2 or L3 instead.

A replay entry is written after the releases of its cycle and checks its condition then, while a release wakes only the entries already written. An entry that issues keeps its slot, and so its age, until it leaves L3, and a lookup that misses again goes back into its own slot. A MAP or RELOC that waits at L0 in a cycle in which the tracker holds its page is flagged, issues without a replay slot or a metadata credit, and is answered BUSY at L3. The compactor looks the page up from its own register and, after a miss, asks again once any fill has been written since its lookup was requested.

Each data row carries two fields for checking that the hardware does not store: the line it belongs to and, for line A, the epoch of the INVALIDATE that it was read after. A LOOKUP of P also carries marks for checking when it was sent after a MAP that is still outstanding, or during a relocation. The MAP is marked when a relocation of P was in flight or moving at its transfer, and when the RELOC was sent while the MAP was outstanding.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - design
     - ``crb_pipeline``
     - ``crb_pipeline_invalidate``
     - ``crb_pipeline_one_miss``
   * - sets and ways
     - 256 sets of 4 ways
     - 2 sets of 2 ways
     - 2 sets of 2 ways
     - 2 sets of 1 way
   * - lines
     -
     - A (pages P and Q), B and C in one set, D in the other
     - as ``crb_pipeline``
     - A (pages P and Q) and B in one set, D in the other
   * - miss entries
     - 4
     - 2
     - 2
     - 1
   * - replay queue
     - 16
     - 2
     - 2
     - 3
   * - hazard tracker
     - 16
     - 1
     - 1
     - 1
   * - metadata request queue and fill buffer
     - 5 credits, 4 lines
     - 3 requests, 2 lines
     - 3 requests, 2 lines
     - 3 requests, 2 lines
   * - host requests
     -
     - 3 LOOKUP of any page, 1 MAP of P, 1 RELOC of P
     - 2 LOOKUP of any page, 1 MAP of P, 1 RELOC of P, 1 INVALIDATE of line A
     - 3 LOOKUP of any page, 1 MAP of P, 1 RELOC of P
   * - relocation move
     - 128 cycles each way
     - any number of cycles
     - any number of cycles
     - any number of cycles

Each size runs in under three minutes, and none of them holds every collision. INVALIDATE meets a relocation only with two LOOKUPs, because with three the model passed 6 million states and its liveness pass did not end within 15 minutes. A fill of another set that frees the miss entry a MAP waits for, while a LOOKUP sent after the MAP is in L2, is reached only in ``crb_pipeline_one_miss``. It needs a replay slot for a lookup on every miss entry, for the MAP and for the LOOKUP, which is more than the other sizes have.

The pipeline model leaves out L4 and the response queue with its credits (including the commit's wait for a free relocation source), the skid register behind L0 and the extra cycle of a RELOC taken from it, the two transfers of a MAP (the model transfers it whole), lookups held for other pages, MAPs of other pages (so a RELOC never passes a waiting MAP), a second relocation (so RELOC is never answered BUSY), UNMAPPED entries, ALLOC, FREE, SIZE and the other CONFIG registers. The compactor's fixed latencies are replaced by a delay of any length.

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
     - M4, M11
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
     - P13, P14
   * - order
     - a LOOKUP of a page sent after a RELOC of that page is not answered before the relocation commits or fails
     - pipeline
     - P15
   * - order
     - a MAP transferred before a RELOC of its page takes effect before the RELOC allocates its tracker entry
     - pipeline
     - P17
   * - order
     - a MAP is answered BUSY only when a relocation of its page was in flight at its transfer
     - both
     - M3
   * - order
     - a MAP transferred after a RELOC of its page and before the relocation has moved its last beat is answered BUSY
     - pipeline
     - P16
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

Cover statements show that the collisions are reached in the normal run: the compactor looks up with the replay queue full of held lookups, a relocation finds no destination, MAP and RELOC are answered BUSY, a stale line is dropped, an old location leaves the port after the commit, a run is allocated while a lease is live, lookups and the compactor lookup are sent back by a line write, a replay entry is ready as it is written, a miss waits for a free miss entry, a fill releases a miss entry while a lookup waits for one, a fill replaces the victim, a commit meets an outstanding read of its line, a LOOKUP sent after a MAP waits for it, a LOOKUP is held by a relocation, a MAP is answered BUSY at L0 and at L2, a RELOC waits at L0 for an earlier MAP of its page, which then writes its entry ahead of the RELOC, and a replayed entry keeps its age ahead of a younger one.

Results
-------

The figures below were measured on this machine by ``make model`` with the models of this commit, run with Rumur 2025.02.02 on two threads while other jobs loaded the machine. Every model ends with ``No error found``. The time includes the liveness pass, which is single-threaded and takes most of it.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - verdict
   * - message
     - 1,213,846
     - 4,621,688
     - 20 s (6 s exploration)
     - no error
   * - ``crb_pipeline``
     - 1,250,380
     - 3,646,410
     - 179 s (41 s exploration)
     - no error
   * - ``crb_pipeline_invalidate``
     - 930,254
     - 2,431,844
     - 131 s (26 s exploration)
     - no error
   * - ``crb_pipeline_one_miss``
     - 442,630
     - 1,186,641
     - 104 s (19 s exploration)
     - no error

Each variant below was run by ``make -C model check-bugs`` on one thread with the models of this commit, and each failed on its expected property. The whole target took 16 minutes 29 seconds. The pipeline variants run with the model's own constants, except that P3, P9 and P11 run with one set (lines A, B and C), whose liveness pass is shorter, P4 and P6 at the size of ``crb_pipeline_invalidate``, and P14 at the size of ``crb_pipeline_one_miss``. At the model's own size the variant of P14 breaks no invariant, assertion or liveness property, and its only error is the cover statement of the replay age that it removes.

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
     - 2,612
     - 0 s
   * - M2
     - ``full_keeps_entry``
     - every request completes
     - 1,139,640
     - 30 s
   * - M3
     - ``reloc_passes_map``
     - MAP answered BUSY with no relocation of its page in flight at its transfer
     - 2,550
     - 0 s
   * - M4
     - ``reloc_not_busy_overlap``
     - relocation source is no longer the page's run
     - 781,185
     - 8 s
   * - M5
     - ``no_stale_mark``
     - LOOKUP returned a stale location
     - 219,642
     - 2 s
   * - M6
     - ``split_meta_queues``
     - LOOKUP returned a stale location
     - 16,276
     - 0 s
   * - M7
     - ``done_on_last_sent``
     - commit before the last write beat was accepted
     - 17,004
     - 0 s
   * - M8
     - ``done_per_beat``
     - WRITE_DONE while no move waits for it
     - 11,537
     - 0 s
   * - M9
     - ``reread_at_mark``
     - line with no read outstanding
     - 237,079
     - 2 s
   * - M10
     - ``free_at_commit``
     - a location the host holds is intact
     - 100,036
     - 1 s
   * - M11
     - ``map_not_busy``
     - relocation source is no longer the page's run
     - 11,223
     - 0 s
   * - P1
     - ``no_replay_on_write``
     - LOOKUP returned a stale location
     - 212,044
     - 14 s
   * - P2
     - ``no_reuse_no_replay``
     - no line in two ways
     - 8,559
     - 1 s
   * - P3
     - ``no_wake_check``
     - every lookup is answered
     - 514,025
     - 102 s
   * - P4
     - ``no_set_hold``
     - an invalidate is never undone
     - 61,107
     - 3 s
   * - P5
     - ``no_set_hold_no_map``
     - LOOKUP returned an entry of another line
     - 317,240
     - 19 s
   * - P6
     - ``no_stale_mark``
     - an invalidate is never undone
     - 54,252
     - 4 s
   * - P7
     - ``no_stale_mark_no_invalidate``
     - MAP returned a stale previous entry
     - 1,250,070
     - 88 s
   * - P8
     - ``split_meta_queues``
     - compactor read a stale location
     - 1,339,121
     - 97 s
   * - P9
     - ``compactor_uses_replay``
     - every lookup is answered
     - 476,662
     - 97 s
   * - P10
     - ``admit_on_one_slot``
     - replay queue full, lookup lost
     - 16,294
     - 1 s
   * - P11
     - ``no_miss_retry``
     - every lookup is answered
     - 528,580
     - 114 s
   * - P12
     - ``no_meta_credit``
     - metadata request queue overflow
     - 1,000,288
     - 64 s
   * - P13
     - ``replay_any_order``
     - LOOKUP sent after a MAP returned the entry that the MAP replaced
     - 130,720
     - 9 s
   * - P14
     - ``park_order_age``
     - LOOKUP sent after a MAP returned the entry that the MAP replaced
     - 302,151
     - 22 s
   * - P15
     - ``hazard_at_l1``
     - LOOKUP sent after a RELOC answered before the relocation ended
     - 220,314
     - 13 s
   * - P16
     - ``no_l0_busy``
     - MAP accepted during a relocation of its page changed the entry
     - 561,833
     - 34 s
   * - P17
     - ``reloc_passes_map``
     - RELOC took effect before a MAP sent ahead of it
     - 1,523
     - 0 s

Two rules were found to carry no safety on their own. With the send-back and one miss entry per line, a fill never finds its line already in the set, so the variant without the reuse rule finds no error (1,250,380 states, the same as the normal run), and P2 needs the send-back removed as well. The rule stays as a guard, and no test can reach it. With a compactor that takes one relocation at a time, a second RELOC of a relocating page would only queue a second move. The variant that accepts it breaks no invariant, assertion or liveness property (1,705,746 states), and its only error is the cover statement of the RELOC's BUSY answer. The BUSY answer becomes necessary as soon as the compactor looks up the next relocation during a move (M4).

Decisions for the specification
-------------------------------

Writing the models required the decisions below. The first group concerns the lookup pipeline and the second the messages. Where the interface specification or the architecture already states a decision, the model agrees with it, and the entry says so.

#. L1 priority in full: line write, fill read pass (or the drop and re-read of a stale fill), commit read pass, release of a relocation without a destination, compactor lookup, replay, host request, as the architecture states.
#. The read pass of a line change issues only while its set is not held. A fill waits in the fill buffer, a commit in the compactor, and a host MAP or INVALIDATE at L0, which backs up the host port for at most three cycles. A MAP in L2 holds its set until L3 knows whether it is answered BUSY, and a MAP flagged at L0 neither waits for its set nor holds it.
#. The replay queue keeps its entries in age order and issues the oldest ready entry. When that entry is a MAP whose set is held, or no metadata credit is free, nothing issues from the replay queue, and a host request issues only when no replay entry is ready. Without this rule a LOOKUP sent after a MAP can overtake it, which breaks the interface specification's outcome for "MAP, then LOOKUP of the same page" (P13). An entry is aged by its first admission and keeps its slot from its issue until it leaves L3, so that a MAP that misses again stays older than a LOOKUP sent after it, which can otherwise take the miss entry that a fill of another set released and replay first (P14).
#. A line change takes effect at its L3. There the MAP's previous entry and the RELOC's new entry are produced, the entry write is queued, the outstanding miss entry of the line is marked stale, and a commit releases its tracker entry. The SRAM write follows in the next L1 slot. A commit or INVALIDATE whose line is not cached writes no line.
#. A MAP that misses takes or joins the miss entry of its line, waits in the replay queue, and is counted by the admission rule like a LOOKUP.
#. A miss entry is released, and its waiters are woken, in the cycle of the fill's line write. A replay entry written in the same cycle as a release must see it, which is how "checks its wake-up condition when it is written" is to be read (P3).
#. The stale check of a fill is made when the fill takes L1. A stale fill is dropped there and its line read is sent again in the same cycle. Exactly one line read is outstanding per miss entry, and the read is never sent again at the time of the marking (M9).
#. L1 issues a LOOKUP, MAP, compactor lookup or commit only while the metadata request queue has a free slot for it and for each such operation in L2 and L3, and a stale fill is dropped only with a free slot (P12). The fill buffer holds one line per miss entry, so ``meta_rsp_ready`` stays high as the interface specification requires.
#. INVALIDATE clears only the way of its line and marks only that line's miss entry stale, as the interface specification's register table states.
#. The tracker entry is allocated when RELOC reaches L2, and every LOOKUP and MAP is compared with the tracker at L2. Operations pass L2 in L1 order, so lookups that left L1 before the RELOC return the old location and every later one is held. The compare and the allocation must sit in the same stage: a compare at L1 misses an entry allocated at L2 by the operation one cycle ahead (P15). A held lookup that reaches L3 after the release parks ready.
#. A MAP or RELOC that waits at L0 in a cycle in which the tracker holds its page is answered BUSY at L3, even when the relocation ends before it issues, and takes neither a replay slot nor a tracker entry. Otherwise a MAP held at L0 by a full replay queue for the whole relocation takes effect after the commit, although it was transferred during the move (P16). A MAP is answered BUSY only when a relocation of its page was in flight at its transfer.
#. A RELOC waits at L0 while an earlier MAP of its page is in L2, L3 or the replay queue, as the architecture states, and takes no credit or replay slot while it waits. Otherwise a MAP that missed or waits for a miss entry meets the tracker entry of a RELOC sent after it when it replays, and is answered BUSY although no relocation was in flight at its transfer (M3, P17). With the wait, the MAP answers with the previous entry and writes its new entry through, and the relocation moves the MAP's new run.
#. The compactor asks for its lookup again after any fill written since the lookup was requested, not only after the fill of its own miss entry, so it needs no record of which entry it waits for.
#. The commit takes a response-queue credit, a relocation source and a metadata request slot in its own L1 cycle and waits for them and for its set.
#. RELOC is answered BUSY when all tracker entries are in use, and FULL only when no eligible channel other than the source can take the chunk, as the interface specification states.
#. WRITE_DONE is sent once per MOVE_WRITE, after ``wr_valid``, ``wr_ready`` and ``wr_last`` are high together at the destination controller, as the interface specification states (M7, M8).
#. The lease of a returned location and the wait before the source run is freed both start at the response transfer and last exactly 1,024 cycles, so they end in the order of the responses.
#. The host frees a run returned by MAP only after its own use of that run has ended, writes a new run completely (last beat accepted) before it sends MAP, and keeps its new run when MAP is answered BUSY. The interface specification states that the host frees exactly that run, but not when.
#. The compactor takes one relocation at a time, as the architecture states. If its lookup of the next relocation ever overlaps a move, RELOC of a relocating page must still be answered BUSY (M4).

Counterexamples as test cases
-----------------------------

Each case below is the shortest trace of its variant, written as a run of the top-level testbench. P is a page, Q another page of the same line, B and C pages of other lines in the same set, which differ from P in page[24:10] only, and D a page of a line in another set. In the design, a line of P is evicted by filling four other lines of its set, where the model needs two. Where the outcome depends on the cycle in which two operations meet, the run should sweep the gap between the requests over 0 to 4 cycles and the metadata response delay over 0 to 8 cycles. The correct outcome is the check, and the broken behaviour is what the variant shows.

M1, hot page under relocation (DR-3, run ``hot_page``). P's line is not cached. RELOC P is accepted, then LOOKUPs of P are sent back to back until ``host_req_ready`` falls, so that the held lookups fill the 16-entry replay queue. Correct: the compactor looks P up, the relocation commits, the RELOC response carries the new entry and every LOOKUP is answered with it. Broken: the compactor's lookup needs a replay slot and the block hangs.

M2, relocation without a destination (DR-3, run ``hot_page``). Every eligible channel other than P's is full, and the host holds the last free run of the other channel from an ALLOC for a MAP of P. RELOC P is accepted, two LOOKUPs of P are held, and MAP P waits at L0 behind them. Correct: RELOC is answered FULL, the held LOOKUPs return P's current entry, and the MAP completes. Broken: the compactor keeps the entry and retries for space that only the blocked host can free.

M3, RELOC behind a MAP that missed (DR-25, queue bench run ``map_reloc_order``). P's line is not cached. ALLOC, then MAP P with the new run, which misses and waits for its fill, then RELOC P before the fill. Correct: the RELOC waits at L0 until the MAP has replayed. The MAP answers OK with the previous entry and writes its new entry through, and the relocation then moves the MAP's new run. Broken: the RELOC is accepted while the MAP waits, and the MAP replays into the relocation and is answered BUSY, although it was transferred before the RELOC.

M4, second RELOC during a move. This case applies only to a compactor that looks up the next relocation during a move. ALLOC and MAP P, then two RELOCs of P back to back. Correct: the second RELOC is answered BUSY. Broken: the second relocation reads the source that the first then frees, and commits over the first's new entry.

M5, commit against an outstanding read (DR-1 and DR-13, run ``same_set``). LOOKUP P and LOOKUP Q miss together, RELOC P is accepted, and the compactor reads P from the fill. During the move P's line is evicted and the waiting LOOKUP of Q replays and misses, so a line read of P's line is outstanding when the commit queues its entry write. The metadata engine answers that read with the old entry after the commit. Correct: the fill is dropped, a second line read follows on ``meta_req``, and the LOOKUP of P that was held returns the new entry. Broken: the old entry is filled and returned.

M6, entry write and later line read (DR-13, run ``same_set``). ALLOC, MAP P with its line missed and then filled, P's line evicted, then LOOKUP P. Correct: ``meta_req`` carries the MAP's entry write before the LOOKUP's line read, and the LOOKUP returns the MAP's entry. Broken: with separate queues the read is served first and the LOOKUP returns the replaced entry.

M7, commit before the last beat is accepted (DR-14, run ``reloc_hold``). RELOC P, and the destination controller holds ``wr_ready`` low from the last beat of the chunk. Correct: no RELOC response, no entry write on ``meta_req`` and no change in LOOKUP P until the cycle after ``wr_valid``, ``wr_ready`` and ``wr_last`` are high together. Broken: the commit follows the last beat that left the partition.

M8, early WRITE_DONE (DR-14, run ``reloc_hold``). As M7, with ``wr_ready`` low after the first beat. Correct as in M7. Broken: WRITE_DONE after the first accepted beat, and a second WRITE_DONE that no move expects.

M9, single re-read per stale fill (run ``same_set``). As M5, with the engine answering the outstanding line read after the commit. Correct: exactly one ``meta_rsp`` transfer for each line read on ``meta_req``, and LOOKUP P returns the new entry. Broken: a re-read is sent at the commit, the stale line is filled, and the second line arrives with no read outstanding.

M10, source freed under a live location (DR-7, run ``backpressure``). LOOKUP P misses and is answered with P's old location, which stays in the response queue while ``host_rsp_ready`` is low. RELOC P then commits. ``host_rsp_ready`` rises, and ALLOCs to P's old channel are sent until one returns P's old run. Correct: no ALLOC or relocation returns any sector of the old run earlier than 1,024 cycles after the RELOC response transfers, which is later than 1,024 cycles after the LOOKUP response transfers. Broken: the run is handed out 1,024 cycles after the commit, while the host may still read it.

M11, MAP during a relocation (DR-4, run ``map_reloc``). P's line is not cached. ALLOC, then RELOC P, which is accepted, then MAP P with the new run, which reaches the pipeline while the compactor waits for P's line. Correct: the MAP is answered BUSY and changes nothing, the relocation moves the old run, and the host still holds its new run. Broken: the MAP misses, replays after the fill and installs the new run, the host frees the old one, and the relocation copies and later frees a run that the host no longer owns.

P1, lookup behind a MAP's line write (DR-2, pipeline model, run ``same_set``). P's line is not cached. MAP P, then LOOKUP P one cycle later, then a second LOOKUP P. The MAP and the first LOOKUP miss and wait for the same fill. After the fill the MAP replays and the LOOKUP follows one cycle behind, so the LOOKUP reaches L3 in the cycle of the MAP's line write. Correct: the LOOKUP is sent back and returns the MAP's entry, after the MAP's response. Broken: it returns the replaced entry after the MAP's response.

P2, second fill of one line (DR-2, run ``same_set``). LOOKUP P misses. In the cycle before its fill is written, a second LOOKUP P reads the set at L1. Correct: the second LOOKUP is sent back when the fill is written and hits, with a single line read on ``meta_req``. Broken: it misses on its old copy, sends a second line read, and that fill puts line A in a second way.

P3, hold released before the replay write (DR-2, run ``hot_page``). P's line is cached. RELOC P is accepted, the compactor reads P, and every eligible channel other than P's is full. A LOOKUP of P is sent so that its hazard compare at L2 falls in the cycle in which the release of the relocation passes L3, so the LOOKUP is held and reaches the replay queue one cycle after the release. Correct: the LOOKUP replays at once and returns P's entry. Broken: it waits for a release that has already happened and is never answered.

P4, invalidate during a fill (DR-1, run ``same_set``). Two LOOKUPs of P miss. The line arrives and its fill reads the set at L1, and INVALIDATE of P's line reads the set in the next cycle, before the fill is written. Correct: the INVALIDATE waits for the set, clears the way, and the next LOOKUP of P reads the line again. Broken: the INVALIDATE merges against a copy without the line, and the fill read before it stays in the cache.

P5, tag row restored over another line (DR-1, run ``same_set``). RELOC P, and LOOKUPs of B, C and P miss so that fills of B and C overlap the commit of P. The commit reads the tag row before the fill of B is written and writes it back after. Correct: the commit waits for the set, and B and C return their own entries. Broken: the commit's copy restores a tag over another line's data row, and LOOKUP of B returns the entries of another line.

P6, invalidate during an outstanding read (DR-1, run ``same_set``). LOOKUP P misses, INVALIDATE of P's line follows while the line read is outstanding, and the metadata engine answers the read after the INVALIDATE. Correct: the fill is dropped and read again. Broken: the line read before the INVALIDATE is installed.

P7, commit while a neighbour's read is outstanding (DR-1 and DR-13, run ``map_reloc``). RELOC P, and LOOKUPs of B, C and Q miss. The compactor reads P, P's line is evicted by the fills of B and C, and LOOKUP Q misses again, so a line read of P's line is outstanding when the commit takes effect. Then MAP P. Correct: the fill read before the commit is dropped, and the MAP returns the relocation's new entry as its previous entry. Broken: the old entry is filled and the MAP returns it, so the host would free the run that the relocation already freed.

P8, entry write overtaken by a line read (DR-13, run ``same_set``). MAP P, LOOKUP B and LOOKUP C are sent, and the MAP and LOOKUP B miss. The fill of P's line arrives, the MAP replays and queues its entry write, and RELOC P is sent. LOOKUP C misses, the fills of B and C evict P's line, and the compactor's lookup of P misses and queues a line read behind the MAP's entry write. Correct: ``meta_req`` carries the entry write first, and the relocation moves the MAP's run. Broken: the read is served first and the compactor relocates the run that the MAP replaced.

P9, compactor lookup behind held lookups (DR-3, run ``hot_page``). As M1 at cycle level: RELOC P, the compactor's lookup misses, and LOOKUPs of P are held until the replay queue is full, before the fill returns. Correct: the compactor retries from its own register and the relocation commits. Broken: the compactor waits for a replay slot and nothing completes.

P10, admission counts lookups in flight (DR-6, run ``backpressure``). LOOKUPs of P back to back while P's line is not cached, one more than the replay queue holds. Correct: ``host_req_ready`` falls while the free replay slots do not cover every lookup in L1 to L3, and every LOOKUP is answered. Broken: a LOOKUP admitted on one free slot misses when the slot is already taken and is lost.

P11, miss without a free miss entry (DR-6, run ``backpressure``). LOOKUP C misses, RELOC P is accepted and the compactor misses on P's line, then LOOKUP B misses with both miss entries in use (five misses to five lines of one set in the design). Correct: LOOKUP B retries when a miss entry is released and is answered. Broken: it is parked and never retried.

P12, metadata queue credits. MAP P and LOOKUP B miss, the MAP replays and writes through, and RELOC P, a LOOKUP of C and the commit follow while the metadata engine holds ``meta_req_ready`` low. Correct: ``meta_req_valid`` stays high with its request unchanged, nothing is lost, and every request completes when the engine resumes. Broken: the metadata request queue overflows.

P13, LOOKUP sent after a MAP (run ``map_reloc``). P's line is not cached. MAP P, then two LOOKUPs of P. The MAP and the first LOOKUP miss and wait for the same fill and become ready together. Correct: the MAP replays first, and both LOOKUPs return the MAP's entry. Broken: the first LOOKUP replays first and returns the entry that the MAP replaced, which the interface specification does not allow.

P14, MAP that waits for any miss entry (DR-6, run ``same_set``). LOOKUPs of four lines other than P's miss while the metadata engine holds their line reads, so that every miss entry is in use, and one of those lines (D) lies in another set than P. MAP P misses and waits for any miss entry, and LOOKUP P is sent right behind it. The engine then answers D's read so that D's fill is written while LOOKUP P is in L2. LOOKUP P takes the miss entry that D released, and the MAP replays, joins that entry and waits with the LOOKUP for P's line. The run should sweep D's answer delay over 0 to 8 cycles and the gap between the MAP and the LOOKUP over 0 to 4. Correct: the MAP replays first and LOOKUP P returns the MAP's entry. Broken: with the age taken at each park, the MAP becomes the younger entry, and LOOKUP P returns the entry that the MAP replaced.

P15, LOOKUP one cycle behind a RELOC (run ``hot_page``). P's line is cached. RELOC P and LOOKUP P are sent back to back, so that the LOOKUP reaches L1 while the RELOC is in L2. Correct: the LOOKUP is held and answered after the relocation commits, with the new entry, or after FULL, with the current one. Broken: compared before its tracker entry exists, it hits and returns the old location during the move.

P16, MAP behind a full replay queue (DR-4, run ``map_reloc``). Sixteen lookups wait in the replay queue, for instance LOOKUPs of Q whose line read the metadata engine holds. RELOC P is accepted, and MAP P is sent during the move and waits at L0 for a replay slot until after the commit. Correct: the MAP is answered BUSY and the entry stays the relocation's. Broken: the MAP takes effect after the commit, although it was transferred before the last write beat.

P17, RELOC one cycle behind a MAP (DR-25, queue bench run ``map_reloc_order``). P's line is not cached. MAP P, then RELOC P in the next cycle. Correct: the RELOC waits at L0 until the MAP has missed, replayed after its fill and written its entry, and the relocation moves the MAP's new run. Broken: the RELOC issues one cycle behind the MAP and allocates its tracker entry at L2 in the cycle in which the MAP misses at L3, so the relocation takes effect before a MAP that was transferred ahead of it.

Parts of the RTL that the models leave out
------------------------------------------

The pipeline model follows the RTL's stage assignment, replay ageing, L0 flag and RELOC wait at L0. What it leaves out is listed with its sizes above. Its only MAP is of P, so a RELOC that passes MAPs of other pages waiting in the replay queue is left to the queue bench (run ``reloc_past_map``). The message model has no stage timing. A MAP of a relocating page is answered BUSY in its pass through L1 to L3, where the RTL flags it at L0 or finds the tracker entry at L2 and answers it at L3 without a slot. A RELOC there waits only for a MAP in the replay queue, because a MAP passes L1 to L3 in one step. Case M2 is met in the RTL by a MAP that completes or is answered BUSY.

The skid register behind L0 lets one more word transfer while L0 waits. A RELOC taken from it issues one cycle later, so that a release in that cycle is still seen, and a RELOC whose page was released while it waited there is answered BUSY. Neither rule is checked, because the model has one RELOC. A MAP never waits in the skid register with both words transferred, because its second word transfers only once its header is at L0, so the L0 flag covers every MAP.
