Partition placement at commit 9a91075
=====================================

The partition was synthesized and placed from the RTL of commit ``9a91075``, which holds the fixes of the balance policy's STATUS race and the exact group summaries of the run allocator, at the outline of 108.81 by 242.19 um. Synthesis gave 72,143 cells, and placement 78,975 instances at 55.4% utilization. Every check of ``check_placed.tcl`` and ``check_floorplan.tcl`` passed, with six chains of 1,922 or 1,923 flops holding all 11,536 registers.

.. code-block:: text

   wns max -366.94
   tns max -109541.69

   loops as placed
     extent update      slack   192.4 ps
     run allocator      slack  -273.9 ps  u_runs/u_queue/read_index -> u_runs/g_window[1].bits[118]
   loops with LVT cells alone
     extent update      slack   278.0 ps

The miss grew from -198.8 ps before the change to -366.9 ps. The exact summaries measure the longest free run of a group after every bitmap write, and the new flag for a second run of the same size sits behind the run search, so the allocator's group registers now end paths that start at its request queue and pass the search. These paths must be cut in RTL, by registering the measured summary and the flag a cycle later, before the trial's target of -62 ps can be met. The allocation rate of one per cycle, which the change bought, has to be kept while doing so.
