Physical flow
=============

Each level is built by OpenROAD-flow-scripts (ORFS) on ASAP7, with the project's own constraints, floorplan, pin, power grid and scan scripts as hooks. The channel partition ``crb_chan`` is built first. Its abstract and timing models then stand for the four copies in the top level ``crb_top``, which reuses the shared settings and hooks in ``flow/common``. The flow runs each level into ``build/flow/<level>`` with ``NUM_CORES`` threads (4 by default).

.. list-table:: Make targets (``make -f flow/flow.mk TARGET``)
   :header-rows: 1

   * - target
     - result
   * - ``chan-synth``
     - synthesized netlist ``1_2_yosys.v`` and ``1_synth.odb``, with the cell count
   * - ``chan-place``
     - floorplan, SRAM placement, taps, power grid, global placement, scan stitching, repair and legal placement, one database a step (``2_1_floorplan.odb`` to ``3_place.odb``), then ``flow/common/check_placed.tcl``, which also reports the placed slack
   * - ``chan-check``
     - ``signoff run signoff/crb_chan.toml --early`` and ``flow/check_floorplan.tcl`` on ``3_place.odb``
   * - ``chan-check-rotated``
     - expected to fail: ``check_floorplan.tcl`` on a copy of ``3_place.odb`` whose first SRAM is turned R90
   * - ``chan-loops``
     - slack of the extent update and run allocator loops, as placed and with every cell swapped to LVT (``3_8_loop_slack.log``)
   * - ``chan-views``
     - the abstract ``crb_chan.lef`` and the timing models ``crb_chan_slow.lib``, ``crb_chan_fast.lib`` and ``crb_chan_typical.lib`` in ``build/flow/crb_chan/views``, from ``CHAN_VIEW_SOURCE`` (``3_place.odb`` until the partition is routed)
   * - ``chan-clean``
     - removes ``build/flow/crb_chan``
   * - ``top-pin-order``
     - regenerates the committed ``flow/crb_top/pin_order.txt`` from the port list of ``rtl/crb_top.sv``
   * - ``top-synth``
     - the top's netlist ``1_2_yosys.v``, with ``crb_chan`` as a black box
   * - ``top-floorplan``
     - ``2_1_floorplan.odb`` to ``2_floorplan.odb``, from the partition's views
   * - ``top-place``
     - ``3_1_place_gp_skip_io.odb`` to ``3_place.odb``, then ``check_placed.tcl``
   * - ``top-grt``
     - global route of the placed top (``5_1_grt.odb``) before its clock tree, with the clock routed as a signal and no repair after the route
   * - ``top-check``
     - ``signoff run signoff/crb_top.toml --early`` and ``check_floorplan.tcl`` on the top's ``3_place.odb``
   * - ``top-check-unmirrored``
     - expected to fail: ``check_floorplan.tcl`` on a copy of the top's ``3_place.odb`` with ``u_chan2`` turned upright
   * - ``top-loops``
     - slack of the way select and the hazard compare, as placed and with every cell swapped to LVT
   * - ``top-band``
     - global-route usage and overflow of the link band by layer (``5_2_band_congestion.log``) and ``crb_top_congestion.png``
   * - ``top-clean``
     - removes ``build/flow/crb_top``
   * - ``plan-outline``
     - the partition outline and the spine width from the two synthesis reports
   * - ``layout-images``
     - ``crb_chan_placed.png`` and ``crb_top_placed.png`` in each level's build folder

The RTL file lists come from ``designs/crb_chan.json`` and ``design.json``. ``CHAN_VERILOG_FILES`` and ``TOP_VERILOG_FILES`` replace them, for example with a copy of the RTL taken for one run. ``CHAN_SEARCH_WIDTH`` sets the parameter ``SEARCH_WIDTH``.

Settings and hooks
------------------

``flow/common/settings.mk`` holds what both levels share, and ``flow/<level>/config.mk`` what is particular to a level. The platform sets ``DONT_USE_CELLS`` after the design's configuration, so ``flow.mk`` gives it on make's command line, with ``DFFHQx4`` added because that flop has no scan twin.

