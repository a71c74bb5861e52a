closure_15: make signoff of the flow's slew mends
=================================================

Run ``closure_15`` is one ``make signoff`` of commit ``d9065a9`` from an empty build folder in a fresh clone, with the locked files reachable from the clone's folder, started at 02:45:31 on 2026-12-31. Its RTL is the allocator of ``c85e294`` to ``e7ab0cc``, before the mends of ``7df16df``. It checks the two sign-off failures of ``make signoff`` at ``fc2c083``: the partition's hold buffer over the slew limit at SS, and the top's clock slew at TT.

Partition
---------

The partition's flow ended at 04:02 (1 h 17 min at 12 threads) with the same figures as ``closure_14``: setup +7.6 ps at SS, hold +5.1 ps at FF, SLVT 1.66%, and the slew round giving two drivers their SLVT twins. Both partition runs passed:

.. code-block:: text

   SIGNOFF PASS crb_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS crb_chan-eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_chan``
     - ``crb_chan-eco``
   * - setup at SS, hold at FF
     - +7.6 ps, +5.1 ps
     - +13.6 ps, +5.4 ps
   * - worst slew at SS (limit 320 ps)
     - 294.3 ps at ``u_runs/u_select/_08670_/A1``
     - 314.0 ps at the same pin
   * - clock slew at TT (limit 60 ps)
     - 56.8 ps
     - 57.3 ps
   * - utilization
     - 55.7%
     - 55.8%

Top
---

The top's hold repair lists the register clock pins over 55 ps at TT before it starts and after its route. Three pins were over, the worst the pin of the failure at ``fc2c083``. It split the two leaves that hold them, and the route took the worst to 52.2 ps:

.. code-block:: text

   [INFO FLW-0431] clock slew at TT: 3 of 11512 register clock pins over 55 ps, worst 75.7 ps at u_lookup/u_pipe/g_row\[2\].u_l3_row/q\[63\]$_DFF_P_/CLK
   [INFO FLW-0436] clock leaf u_lookup/u_pipe/g_row\[2\].u_l3_row/gated_clk_clone_8 of u_lookup/u_pipe/g_row\[2\].u_l3_row/u_gate/u_icg_clone_8 (ICGx4_ASAP7_75t_SL): 1 of its 8 sinks, 1 of them over the target, to clock_leaf_split_1
   [INFO FLW-0436] clock leaf u_spine_link/g_beat_slot\[0\].slot_clk_clone_11 of u_spine_link/g_beat_slot\[0\].u_gate/u_icg_clone_11 (ICGx4_ASAP7_75t_SL): 3 of its 8 sinks, 2 of them over the target, to clock_leaf_split_2
   eco routed: setup at slow, worst slack 28.2 ps, total negative slack 0.0 ps, 0 endpoints
   eco routed: hold at fast, worst slack 7.0 ps, total negative slack 0.0 ps, 0 endpoints
   [INFO FLW-0431] clock slew at TT: 0 of 11512 register clock pins over 55 ps, worst 52.2 ps

The split took hold at FF from +7.3 ps to +5.8 ps before routing, and the hold repair added nothing.

The top's kit-update ECO split one more leaf (55.2 ps at ``u_spine_link/g_beat_slot[1].bits[210]``) and ended at 53.8 ps. Both top runs passed, and ``make signoff`` ended with every project check passing at 08:22:10 (exit 0, 5 h 37 min):

.. code-block:: text

   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS crb_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_top``
     - ``crb_top-eco``
   * - setup at SS, hold at FF
     - +29.1 ps, +7.0 ps
     - +15.9 ps, +6.7 ps
   * - clock slew at TT (limit 60 ps)
     - 52.2 ps at ``u_spine_link/g_beat_slot[1].bits[210]$_DFF_P_/CLK`` (``fc2c083``: 75.7 ps)
     - 53.8 ps at ``u_lookup/u_tracker/g_entry[14].u_entry/q[19]$_DFF_P_/CLK`` (``fc2c083``: 80.6 ps)
   * - power at the workload, block (SS)
     - 141.87 mW
     - 142.32 mW

The figures of all four runs are in ``runs/signoff.csv``, written by ``--record``.

Not checked
-----------

* The RTL of this run is not that of main: the allocator of ``7df16df`` has not been laid out.
