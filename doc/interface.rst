Interface specification
=======================

Vltava-CRB is reached through six port groups on the south edge of ``crb_top``: the host port, the metadata port and the four channel ports. Every port group uses valid/ready, and a transfer happens on a rising edge of ``clk`` where both are high. A valid output, once asserted, holds its data until the transfer. This document specifies what is seen at those ports and at the configuration registers, and the link between the top and its channel partitions.

Clock, reset and test
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - the only clock, 1.25 ns in functional mode and 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset of the whole clock domain, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs

Chains 0 to 7 are the top's own. Chains 8+6p to 13+6p are those of partition ``u_chanp`` (``crb_chan`` has ``scan_in[5:0]`` and ``scan_out[5:0]``). A chain holds at most 2,000 flops. In the RTL the scan outputs are driven low, and the chains are stitched in the layout.

``scan_en`` is low in functional operation. It may change only while ``clk`` runs at the shift period of 10 ns, and it then has the same input budget as ``scan_in``. Capture at speed with ``scan_en`` switching between edges of the 1.25 ns clock is not supported, because the layout times ``scan_en`` against the shift clock alone.

Reset
~~~~~

``rst_n`` must be held low for at least 8 consecutive cycles. The block samples it through a two-stage register pipeline, so the internal reset starts and ends two cycles after the pin. Every ready output and every valid output of the block is low from the third rising edge at which ``rst_n`` is sampled low until initialization ends, so no port accepts a transfer during reset or initialization. A transfer that completes in the first two of those edges is abandoned by the reset like any other. Initialization clears the tag SRAM (every way invalid), both bitmap SRAMs of every partition (every window sector free) and the extent tables (every count zero), and takes 256 cycles. ``host_req_ready`` rises no later than 300 cycles after ``rst_n`` rises. Requests are accepted from the first cycle in which it is high.

Reset forgets all allocation state. After a reset every channel is disabled and every window is based at sector 0 with all its sectors free. Before a channel is enabled, the host writes its window base and marks every run in the window that its metadata still maps (see `Window management`_).

``rst_n`` is the reset of the whole clock domain. The metadata engine and the four channel controllers must be reset with the block and abandon every transfer in progress, because a line read or write burst that was cut in half cannot be resumed. A response of the metadata engine, or a read beat of a controller, that was owed before the reset must never reach the block after it.

Host port
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``host_req_valid``
     - in
     - 1
   * - ``host_req_data``
     - in
     - 64
   * - ``host_req_ready``
     - out
     - 1
   * - ``host_rsp_valid``
     - out
     - 1
   * - ``host_rsp_data``
     - out
     - 64
   * - ``host_rsp_ready``
     - in
     - 1

Request words
~~~~~~~~~~~~~

Every request starts with a header word. Bits [63:60] carry the opcode and bits [59:52] a tag that the response returns. MAP and CONFIG writes take a second word, which is the next transfer on the port. Unused bits must be zero.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - header operands
     - second word
     - response
   * - 0
     - LOOKUP
     - page [24:0]
     -
     - entry, or UNMAPPED
   * - 1
     - MAP
     - page [24:0]
     - new entry [31:0]
     - previous entry, or BUSY
   * - 2
     - ALLOC
     - size [4:0]
     -
     - new run as an entry, or FULL
   * - 3
     - FREE
     - start sector [23:0], channel [25:24], size [30:26]
     -
     - none
   * - 4
     - SIZE
     - live-sector delta [15:0], chunk delta [31:16], extent [41:32], channel [49:48]
     -
     - none
   * - 5
     - RELOC
     - page [24:0]
     -
     - new entry, or BUSY, UNMAPPED or FULL
   * - 6
     - CONFIG
     - register address [15:0], write [48]
     - write data [31:0] (writes only)
     - read data (reads only)

Any other opcode, and an ALLOC or FREE of size 0 or over 16, is answered ERROR and has no other effect. SIZE deltas are two's complement.

