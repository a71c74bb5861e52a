Architecture
============

Vltava-CRB is the compressed-capacity rebalancer of a CXL memory expander. It translates host page numbers to compressed locations, allocates space for newly compressed pages, and moves compressed chunks between the four DDR5 channels to balance their fill and bandwidth. It is built in ASAP7 at 800 MHz as a top level, ``crb_top``, with four copies of one hardened channel partition, ``crb_chan`` (instances ``u_chan0`` to ``u_chan3``). What is seen at the ports and registers is specified in the interface specification. This manual describes how the block is built.

Data formats
------------

A host page is 4 KiB and is named by a 25-bit page number. Its level-2 entry holds a valid bit, the channel, the start sector and the size in sectors of 256 B (1 to 16). A cache line holds the entries of four consecutive pages. The cache has 256 sets of four ways. The set index is page[9:2], the entry within a line is page[1:0], and the tag is page[24:10] with a valid bit, so the four tags of a set fill one 64-bit row of the tag SRAM. Way w of every set is one row of data SRAM w.

Each channel allocates from a destination window of 32,768 sectors (8 MiB) whose base is a configuration register. The bitmap holds one bit per window sector. The channel's sector space is divided into 1,024 extents of 16,384 sectors, and the extent table holds the live-sector count and the chunk count of each.

Top level
---------

The top holds the lookup pipeline, the hazard tracker, the replay queue, four miss entries, the in-order response and metadata queues, the compactor with its move buffer, the balance policy, the configuration decoder and registers, and the link endpoints to the inner partitions.

.. list-table:: Top-level memories
   :header-rows: 1

   * - use
     - macro
     - count
   * - cache data, one per way
     - ``fakeram_256x128``
     - 4
   * - cache tags
     - ``fakeram_256x64``
     - 1
   * - move buffer, beats 0 to 63 and 64 to 127
     - ``fakeram7_64x256``
     - 2

Each partition adds two ``fakeram_256x128`` for its extent table and two ``fakeram_256x64`` for its bitmap, so the block holds 23 SRAMs.

Lookup pipeline
~~~~~~~~~~~~~~~

The pipeline has five stages.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - request register at the host port, assembly of two-word requests
   * - L1
     - selection of one operation, tag and data SRAM addresses
   * - L2
     - registers for the tag row and the four 128-bit data rows, tag compare, compare of the page with the 16 hazard tracker entries, tracker allocation for RELOC
   * - L3
     - way select (4:1 of 128 bits), entry select (4:1 of 32 bits), decision of hit, miss or held
   * - L4
     - response register at the port, fed from the in-order response queue

L1 takes one operation a cycle in this priority: line write, fill (or the drop and re-read of a stale fill), relocation commit, relocation release, compactor lookup, replay, host request. A host request issues only when no replay entry is ready.

The hazard compare and the tag compare sit at L2, where the SRAM output arrives, rather than at L1 and L3. Every operation passes L2 in the order in which it left L1, so the ordering that the hazard tracker gives is the same, while L1 and L3 become shorter. A RELOC allocates its tracker entry at L2, and a lookup of the page that reaches L2 in the same cycle or later is held.

A MAP or RELOC can wait at L0 behind a full replay queue for as long as a relocation runs. The tracker therefore also compares the page at the head of L0, and a MAP or RELOC whose page relocates while it waits there is flagged and answered BUSY at L3 with no replay slot and no tracker entry, so it cannot take effect after the commit that it overlapped. The request port's ready is registered, so one more word can wait in a skid register behind the head. A RELOC that moves from the skid register to the head issues one cycle later than one that arrives at an empty head, so that a release in that cycle is still seen.

A hit is at the port in the fourth cycle after its request transfer. L1 issues an operation that produces a response only against response-queue credits that cover every operation between L1 and L4, so a hit never meets a full queue and host backpressure loses nothing.

.. list-table:: Queue sizes and credits
   :header-rows: 1

   * - resource
     - size
     - rule
   * - response queue
     - 32 entries and the L4 register
     - L1 takes a credit for each operation that may produce a response and returns it at L3 if none is produced. The side path reserves a slot before it accepts ALLOC or a CONFIG read, while at least two slots are free.
   * - relocation sources
     - 4
     - a commit waits while four OK RELOC responses are unsent
   * - metadata queue
     - 5 entries
     - LOOKUP, MAP, compactor lookup, commit and a stale re-read take a slot at L1
   * - replay queue
     - 16 entries
     - a host LOOKUP or MAP is admitted while parked and in-flight lookups number under 16, except a MAP of a relocating page, which is answered BUSY without a slot
   * - ALLOC in flight
     - 32
     - every ALLOC in flight fits in the side path's retry queue, so an up message never waits on a down lane

