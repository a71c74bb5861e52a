closure_16: make signoff of main's allocator
===========================================

Run ``closure_16`` is one ``make signoff`` of commit ``c486bb9`` from an empty build folder in a fresh clone, with the locked files reachable from the clone's folder, started at 09:03:28 on 2026-12-31. Its RTL is that of main: the run allocator of ``7df16df`` (the spare chosen for the size of the last request that had to select) with the bench runs of ``862ee34``, and the flow of ``d9065a9``. It is the first layout of that allocator. The frozen outline, pin order and SRAM placement are those of release 1.1.

Partition
---------

Synthesis gave 44,098 cells (``closure_15``: 44,345). The tree step's setup repair started at -212.7 ps and ended at -51.5 ps, as in ``closure_15`` (-217.2 and -51.6 ps), on the same endpoint, the tail pointer's clock gate enable ``u_runs/u_tail/u_gate/u_icg_clone_6/ENA``. Global route read -91.2 ps (``closure_15``: -104.4 ps). The setup closure on the routed layout took 13 rounds from -85.7 ps to +20.1 ps at SS, 717 cells to SLVT (1.37%), hold +1.9 ps at FF in the flow's own timing; its slew round found no net over 300 ps. The partition's flow ended at 10:23 (1 h 20 min at 12 threads). Both partition runs passed:

.. code-block:: text

   SIGNOFF PASS crb_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS crb_chan-eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_chan``
     - ``crb_chan-eco``
   * - setup at SS, hold at FF
     - +20.1 ps, +3.0 ps (``closure_15``: +7.6, +5.1)
     - +15.4 ps, +4.6 ps (``closure_15``: +13.6, +5.4)
   * - hold at SS
     - +6.1 ps
     - +8.4 ps
   * - worst slew at SS (limit 320 ps)
     - 291.3 ps at ``u_relay/u_dn_dat/u_entry_gate/u_icg_clone_15/ENA`` (``closure_15``: 294.3)
     - 306.1 ps at the same pin (``closure_15``: 314.0)
   * - clock slew at TT (limit 60 ps), port skew at SS
     - 45.9 ps, 18.3 ps
     - 47.8 ps, 19.4 ps
   * - IR drop
     - 0.37%
     - 0.38%
   * - utilization
     - 55.3%
     - 55.3%
   * - placed cells
     - 52,552
     - 52,559
   * - power at the workload (SS)
     - 24.73 mW
     - 24.81 mW

The partition's hold at FF, +3.0 ps, is the lowest of the four runs and 2.1 ps below that of ``closure_15``; its setup, +20.1 ps, meets the closure's reserve of 20 ps, which ``closure_12`` and ``closure_15`` missed (+2.2 and +7.6 ps).

The picture of the final partition is ``runs/crb_chan_closure_16.png``, written by ``flow/common/layout_image.tcl`` (the first half of ``make final-images``) from the final database of this run.

Top
---

The top's flow started at 10:27 on the partition's views and ended its setup closure at 12:02. Its hold repair listed no register clock pin over 55 ps at TT (worst 49.6 ps), split no clock leaf, and added no cell; it read setup +28.1 ps at SS and hold +5.1 ps at FF after its route:

.. code-block:: text

   [INFO FLW-0431] clock slew at TT: 0 of 11512 register clock pins over 55 ps, worst 49.6 ps
   [INFO FLW-0437] 0 clock leaves split for slew
   eco routed: setup at slow, worst slack 28.1 ps, total negative slack 0.0 ps, 0 endpoints
   eco routed: hold at fast, worst slack 5.1 ps, total negative slack 0.0 ps, 0 endpoints

The top's kit-update ECO (12:29 to 12:53) split no leaf either (worst 52.2 ps before its route, 48.1 ps after) and read setup +22.4 ps and hold +7.6 ps in its own timing. Its sign-off failed on ``mutants`` alone: 25 of 30 mutants of the full draw caught (83.3%, bar 85%), the control draw 17 of 20. The survivor that it adds to those of the frozen top's run is mutant 24, a summary bit of one group stuck low (``u_chan0.u_runs.g_bound[110].u_bound.q[2]``), which the frozen top's run catches by the queue bench's ``runs_of_15``: the ECO's configuration ran only four of the queue bench's fifteen runs, and not that one. The configuration now runs the same fifteen runs as the frozen top's; that run of the check had not ended when this record was written (see Not checked).

.. code-block:: text

   SIGNOFF PASS crb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL crb_top-eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_top``
     - ``crb_top-eco``
   * - setup at SS, hold at FF
     - +28.0 ps, +4.4 ps (``closure_15``: +29.1, +7.0)
     - +22.4 ps, +6.8 ps (``closure_15``: +15.9, +6.7)
   * - hold at SS
     - +13.3 ps
     - +17.0 ps
   * - clock slew at TT (limit 60 ps), port skew at SS
     - 49.6 ps at ``u_lookup/u_rsp/g_entry[4].bits[30]$_DFF_P_/CLK``, 30.4 ps
     - 48.1 ps at the same pin, 31.6 ps
   * - worst slew at SS (limit 320 ps)
     - 282.4 ps
     - 295.3 ps
   * - IR drop at the bump pads
     - 1.36% VDD, 1.60% VSS
     - 1.36% VDD, 1.60% VSS
   * - power at the workload, block (SS)
     - 141.44 mW
     - 141.85 mW