Entry format
~~~~~~~~~~~~

A level-2 entry is 32 bits. The same format is used in MAP, in responses and on the metadata port.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - valid
   * - [30:29]
     - channel
   * - [28:5]
     - start sector
   * - [4:0]
     - size in sectors of 256 B, 1 to 16

A page number is 25 bits. The cache set is page[9:2], the entry of the line is page[1:0] and the tag is page[24:10].

Response word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - tag of the request
   * - [55:52]
     - opcode of the request
   * - [51:48]
     - status: 0 OK, 1 UNMAPPED, 2 BUSY, 3 FULL, 4 ERROR, 5 to 15 reserved
   * - [47:32]
     - zero
   * - [31:0]
     - entry or read data, zero with a status other than OK

LOOKUP of a page whose entry is not valid answers UNMAPPED. MAP answers OK with the previous entry, which may be invalid. ALLOC answers OK with the new run in entry format (valid set).

Responses leave in the order in which the block produced them, which is not always the order of the requests. The tag pairs each response with its request, so the host must keep its outstanding tags distinct.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With the response port ready, a LOOKUP that hits the cache is answered with ``host_rsp_valid`` high in the fourth cycle after its request transfer, and a stream of hits is accepted and answered one per cycle. A stream of ALLOC to one channel is answered one per cycle. A group that holds a single run of the requested size takes two cycles, so a window whose every group holds one run of 16 serves a stream of ALLOC 16 at 500 answers per 1,000 cycles. On a nearly full window a request can wait several cycles while groups are read. SIZE may be sent at most every other cycle.

``host_req_ready`` can fall at any time for backpressure. The block accepts a request only when it can also hold its response, so a host that keeps ``host_rsp_ready`` low eventually stops the request port but loses nothing.

Metadata port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``meta_req_valid``
     - out
     - 1
   * - ``meta_req_data``
     - out
     - 128
   * - ``meta_req_ready``
     - in
     - 1
   * - ``meta_rsp_valid``
     - in
     - 1
   * - ``meta_rsp_data``
     - in
     - 128
   * - ``meta_rsp_ready``
     - out
     - 1

.. list-table:: Metadata request
   :header-rows: 1

   * - bits
     - field
   * - [127]
     - 0 line read, 1 entry write
   * - [126:89]
     - zero
   * - [88:64]
     - page (a line read sends the first page of the line, page[1:0] = 0)
   * - [63:32]
     - zero
   * - [31:0]
     - entry, for an entry write

A line read is answered by one response word that holds the four entries of the line, entry i in bits [32i+31:32i]. An entry write has no response. The metadata engine serves requests strictly in the order sent, so a line read sent after an entry write returns the written entry. Line reads and entry writes leave the block through one in-order queue. The block keeps ``meta_rsp_ready`` high whenever it has a line read outstanding, except during reset.

Channel ports
-------------

Each channel N (0 to 3) has a command port, a read data port, a write data port and a traffic report.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``chN_cmd_valid``
     - out
     - 1
   * - ``chN_cmd_write``
     - out
     - 1
   * - ``chN_cmd_sector``
     - out
     - 24
   * - ``chN_cmd_len``
     - out
     - 5
   * - ``chN_cmd_ready``
     - in
     - 1
   * - ``chN_rd_valid``
     - in
     - 1
   * - ``chN_rd_data``
     - in
     - 256
   * - ``chN_rd_last``
     - in
     - 1
   * - ``chN_rd_ready``
     - out
     - 1
   * - ``chN_wr_valid``
     - out
     - 1
   * - ``chN_wr_data``
     - out
     - 256
   * - ``chN_wr_last``
     - out
     - 1
   * - ``chN_wr_ready``
     - in
     - 1
   * - ``chN_bw_valid``
     - in
     - 1
   * - ``chN_bw_write``
     - in
     - 1
   * - ``chN_bw_sectors``
     - in
     - 5