Line changes
~~~~~~~~~~~~

The SRAMs are single-port and have no write mask, so every change to a line is a read-modify-write through the pipeline. A line change takes effect at its L3, where its response is produced, its entry write queued, the miss entry of its line marked stale and its tracker entry released. The SRAM write follows at the next L1. A commit or INVALIDATE of a line that is not cached writes no line. INVALIDATE clears only the way of its own line. This covers fills, relocation commits, MAP and INVALIDATE. The operation reads the tag row and the way at L1, merges at L3 against the current row, and writes in the next L1 slot, which line writes take first. A fill reuses the way that already holds its line, else an invalid way, else the round-robin victim, whose counter is shared by all sets. The set is held against other line writes from the read to the write. When a line write takes L1, every lookup of the same set in L2 or L3 is sent back to the replay queue, ready at once, so no lookup acts on a row that is being rewritten.

Misses and replay
~~~~~~~~~~~~~~~~~

A miss allocates one of four miss entries, one per line, and sends a line read to the metadata engine. A second miss to the same line waits on the existing entry. A miss that finds no free entry waits for the next release and then retries. Missed and held lookups go to the 16-entry replay queue. A replay entry checks its wake-up condition when it is written, counting events of the same cycle, so a fill or commit that happened while the lookup was in L2 or L3 is never missed. The conditions are: ready at once when the lookup was sent back by a line write, the fill of its miss entry, the release of any miss entry when none was free, or the release of its tracker entry. The queue issues its oldest ready entry, and an entry keeps the age of its first admission until it leaves L3, so a MAP and a LOOKUP that wait for one fill replay in the order in which they arrived. A MAP that misses waits in the replay queue like a LOOKUP and counts toward its admission limit. A miss entry is released when its fill is written. A host LOOKUP is admitted only while the replay queue has a free slot for every lookup between L1 and L3. Fills return in request order. A commit, MAP or invalidate that changes a line with a read outstanding marks that miss entry stale, and a stale fill is dropped and read again. Line reads and entry writes leave through one in-order queue, so a re-read always sees an earlier entry write.

Hazard tracker and relocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hazard tracker holds up to 16 relocations, each with its page, the tag of its RELOC and its state. An entry is allocated when RELOC reaches L2, and every lookup of that page that reaches L2 after it is held until the entry is released. MAP of a relocating page, and RELOC of a page that is already relocating, are answered BUSY.

A RELOC waits at L0 while an earlier MAP of its page has not yet taken effect, which is while that MAP is in L2 or L3 or holds a replay slot. The MAP can hold a slot while it waits for a fill or for a free miss entry, after a line write sent it back, or while it replays. Without the wait, the MAP would meet the RELOC's tracker entry when it replays and be answered BUSY, although no relocation was in flight when it transferred. The replay queue compares the page at the head of L0 with its parked MAPs, and L2 and L3 are compared beside it, so the condition is registered. A RELOC that has just reached the head issues at once only if no MAP of any page was in L1 to L3 or the replay queue in the cycle before. Otherwise it issues after a cycle at the head in which no MAP of its page was left. No MAP can enter the pipeline while the RELOC holds the head, and the MAPs that it waits for need only fills, miss entries and credits that the RELOC does not hold, so the wait always ends. A RELOC behind a MAP that waits at L0 for a replay slot stays behind it in L0 and then waits for it in the same way. The RELOC takes no credit and no replay slot while it waits.

The compactor takes one relocation at a time. It looks the page up from its own retry register, never from the replay queue, so held host lookups cannot block it. After a miss it retries when any fill has been written since its lookup was requested. It then asks the balance policy for a destination other than the source channel and sends an ALLOC there, falling back to the other eligible channels. A relocation that finds no destination releases its tracker entry and answers FULL.

