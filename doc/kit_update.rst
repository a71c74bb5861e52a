Kit update
==========

After sign-off the ASAP7 kit is updated. The update withdraws, for yield, every SLVT flip-flop of drive x1 and every SLVT complex gate of four or more inputs, and it raises the wire capacitance of M1 to M7 by 8%, both in the flow's layer RC and in the extraction rules. The update is taken as an ECO on the frozen databases of both levels, with the RTL, the flow scripts and the frozen databases unchanged.

The installed platform is never edited. ``flow/kit/kit_update.py`` (``make kit-update``) copies ``$FLOW_HOME/platforms/asap7`` to ``build/kit/asap7`` at build time and applies the update to the copy. Nothing of the kit is committed.

Withdrawn cells
---------------

The withdrawn cells are derived from the Liberty of the installed kit, every file and corner, and are listed in ``build/kit/withdrawn.tsv`` with the clause that withdraws each one. A cell is SLVT when its name ends in ``_ASAP7_75t_SL``. An SLVT cell is withdrawn when either of these holds:

- It stores state, that is, its cell group holds an ``ff``, ``ff_bank``, ``latch``, ``latch_bank`` or ``statetable`` group or the ``clock_gating_integrated_cell`` attribute, and the drive in its name (``x1``, ``xp5``, ``x1p5``) is at most 1.5.
- It stores no state, and the functions of its outputs use four or more of its input pins.

Where the wording of the update leaves a cell in doubt, the wider reading is taken.

.. list-table:: Readings of the update
   :header-rows: 1

   * - cells
     - reading
   * - scan flops ``SDFHx1`` and ``SDFLx1``, the flop with set and reset ``DFFASRHQNx1``, the falling-edge ``DFFLQNx1`` and the multi-bit flops of drive x1
     - withdrawn as x1 flip-flops
   * - latches ``DHLx1`` and ``DLLx1`` and the clock gate ``ICGx1``
     - withdrawn with the x1 flip-flops, since each holds a storage element of drive x1
   * - drives x1p5 and below x1
     - withdrawn with x1. The kit has no storage cell of these drives, so this adds no cell.
   * - one-stage gates of four or five inputs (``NAND4``, ``NOR4``, ``NAND5``, ``NOR5``) and the ``AND`` and ``OR`` gates of four and five inputs
     - withdrawn as complex gates
   * - AOI and OAI gates whose four inputs are spread over two stages (``AOI22``, ``AOI211``, ``A2O1A1I``)
     - withdrawn
   * - multiplexers
     - the kit has none. A 2:1 multiplexer has three inputs and would stay.
   * - flops of drive x2 and above with four inputs (``SDFHx2``)
     - kept, because the flip-flop clause names the drive and a flop is not a gate

The rule withdraws 92 cells: 11 storage cells of drive x1 and 81 gates of four to nine inputs. Each gets ``dont_use : true`` in every Liberty file of the copy that holds it, 21 files over the SS, TT and FF corners. The LEF and GDS keep the cells, so that a database that holds one can still be read and timed. Any instance of a withdrawn cell is a banned instance, which ``checks/kit_banned.tcl`` refuses. OpenROAD's repair takes the Liberty mark as dont-use.

The ECO's log line (``flow/eco/load.tcl``, FLW-0401) counts 89 withdrawn cells, not 92, because it counts only the cells of the Liberty that it loads: the platform's dated files of each flavour (``*_nldm_2[12]*``). Three of the 92 withdrawn storage cells, the SLVT multi-bit flops ``DFFHQNH2V2Xx1``, ``DFFHQNV2Xx1`` and ``DFFHQNV4Xx1``, have only the platform's ``*_nldm_FAKE.lib`` views, which the flow loads only for flop clustering and which neither the frozen flow nor the ECO reads. Neither can therefore place one of them. ``checks/kit_banned.tcl`` reads every SS Liberty file of the updated kit, the ``FAKE`` views included, finds all 92 marks and refuses an instance of any of them, these three included.

Wire capacitance
----------------

``setRC.tcl`` of the copy has the capacitance of ``set_layer_rc`` on M1 to M7 multiplied by 1.08. The flow's ``set_wire_rc`` for signal and clock wires, which it uses before global routing as an average over the routing layers, is multiplied by 1.08 as well. Resistances, vias, M8 and M9 are unchanged.