A command names ``len`` sectors (1 to 16) from ``sector``. A sector is eight beats of 256 bits. A read command is answered on the read data port by 8 x ``len`` beats in address order, with ``rd_last`` on the final beat. A write command is followed on the write data port by 8 x ``len`` beats, with ``wr_last`` on the final beat. The block sends no write beat before its command has transferred. The controller must order any read that it accepts later, from this block or from the host's own path, behind every write beat that it has accepted, so that data is readable once its last beat has transferred.

The block issues commands only to move chunks during relocation, and has at most one read and one write command in flight in the whole block. Its channel traffic appears in its own bandwidth counters. The traffic report carries the sectors that the controller served for everyone else: each cycle with ``bw_valid`` high adds ``bw_sectors`` to the read or write count.

Operations
----------

LOOKUP
~~~~~~

LOOKUP returns the entry of a page from the cache. A miss reads the line from the metadata engine, fills it into the cache and replays the lookup. A location returned by LOOKUP stays valid for 1,024 cycles after its response transfer. The host must finish using it in that time. A returned location is read-only: the host never writes a page in place, but writes a new version to a newly allocated run and then installs it with MAP.

MAP
~~~

MAP installs a new entry for a page and answers with the entry that it replaces. The host frees exactly that run afterwards, once its own use of the old run has ended. The new run must be completely written before the MAP is sent. When MAP is answered BUSY, the host still owns its new run and may send the MAP again later. MAP writes the entry through to the metadata engine and updates the cached line, if any. MAP of a page with a relocation in flight answers BUSY and changes nothing. A relocation counts as in flight until its commit has updated the line, which happens before its RELOC response leaves the block, so a MAP that reaches the pipeline after the commit is answered OK even while the RELOC response is still queued.

ALLOC
~~~~~

ALLOC finds a run of ``size`` free sectors, marks it allocated and answers with its channel and start sector. The balance policy picks the enabled channel with the most free window sectors among those that are under their bandwidth ceiling, with ties to the lower channel. Free counts are those last reported by the partitions, and can lag the partitions by a few cycles. When the chosen channel cannot serve the size, the remaining eligible channels are tried in order of free count, and the answer is FULL only when every one of them has refused or no channel is eligible.

A partition allocates the first run of ``size`` free sectors at or after its cursor that lies inside one aligned group of ``SEARCH_WIDTH`` sectors. The search wraps at the window's end, and the sectors of the cursor's own group that lie before the cursor are tried last. The cursor then moves to the end of the run. A full answer, FREE and MARK leave the cursor where it is, and reset and a WINDOW_BASE write set it to 0. The answer is full only when no aligned group of the window holds such a run. A run never crosses a group boundary. The time that an ALLOC takes is not fixed, because a nearly full window can take several cycles per group searched.

FREE
~~~~

FREE clears the bitmap bits of a run, so the run can be allocated again. A FREE whose run does not lie inside the channel's current window is dropped. The host must free only runs that it owns, once. The free count changes only by the sectors whose state changes.

SIZE
~~~~

SIZE adds signed deltas to the live-sector count and the chunk count of one extent, a range of 16,384 sectors (extent = sector[23:14]). Both counts are 16-bit and wrap. The compactor adds its own deltas for each relocation: the source extent loses ``size`` live sectors and one chunk, and the destination extent gains them.

RELOC
~~~~~

RELOC moves the chunk of a page to another channel. The destination is chosen by the balance policy among the eligible channels other than the source channel, with the same fallback as ALLOC. The block then reads the chunk from the source channel through the move buffer and writes it to the destination. Once the destination controller has accepted the last write beat, the block commits: it writes the new entry to the metadata engine, updates the cached line, and answers OK with the new entry. The source run is freed inside the block 1,024 cycles after that response transfers.

