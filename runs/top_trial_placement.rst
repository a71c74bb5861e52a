Top-level trial placement and global route
==========================================

The top was placed with four copies of the placed partition's abstract, ``u_chan2`` and ``u_chan3`` mirrored, from a snapshot of the RTL taken at 18:40 (before commit ``cace9d2``), and routed globally.

The spine holds 75,211 cells and 13,833 taps at 51.4% of its area. Placed timing reads 0.0 ps at SS, an estimate, because the partitions are timed by models written from their placed database and the SRAMs have only a typical view.

Global route finished with no overflow on any layer (GRT-0096). The link band under the north row of SRAMs, 226.54 to 387.55 um by 145.08 to 160.08 um, is the region that DR-11 is about:

.. code-block:: text

   layer  direction     tracks      used   used%  overflow
   M2     horizontal    107540     69141   64.3%         0
   M4     horizontal     87506     54728   62.5%         0
   M6     horizontal     65681     43800   66.7%         0
   M7     vertical       65520     29413   44.9%         0

The band carries the partition links with a third of its horizontal tracks left, so the fix of DR-11 holds at global route. Detailed routing has not been run. The congestion picture is ``crb_top_congestion.png`` in this folder.