The move reads the chunk from the source channel into the move buffer and writes it from there to the destination. The move buffer is two 64 by 256 SRAMs that hold beats 0 to 63 and 64 to 127 of a chunk. The drain of one overlaps the fill of the other, so the largest chunk of 16 sectors (128 beats) takes 128 cycles at each channel port. The destination partition reports WRITE_DONE once its controller has accepted the last write beat, and only then does the compactor commit. The commit is a line read-modify-write, when the line is cached, and an entry write to the metadata engine. It releases the tracker entry and the held lookups, queues the RELOC response, and sends the extent deltas of both channels. The source run is freed 1,024 cycles after the RELOC response transfers, so every response that carried the old location has been out for at least that long.

Balance policy
~~~~~~~~~~~~~~

ALLOC and relocation destinations go to the enabled channel with the most free window sectors among those under their bandwidth ceiling, with ties to the lower channel. A partition reports its free count and its over-ceiling state in STATUS messages. When the chosen channel answers full, the request is sent to the next eligible channel that has not been tried, in order of free count, and FULL is answered only when every eligible channel has refused.

Channel partition
-----------------

Each partition serves one channel and is the same hardened block. Its ports are registered next to their pins and its links use credits, so no combinational path crosses a partition boundary.

Link endpoint and relay
~~~~~~~~~~~~~~~~~~~~~~~

The spine reaches only the two inner partitions, so each inner partition relays messages and data for its outer neighbour. A partition takes the down messages addressed to its ``part_id`` and passes the others on. Its own up traffic and its neighbour's share the up link, and data bursts are never interleaved.

A receiver keeps the entry at its pins in a register and the rest of its six entries in clock-gated slots, so a slot costs no multiplexer. At the spine the two up data lanes share one buffer of five slots, and each keeps its own pin register. This is exact because the compactor runs one move at a time and sends a move's MOVE_READ only after every beat of the previous move has been taken, so beats arrive on one lane at a time. The credit returns on the lane that the move's beats came from. Assertions in the spine link check both rules.

Extent table
~~~~~~~~~~~~

The extent table is two 256 by 128 banks (bank extent[9], row extent[8:1], half extent[0]). Its update pipeline reads the row, registers the SRAM output and updates in one cycle. The updated row stays in a result register of its bank and is forwarded to the next update of the same row, so the update loop closes in one cycle and a run of reports to one row costs one read. The row is written back when an update needs another row of that bank, or in an idle slot. Because the SRAMs have no write mask, forwarding is by row, not by extent. SIZE reports and the compactor's deltas share one queue, and a read of one bank can share a cycle with a write of the other. Only SIZE at its full rate to different rows of one bank, with relocation deltas on top, can fill the queue, and the host port then backs up.

Bitmap and run allocator
~~~~~~~~~~~~~~~~~~~~~~~~

The bitmap is two 256 by 64 SRAMs without a write mask. Row r of both holds window sectors 128r to 128r + 127, the low 64 in the first SRAM and the high 64 in the second, so a group of ``SEARCH_WIDTH`` sectors is one word of one SRAM at 64, one row of both at 128 and two rows at 256. The allocator holds the current group in flops, finds the first run of n free sectors at or after its cursor in one cycle, marks it and answers. Both group registers are searched in the same cycle and the choice between them is made on the results, so that the cursor and the choice of group never stand in front of the run-length logic. The cursor is registered as the end of the last run and decoded into a mask of the positions at or above it, which is applied to the candidates of the current group.

A summary of each group's longest free run, capped at 16, is kept in flops for the group select. The summary never understates a group's longest run. Every write-back measures it, a FREE raises it to 16, a failed search of the spare measures it, and so does every read-modify-write of a FREE or MARK. At 256 sectors such a read-modify-write covers one row, half a group, so it reads the other row of the group first and measures the group whole when it writes. FREE and MARK change bits in either group register, or in the SRAM row by read-modify-write in an idle slot.

The second group register, the spare, holds the next group after the current one whose summary admits the size of the last request that had to select a group of its own (16 after reset and after WINDOW_BASE). A stream of one size therefore keeps finding its spare, and a request of another size selects once and sets the size of the next choice. The spare serves the size that it was chosen for and every larger size, since no group between the current group and the spare can hold a run of that size, so a request answered from it gets the same run as a search of every group in order. One cycle after the choice, the group select reports the bitwise OR of the summaries of the groups that it passed over. This is never below their longest run and equals it when they share one summary, so from then on the spare serves every size above it, and every size when no group passed over has a free sector. Past groups with runs of 3 the spare therefore serves ALLOC 4, and past groups with runs of 8 it serves ALLOC 9 to 16, whatever size it was chosen for. A request that the current group cannot serve after its cursor is answered from the spare in the same cycle whenever the spare holds a run of its size. A request below the spare's limit, or one that the spare cannot hold, selects the first group after the current one whose summary admits its size, loads it into the spare and is answered from there.

