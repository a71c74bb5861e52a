Surviving mutants of the repaired allocator and lookup pipeline
===============================================================

The sign-off command's mutant check of the repaired RTL (commit ``ed5471a``) left five survivors in ``crb_chan`` and one new survivor at the top. Each changed the allocator's group choice or the order of a RELOC behind MAPs, and no run of either bench compared an ALLOC answer with the first-fit rule or held a RELOC behind MAPs of other pages. The RTL and the draw are unchanged. The benches gained four runs:

.. list-table::
   :header-rows: 1

   * - bench
     - run
     - what it checks
   * - partition
     - ``dense_groups``
     - a window filled by ALLOC 16, then a lone run of 8 in group 41, the last two groups with a run of 16 (124 and 125) with two runs of 8 elsewhere, and a run of 8 in group 141 between the current group and a spare chosen for a run of 16; every answer and the final FREE_COUNT against a first-fit reference of the window
   * - partition
     - ``alloc_random``
     - random sizes until the window is full, then 1,500 random ALLOC, FREE of an owned run, MARK of free sectors and FREE_COUNT reads, every answer against the same reference
   * - partition
     - ``alloc_passed``
     - ALLOC 16 past groups with a short free run, and ALLOC 4 over groups with four runs of 4 and no run of 16, each at one answer per cycle as the interface specification promises (Throughput and latency)
   * - queue
     - ``reloc_past_map``
     - a RELOC of a cached page sent behind twelve MAPs of other lines that wait in replay slots 0 to 11 for line reads that the metadata engine holds; the RELOC must be answered OK while every MAP still waits, and every MAP OK once the reads are released

The reference takes the run at or after the cursor inside one aligned group, then every other group in ring order, then the cursor's own group from its start, as in the interface specification (ALLOC). The queue run rests on the architecture manual's rule that a RELOC waits at L0 only while an earlier MAP of its own page has not taken effect (Hazard tracker and relocation).

Each mutant was applied by hand to a copy of ``rtl/`` and the bench built from it with ``CHAN_BENCH_RTL`` or ``QUEUE_BENCH_RTL``, at a ``SEARCH_WIDTH`` of 128.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
     - first failure
   * - 1
     - ``current_one[124]`` read as 0 in the group select's ``eligible``
     - ``dense_groups``
     - ALLOC 16 answered at window sector 15872 (group 124), expected full
   * - 9
     - bit 3 of group 41's stored bound stuck at 0
     - ``dense_groups``, ``alloc_random``
     - ALLOC 8 answered full, expected window sector 5288 (group 41)
   * - 20
     - ``wide`` inverted
     - ``alloc_passed``
     - ALLOC 16 past short runs at 342 per 1,000 cycles, ALLOC 4 without runs of 16 at 705
   * - 26
     - bit 3 of group 141's bound inverted in ``between_free``
     - ``dense_groups``
     - ALLOC 4 answered in group 142, expected window sector 18128 (group 141)
   * - 100
     - ``spare_state[0]`` cleared while a write-back waits for the SRAM port
     - none at 128; ``alloc_random`` at 256
     - at 256, ALLOC 10 answered in group 110, expected group 97
   * - 13 (top)
     - ``map_page_match[11]`` read as 1 in ``map_match``
     - ``reloc_past_map``
     - RELOC not answered within 1,500 cycles while the MAPs wait

Every new run passes on the unmodified RTL at 128 and 64 sectors, and at 256 every one but ``alloc_passed`` (below).

Mutant 100 changes nothing at the ports at 64 or 128 sectors. A group is then one SRAM row, so a write-back is one beat and leaves the state for empty in its first granted cycle. The grant is refused only in a cycle that a FREE or MARK read-modify-write takes, or in which a FREE raises a bound. In that case the mutant turns the write-back state into a valid spare that is dirty and has the unusable threshold, holding exactly the group's current bits. No search reads a spare with that threshold, a part that hits its group updates the register, and the next prefetch either writes it back or, when the select chooses the same group, makes it usable again with correct bits. Its bound is measured later, and meanwhile can only overstate the group, which the allocator already allows for. An exchange starts only from the write-back state, so it may start later. Every answer is therefore the same and only its timing moves, and only after a FREE or MARK, which the architecture manual lists among the cases slower than one per cycle. At 256 sectors the first write-back beat always leaves the state valid with the beat counter at 1, and a later exchange then reads and writes only the second row of each group, which ``alloc_random`` shows as a wrong answer. The sign-off command builds the partition bench at its default width of 128, so the mutant stays a survivor of its draw.

Sign-off
--------

``signoff run signoff/crb_chan.toml --only mutants -j 3`` and the same for ``crb_top`` ran on this branch with the new runs in the extra benches' plusargs:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - ``crb_chan``
     - 30 over all modules
     - 26
     - 30
     - none
   * - ``crb_chan``
     - 20 in control logic
     - 19
     - 19
     - 100
   * - ``crb_top``
     - 30 over all modules
     - 26
     - 27
     - 1, 7, 20
   * - ``crb_top``
     - 20 in control logic
     - 17
     - 17
     - 100, 102, 105

The before column counts the survivors reported on the repaired RTL before these runs, and was not run again here. The top's survivors are those of release 1.0, which the README's open items argue. By the top-level testbench alone, as under the release bars, the partition reaches 80.0% of both draws and the top 86.7% and 80.0%.

At a ``SEARCH_WIDTH`` of 256, ``alloc_passed`` fails on the unmodified RTL: ALLOC 16 past groups whose short runs were made by FREE is answered at 384 per 1,000 cycles. A FREE sets its group's bound to 16, and at 256 the read-modify-write covers half a group and does not measure it, so the select offers each passed group as the spare. The run stays in ``make chan-bench`` and the miss is listed in ``signoff/pending``. No mutant run was made at 64 or 256 beyond mutant 100, and the release bars were not run.