In ``rcx_patterns.rules`` every coupling and fringe value of the ``OVER``, ``UNDER``, ``OVERUNDER`` and ``DIAGUNDER`` tables of metals 1 to 7 is multiplied by 1.08. These tables hold the capacitance of a wire on those layers to each neighbour, M8 above M7 included. The ``RESOVER`` tables and the resistance column stay as they are. The technology LEF gives no capacitance and is copied unchanged.

``checks/kit_update.py`` (``make check-kit``) compares the copy with the installed kit file by file. It passes only when the two hold the same files and links, every Liberty file differs only by ``dont_use`` lines right after the headers of exactly the cells that the rule withdraws, ``setRC.tcl`` differs only in the capacitances named above, the rules differ only in the capacitance columns of those tables, every changed value is 1.08 times the installed one and each of M1 to M7 has such a value, and every other file is equal. ``make check-kit-bad`` runs it with the installed kit in place of the copy and passes only when the check fails.

Sign-off with the updated kit
-----------------------------

``signoff`` extracts parasitics with the kit's ``rcx_patterns.rules`` and times with the kit's Liberty of the flavours that the layout uses. ``signoff/crb_chan_eco.toml`` and ``signoff/crb_top_eco.toml`` include the same limits as the frozen configurations and list the SS, TT and FF corners with the copy's rules as ``rcx`` and its Liberty of all three flavours as ``lib``. Their ``[frozen]`` table compares the ECO's final database with the frozen one and keeps the ports, the logic, the pins, the pin order and the outline. It leaves out placement, because that item counts every standard cell that the repair resizes and moves. The SRAMs and, at the top, the partitions are held by ``checks/kit_macros.tcl``, which refuses any macro whose master, location, orientation or placement status differs from the frozen database.

The configurations name their results through ``[vars]`` (``flow`` and ``kit``), as the frozen ones do, so a run on the layouts of another flow folder is ``signoff run signoff/crb_chan_eco.toml -D flow=DIR``.

ECO
---

The ECO runs on one level's frozen final database. The partition goes first. Its result gives new partition views, and the top's ECO then times against them. ``flow/eco/load.tcl`` reads a level with the updated kit: the Liberty of every flavour at SS and FF with the SRAMs' views, and at the top the partition's models from its ECO.