.. list-table::
   :header-rows: 1

   * - stage
     - settings and hooks
   * - synthesis
     - slow corner (``CORNER = WC``), Vt order LVT, RVT, no adder map, ``SYNTH_ARGS = -noabc``, hierarchical synthesis keeping every module, slang frontend (the RTL has concurrent assertions). The RTL instantiates its clock gates through ``crb_clock_gate``, so Yosys infers none. At the top ``crb_chan`` is a black box, and the default parameter that slang writes on each copy is removed from the netlist, because OpenROAD's netlist reader refuses it.
   * - floorplan
     - ``<level>/floorplan.tcl`` (outline, before initialization), ``crb_chan/pins.tcl`` or ``crb_top/footprint.tcl`` (as ``FOOTPRINT_TCL``, so ORFS places no pin itself), ``common/scan_replace.tcl`` (after the floorplan)
   * - macros, taps, grid
     - ``<level>/macros.tcl``, ``common/tapcell.tcl``, ``<level>/pdn.tcl``. ``MACRO_PLACE_HALO`` is 2 um, because the macro placer still runs after the script and refuses a full-height partition with the platform's 10 um.
   * - placement
     - ``common/scan_stitch.tcl`` after global placement, ``common/post_place.tcl`` after legal placement (setup repair without margin, legal placement again, supply connections of the added cells). At the top the legalizer may move a cell up to 1,100 sites and 220 rows, because repair buffers the nets that cross a partition along Steiner trees that run over it.
   * - clock tree
     - ``common/cts.tcl`` or ``crb_top/cts.tcl`` before the tree: the shift clock comes off ``clk`` (the builder stops on two clocks, CTS-0114), the SRAM and partition clock pins come off the net, the clock gates are cloned and stood in for by flops (``common/gate_proxies.tcl``, see Clock gates), the ``scan_en`` fanout is rebuilt as a tree by location, and clock wires are estimated on M5 (M5 and M6 at the top). ``SKIP_CTS_REPAIR_TIMING = 1``, with ``common/post_cts.tcl`` or ``crb_top/post_cts.tcl`` after it: a strong buffer at the clock pin, the gates back on their leaves (``common/gate_leaves.tcl``), each SRAM on the earliest register leaf within 40 um (the partition) or on a BUFx12 of its own beside a nearby leaf buffer (the top), at the top a feed to each partition's clock pin with delay stages that meet the top's mean latency less the partition's own, and delay stages at the root of the top's own tree when the partitions' pins cannot be that early (six in ``closure_1``), the scan chains walked leaf by leaf (``common/scan_by_leaf.tcl``), then the SDC again, setup repair to 20 ps of margin (at most 250 iterations in the partition) and hold repair to 10 ps at both corners with the HB hold cells allowed.
   * - global route
     - ``common/global_route.tcl`` after it (``SKIP_INCREMENTAL_REPAIR = 1``): slew and load repair with a 10% load margin and a slew margin of ``GRT_SLEW_MARGIN`` (10% in the partition, 25% at the top, whose long spine nets came out up to 18% over the limit once extracted), and hold repair, on the routed parasitics. The top first repairs setup there (``crb_top/post_global_route.tcl``).
   * - detailed route
     - ``common/pre_detail_route.tcl`` and ``common/post_detail_route.tcl`` around the router (``common/sram_keepout.tcl``): an M2 obstruction 0.072 um wide, two M2 pitches, along the pin edge of each SRAM, which exists only in the router's session. The SRAMs' pins are on M4 over an obstruction that covers M1 to M4 of the macro, and the router reaches them from the M3 track just outside the edge. At the outline of release 1.1 it ended an M2 jog of the partition's net ``u_runs/bitmap_rdata[59]`` on that track, 13 nm from the SRAM's M2 obstruction, and no later pass of the 57 moved it (run record ``outline_1_1``). The kit update's ECO keeps the same obstruction whenever it routes. At the top, ``make top-route`` then reads the router's markers with ``common/route_markers.tcl`` (``make top-route-check``), which fails on every marker except one whose only sources are a net and an obstruction on M2, inside a keep-out strip and clear of the SRAM, since such a shape breaks no rule of the kit once the keep-out is gone; ``make top-route-check-bad`` adds a short between two nets to the report and must fail. In run ``closure_11`` the router left one such marker, a via's M2 enclosure 5 nm into the keep-out and 67 nm from the pin edge of the move buffer's second SRAM, on the write data net that feeds both banks. The sign-off command's DRC judges the layout without the keep-out.
   * - setup closure
     - ``common/close_setup.tcl`` (``chan-close``) on the routed and filled database, before the final stage: extraction as in the final report, then the cells of every path under ``CLOSE_SETUP_MARGIN`` (20 ps, the flow's repair margin, kept in reserve for the kit update) of setup slack at SS take their SLVT twin, in up to ``CLOSE_ROUNDS`` (16) rounds; at the outline of release 1.1 the partition's eighth round still gained 1.1 ps with seven paths under the margin, where eight rounds had been the limit and under ``CLOSE_SLVT_SHARE`` (20%) of the cells. Flops, clock cells and gates of four or more inputs keep their Vt, since the kit update withdraws the x1 SLVT flops and the SLVT complex gates. The slew round then gives its SLVT twin to the driver of every net with a pin over ``CLOSE_MAX_SLEW`` (300 ps) at SS, the driver's own output pin included, hold buffers too, and takes it back where it leaves a hold miss at FF; a driver still over the limit is named in a warning (FLW-0199). Clock leaf drivers over ``CLOSE_MAX_CLOCK_SLEW`` (70 ps) at SS take theirs. The twins have the same footprint and pins, so no wire moves. The procedures of the twins stand in ``common/vt_twins.tcl``, which the kit update's ECO uses too (Kit update manual, ECO). This stage and the later ones read the SLVT views (``ASAP7_USE_VT = LVT RVT SLVT``).
   * - hold repair of the top
     - ``make top-hold``, after the setup closure of the top: the kit update's ECO steps (``flow/eco/eco.tcl``, ``route.tcl``, ``twins_routed.tcl``; Kit update manual, ECO) run with the frozen kit (``ECO_KIT=frozen``, which withdraws no cell) on the closed database ``5_4_close.odb``, with the flow SDC's margins of that ECO (10 ps behind the partitions' outputs, none at the SRAMs or behind far clock leaves): extraction, the split of clock leaves with a register clock pin over ``TOP_CLOCK_SLEW_TARGET`` (55 ps) at TT (Kit update manual, ECO), Vt twins, and hold buffers to ``TOP_HOLD_MARGIN`` (5 ps) only where a hold miss is left after the twins (``TOP_HOLD_TRIGGER``, 0 ps), then the ECO's detailed route of the changed nets and the twins again on the routed layout, written back as ``5_route.odb``. Buffers are kept to real misses because each detailed route of the top takes 20 to 45 minutes and can stop on a pin without an access point (DRT-1231), after which ``route.tcl`` strips the nets of those pins and routes again. The flow repairs hold at global route on the estimate, and a capture clock can come later on the extracted layout (see Constraints).
   * - all
     - ``CORNERS = slow fast`` with the SS and FF libraries of both Vt flavours, the SRAMs' typical view in both, and at the top the partition's model of each corner

Threshold voltage
-----------------

The flow places and routes with LVT and RVT cells (``ASAP7_USE_VT = LVT RVT``), and only the setup closure on the routed database uses SLVT. A trial of the first RTL with SLVT allowed placed at -2.7 ps with 28.5% of its cells in SLVT, over the specification's 28%, and the kit update withdraws the SLVT cells that repair reaches for first. Without SLVT the same RTL places at -198.8 ps (see Placed results). Those misses were logic depth in RTL, which the choice of Vt should not hide. Once the clock tree was right, the run allocator's search still missed at the partition's clock gates by about 75 ps at global route, so the cells of the failing paths alone take SLVT after routing (see setup closure above), well within the specification's 28%.

``flow/common/loop_slack.tcl`` reports each of the four loops named in the timing budget on a placed database at SS, first as placed, then after every standard cell is swapped in place to its LVT twin. With no SLVT in the design the swap only speeds RVT cells up, so the lower of the two figures is the one to hold against the budget.

The kit update that follows sign-off, the cells that it withdraws and the ECO that takes it are described in the manual Kit update.

Constraints
-----------

Each level has a sign-off SDC per mode and a flow SDC. The flow SDC reads the functional one and lifts its case analysis on ``scan_en``, so that placement and repair also see the scan shift paths and repair their hold. It adds ``scan_clk``, the shift mode's 10 ns clock, on ``clk`` beside ``core_clk``, declares the two physically exclusive, and gives ``scan_en`` its input delay against ``scan_clk`` alone. This follows the interface rule that ``scan_en`` changes only while ``clk`` runs at the shift period (Interface specification, Clock, reset and test), and both sign-off modes hold ``scan_en`` constant, so no sign-off figure rests on it. Timed at the core clock, the fanout from ``scan_en`` to the 11,600 scan flops and 315 clock gates of a partition missed by up to 199 ps after the clock tree (run record ``chan_clock_tree``), because a clock gate sees the clock about 240 ps before the registers. At-speed capture with ``scan_en`` switching between core clock edges is not supported.

.. list-table::
   :header-rows: 1

   * - file
     - clock on ``clk``
     - ``scan_en``
   * - ``constraints/crb_chan_func.sdc``, ``crb_top_func.sdc``
     - ``core_clk``, 1,250 ps
     - 0 by case analysis
   * - ``constraints/crb_chan_shift.sdc``, ``crb_top_shift.sdc``
     - ``scan_clk``, 10,000 ps
     - 1 by case analysis
   * - ``constraints/crb_chan_flow.sdc``, ``crb_top_flow.sdc``
     - ``core_clk``, 1,250 ps
     - free, with a multicycle of 8 from the port
   * - ``constraints/crb_chan_views.sdc``
     - ``core_clk``, 1,250 ps
     - free

Every file sets 30 ps of setup and 8 ps of hold uncertainty, 5% early and late derates on cells and nets, and 10% on the cells of the SRAMs, which have only a typical view. Inputs are driven by ``BUFx4_ASAP7_75t_R``, except in the views SDC, which sets no driving cell because ``write_timing_model`` would count its delay into every arc of the model. Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), and every minimum delay is 0. The top's budgets are those of the specification's limits. Its outputs load 4 fF, and 8 fF on the metadata and host ports. The top's flow SDC adds 30 ps of hold uncertainty at the clock pins of every register on a net that a partition output drives (535 registers of the spine link in run ``closure_3``, 610 clock pins on the placed top of ``closure_4``), because such paths read about 32 ps worse in the routed top's flat timing than at global route through the partition's fast model (run record ``closure_3``); sign-off keeps 8 ps. In run ``closure_4`` none of these paths missed hold in sign-off or flat timing. Only connected partition outputs are taken: an unconnected one has no net, which OpenSTA's ``get_nets`` returns as NULL, and the placed check counts the warnings that this gives as failures. The write data inputs of the move buffer's second SRAM still missed hold at FF by 7.2 ps on the routed top of ``closure_4``, with no such margin; the flow repairs hold only up to global route. Timed with the flow's libraries, that SRAM's worst hold slack fell from +10.1 ps at global route to -7.2 ps on the extracted layout, and the lookup's first data SRAM's from +20.9 to +8.5 ps, while the other five SRAMs of the top lost less or gained. So the top's flow SDC also adds 20 ps of hold uncertainty at the clock pin of each of the top's seven SRAMs, above the largest loss of 17.3 ps; with it, the global-routed top of ``closure_4`` shows the SRAM inputs 20 ps worse at FF (158 inputs under the flow's 10 ps hold margin), which the flow's repair at global route then buffers. The kit update's ECO sets this margin to 0, as it times the extracted layout. The repair at global route is judged on the estimate before ``global_route -end_incremental`` routes the nets that it changed, and on that top the new route shortened the write data net that feeds both move buffer SRAMs (30.2 to 19.9 fF), so the repair's +10.0 ps read -10.1 ps once rerouted (run record ``sram_hold_trial``). The top's ``post_global_route.tcl`` therefore repairs hold again on the rerouted estimate, in up to ``TOP_HOLD_ROUNDS`` (3) rounds, while the worst hold slack is under half of ``HOLD_SLACK_MARGIN``; in that trial one round with one more hold buffer took it to +10.0 ps. A leaf buffer of the top's tree that stands far from its driver also comes later on the extracted layout than on the estimate. In run ``closure_10`` the leaf in front of the spine's east down data payload stood more than 90 um from its driver and took 73.3 ps at FF against 61.1 ps on the estimate, and four endpoints behind it that held +11.6 to +13.3 ps at global route missed hold by up to 2.4 ps on the extracted layout (flat timing check and final report). Of that tree's 252 leaf buffers, 220 stood within 40 um of their drivers and 26 beyond 60 um, all of them under the four branches of the east spine. Once the tree is built, the top's flow SDC therefore adds 15 ps of hold uncertainty at the clock pins of the registers behind every leaf buffer more than 50 um from its driver, through the leaf's clock gates and twin buffers, except those that already carry the partition margin. The kit update's ECO and ``make top-hold`` set this margin to 0.

