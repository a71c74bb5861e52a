Physical flow
=============

Each level is built by OpenROAD-flow-scripts (ORFS) on ASAP7, with the project's own constraints, floorplan, pin, power grid and scan scripts as hooks. The channel partition ``crb_chan`` is built first. The top level ``crb_top`` reuses the shared settings and hooks in ``flow/common`` and is not set up yet. The flow runs each level into ``build/flow/<level>`` with ``NUM_CORES`` threads (4 by default).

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
   * - ``chan-clean``
     - removes ``build/flow/crb_chan``

The RTL file list comes from ``designs/crb_chan.json``. ``CHAN_SEARCH_WIDTH`` sets the parameter ``SEARCH_WIDTH``, and ``CHAN_CORE_SITES`` widens the core for a trial off the planned outline (``check_floorplan.tcl`` then fails on the outline).

Settings and hooks
------------------

``flow/common/settings.mk`` holds what both levels share, and ``flow/<level>/config.mk`` what is particular to a level. The platform sets ``DONT_USE_CELLS`` after the design's configuration, so ``flow.mk`` gives it on make's command line, with ``DFFHQx4`` added because that flop has no scan twin.

.. list-table::
   :header-rows: 1

   * - stage
     - settings and hooks
   * - synthesis
     - slow corner (``CORNER = WC``), Vt order LVT, RVT, SLVT, no adder map, ``SYNTH_ARGS = -noabc``, hierarchical synthesis keeping every module, slang frontend (the RTL has concurrent assertions). The RTL instantiates its clock gates through ``crb_clock_gate``, so Yosys infers none.
   * - floorplan
     - ``crb_chan/floorplan.tcl`` (outline, before initialization), ``crb_chan/pins.tcl`` (as ``FOOTPRINT_TCL``, so ORFS places no pin itself), ``common/scan_replace.tcl`` (after the floorplan)
   * - macros, taps, grid
     - ``crb_chan/macros.tcl``, ``common/tapcell.tcl``, ``crb_chan/pdn.tcl``
   * - placement
     - ``common/scan_stitch.tcl`` after global placement, ``common/post_place.tcl`` after legal placement (setup repair without margin, legal placement again, supply connections of the added cells)
   * - clock tree
     - ``SKIP_CTS_REPAIR_TIMING = 1``, with ``common/post_cts.tcl`` reading the SDC again once the tree is built, then repairing setup to 40 ps and hold to 10 ps of margin at both corners
   * - all
     - ``CORNERS = slow fast`` with the SS and FF libraries of the three Vt flavours, and the SRAMs' typical view in both

Constraints
-----------

Each level has a sign-off SDC per mode and a flow SDC. The flow SDC reads the functional one and lifts its case analysis on ``scan_en``, so that placement and repair also see the scan shift paths and repair their hold.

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
     - free

Every file sets 30 ps of setup and 8 ps of hold uncertainty, 5% early and late derates on cells and nets, and 10% on the cells of the SRAMs, which have only a typical view. Inputs are driven by ``BUFx4_ASAP7_75t_R``. Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), and every minimum delay is 0. The top's budgets are those of the specification's limits. Its outputs load 4 fF, and 8 fF on the metadata and host ports.

The partition's budgets are derived from the top's. A channel port of the partition passes through one port buffer of the top, in the 5 um strip along the south edge, and about 5 um of wire. A ``BUFx2`` driving 5 fF takes 35 ps at SS with the 5% derate, so the top's 500 ps grows by 40 ps. A link port connects a register next to the partition's pin with one next to the pin of the spine or of the neighbouring partition. The cycle is split into 500 ps on each side and 250 ps for the top's wire, so the delay outside each pin is 750 ps. Reset, ``part_id`` and the scan ports come from the top's pins in the spine's segment of the south edge, up to about 225 um away. That route is buffered at the top and is allowed 125 ps on top of the top's 625 ps. In shift mode the same allowances are added to the top's 2,500 ps. Every output of the partition loads 4 fF.

.. list-table:: Partition port budgets (maximum input and output delay)
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``ch_*``
     - 540 ps
     - 2,540 ps
   * - ``up_*``, ``dn_*``, ``nbr_*``
     - 750 ps
     - 2,625 ps
   * - ``rst_n``, ``part_id``, ``scan_en``, ``scan_in``, ``scan_out``
     - 750 ps
     - 2,625 ps

Floorplan of the partition
--------------------------

The planned partition holds 25,000 cells of about 0.13 um² (3,250 um²) and four SRAMs (4,212 um²), which fill 54% of 13,800 um². The core is 1,492 sites by 631 rows (80.57 by 170.37 um), inset by four sites and one row in a die of 81.0 by 170.91 um, so that the outer rails and the cells' shapes stay inside the die. The core's top edge (170.64 um) is a whole number of M4 tracks, which puts the pins of an SRAM flush with it on track.

