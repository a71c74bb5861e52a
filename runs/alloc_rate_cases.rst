Allocation rate over short runs, single runs of 16 and kept sectors
==================================================================

Three allocation streams of the interface specification's legal inputs ran below one answer per cycle on the allocator of commit ``18b18d6`` (whose RTL equals ``e7ab0cc``'s). Commit ``235c027`` adds a bench run for each, and commit ``7df16df`` mends two of them. The third, at a ``SEARCH_WIDTH`` of 256, is not mended and stays in the pending list.

Causes
------

* ``short_runs``: ALLOC 4 over odd groups with runs of 8, past even groups with runs of 3, with no run of 16 in the window. Once no group outside the current one had a run of 16, the spare was the next group with any free sector, a group with runs of 3, so every request that left its group selected a group of its own and waited for its load.
* ``single_run_groups``: ALLOC 4 over odd groups whose only free run is one of 16, past even groups with runs of 3. The spare was chosen for 16 and served smaller sizes only after four steps of the group select, two cycles each. A group of four runs of 4 is used up in four cycles, so the stream reached the spare before the steps ended.
* ``kept_sectors``: ALLOC 16 over k runs of 16 a group with single free sectors left in the rows that the stream changes. At 256 sectors a group is two rows of the bitmap, whose two single-port SRAMs give 128 bits a slot. An exchange reads both rows of the new group and writes back each row of the old group that keeps a free sector, so a group that serves two allocations needs up to four slots in two cycles.

Mend
----

The spare is now chosen for the size of the last request that had to select a group of its own, 16 after reset and after WINDOW_BASE. A stream of one size keeps finding its spare, and the spare serves that size at once, so the four steps, the held choice that let a swap exchange during them, and the group select's flag for a run of 16 outside the current group are removed. The spare still serves every size when the group select reports that no group it passed over has a free sector, which keeps a stream of mixed sizes on a cleared window at one per cycle.