The partition's budgets are derived from the top's. A channel port of the partition passes through the top's port buffers, in the strip along the south edge, and about 5 um of wire. A ``BUFx2`` driving 5 fF takes 35 ps at SS with the 5% derate, so an output is given the top's 500 ps and 40 ps more. A link port connects a register next to the partition's pin with one next to the pin of the spine or of the neighbouring partition. The cycle is split into 500 ps on each side and 250 ps for the top's wire, so the delay outside each pin is 750 ps. Reset, ``part_id`` and the scan ports come from the top's pins in the spine's segment of the south edge, up to about 225 um away. That route is buffered at the top, and an output is allowed 125 ps on top of the top's 625 ps.

An input that comes straight from a pin of the top needs a larger allowance. The top counts its port budgets from the mean clock arrival at its own registers, but the flat timing counts them from the mean over every register of the chip, partitions included, which is later (475.0 ps at SS in run ``closure_16``). In that run the frozen layout missed flat timing by 4.5 ps from ``scan_in[27]`` into ``u_chan3``, with 750 ps outside the partition's pin. After the ECO, ``ch3_cmd_ready`` reached the pin of ``u_chan3`` 574.8 ps after that reference and missed by 9.4 ps with 540 ps. The channel inputs are therefore allowed 100 ps on top of the top's 500 ps, and reset, ``part_id``, ``scan_en`` and ``scan_in`` 175 ps on top of its 625 ps. The outputs keep the smaller allowances, since every flat path out of a partition met them in that run. In shift mode the smaller allowances are added to the top's 2,500 ps, because the shift paths have nanoseconds of slack. Every output of the partition loads 4 fF.

