Closure run 4: the release attempt of cb684a1, its top rebuilt at 7ce3895
==========================================================================

The attempt at the release run: ``make signoff RELEASE=1`` in a fresh clone of ``cb684a1`` (RTL of ``a57807b``), its ``build/`` a new empty folder, started at 03:41. It is not one ``make signoff`` from a clean checkout, for two reasons that this run found:

- Every sign-off step stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, because that commit's recipe passed ``--record`` and ``--release`` together. The partition's flow, its views and its ECO were built all the same.
- The top's flow stopped after placement: ``check_placed: 650 failures``, all ``[WARNING STA-0101] object 'NULL' not found`` while the placed check read the top's flow SDC. The hold margin behind the partition outputs (closure run 3) passed the missing nets of 650 unconnected partition outputs to ``get_cells``, and the check counts every SDC warning as a failure. The trial of closure run 3 had started from a placed database, so this block had not passed the placed check before.

``7ce3895`` fixed both: the SDC now takes only connected outputs (610 capture clock pins on the placed top), and sign-off records and release bars run in separate runs. The clone was brought to ``7ce3895`` (only ``Makefile`` and ``constraints/crb_top_flow.sdc`` changed), and ``make signoff-top`` rebuilt the top from synthesis at 8 threads, since the flow SDC is an input of the top's synthesis; the partition's stages were not run again, as none of their inputs had changed. The sign-off runs then ran by the recipes of ``7ce3895`` (``make signoff-top-run``, ``make signoff-top-eco``, and by hand the same ``signoff run ... --record`` for the partition and its ECO), each followed by ``signoff run ... --release`` on the record it had just written, and ``make signoff-checks`` and ``make signoff-eco-checks``. The sign-off runs could see the locked limits (``signoff lock``: LOCK PASS).

Verdicts of the sign-off runs (the record runs write ``runs/signoff.csv``; each release run compared its figures with the record just written):

- ``crb_chan``: SIGNOFF PASS, 26 checks (``--record``, 05:35 to 06:25), and SIGNOFF PASS under the release bars, 28 checks with the lock and the record (``--release``, 06:25 to 07:12). Every figure equals that of ``closure_2``, as the partition's flow and inputs have not changed: setup +20.9 ps at SS, hold +2.3 ps at FF and +10.4 ps at SS, worst slew 297 ps at SS, clock slew 48.4 ps at TT, port skew 19.5 ps, IR drop 0.34% on VDD and on VSS, mutants 30 of 30 and 19 of 20, lines 99.0% and branches 97.0% by the design's own bench alone, which is what binds at a release. The picture of its final database, made by ``flow/common/layout_image.tcl``, is byte for byte ``runs/crb_chan_closure_1.png``.
- ``crb_chan-eco``: SIGNOFF PASS, 28 checks with ``[frozen]`` (05:46 to 06:39), and SIGNOFF PASS under the release bars, 29 checks (06:39 to 07:26): setup +16.8 ps at SS, hold +3.3 ps at FF and +12.3 ps at SS, worst slew 305.9 ps, clock slew 49.7 ps, mutants 29 of 30 and 17 of 20 on the ECO's netlist.
- ``crb_top``: SIGNOFF FAIL, 28 checks pass and slack fails (``--record``, 07:54 to 08:57, beside the top's ECO and the project's checks): hold at FF -7.2 ps at 18 of 29,475 endpoints in both modes, -55.3 ps in all (below). Setup +24.2 ps at SS, hold +23.4 ps at SS, worst slew 287.6 ps at SS, clock slew 46.7 ps at TT (0 of 12,220 pins over 60 ps), port skew 29.0 ps, IR drop 1.42% on VDD and 1.59% on VSS at the bump pads, worst at the tag SRAM, DRC, LVS and routing clean, levels passed on the partition's release run, mutants 27 of 30 and 17 of 20, lines 99.3% and branches 97.8%. Its release run was not made, since the record run had already failed.
- ``crb_top-eco``: SIGNOFF PASS, 30 checks with ``[frozen]`` (ports, logic, pins, pin order and outline: 0 changes) and levels on the partition ECO's release run (``--record``, 08:52 to 09:52): setup +27.4 ps at SS, hold +0.3 ps at FF and +23.7 ps at SS, worst slew 299.4 ps, clock slew 49.0 ps at TT, port skew 29.7 ps, IR drop 1.42% and 1.59%, DRC, LVS and routing clean, mutants 27 of 30 and 17 of 20. Its release run was not made in this session, which had no hour left for it before its landing.

