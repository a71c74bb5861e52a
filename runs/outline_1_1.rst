Outline of release 1.1
======================

The outline of release 1.1 was derived from placements of its RTL (link lanes at six places, commit ``51c76c5``) and then tried: both levels placed at the new outline, and the partition taken through its clock tree and global route. Flow of ``e055c4d`` with the outline of ``e984577``, in one build folder, 6 threads for placement and 4 for the partition's tree and global route.

Derivation
----------

Synthesis of the new RTL gave 42,219 cells in the partition (45,087 in release 1.0) and 38,646 in the top's own logic (40,362). Both levels were placed at release 1.0's outline (``make chan-place``, ``chan-views`` from the placed database, ``make top-place``):

::

    crb_chan 3_5_place_dp.log: Design area 11636 um^2 48% utilization.
    crb_top  3_5_place_dp.log: Design area 115098 um^2 82% utilization.

against 12,269 and 115,446 um² in ``closure_6``. ``make plan-outline PLACE_LOGS=...`` then gave:

::

    crb_chan: 42219 cells, 7898 um2 of cells, 4213 um2 of SRAMs, core of 22428 um2 at 54%
    crb_top: 38646 cells, 7744 um2 of cells, 9432 um2 of SRAMs, own area of 33032 um2 at 52%
    partition: 1870 sites by 823 rows, die 101.412 by 222.750 um, utilization 54.0%
    top: spine 144.480 um wide, own area 33041 um2 of a core of 130276 um2, utilization 52.0%
    top die: 570.096 by 229.230 um, aspect 2.49

The growth from placement to the final database is that of ``closure_6`` (6.4% on the partition's cells, 5.3% on the top's), where release 1.0's derivation had assumed 7% for both and left the partitions at 52.3% and the spine at 49.0% until the spine was narrowed. The top's floorplan rounds the core to whole sites, so the die is 570.132 by 229.230 um, 130,691 um² against 141,256 um².

At this height the bump rows counted from the core's south edge would have lost the north row, the one over the spine's SRAMs: a first row 25 um above the edge leaves 4 rows on a core of 228.69 um. The rows are now placed from the core's top (``flow/crb_top/bumps.tcl``), which keeps 5 rows; release 1.0's die gives the same sources byte for byte. The new die has 23 pad sites in a row, 12 of VSS and 11 of VDD.

Placement at the new outline
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_chan``, release 1.0 (``closure_6``)
     - ``crb_chan``, new outline
     - ``crb_top``, new outline
   * - utilization at placement (project's check)
     - 50.2% (from 12,269 um²)
     - 52.0% of 22,439 um²
     - 49.6% of the spine, 33,041 um²
   * - floorplan check, placed check, pin order, channels
     - pass
     - pass (``check_floorplan: clean``, 10,333 registers on 6 chains)
     - pin order 2,687 south pins, widest channel 5.00 um
   * - bump sources on the built grid (``check-bumps``)
     - pass
     - \-
     - pass, 2,400 VSS and 2,200 VDD sources

The partition at the new outline was then taken through its clock tree and global route:

.. list-table:: ``crb_chan`` after the clock tree and at global route, flow timing at SS
   :header-rows: 1

   * - figure
     - release 1.0 (``closure_6``)
     - new outline
   * - worst setup slack after the tree's repair
     - -33.2 ps
     - -44.3 ps
   * - setup TNS after the tree's repair
     - -502 ps
     - -644 ps
   * - hold buffers after the tree
     - \-
     - 1,708
   * - worst setup slack at global route
     - -74.8 ps
     - -86.6 ps
   * - setup TNS at global route
     - -2,414 ps
     - -2,440 ps
   * - global route overflow
     - 0
     - 0 (M3 at 43.8% of its resource, M2 at 36.5%)
   * - design area at global route
     - \-
     - 12,128 um², 54% of the core

Release 1.0's partition went from -74.8 ps at global route to +20.9 ps at sign-off through detailed routing and the setup closure by Vt twins. The new outline starts 11.8 ps worse with the same routing resource, so its margin after closure is expected to be smaller; it has not been measured.

The partition was then routed in detail and closed (``make chan-route chan-close`` at 14 threads, 11:01 to 11:31):

::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M2
    Metal Spacing        1
    [INFO FLW-0192] before: setup WNS -90.9 ps, TNS -2205.9 ps at SS, hold WNS 1.9 ps at FF, SLVT 0.00%
    [INFO FLW-0194] after: setup WNS 7.1 ps, TNS 0.0 ps at SS, hold WNS 1.9 ps at FF, 782 cells to SLVT for setup and 0 for slew, 0 to RVT, SLVT 1.57%

.. list-table:: ``crb_chan`` routed and closed, flow timing on the extracted layout
   :header-rows: 1

   * - figure
     - release 1.0 (``closure_6``)
     - new outline
   * - router violations
     - 0
     - 1, M2 spacing at ``u_runs/bitmap_rdata[59]``, 13 nm from the west edge of the bitmap SRAM ``u_low`` (33.143 to 33.156, 65.871 to 65.889 um)
   * - setup before the closure
     - -68.8 ps, TNS -1,670 ps
     - -90.9 ps, TNS -2,206 ps
   * - setup after the closure
     - +20.9 ps, 687 cells to SLVT in 6 rounds
     - +7.1 ps, 782 cells to SLVT in 8 rounds, 7 paths still under the 20 ps margin
   * - hold at FF
     - +2.3 ps
     - +1.9 ps
   * - SLVT share
     - 1.32%
     - 1.57%

The partition at the new outline meets setup and hold in the flow's timing, but keeps 7.1 ps where release 1.0 kept 20.9 ps, less than the 20 ps that the closure reserves for the kit update, and its router leaves one spacing fault at a pin of the bitmap SRAM, which now stands at 52.464 um where release 1.0 had it at 48.144 um. Neither the final stage, the views nor sign-off ran on it.

The top at the new outline was taken into its clock tree at 3 threads, on the partition's views written from its placed database, since no routed partition of the new outline existed. The step failed:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3751 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 18 instances:
    [ERROR DPL-0036] Detailed placement failed.

The hold repair after the tree met -104.5 ps at ``u_chan3/ch_cmd_ready`` and could not close it, and its 3,751 buffers (334 in ``closure_6``, on the routed partition's views) left 18 of the top's input port buffers without a legal place. The top's flow is built to read the routed partition's views, whose clock insertion it balances to (flow manual), and the views of a placed partition carry ideal clocks, so this trial does not judge the new outline; the top must be tried again on the routed partition of the new outline.

Not run
-------

Only the partition was routed in detail at the new outline, no sign-off ran on either level, and the top's clock tree, hold repair and routing at the shorter die are untried on the views that the flow uses. The integration notes still give release 1.0's outline, pin tables and bump sites.