.. list-table:: Partition port budgets (maximum input and output delay)
   :header-rows: 1

   * - ports
     - ``func`` inputs
     - ``func`` outputs
     - ``shift``
   * - ``ch_*``
     - 600 ps
     - 540 ps
     - 2,540 ps
   * - ``up_*``, ``dn_*``, ``nbr_*``
     - 750 ps
     - 750 ps
     - 2,625 ps
   * - ``rst_n``, ``part_id``, ``scan_en``, ``scan_in``, ``scan_out``
     - 800 ps
     - 750 ps
     - 2,625 ps

Utilization
-----------

Utilization is the area of the placed cells and SRAMs of a level over the level's own area. Every standard cell counts except fillers and decaps, which the LEF marks as spacers. Tap and end cap cells count, because they hold sites that no other cell can take, while fillers and decaps only take the space that the rest leaves after routing. The flow's design area counts the same cells, so a placement log and a final database give comparable figures.

The partition's own area is its core. The top's own area is the spine, the full-height column between ``u_chan1`` and ``u_chan2`` where the top's logic and SRAMs stand, and its cells are those whose origin lies in it. The port buffer strip, the plain channels and the outer margins belong to the row of partitions, since the partitions' height and pins and the channel rule fix their size, and in the first routed top they held only taps (402 um2 of 19,169 um2). Counting them as the top's would put the top at 45.1% of its core less the partitions, and no split of the locked die between spine and partitions could then bring both levels within 2 points of their targets, because the partitions would fall under 52% first. ``flow/plan_outline.tcl`` holds the rule, and ``checks/utilization.tcl`` and ``flow/check_floorplan.tcl`` read it from there, so that the derivation and the checks agree. By this rule the first routed top stood at 53.1%, and closure run 1's at 49.0%, after which the spine was sized again from the measured area (see Outline).

Outline
-------

The outline at RTL freeze follows from the placed areas of both levels, and ``flow/plan_outline.tcl`` (``make plan-outline``) derives it. Given the two synthesis reports alone, the script sizes the levels from the synthesized cell area, with each flop counted as the scan flop that replaces it. Given the two placement logs as well, it takes each level's placed area, the top's less its four partitions, and adds an allowance for the clock trees, hold buffers and later repair to the cells. Release 1.0 took 7%, an estimate, since the first routed partition had grown 14.6% from its placement to its final database, most of it in hold buffers that the scan enable then cost; since release 1.1 the script takes what release 1.0 measured (see Outline of release 1.1). The partition's core is sized for 54% utilization by its cells and SRAMs. The spine, the full-height column between ``u_chan1`` and ``u_chan2``, is the top's own area (see Utilization) and is sized for 52%. Given a locked die as two more arguments, the script keeps it, sizes the partitions for 54% and gives the spine the rest. The four partitions are as tall as the die less the port buffer strip of 5.184 um below them and one row above, and the die is 2.5 times as wide as it is tall. Its width is the four partitions, two plain channels of 4.992 um, two outer margins of 4.992 um and the spine. Because a taller die makes the partitions and the spine narrower, one height satisfies all of this, and the script finds it by bisection.

The height is then rounded to whole rows. The partition's rows plus one are a multiple of 8, which puts its core top on an M4 track, so that its SRAMs flush with the core top have their pins on track. The partition's width is rounded up to whole sites and the spine's to whole M5 tracks. The results are set in the levels' ``config.mk`` as ``CHAN_CORE_SITES``, ``CHAN_CORE_ROWS`` and ``TOP_SPINE_WIDTH``, and the top's die follows from them and the partition's abstract.

.. list-table:: Outline at RTL freeze, from the placements of run ``place_c61bfaa``
   :header-rows: 1

   * - item
     - ``crb_chan``
     - ``crb_top`` own
   * - cells after synthesis
     - 45,087
     - 40,785
   * - placed area, SRAMs included
     - 12,320 um²
     - 17,178 um²
   * - SRAM area
     - 4,213 um²
     - 9,432 um²
   * - area with the 7% allowance
     - 13,182 um²
     - 18,382 um²
   * - utilization target
     - 54%
     - 52% of the spine
   * - area
     - core 24,412 um²
     - spine 35,352 um²
   * - outline
     - 1,959 sites by 855 rows, die 106.218 by 231.390 um
     - spine 148.992 um wide, die 593.838 by 237.870 um (2.50 to 1)

The SRAMs of a partition need 84 um for the extent table, 40 um for the link band and 42 um for the bitmap, with their halos about 170 um, which the 231 um partition holds. The spine's north row needs 122 um of its 149 um.

Spine after closure run 1
~~~~~~~~~~~~~~~~~~~~~~~~~