The top's hold miss
-------------------

The hold margin behind the partition outputs worked: the spine link's entry registers, which missed by 8.9 ps in ``closure_3``, are not among the misses. The new miss is at the write data inputs of the second move buffer SRAM (``u_move_buffer/g_bank[1].u_sram``), 18 endpoints at FF, worst -7.2 ps at ``wd_in[127]`` in sign-off and in the flow's own final timing alike. At global route the flow's repair had left no hold miss with its 10 ps margin, and the routed top lost it at these pins: the SRAM's clock pin hangs on ``sram_clock_7``, a ``BUFx12`` behind a leaf buffer with 27.8 fF of load, and arrives 75 ps after the clock of its write data registers at FF (+33.2 ps from the mean of the top's registers on the routed top, +21.0 ps after the tree), while the data path from ``write_data[127]`` is one hold buffer, an inverter and a placement buffer, 107 ps against the macro's 50 ps hold time. The setup closure after routing gave one cell an RVT twin for hold (hold from -12.6 to -8.2 ps in the flow's timing) and has no cell on these paths to slow down, since hold buffers are added only before routing.

The same miss is in the kit update's ECO of this top before its repair (-8.2 ps at FF, 19 endpoints, with the updated kit), and the ECO's repair on the routed database closed it in the flow's timing with 19 hold buffers (+0.3 ps). The frozen design has no such stage. Two fixes follow from the cause, neither run yet: the flow's SDC can give the SRAM clock pins more hold uncertainty before routing, as it does behind the partition outputs, and a scripted hold repair on the routed top, with the ECO's incremental routing and the installed kit, can mend what routing still moves.

.. list-table:: Stage times (the flow's own elapsed times; sign-off from its log)
   :header-rows: 1

   * - stage
     - ``crb_chan`` (12 threads)
     - ``crb_top`` (8 threads)
   * - synthesis, floorplan
     - 4.7 min
     - 3.2 min
   * - placement
     - 16.4 min
     - 12.4 min
   * - clock tree and its repair
     - 12.0 min
     - 10.1 min
   * - global route and its repair
     - 8.0 min
     - 15.9 min
   * - detailed route and fill
     - 52.9 min
   * - final report, fill and GDS
     - 7.4 min
     - 6.8 min
   * - whole flow with views
     - 85 min (03:41 to 05:06)
     - 114 min (05:59 to 07:53)
   * - ECO with its views (4 threads, 8 at the top)
     - 18 min
     - 55 min, three routing attempts
   * - whole sign-off with ``--record`` (``-j 4``, ``-j 6`` at the top)
     - 50 min; ECO 53 min
     - 63 min; ECO 60 min
   * - whole sign-off with ``--release``
     - 47 min; ECO 47 min
     - not run; ECO not run
   * - project's checks (``make -k checks``, ``make -k eco-checks``)
     - \-
     - 45 min; ECO 42 min

The partition's placement took longer than in ``closure_2`` (9.8 min) because a CI rehearsal ran beside it at low priority, and the top's detailed route longer (37.2 min there) because two sign-off runs ran beside it. The top's first placement (05:11 to 05:41) was lost to the stop above.

The project's checks on the frozen layouts (``make -k checks``, 07:54 to 08:38): scan shift at both levels (6 chains, 11,633 registers, and 32 chains, 58,752 registers, longest 1,939, each shifting 256 bits through in exactly its length), four-state at both levels (15 and 24 control outputs, with 6 answers on the channel read lanes and 46 on the metadata responses at the top), SLVT 1.3% (691 of 52,777 logic cells) and 0.0% (0 of 48,278), utilization 52.3% in the partition and 52.5% of the spine (8,090 um² of cells with taps and 9,432 um² of SRAMs over 33,352 um², 140.532 um wide), channels 9.22 um and the pin order (2,687 south pins) pass. Flat timing passes at SS in both modes, setup and hold, and fails at FF in both modes on hold alone: -7.2 ps at 18 endpoints, -55.3 ps in all, the move buffer SRAM paths that the top's sign-off misses; the spine link's entry registers, -17.1 ps flat in ``closure_3``, pass.

The figures of the four record runs went to ``runs/signoff.csv``. The partition's rows did not change; the top's took this run's figures, a negative hold slack among them.

The layout of the top is ``runs/crb_top_closure_4.png``, made by ``flow/common/layout_image.tcl`` from the final database; the SRAM whose inputs miss hold is the right one of the two in the spine's middle row.

The kit update's ECO
--------------------

Neither frozen database holds a withdrawn cell (the ECO logs: 0 instances before and after at both levels). With the updated kit the frozen partition held setup in the flow's timing (+2.6 ps), and the ECO gave 126 cells Vt twins for the ECO's setup margin (122 SLVT on setup paths, 4 slew drivers) and added, removed and moved nothing. The frozen top read +5.1 ps of setup and the hold miss above (-8.2 ps at FF, 19 endpoints); 20 twins (18 SLVT on setup paths, 2 slew drivers) took setup to +27.4 ps, and the repair inserted 19 hold buffers, after which the flow's timing read hold +0.3 ps at FF. The incremental detailed route of the top stopped twice on DRT-1231 (a pin without access point, ``u_lookup/u_replay/age[19]`` SI and ``u_spine_link/g_beat_slot[5].bits[203]`` SE, on nets that the ECO had not touched); the ECO's route step destroyed those nets' wires and routed them anew, and the third attempt finished clean.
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
     - 18 min


.. list-table:: ``crb_top``: frozen design signed off, its layout with the updated kit, and the ECO
   :header-rows: 1

   * - figure
     - frozen, installed kit (sign-off)
     - frozen layout, updated kit (flow timing)
     - ECO, updated kit (sign-off)
   * - verdict
     - SIGNOFF FAIL
     - \-
     - SIGNOFF PASS
   * - setup WNS at SS
     - +24.2 ps
     - +5.1 ps
     - +27.4 ps
   * - setup TNS at SS
     - 0
     - 0.0 ps
     - 0
   * - hold at SS
     - +23.4 ps
     - \-
     - +23.7 ps
   * - hold at FF
     - -7.2 ps
     - -8.2 ps
     - +0.3 ps
   * - worst slew
     - 287.6 ps
     - \-
     - 299.4 ps
   * - clock slew at TT
     - 46.7 ps
     - \-
     - 49.0 ps
   * - IR drop VDD, VSS
     - 1.42%, 1.59%
     - \-
     - 1.42%, 1.59%
   * - cells added, removed, resized, moved
     - \-
     - \-
     - 19, 0, 20, 0
   * - nets rerouted
     - \-
     - \-
     - 55
   * - Vt twins: SLVT for setup, for slew, clock drivers, RVT for hold
     - \-
     - \-
     - 18, 2, 0, 0
   * - banned instances
     - \-
     - 0
     - 0
   * - SLVT share (flow count)
     - \-
     - \-
     - 0.04%
   * - ECO run time
     - \-
     - \-
     - 55 min

The project's checks on the ECO's layouts (``make -k eco-checks``, 08:52 to 09:34) all pass: scan shift and four-state at both levels, SLVT 1.5% (817 of 52,777) and 0.0% (20 of 48,297), utilization 52.3% and 52.5%, channels, pin order, flat timing in both modes at SS and FF (hold met at FF, where the frozen top misses), no withdrawn instance at either level (92 withdrawn cells by the check's count, as the kit update manual gives them; the ECO's own log line counts 89 in the Liberty that it loads, a difference that this run did not look into), the macros of both levels where the frozen databases hold them, and the kit copy's check.