When a request is answered from the spare, the two registers swap roles, and the group after the spare, which the group select has already chosen, is exchanged at once into the register that the old group leaves. The exchange reads one row of the new group and writes the same row of the old group back in the next slot, before the read data lands, so it takes two SRAM slots at 64 and 128 sectors. At 256 sectors a group is two rows. An exchange there leaves out the write-back of a row that the old group leaves full, and records the row in a 256-bit register of full rows instead, so that the read of the next row takes its slot. A row in that register reads as all ones until it is written again. The spare also serves a run inside its first row while the second row lands, in the cycle that leaves out the old group's last write-back. A group of 256 sectors that is left full therefore hands over in two cycles, and each row that it leaves with a free sector adds one.

A stream of ALLOC to one channel is answered one per cycle. A group that serves a single allocation takes two cycles, so a window whose every group holds one run of 16 serves a stream of ALLOC 16 at 500 answers per 1,000 cycles. FREE and MARK take SRAM slots of their own, three a row at 256 sectors, and a nearly full window can take several cycles per group searched.

A free-sector count is kept for the balance policy, and a STATUS is held back in the cycle in which an allocation answer is queued, so that the spine never counts an allocation twice.

Bandwidth counters
~~~~~~~~~~~~~~~~~~

The counters add the read and write sectors of the channel over a configurable window, from the controller's traffic report and from the partition's own moves. The totals of each finished window are readable, and decide whether the channel is over its ceiling for the next window.

Clocks, resets and test
-----------------------

The only clock is ``clk``, at 1.25 ns in functional mode and 10 ns in scan shift. Clock gates are ASAP7 ICG cells behind a wrapper, with their test enable on ``scan_en``. ``rst_n`` is synchronous and reaches each level's logic through a two-stage register pipeline. The registers that drive the ready, valid and credit outputs of each level, at the block's ports and at both ends of every partition link, take a port reset that is asserted while either stage is low. They are cleared one cycle before the logic behind them and released with it, so every port is closed from the third edge that samples ``rst_n`` low until the internal reset ends. The top passes its ``rst_n`` pin straight to each partition, which has its own pipeline, so every unit leaves reset in the same cycle. Both ends of a link therefore restart together with full credits, empty buffers and no credit pulse in flight. Scan is full scan with muxed-D flops. Each level has its own chains of at most 2,000 flops, stitched by location: eight at the top and six in each partition, whose chains are brought to top ports.

Size
----

The requirements estimated 25,000 instances for each partition and 16,000 for the top's own logic, about 116,000 for the block as placed. The measured design is more than twice that, and the plan takes the measured size. The table gives the figures of run ``first_pass`` (partition RTL of ``c61bfaa``, top RTL of ``31c9516``, ``SEARCH_WIDTH`` at 128), of release 1.0 as built by run ``closure_6`` (RTL of ``a57807b``), and of release 1.1 at its outline as built by run ``closure_7`` (RTL of ``51c76c5``), whose frozen layouts runs ``closure_8`` and ``closure_9``, the two ``make signoff`` runs of release 1.1, reproduced in every figure of their sign-off reports but the mutant draw at the top. The sign-off limits plan 50,000 cells for the partition and 32,000 for the top's own logic, and both levels pass the size check against them.

.. list-table:: Size by level
   :header-rows: 1

   * - level
     - run
     - estimate
     - cells after synthesis
     - flops after synthesis
     - instances placed
     - of which taps
     - logic cells routed
   * - ``crb_chan``
     - ``first_pass``
     - 25,000
     - 45,087
     - 11,633
     - 53,845
     - 3,576
     - 61,032
   * - ``crb_chan``
     - ``closure_6``
     - 25,000
     - 45,087
     - 11,633
     - 53,700
     - 3,920
     - 52,777
   * - ``crb_chan``
     - ``closure_7`` (1.1)
     - 25,000
     - 42,219
     - 10,333
     - 50,697
     - 3,546
     - 50,091
   * - ``crb_top``, own logic
     - ``first_pass``
     - 16,000
     - 40,046
     - 12,503
     - 55,797
     - 12,577
     - 57,830
   * - ``crb_top``, own logic
     - ``closure_6``
     - 16,000
     - 40,362
     - 12,502
     - 56,059
     - 13,333
     - 48,529
   * - ``crb_top``, own logic
     - ``closure_7`` (1.1)
     - 16,000
     - 38,646
     - 11,720
     - 54,039
     - 12,927
     - 46,860
   * - block, four partitions and the top
     - ``first_pass``
     - 116,000
     - 220,394
     - 59,035
     - 271,177
     - 26,881
     - 301,958
   * - block, four partitions and the top
     - ``closure_6``
     - 116,000
     - 220,710
     - 59,034
     - 270,859
     - 29,013
     - 259,637
   * - block, four partitions and the top
     - ``closure_7`` (1.1)
     - 116,000
     - 207,522
     - 53,052
     - 256,827
     - 27,111
     - 247,224