The allowance of 7% for the clock trees and repairs proved too large for the top once its tree no longer needed hold and delay buffers in bulk: the spine of closure run 1's final database held 17,339 um² of cells and SRAMs (7,907 um² of cells, taps included, and 9,432 um² of SRAMs), 49.0% of its 35,357 um², against 52% with 2 points of tolerance, while the partitions held 52.3% of their cores. With the die locked, a wider partition would take the partitions under 52% before the spine reached 50%. Given ``SPINE_FINAL_AREA=17339`` with the placement logs and the locked die (``make plan-outline``), ``flow/plan_outline.tcl`` sizes the spine for 52% from that area, keeps the partitions' outline, and gives the rest of the die's width to the two plain channels: a spine of 140.544 um and plain channels of 9.216 um, within the channel rule of 10 um. The die, the partitions, their SRAMs and pins, and the order of the south pins are unchanged; ``u_chan1`` stands 4.224 um further east and ``u_chan2`` 4.224 um further west, and the pins of channels 1 and 2 move with them. The top placed with this outline (run record ``spine_trial``) held 50.2% of the spine at placement, against 47.3% for closure run 1's placement, whose final database then held 1.7 points more.

Outline of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 cut the link buffers to six places and took the outline again from its RTL, by the same script and rules with a free die. The two levels of that RTL were placed at release 1.0's outline, and the script took their placed areas. The allowance for what the clock trees and repairs add is no longer the estimate of 7% but what release 1.0 measured from placement to its final databases (run ``closure_6``): the partition's cells grew by 6.4% and the top's by 5.3%, counted from all of the top's own placed cells to those in its final spine. The partitions are then sized for 54% and the spine for 52%, with plain channels of 4.992 um.

.. list-table:: Outline of release 1.1, from the placements of its RTL at release 1.0's outline
   :header-rows: 1

   * - item
     - ``crb_chan``
     - ``crb_top`` own
   * - cells after synthesis
     - 42,219
     - 38,646
   * - placed area, SRAMs included
     - 11,636 um²
     - 16,787 um², strips and channels included
   * - SRAM area
     - 4,213 um²
     - 9,432 um²
   * - area with the measured growth
     - 12,111 um²
     - 17,176 um²
   * - utilization target
     - 54%
     - 52% of the spine
   * - outline
     - 1,870 sites by 823 rows, die 101.412 by 222.750 um
     - spine 144.480 um wide, die 570.132 by 229.230 um (2.49 to 1), 130,691 um²

The die is 7.5% smaller in area than release 1.0's (141,256 um²). It is shorter, so the spine is wider than before (144.480 um against 140.544 um) although it holds less. The partition keeps its four SRAMs, link band and pin order, its SRAMs need about 170 um of its 222 um, and the spine's north row 122 um of its 144 um. The bump pads keep five rows, because they are placed from the core's top. Placed at this outline, the partition held 52.0% of its core and the top 49.6% of its spine; release 1.0's placements at its own outline held 50.2% of the spine and ended at 52.6%.

Floorplan of the partition
--------------------------

The core is ``CHAN_CORE_SITES`` by ``CHAN_CORE_ROWS``, inset by four sites and one row in the die, so that the outer rails and the cells' shapes stay inside it.

The four SRAMs stand in two columns against the outer (west) edge. In each pair the outer SRAM is mirrored (MY) so that its pins, which are all on the left edge on M4, face east across a channel of 300 sites (16.2 um) to the pins of the inner one (R0). The channel holds the registers at the SRAM pins and their hold buffers. The extent table is flush with the north and west core edges. The link band runs from edge to edge under it, clear of its halo, and the bitmap stands below the band on an M4 track. ``macros.tcl`` finds the SRAMs by master name and places them on the site grid with their pins on M4 tracks.

.. list-table:: SRAM placement at the outline of release 1.1 (core origin at 0.216, 0.27 um; release 1.0 had the extent table at 134.160 um and the bitmap at 48.144 um)
   :header-rows: 1

   * - master
     - use
     - outer (MY)
     - inner (R0)
   * - ``fakeram_256x128``
     - extent table
     - 0.216, 138.480
     - 33.156, 138.480
   * - ``fakeram_256x64``
     - bitmap
     - 0.216, 52.464
     - 33.156, 52.464

East of the SRAM columns and below the bitmap the core stays free for the channel data path from the south edge and for the relay between the side edges.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - south
     - ``ch_cmd_*``, ``ch_rd_*``, ``ch_wr_*``, ``ch_bw_*`` in that order from west to east, spread over the edge
     - M5
   * - east (inner)
     - ``up_dat_*``, ``dn_dat_*``, ``up_msg_*``, ``dn_msg_*`` from the top of the link band downwards; ``clk``, ``rst_n``, ``scan_en``, ``part_id``, ``scan_in``, ``scan_out`` from 2 um above the south edge, every fourth track
     - M4 and M6, M4 for the control pins
   * - west (outer)
     - ``nbr_up_*`` and ``nbr_dn_*``, each level with its inner twin (``up_*`` and ``dn_*``) on the same layer
     - M4 and M6

The link band is ``LINK_BAND_HEIGHT`` (40 um) high. Its top lies 2 um under the extent table, which puts it level with the spine's routing band at the top, and the data lanes take its upper part, next to that band. It uses every other track of M4 and of M6 and skips the M6 slots within 0.1 um of a power strap. The twin pins of two copies placed side by side line up, so the relay wires cross the channel between ``u_chan0`` and ``u_chan1`` straight. The control pins sit at the south end of the inner edge because the top drives them from the spine's segment of the south edge, and for an outer partition that route runs through the port buffer strip under the inner one.

The power grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch, offset 0.513 um), and its supply pins are the M6 straps, which the top's M7 straps cross. The SRAMs' VDD and VSS run across them on M4 and are joined by vias to the M5 straps over them. The south pins on M5 keep pdngen's via stacks off the bottom VSS rail, whose M5 pad would come 7 nm from their ends, so ``pdn.tcl`` ties that rail to the next VSS rail with an M3 jumper three tracks wide, four tracks west of each VSS strap. Without it the first routed partition dropped 1.04% on VSS at its bottom right corner. Taps stand every 25 um in each row, and each row segment ends in a tap cell on both sides. The partition routes on M2 to M6.

