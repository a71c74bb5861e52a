Partition outline and threshold voltage
=======================================

Planned outline
---------------

At the planned 81 by 171 um the partition's floorplan was 94.5% full before scan, and macro placement stopped:

.. code-block:: text

   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The partition needs about 25,600 um² of core at 54% utilization with the first synthesis's cell area and its four SRAMs.

Trial with SLVT
---------------

A die of 150.55 by 170.91 um placed 71,979 instances, taps included, at 54.2% utilization. Before repair the worst slack was -156 ps (TNS -12,410 ps), with 347 of 357 failing endpoints in the run allocator's popcount into its free count. The setup repair after legal placement brought it to -2.71 ps (TNS -6.44 ps). The SLVT share was 28.5%, over the specification's 28%.

LVT and RVT only
----------------

The flow was then set to LVT and RVT cells, because the kit update withdraws the SLVT cells that repair uses first, and because the RTL should close without them. The outline was derived again from both levels' synthesis at 2.5 to 1 (``make plan-outline``): the partition is 108.27 by 237.87 um and the die 614.09 by 244.35 um. Placement then missed by 198.8 ps (TNS -7,013 ps). Of 331 failing endpoints, 135 are the allocator's group registers, 66 its cursor mask and 20 its free count, and 83 are relay data registers. The loops' slack with LVT cells alone:

.. list-table::
   :header-rows: 1

   * - loop
     - as placed
     - LVT alone
   * - L3 way select
     - 168.6 ps
     - 270.8 ps
   * - hazard compare
     - 222.2 ps
     - 361.8 ps
   * - extent update
     - 110.5 ps
     - 236.8 ps
   * - run allocator
     - -60.4 ps
     - -60.8 ps

The run allocator is the loop to shorten in RTL. The trial's target of -62 ps at placement is not met by the partition.

The project's flat-timing script on this placed partition, with ideal clocks and no parasitics, read -95.3 ps of setup in ``func`` at SS and -9.6 ps of hold at FF in both modes. Its scan shift simulation passed through all six chains of 1,921 flops, and its four-state simulation found ``ch_cmd_write``, ``ch_wr_last``, ``up_dat_last`` and ``nbr_dn_dat_last`` unknown after reset, because their registers have no reset.