Cells after synthesis leave out the SRAMs and the partitions. Placed instances are counted on the placed database (``3_place.odb``) and include the SRAMs (four in a partition, seven at the top) and the tap and end cap cells, whose rows the partitions and SRAMs cut into many segments. No fill or decap cell exists at that stage, because both are inserted after routing. Without taps the block of ``closure_6`` has 241,846 placed instances, the figure that compares with the estimate, and that of ``closure_7`` 229,716. Logic cells routed leave out SRAMs, taps, fill and decap cells (52,777 logic cells, 4 SRAMs, 3,920 taps, 31,683 fill and 46,309 decap cells in the final partition of ``closure_6``; 48,529, 7, 13,333, 32,951 and 66,558 at the top). In the final partition of ``closure_7`` there are 50,091 logic cells, 4 SRAMs, 3,546 taps, 29,878 fill and 40,912 decap cells, and at its top 46,860, 7, 12,927, 32,661 and 59,632. The ``closure_6`` and ``closure_7`` figures come from ``flow/common/unit_sizes.py`` on the synthesized netlists and ``flow/common/size_report.tcl`` on the databases. In ``first_pass`` the top's floorplan step removed 650 cells without loads, 282 of them flops, so 12,221 of the top's flops reached the layout, and from placement to route the clock trees, hold repair and the repair after global route added the rest, among them 8,372 hold buffers in the partition after its clock tree. By ``closure_6`` the partition's clock gates and tree took that to 1,562 hold buffers (run record ``closure_1``), so its routed logic is 13.5% smaller than in ``first_pass``.

.. list-table:: Cells and flops by unit after synthesis, run ``first_pass``
   :header-rows: 1

   * - level
     - unit
     - cells
     - flops
   * - ``crb_chan``
     - run allocator (``u_runs``)
     - 24,239
     - 3,197
   * - ``crb_chan``
     - link endpoint and relay (``u_relay``)
     - 12,313
     - 5,888
   * - ``crb_chan``
     - channel move port (``u_move``)
     - 3,218
     - 1,401
   * - ``crb_chan``
     - extent table (``u_extents``)
     - 2,647
     - 653
   * - ``crb_chan``
     - bandwidth counters (``u_bandwidth``)
     - 1,337
     - 160
   * - ``crb_chan``
     - message decoder (``u_decoder``)
     - 1,314
     - 329
   * - ``crb_chan``
     - reset pipeline and glue
     - 19
     - 5
   * - ``crb_top``
     - lookup pipeline with its queues and the hazard tracker (``u_lookup``)
     - 22,650
     - 6,035
   * - ``crb_top``
     - spine link (``u_spine_link``)
     - 8,552
     - 4,073
   * - ``crb_top``
     - side operations (``u_side_ops``)
     - 2,593
     - 933
   * - ``crb_top``
     - compactor (``u_compactor``)
     - 2,220
     - 658
   * - ``crb_top``
     - move buffer (``u_move_buffer``)
     - 1,666
     - 525
   * - ``crb_top``
     - configuration registers (``u_config_regs``)
     - 1,446
     - 200
   * - ``crb_top``
     - balance policy (``u_balance_policy``)
     - 905
     - 77
   * - ``crb_top``
     - reset pipeline and glue
     - 14
     - 2

Two structures take most of the difference. In the partition the relay and the run allocator hold 36,552 of the 45,087 cells and 9,085 of the 11,633 flops.

The link lanes are as deep as their credit loop. A credit spent in one cycle can be spent again six cycles later, counted from the cycle in which the sender takes an entry (cycle 0):