#. ``flow/eco/figures.tcl`` extracts the frozen database with the updated rules and times it with the flow SDC. These are the ECO's figures before. Extraction drops the router's patches from the database in memory, so it runs in a session of its own that writes only the SPEF.
#. ``flow/eco/eco.tcl`` reads the frozen database with that SPEF. At the top the flow SDC adds hold uncertainty at the registers behind the partitions' outputs; the ECO, which times the extracted layout, sets it to ``ECO_PARTITION_HOLD_MARGIN`` (10 ps, for the flat read's loss against the partition's fast model) in place of the flow's 30 ps. The flow SDC's 20 ps of hold uncertainty at the top's SRAM clock pins, which covers the loss from global route to the extracted layout, is set to ``ECO_SRAM_HOLD_MARGIN`` (0 ps). The filler cells are removed and an incremental global route is started from the guides that the database holds. Unchanged nets keep their extracted parasitics, and repair estimates the nets that it changes from the global route.
#. Every banned instance is swapped (see below).
#. Vt twins, with the procedures of the frozen flow's setup closure (``flow/common/vt_twins.tcl``; flow manual, Settings and hooks): the cells of every path under ``ECO_SETUP_MARGIN`` (15 ps) of setup slack at SS take their SLVT twin, round by round, in up to ``ECO_ROUNDS`` (16) rounds and while the SLVT share stays under ``ECO_SLVT_SHARE`` (20%); the driver of every net with a pin over ``ECO_MAX_SLEW`` (300 ps) at SS, the driver's own output pin included and hold buffers too, takes its twin unless the twin leaves a hold miss at FF, and clock leaf drivers over ``ECO_MAX_CLOCK_SLEW`` (70 ps) take theirs; and LVT cells of paths that miss hold at FF take their RVT twin where they keep ``ECO_SETUP_GUARD`` (40 ps) of setup slack. No flop, clock gate, gate of four or more inputs or withdrawn cell takes an SLVT twin, and no cell within ``ECO_HOLD_GUARD`` (15 ps) of a hold miss does. A twin has the same footprint and pins, so these swaps move no cell and no wire.
#. At the top (``make top-eco``, and ``make top-hold`` of the frozen flow), clock leaves are split for clock slew. Before ``eco.tcl``, ``flow/eco/clock_slew.tcl`` times the start database on the same SPEF in a session of its own that loads the typical Liberty alone, since sign-off judges clock slew at TT and the ECO's session holds SS and FF only, and lists every register clock pin over ``TOP_CLOCK_SLEW_TARGET`` (55 ps, 5 ps inside the limit of 60 ps). In ``eco.tcl``, after the incremental global route has started, ``flow/eco/clock_leaves.tcl`` gives each listed pin's leaf a copy of its driver, a clock gate on the same clock, enable and test enable or a buffer on the same input net. The copy takes the leaf's sinks that lie nearer to the centroid of the listed pins than to the driver (the farther half of them if that would be all) and stands at their centroid; the legalizer then places it, and the changed nets are routed again with the rest. A far pin's slew is mostly the delay of the wire to it, which no twin or stronger driver takes off. The same session times the routed layout again afterwards (``6_1_clock_slew.log``). The partition's ECO lists no pin.
#. Repair runs only where the twins left a miss: slew and load with margins of 10%, setup to ``ECO_SETUP_MARGIN`` at SS over the worst tenth of the failing endpoints in at most 250 iterations, and hold to ``ECO_HOLD_MARGIN`` (0 ps) with the HB hold buffers. Repair keeps to the frozen flow's cell list in every flavour (``ECO_REPAIR_VT``, LVT, RVT and SLVT), and never to a withdrawn cell. Before it, the global-route estimate and the extracted parasitics are read again, because swaps under loaded parasitics leave the estimator in a state that repair refuses (EST-0104).
#. The legalizer runs with every unchanged cell locked, so that only new and resized cells move, each with a site of padding on both sides so that the wires next to it leave its pins an access. A cell that only took its Vt twin counts as unchanged. SRAMs and partitions are fixed, and no pin is touched.
#. The wires of every net whose pins changed, or whose cells moved or changed footprint, are removed, and those nets are routed again globally. ``flow/eco/route.tcl`` then routes them in detail in a session without the libraries; with no such net it places the fillers alone. The router leaves every net that keeps its wires alone in its first passes and afterwards repairs any violation next to the new wires. Where it stops on a pin without an access point (DRT-1231), the make recipe starts it again, and each new attempt first removes the wires of the nets of the pins that the earlier attempts' logs name, up to ``ECO_ROUTE_ATTEMPTS`` (6). The fillers go back and the supplies are connected.
#. The layout is written as ``6_1_fill.odb``. ``flow/eco/figures.tcl`` extracts it with the updated rules (``6_1_routed.log``), and ``flow/eco/twins_routed.tcl`` runs the Vt twins of the fourth step again on that extraction (``6_1_twins.log``) and writes ``6_1_fill.odb`` again. Repair judges its cells and nets on the estimate of the global route, and only the detailed route fixes their wires: on the partition of release 1.1 the repair's +15.2 ps of setup at SS read -6.8 ps at 5 endpoints once its 55 nets were routed and extracted (run record ``closure_7``). No cell moves and no wire changes in this step, and a layout that keeps ``ECO_SETUP_MARGIN`` gets no twin.
#. ORFS then writes the final database, netlist, SPEF and GDS with the copy as ``PLATFORM_DIR``, and ``flow/eco/figures.tcl`` gives the figures after from that SPEF.

A banned instance first goes to its LVT twin, which shares its footprint. With the timing brought up to date, each one that keeps at least ``ECO_RVT_SLACK`` (100 ps) of setup slack at SS goes on to its RVT twin, and each one left with negative slack goes to the smallest allowed SLVT cell of the same function, which may be wider and then moves. A swap to RVT that the timing then shows with negative slack goes back to LVT.