Partition views
---------------

``chan-views`` writes the partition's abstract with ``write_abstract_lef -bloat_occupied_layers`` and its timing models at SS, FF and TT with ``write_timing_model``, from the placed database until the routed one exists. The flow reads the first two, and sign-off also needs the typical one. Each model is written in a session that has read only its own corner's libraries, because with several corners loaded every model gets the slow clock-to-output. The sessions read ``constraints/crb_chan_views.sdc``, without a driving cell, set the source latency to zero and propagate the clock once a tree exists. The models of a placed partition have ideal clocks and placement parasitics, so top-level figures that rest on them are estimates. Before it writes the abstract, ``views.tcl`` cuts each M6 supply strap halfway between the M5 vias that feed it, because the top's IR-drop analysis ties a macro's current to the middle of each of its pin shapes, and a strap written whole put each partition's current on its centre line. The pieces abut, so the metal is unchanged.

The models' arcs are constants, each taken at one slew on its input pin, and the models give the inputs no slew limit. In closure run 1 the routed top drove 517 of the partitions' 3,724 input pins slower than 60 ps at SS and 15 slower than 200 ps, up to 444 ps at ``u_chan0/scan_in[1]``, and no check saw it, since the models set no limit there. At ``u_chan0/rst_n`` (306 ps) the partition's first cell took 285 ps at SS, its input wire included, in flat timing, where the model had assumed a sharp edge: flat timing missed setup there by 37.7 ps, while the top's timing on the model met it by 73.2 ps (OpenROAD on the flow's extraction). A limit of 60 ps on every data input of the models, with the slow model taken at that slew, stopped the top's timing-driven global placement in the resizer (RSZ-2008, wire step options empty, at a port buffer), and a limit of 100 ps stopped it too (RSZ-2007, then a logger error), on the placement of run ``spine_trial``. The limit is therefore not in the models. Instead ``crb_top/pin_buffers.tcl``, sourced by the top's ``post_cts.tcl`` before timing repair, puts a dont-touch ``BUFx4`` next to the pins of each partition that a net reaches slower than ``CHAN_PIN_SLEW`` (60 ps, ``crb_top/config.mk``) at SS, so that a short wire from a strong buffer drives them (run record ``pin_buffer_trial``: 573 buffers, 12 inputs left between 70.6 and 96.5 ps after the tree's repair). No check of ``signoff`` judges the slew at a partition pin, since the models set no limit there; flat timing sees its effect.

Hand-off views
--------------