RELOC of an unmapped page answers UNMAPPED, and so does RELOC of a page whose entry is valid but has a size of 0 or over 16. RELOC answers FULL when no eligible channel other than the source can hold the chunk, and BUSY when the page already has a relocation in flight or 16 relocations are in flight.

CONFIG
~~~~~~

A CONFIG write sets a register and has no response. A CONFIG read answers OK with the register in bits [31:0]. Reads of unknown addresses and of write-only registers return zero, and writes to unknown addresses and to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - CH_ENABLE
     - RW
     - 0x0
     - bit c enables channel c for ALLOC and as a relocation destination
   * - 0x0001
     - INVALIDATE
     - W
     -
     - invalidates the cached line that holds page [24:0]. An entry may be changed outside the block only while no MAP or RELOC of its page is in flight and after the block's entry writes of the page have reached the metadata engine, because a queued entry write overwrites any change made before it arrives. The change must then be followed by INVALIDATE of its line.
   * - 0x0010 + c
     - WINDOW_BASE
     - RW
     - 0
     - bits [8:0] are sector[23:15] of channel c's window; a write clears the window's bitmap
   * - 0x0020 + c
     - MARK
     - W
     -
     - marks window sectors offset [14:0] to offset + size [20:16] - 1 allocated, clipped at the window's end
   * - 0x0030 + c
     - BW_CEILING
     - RW
     - 0xFFFFFF
     - sectors per bandwidth window above which channel c is not eligible, bits [23:0]
   * - 0x0040 + c
     - BW_WINDOW
     - RW
     - 1024
     - length of the bandwidth window in cycles, bits [15:0]; a value below 16 counts as 16 and reads back as written
   * - 0x0050 + c
     - FREE_COUNT
     - R
     - 32768
     - free window sectors of channel c
   * - 0x0060 + c
     - BW_READ
     - R
     - 0
     - read sectors of channel c in the last complete window
   * - 0x0070 + c
     - BW_WRITE
     - R
     - 0
     - write sectors of channel c in the last complete window
   * - 0x1000 + 0x400 c + e
     - EXTENT
     - R
     - 0
     - chunk count [31:16] and live-sector count [15:0] of extent e of channel c

A channel's bandwidth counters add its read and write sectors, from the traffic report and from its own moves, over each window. A move counts in full in the window in which its command transfers on the channel port. At the end of a window the totals are copied to BW_READ and BW_WRITE. The channel is over its ceiling while the sum of the last complete window's totals exceeds BW_CEILING.

A new ceiling or window length takes effect when its WRITE_REG message reaches the partition, which can be after the 256-cycle bitmap clear of an earlier WINDOW_BASE write. The balance policy sees the new over-ceiling state only when the partition's next STATUS message arrives, so an ALLOC accepted shortly after a ceiling write can still see the old state, even on an idle block. Until that STATUS has arrived, the order of such a write and a later ALLOC or RELOC is free.

Window management
~~~~~~~~~~~~~~~~~

Each channel allocates from a window of 32,768 sectors (8 MiB) that starts at sector WINDOW_BASE x 32,768. The bitmap holds one bit per window sector and knows nothing of sectors outside the window. To move a window, the host must:

#. clear the channel's bit in CH_ENABLE, wait for every ALLOC and RELOC that may use the channel to be answered, and then wait 1,100 more cycles after the last OK RELOC response whose source run lies on the channel, so that the block has sent the delayed FREE of that run,
#. write WINDOW_BASE, which clears the bitmap and sets the free count to 32,768,
#. write MARK for every run inside the new window that its metadata maps,
#. set the channel's bit in CH_ENABLE.

The block frees a relocation's source run 1,024 cycles after the RELOC response transfers, and the FREE then takes a few cycles to reach the partition. A FREE that arrived after the new base was written would clear sectors that the host may already have been given, so the wait in the first step covers it with margin. The same sequence follows every reset, without the first step. The partition holds later messages to the channel while it clears the bitmap, which takes 256 cycles. A MARK of sectors already allocated leaves them allocated, and the free count drops only by the sectors newly marked.