.. list-table:: Credit loop of a lane
   :header-rows: 1

   * - cycle
     - where the entry or its credit is
   * - 0
     - The sender takes the entry and its credit count falls by one.
   * - 1
     - The entry is in the sender's pin register and crosses the boundary.
   * - 2
     - The entry is in the receiver's pin register and is written into a slot.
   * - 3
     - The entry is at the head of the receiver and is popped, which sets the receiver's credit register.
   * - 4
     - The credit pulse is at the receiver's pin and crosses back.
   * - 5
     - The credit is in the sender's credit register and is added to its count.
   * - 6
     - The sender can spend the credit again.

A lane therefore carries one entry every cycle with six credits, and never more than five entries in six cycles with five. Every lane must run at that rate: the data lanes to move a chunk of 16 sectors (128 beats) in 128 cycles at both ends, and the message lanes to carry one ALLOC down and one answer up in every cycle. A receiver with its consumer stalled must hold every entry that the sender's credits allow, six, so each receiver has its pin register and five clock-gated slots (``LINK_PLACES`` in ``crb_pkg``). Release 1.0 held eight, two places that no loop used. The spine's two up data lanes share one buffer, as in Link endpoint and relay, and a move's beats arrive on one lane, so that buffer needs the five slots of one lane behind the two pin registers. Each hop of the relay through an inner partition is a loop of its own and has the same depth. With one place fewer a chunk of 16 sectors takes more than 128 cycles (run record ``link_depth``).

The relay loses 1,300 flops and the spine link 782. Their senders, the relay's forwarding and the spine's dispatch are unchanged.

.. list-table:: Link receivers after synthesis, release 1.0 (eight places) and release 1.1 (six places)
   :header-rows: 1

   * - level
     - structure
     - cells, 1.0
     - flops, 1.0
     - cells, 1.1
     - flops, 1.1
   * - ``crb_chan``
     - data receiver (``u_dn_dat``, ``u_nbr_up_dat``), each
     - 3,930
     - 2,075
     - 2,807
     - 1,557
   * - ``crb_chan``
     - message receiver (``u_dn_msg``, ``u_nbr_up_msg``), each
     - 1,076
     - 531
     - 771
     - 399
   * - ``crb_chan``
     - link endpoint and relay (``u_relay``)
     - 12,313
     - 5,888
     - 9,445
     - 4,588
   * - ``crb_chan``
     - whole partition
     - 45,087
     - 11,633
     - 42,219
     - 10,333
   * - ``crb_top``
     - up message receiver (``u_west_up_msg``, ``u_east_up_msg``), each
     - 1,076
     - 531
     - 771
     - 399
   * - ``crb_top``
     - spine link (``u_spine_link``), with the shared up data buffer
     - 8,552
     - 4,073
     - 6,833
     - 3,291
   * - ``crb_top``
     - top's own logic
     - 40,362
     - 12,502
     - 38,646
     - 11,720
   * - block
     - four partitions and the top
     - 220,710
     - 59,034
     - 207,522
     - 53,052

The figures are those of each release's synthesized netlist, counted by unit with ``flow/common/unit_sizes.py``; cells leave out the SRAMs and the partitions, and flops are every flip-flop cell. The block has 6.0% fewer cells and 10.1% fewer flops.

The run allocator answers one allocation every cycle from 128-sector groups held in flops. Its 3,197 flops are mostly the longest free run of each of the 256 groups, 5 bits behind a clock gate of its own (1,280 flops, 2,816 cells with the gates), the free runs of 1, 2, 4, 8 and 16 sectors registered beside both group registers so that the search starts at flops (1,280), and the two group registers (256). Its logic is the search of both group registers (3,326 cells), the choice of the next group from the 256 summaries (5,308 cells), and about 12,500 cells that update the group registers and their free runs, split FREE and MARK into parts, rewrite SRAM rows, measure the summary of every group written and keep the free count.

The spare choice of Bitmap and run allocator, which bounds the longest run of the groups passed over by the bitwise OR of their summaries, takes the group select from 5,308 to 7,668 cells after synthesis (run ``closure_17``). The allocator then has 27,425 cells and 3,207 flops and the partition 45,485 cells and 10,343 flops, counted with ``flow/common/unit_sizes.py`` on the same synthesis of the partition alone, before placement.

At the top the lookup pipeline keeps its queues in flops: the response queue of 32 entries (1,772 flops), the replay queue of 16 (1,358), the metadata queue (832) and the hazard tracker, whose 16-entry compares take 5,309 cells.