The picture of the final top is ``runs/crb_top_closure_16.png``, written by ``flow/common/layout_image.tcl`` (the second half of ``make final-images``) from the final database of this run.

Project checks
--------------

The project's checks on the frozen layouts and on the ECO's passed but one: flat timing in the functional mode at SS failed on both.

.. code-block:: text

   check-flat-timing func slow: FAIL, setup WNS -4.5 ps TNS -4.5 ps (1 endpoints failing), hold WNS 0.0 ps TNS 0.0 ps (0 endpoints failing), crb_top, 5 SPEF files
   check-flat-timing func slow: FAIL, setup WNS -9.4 ps TNS -24.4 ps (6 endpoints failing), hold WNS 0.0 ps TNS 0.0 ps (0 endpoints failing), crb_top, 5 SPEF files

The first line is the frozen layout and the second the ECO's. Flat timing at FF in the functional mode, and at SS and FF in the scan shift mode, passed on both, with no failing endpoint; scan shift, four-state, SLVT share (partition 1.4%, 1.8% after the ECO; top 0.0% and 0.1%), utilization (55.3%, spine 52.7%), channels (5.00 um), pin order (2,687 south pins), bump sources, the kit copy, withdrawn cells (none) and macros (4 and 11) passed.

The failing paths all start at a top input port and end at a register of a partition, at the far end of the partition's own input path:

.. list-table::
   :header-rows: 1

   * - layout
     - slack at SS
     - start
     - end
   * - frozen
     - -4.5 ps
     - ``scan_in[27]``
     - ``u_chan3/u_runs/g_window[0].runs[472]$_DFF_P_/SI``
   * - ECO
     - -9.4, -6.1, -1.4 ps
     - ``ch3_cmd_ready``
     - ``u_chan3/u_move/ch_cmd_sector[8]``, ``[3]``, ``[1]`` (``D``)
   * - ECO
     - -4.4 ps
     - ``ch0_cmd_ready``
     - ``u_chan0/u_move/ch_cmd_sector[8]``
   * - ECO
     - -1.9 ps
     - ``scan_in[26]``
     - ``u_chan3/u_move/ch_cmd_sector[2]``

The check counts port delays from the mean clock arrival over every register that the clock reaches, the partitions' included (flow manual, Constraints), which is later than the partitions' own clock pins: on the worst ECO path the input's 500 ps count from a register clocked at 475.0 ps, and the capturing register in ``u_chan3`` is clocked at 411.4 ps after the edge. The port and the top's buffers (``input1628`` 30.4 ps, ``pin_buffer_1610303`` 43.3 ps) bring the input to the partition pin at 1,049.8 ps, 574.8 ps after that reference register's clock, while the partition's own constraints give this port 540 ps from the clock of its reference register ``u_move/u_read_pins/q[243]``. Inside the partition the path takes 130.2 ps at the input buffer ``u_chan3/input279`` and 143.1 ps at ``u_chan3/u_move/place15226``, both BUFx2 of RVT; the partition's own sign-off meets it (setup +15.4 ps at SS after the ECO, all paths), and so does the top's, which times the partition by its views. The frozen path runs from ``scan_in[27]`` through the top's buffers (``place9888`` 76.1 ps, ``pin_buffer_2010307`` 116.8 ps) and the partition's hold buffer ``u_chan3/hold17913`` (198.8 ps) to a scan input pin. ``closure_15`` met flat timing on both layouts; the allocator of this run changed the partition's placement, and these input paths lost the margin that the difference in reference had left. No mend has been laid out (see Not checked).

Outcome
-------

``make signoff`` ended at 14:01:32 (exit 2, 4 h 58 min) with ``signoff: failed:`` naming ``checks``, ``crb_top_eco`` and ``eco-checks``. Three sign-off runs passed with ``--record``, the top ECO's failed its mutant bar, and the project's flat timing failed on both layouts, so the RTL of ``c486bb9`` is not signed off by this run. The figures of the four runs are in ``runs/signoff.csv``, written by ``--record``.

Not checked
-----------

* The top ECO's mutant check with the fifteen queue bench runs (``signoff run signoff/crb_top_eco.toml --only mutants`` on this run's build) had not ended when this record was written.
* No mend of the flat timing failure has run. Two places can take it: the partition's budget for ``ch_cmd_ready`` and ``scan_in`` could count the top's buffers and the later reference, so that the partition's closure keeps the margin, or the top's closure could time these port paths flat. Either needs a new layout and a new ``make signoff``.
* The partition's input paths of ``closure_15``'s layout were not read for their flat slack, so how much of the difference comes from the allocator's new placement and how much from the ECO's kit is not separated.