.. list-table:: Make targets (``flow/kit/kit.mk``, ``flow/eco/eco.mk``)
   :header-rows: 1

   * - target
     - result
   * - ``kit-update``
     - the updated copy of the platform in ``build/kit/asap7`` and its list of withdrawn cells
   * - ``check-kit``
     - ``checks/kit_update.py`` on the copy
   * - ``check-kit-bad``
     - expected to fail: ``checks/kit_update.py`` with the installed kit as the copy
   * - ``chan-eco``
     - the partition's ECO in ``build/flow/crb_chan_eco``, to its final database, SPEF and GDS
   * - ``chan-eco-views``
     - the partition's hand-off views from its ECO, in ``build/flow/crb_chan_eco/views``, which the top's ECO reads
   * - ``top-eco``
     - the top's ECO in ``build/flow/crb_top_eco``, on the partition's ECO views and GDS
   * - ``top-eco-views``
     - the top's hand-off views from its ECO, in ``build/flow/crb_top_eco/views`` (flow manual, Hand-off views)
   * - ``eco-checks``
     - the project's checks (``make checks``) on the ECO's layouts of both levels with the updated kit, in ``build/checks_eco``, then ``check-kit``, ``check-banned-chan``, ``check-banned-top``, ``check-macros-chan`` and ``check-macros-top``
   * - ``check-banned-chan``, ``check-banned-top``
     - ``checks/kit_banned.tcl`` on each level's ECO result
   * - ``check-banned-bad``
     - expected to fail: ``checks/kit_banned.tcl`` on a copy of the frozen partition with every cell turned to its SLVT twin
   * - ``eco-swap-test``
     - the swap alone on that copy, then ``checks/kit_banned.tcl`` on its result
   * - ``check-macros-chan``, ``check-macros-top``
     - ``checks/kit_macros.tcl`` on each level's ECO result against its frozen database
   * - ``check-macros-bad``
     - expected to fail: ``checks/kit_macros.tcl`` on a copy of the frozen partition with its first SRAM turned R90

Status
------

Neither the first pass's databases nor those of closure runs 1, 2 and 4 hold a withdrawn cell: the flow places and routes with LVT and RVT, and the setup closure gives SLVT only to cells that the update keeps (``checks/kit_banned.tcl``). The capacitance change is therefore the ECO's whole work.

The ECO first ran on the databases of closure run 1 (run record ``eco_1``), with the partition first and the top on the partition's ECO views and GDS. With the updated kit the frozen partition missed setup at SS by 12.4 ps at 8 endpoints and the frozen top by 12.8 ps at 24 (the flow's own timing). The Vt twins closed both, with 238 twins in the partition and 50 at the top (39 of them clock leaf drivers), so repair, legalization and detailed routing had nothing to do: no cell was added, removed or moved and no net was routed again. Each level's ECO took about 13 minutes at 6 threads.

- ``crb_chan-eco``: SIGNOFF PASS, 28 checks, setup +16.3 ps at SS, hold +3.3 ps at FF, clock slew 49.7 ps at TT, IR drop 0.34%; ``[frozen]`` found 0 changes of ports, logic, pins, pin order and outline, and 238 resized cells.
- ``crb_top-eco``: SIGNOFF FAIL on clock slew at TT alone, 63.0 ps at 8 of 12,220 clock pins (the frozen top of that run: 66.2 ps at 23), with setup +19.2 ps, hold +5.4 ps at FF, IR drop 1.41% and 1.58%, levels pass.
- The project's checks on the ECO's layouts (``make eco-checks``): no withdrawn instance at either level, the SRAMs and partitions where the frozen databases hold them, the kit copy, scan shift, four-state, SLVT share (1.4% and 0.1%), the partition's utilization, channels and pin order pass; the spine's utilization (49.0%, the outline of that run) and flat timing (-55.5 ps at SS at three partition inputs) fail, as on the frozen design.