Where requests meet
-------------------

Requests take effect in the order of their transfer, with the exceptions below. Order is free only where this section says so.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - LOOKUP, then MAP of the same page
     - If the LOOKUP misses or is held, it can return the entry installed by the MAP. Otherwise it returns the earlier entry. Either is correct.
   * - MAP, then LOOKUP of the same page
     - The LOOKUP returns the new entry.
   * - RELOC accepted, then LOOKUP of the page
     - The LOOKUP is held until the relocation commits or fails, and then returns the current entry.
   * - LOOKUP in flight when RELOC of the page is accepted
     - The LOOKUP can return the old location. The host may use it for 1,024 cycles after its response, and the source run is not freed before that.
   * - MAP or RELOC of a page with a relocation in flight
     - BUSY, nothing changes.
   * - two misses in one set, or a miss and a MAP, RELOC commit or INVALIDATE of its line
     - Every line change is a read-modify-write of the whole line, so no change is lost. A fill that was overtaken by a change to its line is dropped and read again.
   * - ALLOC and FREE of the same channel
     - A FREE takes effect before any ALLOC accepted after it. Whether it helps an ALLOC accepted before it is free.
   * - ALLOC while a CONFIG write changes CH_ENABLE
     - An ALLOC accepted after the write's transfer sees the new enables. An ALLOC or RELOC accepted before the write can see either.
   * - ALLOC or RELOC while a CONFIG write changes BW_CEILING or BW_WINDOW
     - Free until the partition's next STATUS message after the write has reached the balance policy (see `CONFIG`_).
   * - CONFIG read of a partition register
     - The value includes every request to the channel accepted before the read, and can include requests accepted after it.
   * - RELOC commit and a line read outstanding for the same line
     - The entry write and the line read reach the metadata engine in the order issued, and a fill that was outstanding during the commit is dropped and read again.

Partition link
--------------

The spine reaches only the inner partitions (``u_chan1`` and ``u_chan2``). Each inner partition relays messages and data for its outer neighbour (``u_chan0`` and ``u_chan3``). Every link port is registered next to its pin on both sides, so no combinational path crosses a partition boundary.

A link direction has a message lane (64 bits) and a data lane (256 bits and ``last``). Each lane has its own credits. A receiver buffers 6 entries per lane, and a sender starts with 6 credits per lane when its reset ends. Six is the round trip of a credit (architecture manual, Size), so a sender that receives every credit back can send one entry in every cycle. A sender may assert ``valid`` only while it holds a credit. Each cycle in which the receiver takes an entry out of its buffer it pulses ``credit`` for one cycle, and the sender adds one credit when it sees the pulse. There is no ready signal on a link.

.. list-table:: Partition ports
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - inner
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - inner
   * - ``part_id``
     - in
     - 2
     - inner
   * - ``ch_*``
     - as the top's ``chN_*``
     -
     - south
   * - ``up_msg_valid``, ``up_msg_data``, ``up_msg_credit``
     - out, out, in
     - 1, 64, 1
     - inner
   * - ``up_dat_valid``, ``up_dat_data``, ``up_dat_last``, ``up_dat_credit``
     - out, out, out, in
     - 1, 256, 1, 1
     - inner
   * - ``dn_msg_valid``, ``dn_msg_data``, ``dn_msg_credit``
     - in, in, out
     - 1, 64, 1
     - inner
   * - ``dn_dat_valid``, ``dn_dat_data``, ``dn_dat_last``, ``dn_dat_credit``
     - in, in, in, out
     - 1, 256, 1, 1
     - inner
   * - ``nbr_up_msg_valid``, ``nbr_up_msg_data``, ``nbr_up_msg_credit``
     - in, in, out
     - 1, 64, 1
     - outer
   * - ``nbr_up_dat_valid``, ``nbr_up_dat_data``, ``nbr_up_dat_last``, ``nbr_up_dat_credit``
     - in, in, in, out
     - 1, 256, 1, 1
     - outer
   * - ``nbr_dn_msg_valid``, ``nbr_dn_msg_data``, ``nbr_dn_msg_credit``
     - out, out, in
     - 1, 64, 1
     - outer
   * - ``nbr_dn_dat_valid``, ``nbr_dn_dat_data``, ``nbr_dn_dat_last``, ``nbr_dn_dat_credit``
     - out, out, out, in
     - 1, 256, 1, 1
     - outer

