Least depth of the link receivers
=================================

Every lane of a partition link has a receiver of ``LINK_PLACES`` entries (its pin register and ``LINK_PLACES - 1`` clock-gated slots), and its sender starts with as many credits. The spine's shared buffer of up data beats has the same count of slots behind its two pin registers. The RTL of this commit sets ``LINK_PLACES`` to 6, the length of the credit loop (architecture manual, Size).

``make link-depth`` copies the RTL twice into ``build/link_depth``, leaves one copy as committed and sets ``LINK_PLACES`` to 5 in the other. It builds the top-level testbench from each copy with Verilator 5.046 (``--binary --timing``, two threads) and runs the workload run (``+test=workload +seed=1 +period_ns=1.25``), the only run that prints these figures. The goals are those of the top's limits. The target passes when 6 places meet both goals and 5 places miss at least one. Its own lines were:

.. code-block:: text

   link-depth: goals chunk_move_cycles at most 128, alloc_per_kcycle at least 1000
   link-depth: 6 places: chunk_move_cycles 128, alloc_per_kcycle 1000, 0 BENCH FAIL lines, 0 simulator errors
   link-depth: 5 places: chunk_move_cycles 153, alloc_per_kcycle 833, 434 BENCH FAIL lines, 434 simulator errors
   link-depth: 5 places: first error: BENCH FAIL cycle 5376: ch0 rd_ready low between the first and the last beat of a read burst
   link-depth: PASS, 6 places meet both goals and 5 miss chunk_move_cycles, alloc_per_kcycle

.. list-table:: Workload run by receiver depth
   :header-rows: 1

   * - places
     - chunk move (goal at most 128 cycles)
     - allocations per 1,000 cycles (goal at least 1,000)
     - bench errors
   * - 6
     - 128
     - 1,000
     - none, BENCH PASS
   * - 5
     - 153
     - 833
     - 434, all from the read pace check

A credit spent in one cycle comes back to its sender six cycles later. A lane with five places therefore has at most five entries in its loop and carries five entries in every six cycles. The 128 beats of a 16-sector chunk then take 153 cycles (128 x 6 / 5 is 153.6), and the allocation stream, which sends one ALLOC down and one ALLOC_DONE up for each allocation, reaches 833 in 1,000 cycles. Both figures are five sixths of the rate at six places.

At five places the partition also lowers ``rd_ready`` inside read bursts, since beats leave on its up data lane more slowly than the channel delivers them. The testbench's read pace check reports this, first on channel 0 at cycle 5376. The testbench stops at its first error, so every run of the target raises the simulator's error limit (``+verilator+error+limit+1000000``) and the judge counts the errors instead. It allows none at the committed depth. The chunk move at five places was thus measured with the channel model waiting on ``rd_ready``, which the read pace check forbids.

The partition's own testbench (``crb_chan_tb``) was also run on a copy at five places. It stops at its first credit check (``up_dat sent 5 entries on its first credits, expected 6``) and measures no lane rate, so it gives no figure here.

Only seed 1 of the workload run was measured at each depth, and the other nine runs of the top-level testbench were not run at five places. The judge was seen to fail on three bad inputs: the committed depth given as both depths (``6 places still meet both goals``), a workload log without its ``chunk_move_cycles`` line, and ``LINK_PLACES`` set to 1, which Verilator refuses to build. ``make link-depth-bad`` repeats the first two.
