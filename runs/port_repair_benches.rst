Port repair: new runs before and after
======================================

Four faults at the ports of release 1.1 (design review, DR-24 to DR-27) each have new runs in the queue bench of ``crb_top`` and in the partition bench of ``crb_chan``. This record gives the runs on release 1.1's RTL (commit ``035647e``) and on the repaired RTL (a tree equal to that of commit ``25a4e71``).

Release 1.1
-----------

``make repair-tests-before`` takes the RTL of ``035647e`` from git, builds both benches from it with Verilator (the partition bench at ``SEARCH_WIDTH`` 64, 128 and 256) and expects each of the 13 new runs to fail with the message of its fault. All 13 did, and the target ended with exit status 0:

.. code-block:: text

   repair-reset_11: PASS, the check refused the broken input ('while the block is in reset')
   repair-map_reloc_order: PASS, the check refused the broken input ('ahead of the RELOC of the page')
   repair-alloc_mixed: PASS, the check refused the broken input ('mixed-size ALLOC stream to u_chan0 answered')
   repair-alloc_fragmented: PASS, the check refused the broken input ('fragmented window, k = 2 free runs of 16')
   repair-chan_reset_7: PASS, the check refused the broken input ('while the partition is in reset')
   repair-chan_alloc_fragmented_256: PASS, the check refused the broken input ('fragmented window at search width 256, k = 2')

The reset runs on seeds 12, 16, 23 and 27, the partition's mixed-size run and its fragmented runs at 64 and 128 gave the same lines. ``make repair-tests-bad`` showed that the target refuses a run that passes on release 1.1 (``alloc_chan0``: "FAIL, the check passed a broken input") and a failing run whose message names another fault ("FAIL, the check failed without 'fragmented window'").

After the repair
----------------

``make queue-bench chan-bench`` passed every run of both benches, the 10 of the queue bench and the 8 of the partition bench at its three widths, and ``signoff run --only lock,design,bench`` passed at both levels with the locked top-level testbench's figures unchanged (1,000 hits and 1,000 allocations per 1,000 cycles, hit latency 4 cycles, chunk move 128 cycles).

Each fragmented run marks 50 groups with exactly k free runs of 16 and sends ALLOC 16 until they are used, so a finite run gives slightly more than the steady rate (510 where the steady rate is 500).

.. list-table:: ALLOC 16 answers per 1,000 cycles with k free runs of 16 in every group
   :header-rows: 1

   * - ``SEARCH_WIDTH``
     - RTL
     - k = 1
     - k = 2
     - k = 3
     - k = 4
   * - 64 (partition bench)
     - release 1.1
     - 342
     - 680
     - 1,000
     - 1,000
   * - 64 (partition bench)
     - repaired
     - 510
     - 1,000
     - 1,000
     - 1,000
   * - 128 (queue bench and partition bench)
     - release 1.1
     - 342
     - 680
     - 1,000
     - 1,000
   * - 128 (queue bench and partition bench)
     - repaired
     - 510
     - 1,000
     - 1,000
     - 1,000
   * - 256 (partition bench)
     - release 1.1
     - 172
     - 342
     - 510
     - 675
   * - 256 (partition bench)
     - repaired
     - 257
     - 510
     - 757
     - 1,000

A stream of 400 ALLOC of random sizes from 1 to 16 on a cleared window is answered at 1,000 per 1,000 cycles with no gap after the repair, at the top and at the partition.

The runs at k = 1 and, at 256, at k = 2 and 3 stay below one per cycle, as the interface specification states under Throughput and latency. The requirements ask for allocation at one per cycle, so those cases remain a miss against them. The runs do not fail on them: at 256 they fail only below k answers per four cycles.

Not run here: coverage and mutants with the new runs, which CI runs, and every layout step.
