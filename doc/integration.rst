Integration notes
=================

These notes state what the chip around Vltava-CRB must provide. The ports themselves are specified in the interface specification.

Reset
-----

``rst_n`` is the synchronous reset of the whole clock domain. The metadata engine and the four channel controllers must be reset together with the block and must abandon every transfer in progress, because a line read or write burst that was cut in half cannot be resumed. No response or read beat that was owed before the reset may reach the block after it. ``rst_n`` must be low for at least 8 cycles.

Reset forgets all allocation state. Before it enables a channel, the host must write the channel's window base and mark every run that its metadata maps inside the window, as the interface specification describes under window management.

Channel controllers
-------------------

A controller must order every read that it accepts behind every write beat that it has already accepted, whether the read comes from this block or from the host's own path. The block commits a relocation once the destination controller has accepted the last write beat, and the host reads the new location through its own path immediately afterwards.

A write command can transfer well before its first data beat, because the move buffer fills from the source channel first. The controller must accept the command and wait for the beats.

Metadata engine
---------------

The metadata engine must serve line reads and entry writes strictly in the order received, so that a line read sent after an entry write returns the written entry.

Host
----

The host keeps its outstanding tags distinct, sends SIZE at most every other cycle, uses a location returned by LOOKUP for at most 1,024 cycles after the response, and never writes a page in place. A page write goes to a newly allocated run and is installed with MAP. The host frees exactly the run that MAP returns.

Placement
---------

The block is placed at the south edge of the chip with its ports in the controller complex's order, west to east: channel 0, channel 1, host, metadata, channel 2, channel 3. The metal stack above M7 belongs to the chip. The block's M9 straps are fed from bumps 50 um apart with 16 um pads for each rail, and the points of the straps under those pads are the supply sources for the block's IR-drop analysis.
