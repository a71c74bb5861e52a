Sixteen registers a clock gate at the top
=========================================

The top's clock slew at TT missed the limit of 60 ps in every routed top: 66.2 ps at 23 of 12,220 clock pins in ``closure_1``, 63.0 ps at 8 pins in the kit update's ECO of it (run ``eco_1``), and 60.2 ps at 2 pins in the clean ``make signoff`` run of ``0ae6df7`` (run ``closure_2``), each at the response queue entries' registers. Their gate, an ``ICGx4`` that the setup closure turns SLVT, drives 23 registers over 23 by 15 um: the flow clones a gate for every 24 registers (``CTS_GATE_FANOUT``), and an entry of the queue has about that many. A stronger twin or the SLVT flavour alone does not bring that leaf under 60 ps.

The trial rebuilt the top's tree (``make top-cts``, 3 threads, 8 min 36 s) on the placement of run ``spine_trial`` with the buffers at the partition pins (run record ``pin_buffer_trial``) and ``CTS_GATE_FANOUT=16``, and read every register clock pin at TT with placement parasitics, against the same stage at 24 (``pin_buffer_trial``).

.. list-table:: Top after the tree, clock pins at TT with placement parasitics
   :header-rows: 1

   * - registers a gate
     - worst clock slew
     - pins over 50 ps
     - clock gates
     - hold buffers after the tree
     - design area
   * - 24
     - 62.1 ps (``u_lookup/u_rsp/g_entry[13]``)
     - 104 of 12,231
     - 747
     - 1,100
     - 116,961 um²
   * - 16
     - 43.4 ps (``u_balance_policy/ahead[14]``)
     - 0 of 12,231
     - 873
     - 1,323
     - 117,188 um²

At 24 the placement figure (62.1 ps) lies within 1 ps of the routed sign-off figure of ``eco_1`` (63.0 ps) at the same registers. The top takes 16 from now on (``flow/crb_top/config.mk``); the partition keeps 24, where its whole sign-off read 48.4 ps. Only the next full run measures the routed top.