Once a level has its final database, ``chan-views`` and ``top-views`` (and ``chan-eco-views`` and ``top-eco-views`` for the kit update's ECO, with the updated copy of the kit) write the full set that chip integration receives into the level's ``views`` folder, through the recipe ``hand_off_views`` of ``flow/flow.mk``: the abstract (``LEVEL.lef``), a timing model at each of SS, FF and TT (``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``), the SDC of each mode as the layout resolves it (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, with each port's reference pin), the final netlist (``LEVEL.v``), the extracted parasitics under each corner's name (``LEVEL_SS.spef``, ``LEVEL_FF.spef``, ``LEVEL_TT.spef``) and the GDS (``LEVEL.gds``, at the top with the partitions merged). The kit has one set of extraction rules for all three corners, so the three SPEF files hold the same extraction; they are named by corner so that a chip flow that reads one a corner finds each. Every timing model and every mode's SDC is written in a session of its own.

Floorplan of the top
--------------------

The top's die follows from the partition's abstract and ``TOP_SPINE_WIDTH`` (``crb_top/floorplan.tcl``). The core is inset by four sites and one row, and its top is a multiple of 2.16 um, a whole number of rows and of M4 tracks, so that SRAMs flush with it have their pins on track.

``crb_top/partitions.tcl`` finds the four copies of ``crb_chan`` by master and places them in a row on the south edge, 5.184 um above the die edge, west to east ``u_chan0`` and ``u_chan1`` upright (R0) and ``u_chan2`` and ``u_chan3`` mirrored (MY), so that every inner edge faces the spine. Each copy's left edge is on the M5 track grid, and a mirrored copy's right edge lies half a pitch off it, so that the south pins of every copy are on the top's M5 tracks. The plain channels between the outer and inner copies are about 5 um wide (4.998 um at the current outline). The strip under the partitions holds the top's port buffers and the control routes to the outer partitions, and the margins at the die's east and west edges hold the ties of the outer partitions' unused relay inputs. The partitions' offset of 5.184 um is a whole number of M4 and M6 tracks, so their link pins stay on the top's tracks.

``crb_top/macros.tcl`` places the spine's SRAMs by query, each on the site grid and with its pins on M4 tracks.

- The north row, flush with the core top and centred in the spine, holds the data SRAMs of ways 0 and 1 as a pin-facing pair (MY and R0) around a channel of 10.8 um that holds their L2 registers, then the tag SRAM back to back with way 1 and mirrored, so that its pins face a middle channel of 16.2 um, then ways 2 and 3 as a second pair. The way select sits in the middle channel and under the tag SRAM, between the two pairs.
- The link band, ``TOP_BAND_HEIGHT`` (15 um) high, runs across the spine under the north row. Over the SRAMs only M6 runs east to west, so the partition links cross the spine here. A soft placement blockage keeps the placer's cells out of the band and still lets repair buffer the lanes.
- The move buffer pair stands directly under the band, centred, with both SRAMs facing one central channel of 10.8 um that opens into the band.
- The host and metadata logic is left to the placer in the south of the spine, where its pins are.

Every signal pin of the top is on the south edge on M5, in the order of ``flow/crb_top/pin_order.txt``. That file is written by ``flow/crb_top/pin_order.tcl`` from the port list of ``rtl/crb_top.sv`` and is committed as the pin order handed to the controller complex. It lists channel 0, channel 1, the host ports, ``clk``, ``rst_n`` and the scan ports, the metadata ports, channel 2 and channel 3. Each channel group is in its partition's south order, reversed for the mirrored copies. ``crb_top/pins.tcl`` places every channel pin straight below the partition pin that its net reaches, and spreads the other pins over the spine's segment of the edge, at least two M5 tracks apart.

The top's grid has M1 and M2 rails, M5 and M6 straps as in the partition, M7 straps (0.544 um), and the chip's M8 and M9 straps under the bump pads. Over the partitions the M7 straps stand at 21.6 um a pair and cross the partitions' M6 supply pins, and over the spine and the strips at 10.8 um, half that pitch, for the spine's seven SRAMs. The partitions have a macro grid of their own whose M7 straps replace the core grid's over them. Both rails share each row of bump pads, so that the north row lies over the spine's SRAMs for VDD and VSS alike. The pad sites and rows follow the rule of the integration notes (Power), which ``crb_top/bumps.tcl`` holds. ``pdn.tcl`` sources it for the core of the database, and ``crb_top/bump_sources.py`` runs it on the die that it derives from the committed ``config.mk`` files as ``crb_top/floorplan.tcl`` does. Each row has one M8 strap of each rail under its pads, and each pad lands on five M9 straps, so that its current enters M8 across 14.8 um of its 16 um. The M8 and M9 straps are 2 um wide, the kit's maximum. The vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and those from M8 to M9 one of 0.114 um, because pdngen's default arrays break the kit's via spacing. The supply pins of the top are its M9 straps, and ``crb_top/bump_sources.py`` writes the parts of them under the pads as the supply sources of the IR-drop analysis (``signoff/crb_top_bumps.toml``, ``make top-bumps``), which must be written again whenever the outline changes. ``checks/bumps.tcl`` (``make check-bumps``) fails unless every source lies on an M9 strap of its own net inside the core and every landing of the built grid has sources. The bottom VSS rail has the partition's M3 jumpers. The top routes signals on M2 to M7.

Scan
----

``scan_replace.tcl`` swaps every ``DFFHQNx<n>`` for the ``SDFHx<n>`` of the same Vt after the floorplan, connects its SE to ``scan_en``, and stops on any other register without a scan twin. It also connects to ``scan_en`` the test enable of any clock gate that is tied off. Both flops store D inverted on QN, and SDFH also inverts SI, so each flop of a chain inverts.

``scan_stitch.tcl`` runs after global placement. It walks the flops in rows of 5.4 um, in alternate directions, and cuts the walk into one chain per ``scan_in`` bit of the level, each of at most 2,000 flops. A ``scan_in`` bit that already reaches a hardened partition belongs to that partition's chain and is left alone, so the partition stitches six chains and the top eight (``scan_in[7:0]``), while bits 8 to 31 pass through the partitions as the RTL connects them. A chain starts at a buffer on ``scan_in[i]`` and ends at a buffer on ``scan_out[i]``, with an inverter ahead of it when the chain is odd, so that every chain passes its data through uninverted. Before the walk is cut, each chain takes as its last flop the one nearest its ``scan_out`` pin, leaving out any flop that samples an input port (the reset pipeline's first stage among them), because the functional mode times ``clk`` to ``scan_out`` like any output and the first routed partition took 842 ps there. The RTL's tie on ``scan_out`` is removed. Repair and legal placement then follow. The chain figures of a run stand in the log of its global placement (FLW-0133).

After the clock tree, ``scan_by_leaf.tcl`` keeps each chain's flops, its first and its last, and orders the flops in between leaf by leaf, in the order in which the placement walk first met each leaf. Neighbours on one leaf see no skew on the scan input (FLW-0166 gives the inputs moved).

Clock gates
-----------

The RTL has 315 clock gates in a partition, some with 640 registers. The tree builder puts clock gates on a tree of its own, balances their clock pins against the registers without the gates' own delay, and builds a subtree below each gate. In the first routed partition a gate then saw the clock up to 150 ps before its registers, so that its enable path lost that time, and its registers came up to 156 ps after the ungated ones, which cost 8,372 hold buffers.

The flow therefore builds the tree as if every gate were a register. ``gate_proxies.tcl`` clones each gate for every group of at most ``CTS_GATE_FANOUT`` (24 in the partition, 16 at the top, where 24 left the response queue entries' leaves at 60.2 to 66.2 ps of clock slew at TT; run record ``clock_gate_trial``) of its registers that fit within twice ``CTS_CLUSTER_DIAMETER``, split by location, and sets every gate to ``CTS_GATE_CELL`` (``ICGx4_ASAP7_75t_L``). Each gate is then stood in for by ``CTS_GATE_PROXIES`` (5) fixed ``DFFHQNx1`` flops at its place, because its clock pin loads 2.13 fF against a flop's 0.46 fF. They stand a site apart and off the origin of any other cell, since the builder keeps only one of several sinks at one point. After the tree, ``gate_leaves.tcl`` connects each gate to the leaf net that most of its stand-ins joined, gives the ungated registers of each leaf a ``CTS_TWIN_CELL`` (``BUFx4``) of their own on that leaf, and buffers the enable nets, which now reach every clone. Every register then sits one stage below a leaf buffer, behind a gate or a buffer of about the same delay. The stand-ins are removed after hold repair, because removing them earlier made ``repair_design`` stop (ORD-2018). The run record ``chan_clock_gates`` compares this tree with the first one and with the variants that failed.

Checks
------

.. list-table::
   :header-rows: 1

   * - script
     - fails on
   * - ``flow/common/check_placed.tcl`` (end of ``chan-place`` and ``top-place``)
     - a warning while the flow SDC is read (a name that matches nothing), any finding of ``check_setup`` (unconstrained endpoints, unclocked registers, loops), a macro without a timing view, a macro that is not fixed, leaves the core or overlaps another, ``check_placement``, a supply pin that is not on a supply net, ``check_power_grid`` on VDD or VSS
   * - ``signoff run --early`` (``chan-check``, ``top-check``)
     - the SDC checks, the exceptions and the tap rule, in both modes
   * - ``flow/check_floorplan.tcl`` on a partition (``chan-check``)
     - an outline off ``CHAN_CORE_SITES`` by ``CHAN_CORE_ROWS``, a core top off the M4 tracks, utilization off 54% by more than 6 points, an SRAM that is not upright or fixed, off the site grid or M4 tracks, less than 14 um from a core edge without being flush, with pins toward a core edge or facing no other SRAM within 30 um, a cell in an SRAM's keep-out, a pin on the wrong edge, out of the south order, off its twin's height, above M6, on a supply strap or over an SRAM, supply pins off M6, routing layers beyond M6, a chain that breaks, forks or does not end at its own ``scan_out``, more than 2,000 flops on a chain, a register on no chain, an SE off ``scan_en``
   * - ``flow/check_floorplan.tcl`` on the top (``top-check``)
     - an aspect ratio off 2.5 by more than 0.2, a spine off ``TOP_SPINE_WIDTH`` or off 52% utilization by more than 6 points, partitions out of the order ``u_chan0`` to ``u_chan3``, not R0, R0, MY, MY, not fixed, not level, more than 6 um above the core's south edge, a plain channel over 10 um, the SRAM rules above (the tag SRAM facing the middle channel instead of another SRAM), an SRAM outside the spine, a data or tag SRAM off the north row, no link band of 10 to 15 um under the row or a macro in it, a move buffer that is not directly under the band or whose halves do not face each other, a cell in a macro's or partition's keep-out, M7 straps over the spine at other than twice the density over a partition, supply pins off M9, a signal pin above M7, off the south edge, out of the pin order file's order, a channel pin not straight below its partition's pin, another pin outside the spine's segment, the scan rules above, where a chain may pass through a partition from its ``scan_in`` to the ``scan_out`` of the same bit

First synthesis
---------------

The partition's first synthesis (slow corner, before scan) set ``SEARCH_WIDTH``. The counts include the buffers that ABC inserts, and the areas are those of the cells without the SRAMs.

.. list-table::
   :header-rows: 1

   * - ``SEARCH_WIDTH``
     - cells
     - flops
     - cell area
   * - 64
     - 77,244
     - 12,620
     - 9,670 um²
   * - 128
     - 69,154
     - 11,526
     - 8,763 um²
   * - 256
     - 75,108
     - 11,267
     - 9,361 um²

128 comes nearest to the planned 25,000 instances and stays the parameter's value. At 64 the row summaries add more flops than six chains of 2,000 can hold. Even at 128 the partition has 2.8 times the planned cells. The four link receivers, each with an 8-entry buffer, take 28,184 cells and the run allocator 14,476. The top's own logic synthesizes to 76,516 cells (9,892 um²) and 14,876 flops, of which the spine's two 8-entry link receivers take 28,824 cells. At the planned 81 by 171 um the partition's floorplan is 94.5% full before scan and macro placement stops (MPL-0065), so the outline above replaces the planned one. The link receivers and the top's queues were then rebuilt with clock-gated entries, which took the partition to 45,087 cells and the top's own logic to 40,785 at the same width, still 1.8 and 2.5 times the planned counts.

Placed results
--------------

Both levels were placed from the RTL of commit ``c61bfaa`` at the outline of this manual, the top with the partition's model written from its placed database. No level has been routed in detail or signed off, and the top's figures rest on that model and on the SRAMs' typical view, so they are estimates. The slack is after the flow's repair at placement, at SS with the specification's derates and uncertainty.

.. list-table:: Placement at SS (``SEARCH_WIDTH`` 128, LVT and RVT)
   :header-rows: 1

   * - level
     - synthesized cells
     - placed instances
     - utilization
     - WNS
     - TNS
     - place time
   * - ``crb_chan``
     - 45,087
     - 53,925
     - 56% of the core
     - -1.7 ps
     - -4.4 ps
     - 15 min
   * - ``crb_top``
     - 40,785
     - 56,089
     - 52.3% of the spine
     - -30.0 ps
     - -15,712 ps
     - 14 min

Earlier placements missed by up to 366.9 ps in the run allocator, whose cursor compare and group choice stood in front of the run search. The allocator now searches both group registers at once and chooses after the search, and it registers the free runs of each group beside the group's bits (run record ``chan_allocator_loop``). The top's worst paths end at the scan enable pins of the side operations' retry queue, because the flow times ``scan_en`` at the core clock.

.. list-table:: Timing loops at SS after placement (``chan-loops``, ``top-loops``)
   :header-rows: 1

   * - loop
     - as placed
     - with LVT cells alone
     - worst path
   * - L3 way select
     - 238.2 ps
     - 405.4 ps
     - L2 data row to the response queue
   * - L1 hazard compare
     - 296.5 ps
     - 402.2 ps
     - tracker entry to the relocation job count
   * - extent update
     - 113.8 ps
     - 180.8 ps
     - queue read slot to the result register
   * - run allocator
     - 6.0 ps
     - 31.7 ps
     - request register to the cursor

The top's trial global route ended with no overflow on any layer, and without repair after the route its slack was -76.5 ps.

.. list-table:: Global route of the link band (``top-band``, band 143.1 by 15 um)
   :header-rows: 1

   * - layer
     - direction
     - tracks used in the band
     - used under the band
     - overflow
   * - M2
     - horizontal
     - 77.1%
     - 72.1%
     - 0
   * - M3
     - vertical
     - 44.4%
     - 64.2%
     - 0
   * - M4
     - horizontal
     - 73.0%
     - 53.1%
     - 0
   * - M5
     - vertical
     - 44.2%
     - 45.9%
     - 0
   * - M6
     - horizontal
     - 77.8%
     - 50.5%
     - 0
   * - M7
     - vertical
     - 43.8%
     - 42.3%
     - 0

The used share counts every track that the router may not take, so it includes the supply straps and the platform's reserve of 25% on every layer. The band carries the links on its horizontal layers, M2, M4 and M6, which the narrower spine now fills to 77%.
