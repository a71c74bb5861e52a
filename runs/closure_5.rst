Closure run 5: one make signoff from a clean checkout, with the top's SRAM hold fix
==================================================================================

``make signoff`` (``--record``) in a fresh clone of ``125d3c4`` (RTL of ``a57807b``), its ``build/`` a new empty folder under ``/var/cache``, started at 10:21 and run as one command. ``125d3c4`` carried the first hold fix of the top, 20 ps more hold uncertainty at the top's SRAM clock pins in the top's flow SDC (flow manual, Constraints). The trial of that fix on the clock tree of ``closure_4`` (run record ``sram_hold_trial``) then showed that the repair at global route could be undone by its own incremental route, and ``48bb30e`` added the hold rounds after that route. The clone was fast-forwarded to ``48bb30e`` at 11:15, while the partition was in detailed route and half an hour before the top's first stage. ``125d3c4..48bb30e`` changes ``flow/crb_top/post_global_route.tcl``, one setting in ``flow/crb_top/config.mk``, the manuals and the run records; no file that the partition's stages, its views or its ECO read. So every stage of this build ran from the files of ``48bb30e``, in one command from an empty build folder, but the clone was not checked out at that commit when the command began.

Verdicts
--------

The sign-off runs of ``make signoff`` (``--record``), each followed by ``signoff run --release`` on the same build (``make release-chan``, ``release-chan-eco``, ``release-top``, ``release-top-eco``, each with its own ``--out``), which compares its figures with the record just written:

- ``crb_chan``: SIGNOFF PASS, 27 checks (``--record``, 11:45 to 12:32), and SIGNOFF PASS under the release bars, 28 checks (13:01 to 13:51). Every figure equals that of ``closure_4`` and ``closure_2``, and ``runs/signoff.csv`` did not change for it: setup +20.9 ps at SS, hold +2.3 ps at FF.
- ``crb_chan-eco``: SIGNOFF PASS, 28 checks with ``[frozen]`` (12:06 to 12:55), and SIGNOFF PASS under the release bars, 29 checks (13:01 to 13:53): setup +16.8 ps, hold +3.3 ps at FF, the figures of ``closure_4``.
- ``crb_top``: SIGNOFF FAIL in the run of ``make signoff`` (13:27 to 14:39): 28 checks passed and slack failed on one item alone, ``pending/*``: ``nothing fails under the pending row crb_top:slack: remove the row``. Every slack item passed: setup +8.9 ps at SS, hold +7.0 ps at FF and +24.1 ps at SS in both modes. The row, which listed the hold miss of ``closure_4``, was removed (``f83bc8c``), and the same sign-off ran again on the same build by ``make signoff-top-run`` (``--record``, from 14:40): SIGNOFF PASS, 29 checks (14:40 to 15:57). Its run under the release bars (14:40 to 16:22, beside the record run): SIGNOFF PASS, 30 checks, the lock and the record among them, every recorded figure equal to the record.
- ``crb_top-eco``: SIGNOFF PASS, 30 checks with ``[frozen]`` (ports, logic, pins, pin order and outline: 0 changes) and levels on the partition ECO's release run (13:50 to 15:00): setup +41.5 ps at SS, hold +7.2 ps at FF and +23.8 ps at SS, worst slew 301.9 ps at SS, clock slew 51.4 ps at TT, port skew 35.8 ps, IR drop 1.42% and 1.59%. Its first run under the release bars (15:05 to 16:01) failed the ``rtl`` check: ``323 of 12239 registers' next states differ from the RTL`` and ``2 of 4881 macro inputs differ`` (the move buffer SRAMs' ``ce_in``), with ``34 registers of the RTL have no partner: u_spine_link.beat_read_slot[5]``. In that run the check had turned, 43 minutes after reading the RTL as written, to a second reading of it through Yosys's ``synth -run coarse:fine`` (``read_slang-optimised``), which recodes and merges registers, while the record run of the same netlist proved 12,256 of 12,332 registers equal and left 76 to 64 random runs without a difference, and the top's release run passed the same check in 7 items. It ran beside two other sign-off runs of the top and the project's checks, at a load average of about 19 on 15 cores. It was stopped and started again at 16:02, with less load beside it; in that run ``rtl`` passed in full, ``7 of 7 items passed, 2338 s``, without the second reading, and the run ended at 17:35 in SIGNOFF PASS, 31 checks, the lock and the record among them.

The top's hold at the SRAMs
---------------------------

The flow's repair at global route found 485 endpoints under its 10 ps hold margin, SRAM inputs among them by the 28 ps of hold uncertainty at their clock pins, and inserted 465 hold buffers (163 in ``closure_4``). The rerouted estimate then read ``[INFO FLW-0183] hold after the incremental route: worst hold slack 10.0 ps, setup 21.9 ps``, so the new rounds had nothing to do in this run. The worst hold slack at FF of each of the top's SRAMs, timed with the flow's libraries and the specification's SDC:

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``closure_4`` global route
     - ``closure_4`` extracted
     - ``closure_5`` global route
     - ``closure_5`` extracted
   * - ``u_lookup/u_pipe/g_way[0].u_data``
     - +20.9 ps
     - +8.5 ps
     - +35.5 ps
     - +30.7 ps
   * - ``u_lookup/u_pipe/g_way[1].u_data``
     - +28.7 ps
     - +17.3 ps
     - +35.5 ps
     - +30.1 ps
   * - ``u_lookup/u_pipe/g_way[2].u_data``
     - +15.5 ps
     - +10.3 ps
     - +31.8 ps
     - +34.6 ps
   * - ``u_lookup/u_pipe/g_way[3].u_data``
     - +15.5 ps
     - +20.1 ps
     - +31.5 ps
     - +32.8 ps
   * - ``u_lookup/u_pipe/u_tags``
     - +11.6 ps
     - +14.1 ps
     - +30.7 ps
     - +28.7 ps
   * - ``u_move_buffer/g_bank[0].u_sram``
     - +14.2 ps
     - +15.0 ps
     - +30.7 ps
     - +24.7 ps
   * - ``u_move_buffer/g_bank[1].u_sram``
     - +10.1 ps
     - -7.2 ps
     - +31.1 ps
     - +25.7 ps

The top's worst hold at FF is now +7.0 ps, from the input ``host_req_data[4]`` to ``u_lookup/u_host_port/skid_word[4]``, within the port budget. Setup fell from +24.2 to +8.9 ps at SS; the worst path now ends at the tag SRAM's address (``u_lookup/u_replay/ready[6]`` to ``u_lookup/u_pipe/u_tags/u_macro/addr_in[2]``), whose inputs carry the new hold buffers, and the global-route estimate had read it at -3.0 ps, which the detailed route recovered. The setup closure after routing found nothing under its 20 ps margin to swap (``[INFO FLW-0192] before: setup WNS 25.2 ps``, in the flow SDC's view).

Other figures of the top: clock slew 50.3 ps at TT (0 of 12,220 pins over 60 ps), port skew 33.8 ps at SS, worst slew 296.1 ps at SS, IR drop 1.42% on VDD and 1.59% on VSS at the bump pads, worst at the tag SRAM, DRC, LVS and routing clean, levels on the partition's release run, mutants 27 of 30 and 17 of 20, lines 99.3% and branches 97.8%. ``runs/crb_top_closure_5.png`` is the routed top (``flow/common/layout_image.tcl``).

The run built every hand-off view of both levels for the frozen design and for the ECO (``build/flow/crb_chan/views``, ``crb_top/views``, ``crb_chan_eco/views``, ``crb_top_eco/views``): GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF for each corner and SDC for each mode.

The kit update's ECO
--------------------

The ECO of both levels ran inside this build by the recipes of ``make signoff``, on the frozen databases of this run. On the top, the frozen layout with the updated kit missed setup by 14.0 ps at three endpoints (flow timing), and Vt twins alone closed it: 83 cells to SLVT for setup, 3 for slew and one clock driver, no repair, no new cell and no net routed again (``[INFO FLW-0407] 0 nets to route again``), 17 minutes at 8 threads. The hold buffers that the top's ECO needed in ``closure_4`` are not needed here, since the frozen top now meets hold. Neither frozen layout holds a withdrawn cell.

.. generated by flow/eco/eco_table.py from the sign-off reports and the ECO logs

.. list-table:: ``crb_chan``: frozen design signed off, its layout with the updated kit, and the ECO
   :header-rows: 1

   * - figure
     - frozen, installed kit (sign-off)
     - frozen layout, updated kit (flow timing)
     - ECO, updated kit (sign-off)
   * - verdict
     - SIGNOFF PASS
     - \-
     - SIGNOFF PASS
   * - setup WNS at SS
     - +20.9 ps
     - +2.6 ps
     - +16.8 ps
   * - setup TNS at SS
     - 0
     - 0.0 ps
     - 0
   * - hold at SS
     - +10.4 ps
     - \-
     - +12.3 ps
   * - hold at FF
     - +2.3 ps
     - +3.3 ps
     - +3.3 ps
   * - worst slew
     - 297.0 ps
     - \-
     - 305.9 ps
   * - clock slew at TT
     - 48.4 ps
     - \-
     - 49.7 ps
   * - IR drop VDD, VSS
     - 0.34%, 0.34%
     - \-
     - 0.34%, 0.34%
   * - cells added, removed, resized, moved
     - \-
     - \-
     - 0, 0, 126, 0
   * - nets rerouted
     - \-
     - \-
     - 0
   * - Vt twins: SLVT for setup, for slew, clock drivers, RVT for hold
     - \-
     - \-
     - 122, 4, 0, 0
   * - banned instances
     - \-
     - 0
     - 0
   * - SLVT share (flow count)
     - \-
     - \-
     - 1.56%
   * - ECO run time
     - \-
     - \-
     - 19 min


.. generated by flow/eco/eco_table.py from the sign-off reports and the ECO logs

.. list-table:: ``crb_top``: frozen design signed off, its layout with the updated kit, and the ECO
   :header-rows: 1

   * - figure
     - frozen, installed kit (sign-off)
     - frozen layout, updated kit (flow timing)
     - ECO, updated kit (sign-off)
   * - verdict
     - SIGNOFF PASS
     - \-
     - SIGNOFF PASS
   * - setup WNS at SS
     - +8.9 ps
     - -14.0 ps
     - +41.5 ps
   * - setup TNS at SS
     - 0
     - -22.0 ps
     - 0
   * - hold at SS
     - +24.1 ps
     - \-
     - +23.8 ps
   * - hold at FF
     - +7.0 ps
     - +3.1 ps
     - +7.2 ps
   * - worst slew
     - 296.1 ps
     - \-
     - 301.9 ps
   * - clock slew at TT
     - 50.3 ps
     - \-
     - 51.4 ps
   * - IR drop VDD, VSS
     - 1.42%, 1.59%
     - \-
     - 1.42%, 1.59%
   * - cells added, removed, resized, moved
     - \-
     - \-
     - 0, 0, 87, 0
   * - nets rerouted
     - \-
     - \-
     - 0
   * - Vt twins: SLVT for setup, for slew, clock drivers, RVT for hold
     - \-
     - \-
     - 83, 3, 1, 0
   * - banned instances
     - \-
     - 0
     - 0
   * - SLVT share (flow count)
     - \-
     - \-
     - 0.19%
   * - ECO run time
     - \-
     - \-
     - 17 min


Project checks
--------------

``make signoff`` ran ``make -k checks`` and ``make -k eco-checks`` side by side (15:00 to 15:49), and every check passed on the frozen layouts and on the ECO's: scan shift (the partition's 6 chains of 11,633 flops and the top's 32 chains of 58,752, longest 1,939, each shifting 256 bits through in exactly its length), four-state (no control output unknown, 15 in the partition and 24 at the top), SLVT share (partition 1.3% frozen and 1.5% after the ECO, top 2 and 89 of 48,529 logic cells, 0.0% and 0.2%), utilization (52.3% in the partition, 52.6% of the spine of 140.532 um at the top), channels (9.22 um), pin order (2,687 south pins), flat timing in both modes at SS and FF, no withdrawn instance (92 withdrawn cells), the macros where the frozen databases hold them (4 and 11) and the kit copy. Flat timing, from both levels' netlists and every SPEF: setup at SS +8.9 ps on the frozen layouts and +16.8 ps on the ECO's, hold at SS +24.1 and +23.8 ps, and hold at FF +2.3 and +3.3 ps, each inside the partitions, as in the partition alone.

Stage times
-----------

.. list-table:: Stage times (the flow's own elapsed times; sign-off and checks from the make log and the report times)
   :header-rows: 1

   * - stage
     - ``crb_chan`` (12 threads)
     - ``crb_top`` (8 threads)
   * - synthesis, floorplan
     - 3.3 min
     - 2.7 min
   * - placement
     - 11.3 min
     - 12.3 min
   * - clock tree and its repair
     - 11.8 min
     - 10.8 min
   * - global route and its repair
     - 7.4 min
     - 16.7 min
   * - detailed route and fill
     - 35.4 min
     - 44.9 min
   * - setup closure, final report, fill and GDS
     - 10.2 min
     - 10.8 min
   * - whole flow with views
     - 84 min (10:21 to 11:45)
     - 102 min (11:45 to 13:27)
   * - ECO with its views (4 threads, 8 at the top)
     - 19 min (11:47 to 12:06)
     - 17 min (13:31 to 13:49), views to 13:53
   * - sign-off with ``--record`` (``-j 4``, ``-j 6`` at the top)
     - 47 min; ECO 49 min
     - 72 min; ECO 70 min
   * - sign-off with ``--release`` (``-j 3``, ``-j 4`` at the top)
     - 50 min; ECO 52 min
     - 102 min beside the record run; ECO 56 min, stopped, and repeated from 16:02 to 17:35
   * - project's checks, frozen and ECO side by side
     - 49 min (15:00 to 15:49)
     -

``make signoff`` took 5 h 28 min (10:21:05 to 15:49:17, ``real 328m11.890s``), against the 5 hours that the closure asks, and ended ``signoff: failed: crb_top`` for the pending row above. Its critical path was the partition's flow, the top's flow, the top ECO's sign-off and the checks; the release runs of the partition and its ECO (13:01 to 13:53) ran beside it and are not in that time. From 14:40 the machine also carried the top's second record run and its release run beside the top ECO's sign-off and the checks, a load average of about 19 on 15 cores.