The four SRAMs stand in two columns against the outer (west) edge, the extent table against the north edge and the bitmap below it. In each pair the outer SRAM is mirrored (MY) so that its pins, which are all on the left edge on M4, face east across a channel of 300 sites (16.2 um) to the pins of the inner one (R0). The channel holds the registers at the SRAM pins and their hold buffers. Both columns are flush with the west and north core edges, and the gap of 0.96 um between the pairs is under the row halo, so no short row is left between them. ``macros.tcl`` finds the SRAMs by master name and places them on the site grid with their pins on M4 tracks.

.. list-table:: SRAM placement (core origin at 0.216, 0.27 um)
   :header-rows: 1

   * - master
     - use
     - outer (MY)
     - inner (R0)
   * - ``fakeram_256x128``
     - extent table
     - 0.216, 86.64
     - 33.156, 86.64
   * - ``fakeram_256x64``
     - bitmap
     - 0.216, 43.68
     - 33.156, 43.68

Below the SRAMs the south-west and south-east quarters stay free for the channel data path from the south edge and for the relay between the side edges.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - south
     - ``ch_cmd_*``, ``ch_rd_*``, ``ch_wr_*``, ``ch_bw_*`` in that order from west to east, spread over the edge
     - M5
   * - east (inner)
     - ``up_dat_*``, ``dn_dat_*``, ``up_msg_*``, ``dn_msg_*`` from the south upwards, from 2 um; ``scan_in``, ``scan_en``, ``rst_n``, ``clk``, ``part_id``, ``scan_out`` about the middle, every fourth track
     - M4 and M6, M4 for the control pins
   * - west (outer)
     - ``nbr_up_*`` and ``nbr_dn_*``, each level with its inner twin (``up_*`` and ``dn_*``) on the same layer
     - M4 and M6

The link band uses every other track of M4 and of M6 and skips the M6 slots within 0.1 um of a power strap. The twin pins of two copies placed side by side line up, so the relay wires cross the 5 um channel between ``u_chan0`` and ``u_chan1`` straight.

The power grid has M1 and M2 rails on every row, M5 straps (0.12 um, 5.4 um pitch) and M6 straps (0.288 um, 5.4 um pitch, offset 0.513 um), and its supply pins are the M6 straps, which the top's M7 straps cross. The SRAMs' VDD and VSS run across them on M4 and are joined by vias to the M5 straps over them. Taps stand every 25 um in each row, and each row segment ends in a tap cell on both sides. The partition routes on M2 to M6.

Scan
----

``scan_replace.tcl`` swaps every ``DFFHQNx<n>`` for the ``SDFHx<n>`` of the same Vt after the floorplan, connects its SE to ``scan_en``, and stops on any other register without a scan twin. It also connects to ``scan_en`` the test enable of any clock gate that is tied off. Both flops store D inverted on QN, and SDFH also inverts SI, so each flop of a chain inverts.

``scan_stitch.tcl`` runs after global placement. It walks the flops in rows of 5.4 um, in alternate directions, and cuts the walk into one chain per ``scan_in`` bit (six in the partition), each of at most 2,000 flops. A chain starts at a buffer on ``scan_in[i]`` and ends at a buffer on ``scan_out[i]``, with an inverter ahead of it when the chain is odd, so that every chain passes its data through uninverted. The RTL's tie on ``scan_out`` is removed. Repair and legal placement then follow. The chain figures of a run stand in the log of its global placement (FLW-0133).

Checks
------

.. list-table::
   :header-rows: 1

   * - script
     - fails on
   * - ``flow/common/check_placed.tcl`` (end of ``chan-place``)
     - a warning while the flow SDC is read (a name that matches nothing), any finding of ``check_setup`` (unconstrained endpoints, unclocked registers, loops), an SRAM that is not fixed, leaves the core or overlaps another, ``check_placement``, a supply pin that is not on a supply net, ``check_power_grid`` on VDD or VSS
   * - ``signoff run --early`` (``chan-check``)
     - the SDC checks, the exceptions and the tap rule, in both modes
   * - ``flow/check_floorplan.tcl`` (``chan-check``)
     - an outline off 81 by 171 um, utilization off 54% by more than 6 points, an SRAM that is not upright, off the site grid or M4 tracks, less than 14 um from a core edge without being flush, with pins toward a core edge or facing no other SRAM, a cell in an SRAM's keep-out, a pin on the wrong edge, out of the south order, off its twin's height, above M6, on a supply strap or over an SRAM, supply pins off M6, routing layers beyond M6, a chain that breaks, forks or does not end at its own ``scan_out``, more than 2,000 flops on a chain, a register on no chain, an SE off ``scan_en``
