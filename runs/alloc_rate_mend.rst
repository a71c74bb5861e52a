Allocation rate past short runs and on fragmented windows
=========================================================

Three allocation streams of the interface specification's legal inputs ran below one answer per cycle on the allocator of commit ``3f20d86``. This record gives their cause, the mend in commit ``c85e294``, the new bench runs of commits ``c6cb63c`` and ``e7ab0cc``, and the figures on both RTLs.

Causes
------

* ALLOC 4 past groups with two single free sectors, at every search width: the spare is the next group with a run of 16, and it served a smaller size only when no group that it passed over had a free sector. The single sectors of the groups between made the spare refuse every ALLOC 4, so each request at a group change selected for its own size and loaded the same group again, a gap of three cycles at every change.
* Windows with two or three runs of 16 in every group, at 256 sectors: a group is two rows of the bitmap, and an exchange took four slots of the single-port SRAMs (two reads and two write-backs), so a group that served fewer than four allocations left the stream waiting.
* ALLOC 16 past whole groups with a run of 4 made by FREE, at 256 sectors: a read-modify-write there covers one row, half a group, and a FREE set the group's summary to 16 without measuring it. Each such group was offered as the spare, and every ALLOC 16 after a group change loaded it first and failed there.

Mend
----

The spare now serves every size above the longest run that a group between the current group and the spare may hold. When the group select reports a free sector in the groups passed over, four steps of the select from the current group find that length a bit at a time, two cycles a step. The choice of the group after the spare is held in registers while the select answers them, so that a swap in the meantime still exchanges at once (without the held choice, ``alloc_passed_128`` fell from 1,000 to 705 per 1,000 cycles, because every swap during the steps lost its exchange).

At 256 sectors a read-modify-write of a FREE or MARK first reads the other row of its group and measures the group whole when it writes, so no summary stays at 16 after a FREE. An exchange there leaves out the write-back of a row that the old group leaves full, records it in a register of 256 full rows (read as all ones until written again), and uses the slot to read the next row. The spare also serves a run inside its first row in the cycle that leaves out the old group's last write-back. A first version served from the first row also when that write-back was a real write, which gave up the next exchange and ran slower than ``3f20d86`` on groups that keep free sectors (225 against 253 per 1,000 cycles with one run a group), so only the left-out case remains.

Before and after
----------------

``make rate-tests-before`` built both benches from ``git archive 3f20d86 rtl`` and each of its seven checks saw its run fail with its own message; the target ended with exit status 0:

.. code-block:: text

   repair-rate_sparse_groups: PASS, the check refused the broken input ('ALLOC 4 past groups with single free sectors at search width 128')
   repair-rate_chan_sparse_groups_256: PASS, the check refused the broken input ('ALLOC 4 past groups with single free sectors at search width 256')
   repair-rate_chan_fragmented_window_256_k2: PASS, the check refused the broken input ('window fragmented in every group at search width 256, k = 2 runs')
   repair-rate_chan_freed_runs_256: PASS, the check refused the broken input ('ALLOC 16 past groups whose run of 4 was made by FREE, at search width 256')

The figures after the mend are from ``make chan-bench queue-bench`` at ``e7ab0cc``, whose RTL and runs of these streams equal ``c6cb63c``'s (the partition bench at each width, the queue bench at the top).

.. list-table:: ALLOC answers per 1,000 cycles
   :header-rows: 1

   * - run
     - width
     - ``3f20d86``
     - mended
   * - ``sparse_groups`` (ALLOC 4, 600 answers)
     - 64, 128, 256, top
     - 843 at each
     - 1000 at each
   * - ``fragmented_window``, k = 3
     - 256
     - 752
     - 1000
   * - ``fragmented_window``, k = 2
     - 256
     - 504
     - 1000
   * - ``fragmented_window``, k = 1
     - 64, 128, 256
     - 500, 501, 253
     - 500, 501, 504
   * - ``freed_runs`` (ALLOC 16)
     - 256
     - 367
     - 1000
   * - ``alloc_passed``, past short runs made by FREE
     - 256
     - 384
     - 1000

