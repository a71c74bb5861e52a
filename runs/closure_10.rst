Closure run 10: make signoff of the repaired RTL
================================================

``make signoff`` (``--record``) in a fresh clone of ``25a4e71``, the first commit with the repair of the four port faults of release 1.1 (design review, DR-24 to DR-27), its ``build/`` a new empty folder under ``/var/cache``, the locked files reachable from the clone's folder before the first step, started at 18:39:25. The outline, pin order, SRAM placement and flow are those of release 1.1; only the RTL changed. The kit update's ECO is the script of release 1.1 (``flow/eco/``), which names no instance of the layout, so no ECO script or patch is left unused by the new layout.

This record was written while the run went on, and gives what had ended by then.

Partition
---------

The partition's flow took 142 minutes (18:39 to 21:01) at 12 threads, against 66 in ``closure_9``. A rehearsal of ``.ci/run`` at the lowest priority ran beside its placement (18:39 to 19:20), and a mutant run of each level at three threads and the benches of both levels beside its routing, so the figure is not comparable with ``closure_9``'s. The router reported 50.6 minutes of its own and ended with 0 violations (19,520 after its first pass, 2,853 and 2,163 after the next two).

.. list-table:: Stage times (file times of each stage's logs)
   :header-rows: 1

   * - stage
     - ``crb_chan`` (12 threads)
   * - synthesis, floorplan
     - 6.2 min
   * - placement
     - 29.2 min
   * - clock tree
     - 24.2 min
   * - global route with its repair
     - 13.0 min
   * - detailed route
     - 56.2 min
   * - fill, extraction, closure, final fill and GDS
     - 13.2 min

Placement's timing repair ended at -10.0 ps, on the free count's ``count_delta`` register, where the same placement of the RTL before the allocator's repair ended at 0.0 ps. The setup closure on the routed layout started from -105.4 ps and -5,168.7 ps of TNS at SS (release 1.1: -91.2 ps and -2,216 ps) and after 16 rounds of Vt twins ended at +2.2 ps with 1,086 cells to SLVT for setup and 2 for slew (SLVT 2.05%), and hold at FF at +5.2 ps:

.. code-block:: text

   [INFO FLW-0192] before: setup WNS -105.4 ps, TNS -5168.7 ps at SS, hold WNS 5.2 ps at FF, SLVT 0.00%
   [INFO FLW-0193] round 1: 140 paths under 20 ps, 471 cells to SLVT, setup WNS -66.4 ps, TNS -1177.1 ps
   [INFO FLW-0193] round 16: 19 paths under 20 ps, 23 cells to SLVT, setup WNS 2.2 ps, TNS 0.0 ps
   [INFO FLW-0194] after: setup WNS 2.2 ps, TNS 0.0 ps at SS, hold WNS 5.2 ps at FF, 1086 cells to SLVT for setup and 2 for slew, 0 to RVT, SLVT 2.05%

The partition therefore keeps 2.2 ps of setup after its closure by the flow's own timing, far below the 20 ps that the closure keeps in reserve for the kit update (release 1.1: 16.3 ps). The allocator's repair adds about 1,600 cells to the partition's synthesis on an outline that was frozen before it, and the placer reports 56% design utilization after placement.

The partition's record run (``signoff run --record``, from 21:05 beside the top's flow and the ECO) gave SIGNOFF PASS with 27 checks, the lock among them. Its main figures:

