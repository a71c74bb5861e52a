spare_run_bound: ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8
=========================================================================

The partition bench (at search widths of 64, 128 and 256) and the queue bench (``u_chan0`` at 128) gained the run ``mixed_groups``. MARK leaves, in blocks of four groups, runs of 3 alone, a free group, runs of 8 alone and a free group. A first stream fills every free group and FREE returns each answer, so that every group has been searched. Then ALLOC 4 fills the first free group of a block, and one ALLOC 16 and ALLOC 4 fill the second, back to back, so that every request that enters a free group has just passed a group whose runs are too short for it. Every answer is held to the first-fit reference.

On the allocator of ``979b0ec`` the spare was chosen for the size of the last request that had to select, and served smaller sizes only when no group passed over had a free sector. ``make mixed-groups-tests-before`` runs the four runs on that RTL and expects each to fail with its own message, and all four did. On ``08ac4d2`` the spare serves every size above the bitwise OR of the summaries of the groups passed over, reported a cycle after its choice:

.. list-table::
   :header-rows: 1

   * - run
     - answers
     - ``979b0ec``: per 1000 cycles, gaps
     - ``08ac4d2``: per 1000 cycles, gaps
   * - partition, 64
     - 609
     - 766, 41
     - 1000, 0
   * - partition, 128
     - 610
     - 875, 19
     - 1000, 0
   * - partition, 256
     - 625
     - 930, 9
     - 1000, 0
   * - top, ``u_chan0``
     - 610
     - 875, 19 (87 cycles in all)
     - 1000, 0

On ``979b0ec`` the gaps were 6 cycles before each ALLOC 16 that entered a group and 3 before each ALLOC 4 (7 and 3 at 256), and the widest step at 128 ran from the answer at 0x2300fc to the one at 0x230180.

On ``08ac4d2`` every run of ``make chan-bench`` (47) and ``make queue-bench`` (16) passed, but ``kept_sectors_256``, the miss in the pending list, with its figures unchanged (670, 504 and 752 per 1000 cycles). The runs at one answer a cycle that the earlier allocation cases added stayed there: mixed sizes on a cleared window, groups with single free sectors, runs made by FREE, two to four runs of 16 a group, runs of 8 with no run of 16, one run of 16 a group past runs of 3, ALLOC 15 over runs of 15 and a stream across the window's end.

Mutants and coverage were not run on ``08ac4d2`` outside the sign-off runs of ``closure_17``, which had not reached them when this record was written.