``fragmented_window`` and ``freed_runs`` also ran at one per cycle at 64 and 128 on ``3f20d86``. Every other run of both benches passed there (32 of the partition bench, 12 of the queue bench), and ``alloc_random`` passed on 16 more seeds at 256 and 12 at 64 and 128. Counters added to a copy of the RTL for one run of each test showed every new path taken with answers checked by the reference: at 256, ``alloc_random`` left out 321 write-backs, answered 18 requests from a first row, took 694 other-row reads and 28 refinement steps.

Limits that remain
------------------

These figures are from variants of the partition bench's runs that were not committed (extra free sectors in the ``fragmented_window`` groups, and runs of 8 or 4 in place of 16 in ``sparse_groups``), run on both RTLs:

.. list-table:: ALLOC answers per 1,000 cycles in the cases that stay below one per cycle
   :header-rows: 1

   * - case
     - ``3f20d86``
     - mended
   * - 256, k = 3, 2, 1, a free sector left in one row of each group
     - 752, 504, 253
     - 1000, 670, 336
   * - 256, k = 3, 2, 1, a free sector left in both rows
     - 752, 504, 253
     - 752, 504, 253
   * - 128, ALLOC 4 past single sectors, no run of 16 in the window, runs of 8
     - 735
     - 735
   * - 128, the same with runs of 4
     - 576
     - 576

At 256 sectors a group is read in two of the bitmap's 128-bit cycles, so a group that serves two allocations leaves no slot for a write-back. A row that keeps a free sector must be written, and no order of the slots removes that cycle. When no group outside the current one has a run of 16, the spare is the next group with any free sector, and a stream of a larger size waits at each group that cannot hold it. A request below 16 sectors that reaches the spare before its four steps end (about ten cycles after the choice) also selects for its own size. The interface specification (Throughput and latency) and the architecture manual (Bitmap and run allocator) state these cases.

Sign-off's function checks
--------------------------

``make ci-function-chan ci-function-top`` at ``c6cb63c`` passed: lock, design and bench at both levels, and the queue and partition benches. Coverage was 99.3% of lines and 98.4% of branches in the partition and 99.6% and 98.8% at the top. The partition's mutants were 30 of 30 and 17 of 20 (before: 30 and 19), the top's 27 of 30 and 17 of 20. By the locked top-level testbench alone the partition reaches 24 of 30 and 12 of 20, the top 26 of 30 and 16 of 20.

The partition's three control survivors are all in the allocator:

* 103, a write-back that turns into a valid spare while it waits for the SRAM port, is the survivor that the README already lists. It changes only timing at 128 sectors.
* 106 grants a spare transfer during a part's read-modify-write. At 128 sectors a write-back's first cycle follows a swap or a replaced spare, and only a MARK that reaches the head in the cycle of a replaced dirty spare meets it (a FREE holds the write-back back). No run makes that sequence. ``alloc_churn``, written for it and kept, does not catch it.
* 109 loads the part limit in every cycle. The limit is used only for parts into the group registers, and at 128 sectors such a part waits only for a load of its own group. ``marks_in_stream`` at 256 fails on a copy of the RTL with this change, with the ``part_span`` assertion; at 128 no part waits for an exchange, and no run catches it there.

Synthesis
---------

``make chan-synth`` of ``c6cb63c``'s RTL gave 44,349 cells and 10,545.5 um2 with the SRAMs, against 44,675 cells and 10,565.0 um2 for ``3f20d86`` in the same flow. Both were placed by ``make chan-place`` at 6 threads side by side: after detailed placement the worst setup slack was -263.9 ps (``3f20d86``: -227.5 ps), on the same allocation loop from ``part_valid`` through the run search to the cursor. Both placements were stopped in their timing repair at about -86 ps, when ``make signoff`` started on ``c6cb63c`` as run ``closure_13``.

Not run or not checked
----------------------

The variants of the table of limits are not in the tree. Mutant 106 has no test that catches it. The refinement's latency (up to about ten cycles) was read from the RTL and the counters, not measured by a run of its own.