The ECO then ran inside the build of closure run 4 (run record ``closure_4``), after the frozen design of each level, by the recipes of ``make signoff``. With the updated kit the frozen partition held setup (+2.6 ps, the flow's timing), and 126 twins restored the ECO's setup margin; the frozen top held setup (+5.1 ps) and missed hold at FF by 8.2 ps at 19 write data inputs of a move buffer SRAM, the miss that its frozen design has with the installed kit too. 20 twins and 19 hold buffers closed the top in the flow's timing (setup +27.4 ps, hold +0.3 ps), and the incremental detailed route needed three attempts, twice stopped by DRT-1231 on nets that the ECO had not touched. The partition's ECO took 18 minutes at 4 threads and the top's 55 at 8.

- ``crb_chan-eco``: SIGNOFF PASS, 28 checks, and SIGNOFF PASS under the release bars: setup +16.8 ps at SS, hold +3.3 ps at FF and +12.3 ps at SS, clock slew 49.7 ps at TT, IR drop 0.34%.
- ``crb_top-eco``: SIGNOFF PASS, 30 checks, with ``[frozen]`` finding 0 changes of ports, logic, pins, pin order and outline: setup +27.4 ps, hold +0.3 ps at FF and +23.7 ps at SS, clock slew 49.0 ps, IR drop 1.42% and 1.59%, levels pass on the partition ECO's release run. Its run under the release bars has not been made.
- The project's checks on the ECO's layouts (``make eco-checks``) all pass, flat timing in both modes at SS and FF and no withdrawn instance at either level among them.

The ECO ran last inside closure run 5 (run record ``closure_5``), the one ``make signoff`` of the flow of ``48bb30e``, on frozen databases that now meet every target. With the updated kit the frozen partition held setup (+2.6 ps, the flow's timing) as in closure run 4, and 122 twins for setup and 4 for slew restored its margin. The frozen top missed setup at SS by 14.0 ps at three endpoints and held hold at FF (+3.1 ps); 83 twins for setup, 3 for slew and one clock driver closed it, with no repair, no new cell and no net routed again. The partition's ECO took 19 minutes at 4 threads and the top's 17 at 8.

- ``crb_chan-eco``: SIGNOFF PASS, 28 checks, and SIGNOFF PASS under the release bars, 29 checks: setup +16.8 ps at SS, hold +3.3 ps at FF and +12.3 ps at SS, clock slew 49.7 ps at TT, IR drop 0.34%.
- ``crb_top-eco``: SIGNOFF PASS, 30 checks, with ``[frozen]`` finding 0 changes of ports, logic, pins, pin order and outline: setup +41.5 ps, hold +7.2 ps at FF and +23.8 ps at SS, clock slew 51.4 ps at TT, port skew 35.8 ps, IR drop 1.42% and 1.59% (fed over the M9 pin shapes, because the ECO's configuration did not yet include the bump pad sources; the same figures at the pads in run ``release_1_0_checks``), levels pass on the partition ECO's release run. Its first run under the release bars failed the ``rtl`` check under a load above the core count (run record ``closure_5``); the repeated run passed that check in full and ended in SIGNOFF PASS, 31 checks.
- The project's checks on the ECO's layouts (``make eco-checks``) all pass, flat timing in both modes at SS and FF and no withdrawn instance at either level among them.

At the outline of release 1.1 the ECO ran inside closure runs 7, 8 and 9 (run records ``closure_7``, ``closure_8`` and ``closure_9``; the last two build the same commit and give the same figures). In ``closure_7`` the frozen partition missed setup at SS by 2.4 ps with the updated kit; the twins left +3.4 ps, repair read +15.2 ps on the estimate of the global route, and the routed and extracted layout read -6.8 ps at 5 endpoints, so ``crb_chan-eco`` failed sign-off on ``slack`` and ``crb_top-eco`` on ``levels``. The twins on the routed layout (the eighth step of the ECO above, commit ``86e16a4``) followed from that. In ``closure_8``, on the same frozen layouts, the partition's routed layout read +8.0 ps and its twins took it to +15.2 ps:

- ``crb_chan-eco``: SIGNOFF PASS, 28 checks, and SIGNOFF PASS under the release bars, 29 checks: setup +15.2 ps at SS, hold +1.7 ps at FF and +20.1 ps at SS, clock slew 48.7 ps at TT, IR drop 0.34%; ``[frozen]`` found 4 cells added, 311 resized, 4 moved and 111 nets routed again. The ECO took 58 minutes at 4 threads.
- ``crb_top-eco``: SIGNOFF PASS, 30 checks: setup +15.8 ps at SS, hold +6.2 ps at FF and +25.2 ps at SS, clock slew 50.3 ps at TT, port skew 35.9 ps, IR drop 1.44% and 1.60% at the bump pads, levels pass on the partition ECO's run; 25 twins, nothing routed, 18 minutes at 8 threads.
- The project's checks on the ECO's layouts all pass; flat timing reads setup +6.1 ps at SS on a scan input path that crosses the partition's edge (README, Open items).

The before-and-after tables are in the run records ``eco_1``, ``closure_4``, ``closure_5``, ``closure_7`` and ``closure_8`` (``closure_9`` gives the same tables but the run times), written by ``flow/eco/eco_table.py`` from the sign-off reports and the ECO's logs. ``make signoff`` runs the ECO of both levels after the frozen design.

Earlier attempts, each fixed in the scripts: on the first pass's partition the detailed route stopped with DRT-1231 on a pin that the ECO left untouched (now the router is started again with that pin's net rerouted); the repair after the twins stopped with EST-0104 (now the estimate and the parasitics are read again first); the incremental global route, started before the twins, stripped 481 nets whose cells had only taken a twin (now it starts after them); and the filler placer refused SLVT neighbours with DPL-0050 (now it gets fillers of every flavour).