``part_id`` is tied at the top to the partition's channel number. The outer partitions' ``nbr_up_*`` inputs and ``nbr_*_credit`` inputs are tied low, and their ``nbr_dn_*`` outputs are left open.

A partition takes a down message whose channel field equals ``part_id`` and passes every other down message to ``nbr_dn``. Down data beats follow the MOVE_WRITE messages in order: a partition takes the beats of its own MOVE_WRITE messages and passes the beats of its neighbour's on, in the order of the messages. A burst can reach a partition before its message, and the partition holds it until the message is taken. Up messages and data of its own and from ``nbr_up`` share the ``up`` link. Data bursts are never interleaved on a lane.

Message format
~~~~~~~~~~~~~~

Bits [63:62] carry the channel (the destination of a down message, the sender of an up message) and bits [61:58] the type. Unused bits are zero.

.. list-table:: Down messages
   :header-rows: 1

   * - type
     - name
     - fields
   * - 0
     - ALLOC
     - size [4:0], tag [12:5], channels tried [16:13], from the compactor [17]
   * - 1
     - FREE
     - start sector [23:0], size [28:24]
   * - 2
     - MARK
     - window offset [14:0], size [20:16]
   * - 3
     - DELTA
     - extent [9:0], live-sector delta [25:10], chunk delta [41:26]
   * - 4
     - WRITE_REG
     - register [3:0] (0 WINDOW_BASE, 1 BW_CEILING, 2 BW_WINDOW), value [27:4]
   * - 5
     - READ_REG
     - index [9:0], register [13:10] (0 EXTENT, 1 FREE_COUNT, 2 BW_READ, 3 BW_WRITE), tag [21:14]
   * - 6
     - MOVE_READ
     - start sector [23:0], length [28:24]
   * - 7
     - MOVE_WRITE
     - start sector [23:0], length [28:24], followed by 8 x length data beats

.. list-table:: Up messages
   :header-rows: 1

   * - type
     - name
     - fields
   * - 0
     - ALLOC_DONE
     - start sector [23:0], size [28:24], tag [36:29], channels tried [40:37], from the compactor [41], full [42]. Size, tag, channels tried and the compactor bit echo the ALLOC, and the start sector is zero when full is set.
   * - 1
     - READ_DATA
     - data [31:0], tag [39:32]
   * - 2
     - WRITE_DONE
     - none
   * - 3
     - STATUS
     - free count [15:0], over ceiling [16]

A partition answers each ALLOC, READ_REG and MOVE_READ of its own in the order received. MOVE_READ is answered by 8 x length beats on the up data lane, taken from the channel's read port. WRITE_DONE is sent when the controller has accepted the last write beat of a MOVE_WRITE. STATUS is sent whenever the free count or the over-ceiling state differs from the last STATUS sent and the up message lane has nothing else to send. It carries the values at the time of sending, so several changes can merge into one message. No STATUS follows a reset, since the values then equal their reset values. A partition answers an ALLOC whose size is 0 or over 16 as full, and drops a FREE of such a size, a READ_REG of an unknown register answers 0, and an unknown message type is dropped.

Messages to one partition take effect in the order received. A WRITE_REG of WINDOW_BASE stops the partition from taking further messages until its bitmap is clear.