.. list-table:: ``crb_chan`` sign-off, ``closure_10`` against release 1.1 (``closure_8``)
   :header-rows: 1

   * - figure
     - release 1.1
     - ``closure_10``
   * - setup at SS, hold at FF
     - +16.3 ps, +1.9 ps
     - +2.2 ps, +4.4 ps
   * - hold at SS
     - +19.8 ps
     - +9.8 ps
   * - cells after synthesis, cell area
     - 42,219, 7,820 um²
     - 44,671, 8,165 um²
   * - wire length
     - 428,080 um
     - 490,297 um
   * - power at the workload
     - 24.69 mW
     - 24.83 mW
   * - utilization (release 1.1: the project's check; closure_10: the sign-off command)
     - 54.1%
     - 55.6%
   * - IR drop
     - 0.34%
     - 0.39%
   * - clock slew at TT, port skew
     - 47.3 ps, 19.3 ps
     - 47.4 ps, 22.7 ps
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 26 of 30, 19 of 20 (the benches of ``25a4e71``)
   * - coverage, lines and branches
     - 99.0%, 97.3%
     - 99.3%, 98.3%

Partition ECO
-------------

The kit update's ECO of the partition (from 21:09, beside the partition's sign-off and the top's flow) read -15.1 ps of setup at SS on the frozen layout after swapping the withdrawn cells (release 1.1: -2.4 ps), and its Vt twins brought that to -2.4 ps on two endpoints (release 1.1: +6.8 ps), so the ECO went on to its setup repair. The repair stopped the ECO at 21:25, and with it the first step of ``make signoff`` after the running parts:

.. code-block:: text

   eco twins: setup at slow, worst slack -2.4 ps, total negative slack -3.8 ps, 2 endpoints
   [INFO FLW-0412] repair of slew and load: 0, of setup: 1, of hold: 0
   [ERROR GRT-0013] Net net16665 is not present in FastRouteCore structures when trying to merge with net u_runs/net15450

The repair removed a buffer, which merges its two nets, and the incremental global route that the ECO keeps open during repair has no record of one of them. Release 1.1's partition ECO ran the same repair (3 buffers inserted and 31 instances resized in ``closure_8``) without this stop. Commit ``fa1a94e`` runs the setup repair without buffer removal. The ECO was started again from that commit's ``flow/eco/eco.tcl`` at 21:52 on the same frozen database (``make signoff-chan-eco`` in the same clone, the rest of the clone at ``25a4e71``).

Top
---

The top's flow ran from 21:06 to 23:22 at 8 threads (91 minutes in ``closure_9``), beside the partition's record run and both attempts of the partition ECO; its detailed route took 59.4 minutes by the router's own count and ended with 0 violations. The setup closure found nothing to do at SS (+47.0 ps) but reported hold at FF at -14.7 ps, on 71 paths, which its hold round (3 cells to RVT) did not change:

.. code-block:: text

   [INFO FLW-0192] before: setup WNS 47.0 ps, TNS 0.0 ps at SS, hold WNS -14.7 ps at FF, SLVT 0.00%
   [INFO FLW-0194] after: setup WNS 47.0 ps, TNS 0.0 ps at SS, hold WNS -14.7 ps at FF, 0 cells to SLVT for setup and 0 for slew, 3 to RVT, SLVT 0.00%

The worst of them run from a partition's up data output into the spine's receiver register (``u_chan2/up_dat_data[227]`` to ``u_spine_link/east_entry[227]``): the data leaves the partition's timing view 263.2 ps after its clock pin, whose clock arrives at 96.6 ps, and the spine register's clock arrives at 331.0 ps, so with 38 ps of uncertainty the path is 14.7 ps early. The flow's report after the global route gave +10.0 ps of hold at FF. Release 1.1's top closed hold at +5.3 ps. Why these paths lost their margin after the detailed route is not established here.

``make signoff`` ended with exit status 2 at about 23:27, once the top's flow and views had ended, because its first step had failed at the partition ECO; it never reached its second step (the top's sign-off, the top ECO and the project's checks). The top's record run (``make signoff-top-run``) and the project's checks on the frozen layouts (``make signoff-checks``) were then started by hand in the same clone at 23:28.

The partition ECO's second attempt passed its setup repair (+11.7 ps at SS on the global route's estimate) and was in its second detailed route (the first stopped on DRT-1231 at a scan enable pin, as in release 1.1) when it was ended by hand at 23:39: the machine's memory in use had reached 41 of its 47 GB beside the top's record run and the project's checks, and the ECO could not have reached its sign-off before the end of the working time.

Project checks on the frozen layouts
------------------------------------

``make signoff-checks`` (from 23:28) gave these lines before this was written:

.. code-block:: text

   check-scan: PASS, 6 chains, 10335 of 10335 registers, longest 1723, every chain shifts 256 bits through in exactly its length
   check-xprop: PASS, no control output unknown (crb_chan netlist, 15 control outputs, ...)
   check-xprop: PASS, no control output unknown (crb_top netlist, 24 control outputs, ...)
   check-vt: PASS, 1089 SLVT of 53354 logic cells, 2.0% against 28%, crb_chan
   check-vt: PASS, 1 SLVT of 46947 logic cells, 0.0% against 28%, crb_top
   check-util: PASS, 55.6% against 54% +/- 2, cells 8269 um2 (taps 103 um2) and SRAMs 4213 um2 over 22439 um2, crb_chan
   check-util: PASS, 52.1% against 52% +/- 2, ... (the spine, 144.480 um wide), crb_top
   check-channels: PASS, widest channel 5.00 um against 10 um, 2 pairs, crb_top
   check-pin-order: PASS, 2687 south pins against 2687 entries of flow/crb_top/pin_order.txt, 0 out of order or unmatched, crb_top
   check-bumps: PASS, 2400 VSS sources, 2200 VDD sources against crb_top_bumps.toml, crb_top 570.132 by 229.230 um
   check-flat-timing func slow: PASS, setup WNS 0.0 ps TNS 0.0 ps (0 endpoints failing), hold WNS 0.0 ps TNS 0.0 ps (0 endpoints failing)
   check-flat-timing func fast: FAIL, setup WNS 0.0 ps TNS 0.0 ps (0 endpoints failing), hold WNS -2.4 ps TNS -5.9 ps (4 endpoints failing)
   check-flat-timing shift fast: FAIL, ... hold WNS -2.4 ps TNS -5.9 ps (4 endpoints failing)

The flat check fails hold at FF in both modes on four endpoints of the top. The worst runs from the move buffer's output register to the spine's east down data payload (``u_move_buffer/out_data[221]`` to ``u_spine_link/u_east_dn_dat/payload[221]``), whose clock leaf ``clkbuf_leaf_92`` adds 73.3 ps where its neighbours on the path add about 23 ps, so the capture clock is late. The closure step's hold misses of -14.7 ps through the partition's timing view (section Top) end at the same spine receivers. The partition's utilization of 55.6% passes at 0.4 points from the limit.

The top's scan shift check then passed (32 chains, 52,841 of 52,841 registers, the longest 1,723, every chain shifting 256 bits through in exactly its length), and ``make signoff-checks`` ended with its status file ``checks`` written for the two flat timing failures.

Not yet ended when this was written: the top's record run. The top's ECO was not started. ``make signoff`` failed.