``kept_sectors`` at 256 needs 256 bits a slot in the bitmap. The smallest change that gives it is two 256 by 128 SRAMs in place of the two 256 by 64 SRAMs at that width, 1,375.9 um² more (13% of the partition's 10,520.1 um² after synthesis), which the partition's frozen outline at 54 ± 2% utilization does not hold. It was not attempted.

Before and after
----------------

``make -f checks/repair_tests.mk alloc-rate-tests-before`` built the benches from ``git archive 18b18d6 rtl`` with an empty pending list, and each of its 13 checks saw its run fail with its own message (exit status 0, 7 min 35 s of user time):

.. code-block:: text

   repair-alloc_rate_short_runs: PASS, the check refused the broken input ('ALLOC 4 over groups with runs of 8 and no run of 16 at search width 128: stream to u_chan0')
   repair-alloc_rate_single_run_groups: PASS, the check refused the broken input ('ALLOC 4 over groups with one free run of 16 at search width 128: stream to u_chan0')
   repair-alloc_rate_chan_short_runs_256: PASS, the check refused the broken input ('ALLOC 4 over groups with runs of 8 and no run of 16 at search width 256:')
   repair-alloc_rate_chan_single_run_groups_256: PASS, the check refused the broken input ('ALLOC 4 over groups with one free run of 16 at search width 256:')
   repair-alloc_rate_chan_kept_sectors_256_k2b: PASS, the check refused the broken input ('variant b, at search width 256, k = 2 runs')

The figures after the mend are from ``make -f checks/chan_bench.mk chan-bench`` and ``make -f checks/queue_bench.mk queue-bench`` at ``7df16df``.

.. list-table:: ALLOC answers per 1,000 cycles
   :header-rows: 1

   * - run
     - width
     - ``18b18d6``
     - ``7df16df``
   * - ``short_runs`` (600 answers)
     - 64, 128, 256; top
     - 729, 847, 904; 847
     - 1000, 1000, 1000; 1000
   * - ``single_run_groups`` (600, 504 and 248 answers)
     - 64, 128, 256; top
     - 573, 573, 575; 573
     - 1000, 1000, 1000; 1000
   * - ``kept_sectors``, every k and variant
     - 64, 128
     - 1000
     - 1000
   * - ``kept_sectors``, k = 2, a free sector in one row (variant a)
     - 256
     - 670
     - 670
   * - ``kept_sectors``, k = 2, free sectors in both rows (variants b and c)
     - 256
     - 504
     - 504
   * - ``kept_sectors``, k = 3, variant a; variants b and c
     - 256
     - 1000; 752
     - 1000; 752

Every other run kept its figures: 40 of the 41 partition bench runs pass (``kept_sectors_256`` is the listed miss), the queue bench passes 14 of 14, and ``make bench`` passed the locked testbench 13 of 13 at both levels on the mended RTL. ``make chan-synth`` gave 44,102 cells and 10,520.1 um² with the SRAMs, against 44,349 and 10,545.5 um² for ``c6cb63c``.

Mutants and coverage
--------------------

The CI rehearsal of ``7df16df`` (fresh clone, empty HOME, lowest priority, 23 min 21 s) passed with the partition's mutant draws at 30 of 30 and 16 of 20 and the top's at 26 of 30 and 17 of 20. Two survivors were new:

.. code-block:: text

   94,control,survived,,"rtl/chan_run_allocator.sv:1022: 'transfer_beat == '0' inverted in '((transfer_grant && transfer_write) || owed_skip) && transfer_beat == '0', in the logic of u_runs.measure_writeback"
   24,all,survived,,"rtl/crb_gated_register.sv:20: u_chan0.u_runs.g_bound[110].u_bound.q[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 5)"

Mutant 94 leaves every summary at its value before the group was used, since no write-back measures it at 64 and 128 sectors. On the allocator of ``18b18d6``, ``alloc_passed`` caught it through the flag for a run of 16 outside the current group, which ``7df16df`` removed. ``wrapped_stream`` (commit ``862ee34``, partition bench at every width) fills three quarters of the window, frees two runs of 16 in each group of the second quarter and times ALLOC 16 across the window's end, where the select must pass the full groups at once. It gives 1000 per 1,000 cycles at 64, 128 and 256 sectors, and 609 on mutant 94 at 128, with one gap of 385 cycles.

Mutant 24 understates one group's summary. A spare chosen for a size below the understated value still takes the group, so only a select at a threshold above it shows the fault. ``runs_of_15`` (queue bench) leaves one free run of 15 in every group of ``u_chan0``'s window, whose summaries have their four low bits set, and sends an ALLOC 15 for each group. On mutant 24 the first-fit check fails at group 110:

.. code-block:: text

   runs_of_15: BENCH FAIL cycle 7343: ALLOC 15 (tag 114, cycles 7304 to 7343): ch0 answered window offset 14208, but the free run at offset 14080 comes first after the cursor at 13967

``make survivor-tests`` applies both mutants to copies of the RTL and saw each run fail with its own message. The CI rehearsal of ``862ee34`` (27 min 24 s, beside the top's flow of run ``closure_15``) passed with the partition's draws at 30 of 30 and 17 of 20 and the top's at 27 of 30 and 17 of 20. The survivors are those listed before: in the partition a write-back that turns into a valid spare while it waits for the port, a transfer granted during a part's read-modify-write and a part limit loaded in every cycle, and at the top the survivors of release 1.0. Coverage there was 99.3% of lines and 98.1% of branches in the partition, and 99.6% and 98.8% at the top.

Not checked
-----------

* A request smaller than the spare's choice size that arrives past groups with free sectors is refused by the spare once, selects its group and waits for the load, and it then sets the choice size. This follows from the RTL and no bench run measures it. A stream of one size pays it at most once, and a stream of mixed sizes pays it at each smaller size that a passed group could hold.
* In ``kept_sectors`` at 64 and 128 some of the single sectors lie on or next to a run and are moved up until they stand alone (the run prints the offsets that it used). Only 256 reproduces the case, so the runs at 64 and 128 guard against a regression alone.
* One pending row covers all six streams of ``kept_sectors_256``. It stands until every stream runs at one per cycle.
* The mended RTL has not been laid out. Its coverage and mutants have run only in the CI rehearsals above, whose draws are those of the sign-off command on each commit's own synthesis.
