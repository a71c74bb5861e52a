Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each fault below was shown with a failing case. The fix is now part of the specification, and the last column names the testbench run, model or layout run that covers it. A run named in that column is a run of the top-level testbench (``+test=NAME``) unless it says otherwise. DR-18 and DR-19 record architecture changes made after the trial placement, with the hazard that each change brings or removes, and DR-20 a case that the testbench found later. DR-21 to DR-23 come from the review of the link receivers' reduction to the six places of their credit loop. DR-24 to DR-27 are faults found at the ports of release 1.1, each with a run that fails on that release's RTL (``make repair-tests-before``). Each gives the case that the top would fail if one of its other queues were made shallower, and the depth that is kept for the loop that the queue serves. Their runs belong to the queue bench (``make queue-bench``), a bench of ``crb_top`` beside the top-level testbench that reuses its reference model and neighbour models.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Two misses in one set are outstanding. The SRAMs have no write mask, so each fill rewrites the whole tag row from its own copy, and the second fill restores the tag that the first replaced. A cache invalidate during an outstanding read is undone the same way.
     - Every line change (fill, commit, MAP, invalidate) is a read-modify-write through the pipeline with its set held from read to write. A fill reuses the way that already holds its line. An invalidate marks outstanding miss entries of its line stale.
     - ``same_set``
   * - DR-2
     - high
     - A lookup read its set one cycle before a fill or commit wrote it, reaches L3 after the wake-up has passed, and either sends a second read (the line lands in two ways) or waits in the replay queue forever.
     - A line write at L1 sends every lookup of its set in L2 or L3 back to replay, ready at once. A replay entry checks its wake-up condition when it is written.
     - pipeline model, ``same_set``
   * - DR-3
     - high
     - Sixteen lookups of a page under relocation fill the replay queue, so the compactor's own lookup finds no slot and the relocation never commits. A relocation with no destination space blocks the same way.
     - The compactor looks up and commits from its own retry register. A relocation without a destination releases its tracker entry and answers FULL.
     - message model, ``hot_page``
   * - DR-4
     - high
     - No opcode installed a new entry, so after the host had compressed and allocated a page, the cache still returned the old entry, and the host freed a run that a relocation had already moved.
     - MAP installs an entry by read-modify-write with write-through, answers with the previous entry, which is the run that the host frees, and answers BUSY while the page relocates.
     - ``map_reloc``
   * - DR-5
     - high
     - ALLOC 16 to one channel empties a 128-sector window in 8 cycles, and reloading the single-port bitmap costs 3 more, so allocation falls to 8 in 11 cycles.
     - A second window register is prefetched while the current one serves, write-back uses a free slot, and a row summary of the longest free run lets the prefetch skip rows.
     - ``workload`` (FIGURE alloc_per_kcycle), ``fragmented``
   * - DR-6
     - high
     - With the response port held low, hits keep reaching L3 and overflow the response queue. A fifth miss with all four miss entries busy was parked and never retried.
     - L1 issues an operation that produces a response only against response-queue credits that cover L1 to L4. A miss without a free entry retries when one is released.
     - ``backpressure``
   * - DR-7
     - high
     - A lookup in L2 when RELOC is accepted returns the old location, and backpressure holds that response past the commit. The source run, freed 1,024 cycles after the commit, is reallocated while the host may still read it.
     - Responses leave in order, and the source run is freed 1,024 cycles after the RELOC response transfers.
     - ``backpressure``
   * - DR-8
     - high
     - Reset in mid-traffic while the metadata engine owes a line, or a controller holds part of a write burst. After reset the old line fills a new miss, or the old burst absorbs the next move's beats. The bitmap also comes up free while the metadata still maps chunks in the windows.
     - ``rst_n`` resets the whole clock domain, and the metadata engine and controllers abandon their transfers with it. Reset forgets allocation state, and the host marks live runs before it enables a channel.
     - ``reset``
   * - DR-9
     - high
     - The kit update withdraws the SLVT cells of the way select, the compares and the allocator, and their LVT twins are about 20% slower. With 8% more wire capacitance a critical path can lose 80 ps that the frozen design never reserved.
     - The four loops are kept short enough to close with LVT alone, and the frozen flow repairs to 40 ps of setup margin at SS. The ECO swaps banned cells to their LVT twins in place, then repairs.
     - placement run with the loops' LVT slack, ECO run
   * - DR-10
     - medium
     - With one source point per bump 50 um apart, the spine's seven SRAMs alone take about 1.6% of drop against a top share of 1.8%, while a partition uses 0.2% of its 0.7%.
     - The budget is 0.5% in a partition and 2.0% at the top. Sources are points along the M9 straps under 16 um pads, and the spine has M7 straps at half pitch.
     - sign-off IR at each level
   * - DR-11
     - medium
     - The tag SRAM and the move buffer pair fill 83 of the spine's 108 um at mid height, where only M6 runs east to west, so the link lanes from both sides (about 600 wires each) and the move buffer's pins do not fit.
     - The tag SRAM joins the data SRAMs in the north row. A routing band of 10 to 15 um under that row carries the links, and the move buffers face one central channel.
     - global route of the top with its congestion map
   * - DR-12
     - medium
     - The extent table drains one update every two cycles, so SIZE at its allowed rate uses all of it, the compactor's deltas overflow the queue and the host port stalls.
     - The updated row stays in a result register per bank and is written back only when another row is needed or a slot is idle. A read of one bank can share a cycle with a write of the other. Full-rate SIZE to different rows of one bank with deltas on top backs up the host port, as specified.
     - ``size_stream``
   * - DR-13
     - medium
     - A commit's entry write and a line read issued just after its stale check could reach the metadata engine in either order, so the re-read could return the old entry.
     - Line reads and entry writes share one in-order request queue.
     - pipeline model, ``same_set``
   * - DR-14
     - high
     - A chunk moves from channel 0 to channel 3. The compactor commits when the move buffer drains, while the last beats still wait in the partitions because ``ch3_wr_ready`` is low. The host then reads channel 3 through its own path and gets old contents.
     - The destination partition reports WRITE_DONE only when its controller has accepted the last write beat, and the commit waits for it. Controllers order later reads behind accepted writes (integration requirement).
     - message model, ``reloc_hold``
   * - DR-15
     - high
     - With base 0, ALLOC returns sectors 0 to 15 and the host maps a page there. Moving the window base and back either shows those sectors free, or keeps stale marks in the new window, and both lead to data being overwritten. After a reset the windows come up free while the metadata still maps pages into them.
     - A base change is a fixed sequence: disable the channel and drain it, write the base (which clears the bitmap), mark live runs with MARK, enable. The same sequence follows every reset.
     - ``window``
   * - DR-16
     - high
     - LOOKUP returns location S. A relocation then moves the page to D and commits, and the host, trusting the 1,024-cycle validity, rewrites the page in place at S. The next LOOKUP returns D with the old data and S is later freed, so the write is lost.
     - A location returned by LOOKUP is read-only. Every page write goes to a newly allocated run followed by MAP. This is a rule of the host interface, with no logic behind it.
     - interface rule, no test
   * - DR-17
     - medium
     - Channel 0 has the most free sectors, but only in runs of 8. The policy sends every ALLOC 16 there, the answer is always FULL, and relocations of large chunks stop, while channel 1 has long free runs.
     - When the chosen channel cannot serve the size, the remaining eligible channels are tried in order of free count, and the answer is FULL only when all have refused.
     - ``fragmented``
   * - DR-18
     - high
     - The spine's two up data lanes share one buffer of five slots (seven in release 1.0). If a relocation's MOVE_READ left while beats of the one before were still on the other lane, beats of two lanes would meet in the buffer, and a credit returned on the wrong lane would let a partition overrun it.
     - The compactor runs one move at a time and sends a move's MOVE_READ only after every beat of the previous move has been taken from the buffer. The credit returns on the lane of the move's source. Assertions in the spine link check that the lanes never hold beats together and that a beat arrives on the source's lane.
     - assertions ``up_lanes_apart``, ``up_beats_on_source_lane``, ``up_entry_never_lost``; every run with relocations
   * - DR-19
     - medium
     - The run allocator's group choice, which compared the request's size with the last one served, stood in front of its one-cycle search, and placement missed by 195.9 ps.
     - Both group registers are searched at once and the choice follows the search. The spare serves in the same cycle when the current group has no run after its cursor, and the free runs of each group are registered beside its bits.
     - run record ``chan_allocator_loop``, ``fragmented``, the allocator's comparison at the partition's ports
   * - DR-20
     - high
     - A RELOC from channel 2 is answered while its window is at base 119, and the host then moves the window to base 80, which holds the relocation's source run. An ALLOC gives the host that run, and the block's delayed FREE of the source arrives 1,024 cycles after the RELOC response and clears part of it, so a later ALLOC can hand the same sectors out twice. The testbench found the case in ``window``.
     - The window sequence waits 1,100 cycles after the last OK RELOC response whose source lies on the channel before WINDOW_BASE is written. This is a rule of the host interface. The reference model tracks every pending source free and fails when one lands in a window written after its RELOC's response.
     - ``window``
   * - DR-21
     - high
     - A stream of ALLOC to ``u_chan0`` alone, one per cycle. Each ALLOC reaches the outer partition through the spine link and the relay of ``u_chan1``, and its response transfers 20 cycles after its request. The ALLOC accepted at the port in cycle t reserves its response slot when the side path takes it from L0 in cycle t + 1 and frees it when the response transfers in cycle t + 20, so each ALLOC holds a slot for 20 cycles and a stream of one per cycle needs 20 slots. The side path reserves only while two slots are free, so a response queue of 16 entries and the port register lets at most 16 ALLOCs be in flight, and the stream falls to 16 responses in 20 cycles. The side path's own count of ALLOCs in flight runs from the down message to the ALLOC_DONE and needs a limit of 18 for the stream, and a limit of 17 lets 17 through in 18 cycles.
     - The response queue keeps 32 entries behind its port register, 33 places for the 20 slots that the stream needs, and the ALLOC limit stays 32 against the 18 that the stream needs. The limit is also the depth of the side path's retry queue.
     - queue bench run ``alloc_chan0``: 1000 responses per 1000 cycles, 20 ALLOCs in flight. It fails with 16 entries (802) and with a limit of 17 (944).
   * - DR-22
     - medium
     - Thirteen lookups are parked in the replay queue, eight held by relocations in flight and five misses whose line reads are slow, while the host sends a stream of hits. A host LOOKUP issues at L1 only while the parked lookups and the host lookups between L1 and L3 number under the queue's depth, and that count is registered. The hit that issues in cycle t + 1 therefore meets the 13 parked and the hits of cycles t - 1 and t, 15 in all, which 16 entries admit. With 15 entries, or with a fourteenth lookup parked, every third hit waits one cycle and the stream falls to two hits in three cycles.
     - The replay queue keeps 16 entries, so hits keep one per cycle with up to 13 lookups parked.
     - queue bench run ``parked_hits``: 1000 hits per 1000 cycles, worst hit 4 cycles, 13 lookups parked. It fails with 15 entries and with ``+parked=14`` (667 each).
   * - DR-23
     - medium
     - Hits mixed with MAP and misses while the metadata engine holds ``meta_req_ready`` low. Every LOOKUP takes a metadata credit at L1 because it may miss, and a hit returns it at L3, so a credit taken in cycle t is free again at L1 in cycle t + 3 and a hit stream holds three. A line read or entry write pushed at L3 leaves the port register in cycle t + 3 at the earliest, so it holds its credit four cycles, and one more for every cycle that ``meta_req_ready`` is low. With two entries and the port register, an entry write and a line read left waiting on a stalled port leave one credit for the hits, and the stream falls to one hit in three cycles, answered 8 cycles after its transfer.
     - The metadata queue keeps four entries behind its port register. Its five credits hold the three of a hit stream and two requests waiting on a stalled port, or four requests in flight with one cycle of backpressure. Under a long stall the block answers five MAPs, then stops issuing LOOKUP and MAP, and every entry write leaves once and in order when the port resumes.
     - queue bench run ``meta_backpressure``: 1000 hits per 1000 cycles, worst hit 4 cycles, with an entry write and a line read waiting, and every response and entry write checked under random stalls. It fails with two entries (333) and with ``+meta_waiting=3`` (667).
   * - DR-24
     - medium
     - The block is idle after an answered LOOKUP and ``rst_n`` is driven low. The port registers were cleared by the internal reset, which leaves its two-stage pipeline after the second edge, so at the third edge that samples ``rst_n`` low ``host_req_ready`` and ``meta_rsp_ready`` were still high and a request or a metadata response offered there transferred. From a random power-up state valid outputs of the top and valid, ready and credit outputs of a partition were high there too.
     - Every ready, valid and credit register at a port of either level is cleared by a port reset that the reset pipeline asserts from its first stage and releases with the internal reset, so the ports close one edge ahead of the logic behind them and open only after it. Every port output stays driven by a flop.
     - queue bench runs ``reset`` (three start states), partition bench runs ``reset`` (three start states)
   * - DR-25
     - high
     - A MAP of a page whose line is not cached misses and waits in the replay queue for its fill. A RELOC of the same page, accepted two cycles later, issues from L0 because no replay entry is ready, allocates its tracker entry at L2, and the MAP, replayed after the fill, meets that entry and is answered BUSY. The RELOC then moves the old entry.
     - A RELOC waits at L0 while an earlier MAP of its page is in L2, in L3 or in the replay queue, whatever that MAP waits for. The RELOC takes no credit and no replay slot while it waits. The assertion ``reloc_behind_earlier_maps`` checks the rule.
     - queue bench run ``map_reloc_order`` (the MAP waiting for a fill, and for a free miss entry)
   * - DR-26
     - medium
     - A stream of ALLOC of random sizes from 1 to 16 on a cleared window of 128-sector groups lost 35 cycles in 400 answers, at most group changes, because the spare group was chosen for the size of the last request and was refused for a smaller one.
     - The spare serves every size when the groups that its choice passed over hold no free sector, as on a cleared window. It is chosen for the size of the last request that had to select a group of its own, so a smaller request is refused only where a passed group has a free sector, and it then sets the size of the next choice.
     - queue bench run ``alloc_mixed``, partition bench run ``alloc_mixed``
   * - DR-27
     - medium
     - MARK leaves two free runs of 16 in every group of 128 sectors. A stream of ALLOC 16 ran at 669 answers per 1,000 cycles, because the spare was refilled only after the group select had settled, the row had been read and the write-back slot had passed. At 256 sectors four runs a group gave 670.
     - The group select works from the spare from the start of its load, and the next group is exchanged at once when the spare takes over, one row read and one write-back a slot. A group that serves fewer allocations than its exchange takes slots (two at 64 and 128 sectors, four at 256) still costs cycles.
     - queue bench run ``alloc_fragmented``, partition bench run ``alloc_fragmented`` at ``SEARCH_WIDTH`` 64, 128 and 256 (``make chan-bench``)

Status
------

Every testbench run named above passes on the RTL of commit ``c61bfaa``, and the protocol models pass with each broken variant failing. DR-9 has the placed loops' slack with LVT cells alone in the run records, and all four loops close. DR-11 holds at global route of the top placed at ``c61bfaa``, with no overflow in the link band. DR-10 waits for the first IR-drop analysis, which needs the routed levels.
