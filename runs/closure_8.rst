Closure run 8: make signoff and make release of release 1.1
============================================================

``make signoff`` (``--record``) in a fresh clone of ``035647e``, its ``build/`` a new empty folder under ``/var/cache``, the locked files reachable from the clone's folder before the first step, started at 17:55:06 and run as one command to its end at 21:57:13, with no file changed in the clone but ``runs/signoff.csv``, which the four record runs wrote. ``035647e`` holds the RTL of release 1.1 (``51c76c5``), its outline (``e984577``), the flow of ``5694e63`` (run ``closure_7``) and the ECO's Vt twins on the routed layout (``86e16a4``; Kit update manual, ECO). Its commits after ``5694e63`` change only the ECO and documents, so the frozen layouts are those of ``closure_7``.

``make release`` was then run on the same build in its four parts, each ``make release-*`` in the clone with its own ``--out``: the partition's as soon as ``make signoff``'s record run of that configuration had passed (``release-chan`` from 19:28, ``release-chan-eco`` from 20:34), beside the rest of ``make signoff``; the top's two side by side once ``make signoff`` had ended and both partition parts had ended (``release-top-eco`` and ``release-top`` from 21:57). This order differs from that of ``make release`` (the top ECO beside the partition runs, then the top alone), because the top ECO's record run ends only with ``make signoff``; the two top runs side by side is the order of ``closure_6``'s release run.

Verdicts
--------

``make signoff`` ended with exit status 0 and an empty status folder.

- ``crb_chan``: SIGNOFF PASS, 27 checks (``--record``, 18:58 to 19:28), the lock among them. Release run: SIGNOFF PASS, 28 checks (19:28 to 20:10).
- ``crb_chan-eco``: SIGNOFF PASS, 28 checks (``--record``, 19:59 to 20:34). Release run: SIGNOFF PASS, 29 checks (20:34 to 21:18).
- ``crb_top``: SIGNOFF PASS, 29 checks (``--record``, 20:19 to 21:33), the lock and the goals among them.
- ``crb_top-eco``: SIGNOFF PASS, 30 checks (``--record``, 20:55 to 21:55), ``levels`` on the partition ECO's run.
- Project checks on the frozen layouts and on the ECO's (``make checks`` and ``make eco-checks`` side by side, 21:33 to 21:57): every one passed.

The release runs of the top's two configurations ended without a verdict (Release runs below).

Figures
-------

Every figure of the frozen partition's and the frozen top's sign-off reports equals ``closure_7``'s (``report.json`` compared figure by figure), but the RTL simulation time and, at the top, the control mutants: 18 of 20 here, 17 of 20 in ``closure_7``. The top's control mutant 104 (the allocator's transfer request with the bitmap's clear ignored), a survivor in ``closure_7``, was set aside here by the sign-off command's analysis of SRAM pins while idle, which had not finished in ``closure_7``, and mutant 114 (drawn in its place) was caught; mutant 96 was caught by a failing run here and by a hang in ``closure_7``. The frozen figures of release 1.1 are therefore those given in run record ``closure_7``; the main ones, with the ECO's of this run, beside release 1.0's (``closure_6``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_chan`` 1.0
     - ``crb_chan`` 1.1
     - ``crb_top`` 1.0
     - ``crb_top`` 1.1
   * - cells after synthesis
     - 45,087
     - 42,219
     - 40,362
     - 38,646
   * - routed logic cells
     - 52,777
     - 50,091
     - 48,529
     - 46,860
   * - registers
     - 11,633
     - 10,333
     - 12,502
     - 11,720
   * - die
     - 106.218 x 231.390 um, 24,578 um²
     - 101.412 x 222.750 um, 22,590 um²
     - 593.838 x 237.870 um, 141,256 um²
     - 570.132 x 229.230 um, 130,691 um²
   * - core
     - 24,421 um²
     - 22,439 um²
     - 140,833 um²
     - 130,285 um²
   * - utilization (project's check)
     - 52.3%
     - 54.1%
     - 52.6% of the spine
     - 52.0% of the spine (144.480 um)
   * - setup at SS
     - +20.9 ps
     - +16.3 ps
     - +8.9 ps
     - +27.7 ps
   * - hold at FF, at SS
     - +2.3 ps, +10.4 ps
     - +1.9 ps, +19.8 ps
     - +7.0 ps, +24.1 ps
     - +5.3 ps, +24.8 ps
   * - worst slew at SS
     - 297.0 ps
     - 283.6 ps
     - 296.1 ps
     - 281.0 ps
   * - clock slew at TT, port skew at SS
     - 48.4 ps, 19.5 ps
     - 47.3 ps, 19.3 ps
     - 50.3 ps, 33.8 ps
     - 50.0 ps, 34.6 ps
   * - IR drop VDD, VSS
     - 0.34%, 0.34%
     - 0.34%, 0.33%
     - 1.42%, 1.59%
     - 1.41%, 1.60%
   * - power at the workload (SS)
     - 25.06 mW
     - 24.69 mW
     - 142.76 mW
     - 141.05 mW
   * - of it clock, leakage, macros
     - 3.11, 1.12, 19.14 mW
     - 2.73, 1.09, 19.14 mW
     - 3.72, 1.45, 133.78 mW
     - 3.64, 1.42, 132.28 mW
   * - coverage, lines and branches
     - 99.0%, 97.0%
     - 99.0%, 97.3%
     - 99.3%, 97.8%
     - 99.3%, 98.1%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - ECO: verdict
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - ECO: setup at SS
     - +16.8 ps
     - +15.2 ps
     - +41.5 ps
     - +15.8 ps
   * - ECO: hold at FF, at SS
     - +3.3 ps, +12.3 ps
     - +1.7 ps, +20.1 ps
     - +7.2 ps, +23.8 ps
     - +6.2 ps, +25.2 ps
   * - ECO: cells added, removed, resized, moved; nets routed again
     - 0, 0, 126, 0; 0
     - 4, 0, 311, 4; 111
     - 0, 0, 87, 0; 0
     - 0, 0, 25, 0; 0
   * - ECO: IR drop VDD, VSS; power
     - 0.34%, 0.34%; 25.13 mW
     - 0.34%, 0.33%; 24.77 mW
     - 1.42%, 1.59%; 143.15 mW
     - 1.44%, 1.60%; 141.48 mW
   * - ECO: mutants, all and control (on the ECO's netlist)
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - ECO run time (its stamps)
     - 26 min at 4 threads
     - 58 min at 4 threads
     - 24 min at 8 threads
     - 18 min at 8 threads

The ECO's configuration of the partition runs the top-level testbench alone, without the partition's own bench that the frozen configuration adds (``[[extra_bench]]`` of ``signoff/crb_chan.toml``), as in release 1.0. Its two survivors of the first draw, mutant 10 (a slot's write enable of the neighbour's up message receiver in the relay stuck at 1, ``rtl/crb_link_rx.sv``) and mutant 15 (the partition's ``active`` with both clears ignored, ``rtl/crb_chan.sv``), are the two that the partition's bench catches in the frozen configuration (``crb_chan_tb``, seed 1). Its figures are therefore those of the top-level testbench alone, as under the release bars (28 of 30 and 16 of 20 in the frozen partition's release run too).

The kit update's ECO, before and after, as ``flow/eco/eco_table.py`` wrote it from this run's sign-off reports and ECO logs:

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
     - +16.3 ps
     - -2.4 ps
     - +15.2 ps
   * - setup TNS at SS
     - 0
     - -3.4 ps
     - 0
   * - hold at SS
     - +19.8 ps
     - \-
     - +20.1 ps
   * - hold at FF
     - +1.9 ps
     - +2.1 ps
     - +1.7 ps
   * - worst slew
     - 283.6 ps
     - \-
     - 290.3 ps
   * - clock slew at TT
     - 47.3 ps
     - \-
     - 48.7 ps
   * - IR drop VDD, VSS
     - 0.34%, 0.33%
     - \-
     - 0.34%, 0.33%
   * - cells added, removed, resized, moved
     - \-
     - \-
     - 4, 0, 311, 4
   * - nets rerouted
     - \-
     - \-
     - 111
   * - Vt twins: SLVT for setup, for slew, clock drivers, RVT for hold
     - \-
     - \-
     - 239, 1, 0, 0
   * - Vt twins on the routed layout, the same four
     - \-
     - \-
     - 41, 0, 0, 0
   * - banned instances
     - \-
     - 0
     - 0
   * - SLVT share (flow count)
     - \-
     - \-
     - 2.18%
   * - ECO run time
     - \-
     - \-
     - 58 min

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
     - +27.7 ps
     - +6.9 ps
     - +15.8 ps
   * - setup TNS at SS
     - 0
     - 0.0 ps
     - 0
   * - hold at SS
     - +24.8 ps
     - \-
     - +25.2 ps
   * - hold at FF
     - +5.3 ps
     - +6.2 ps
     - +6.2 ps
   * - worst slew
     - 281.0 ps
     - \-
     - 295.6 ps
   * - clock slew at TT
     - 50.0 ps
     - \-
     - 50.3 ps
   * - IR drop VDD, VSS
     - 1.41%, 1.60%
     - \-
     - 1.44%, 1.60%
   * - cells added, removed, resized, moved
     - \-
     - \-
     - 0, 0, 25, 0
   * - nets rerouted
     - \-
     - \-
     - 0
   * - Vt twins: SLVT for setup, for slew, clock drivers, RVT for hold
     - \-
     - \-
     - 22, 2, 1, 0
   * - Vt twins on the routed layout, the same four
     - \-
     - \-
     - 0, 0, 0, 0
   * - banned instances
     - \-
     - 0
     - 0
   * - SLVT share (flow count)
     - \-
     - \-
     - 0.05%
   * - ECO run time
     - \-
     - \-
     - 18 min

The partition's ECO (its logs ``6_0_start.log`` to ``6_4_final.log``) ran as the trial of ``86e16a4`` in run record ``closure_7`` did, with the same figures: the swaps left -2.4 ps at 2 endpoints; the Vt twins took setup to +6.8 ps (239 to SLVT for setup, 1 for slew); repair inserted 3 buffers and resized 31 instances and read +15.6 ps on the estimate of the global route; 45 nets were to be routed again, 109 without wires once the router's first attempt had stopped on DRT-1231 at the ``SE`` pin of a relay register and the second had routed that scan enable net anew; extracted after that route the layout read +8.0 ps; the twins on the routed layout gave 41 more and +15.2 ps, hold +1.7 ps at FF, SLVT 2.18%, no withdrawn instance. The ECO's log counts 89 withdrawn cells in the Liberty that it loads, where the project's check counts 92, for the reason that the Kit update manual gives (Withdrawn cells). Sign-off read the same +15.2 ps and +1.7 ps. The top's ECO took 25 twins before routing (22 for setup, 2 for slew, 1 clock driver), routed nothing, read +15.8 ps on its routed layout and so took no twin there.

Project checks: on the frozen layouts, as in ``closure_7``: scan shift (6 chains of 10,333 flops, the longest 1,723; 32 chains of 52,832 registers at the top; each shifts 256 bits through in exactly its length), four-state (15 and 24 control outputs, none unknown), SLVT share (1.6% and 0.0%), utilization (54.1% of the partition's core; 52.0% of the spine of 144.480 um), channels (5.00 um), pin order (2,687 south pins), bump sources on the built grid (2,400 VSS and 2,200 VDD sources), flat timing in both modes at SS and FF (functional setup +16.3 ps, hold +19.8 ps at SS and +1.9 ps at FF). On the ECO's layouts the same checks pass (SLVT 2.2% and 0.1%), with no withdrawn instance (92 withdrawn cells; 0 of 50,095 and of 46,860 logic cells), the macros where the frozen databases hold them (4 and 11) and the kit copy; flat timing functional setup +6.1 ps at SS, hold +20.1 ps at SS and +1.7 ps at FF.

That flat setup figure is 9.7 ps below the top ECO's own sign-off (+15.8 ps). Its path is a scan input in the functional mode: from ``scan_in[26]`` (its input delay counted from the clock of a relay register in ``u_chan3``) through four buffers at the top and a hold buffer (``HB4xp67``, 188 ps) and the scan input buffer in ``u_chan3`` to the ``SI`` pin of ``u_chan3/u_move/ch_cmd_sector[5]``. The top's sign-off times the partition through its views, and the flat check reads both netlists with every SPEF, so the two differ on a path that crosses the partition's edge. The report lists only the four worst paths of each check, so this run does not give the path's slack on the frozen layouts (at least +16.3 ps there).

Release runs
------------

The partition's two release runs passed: ``crb_chan`` 28 checks (19:28 to 20:10) and ``crb_chan-eco`` 29 checks (20:34 to 21:18), the lock and the record among them. The top's two release runs started at 21:57; a restart of the machine ended them before they gave a verdict, and the build was lost with it. Run ``closure_9`` built the same commit again and ran ``make release`` on its build (run record ``closure_9``).

Run time
--------

``make signoff`` took 4 h 02 min 07 s (``real 242m7.690s``; 17:55:06 to 21:57:13), against 4 h 27 min 34 s in ``closure_7`` and 5 h 02 min in ``closure_6``. A rehearsal of ``.ci/run`` of the same commit (fresh clone, empty HOME, lowest priority) ran beside the partition's flow from 17:55 to 18:16 and passed in 20 min 36 s; the partition's two release runs ran beside the partition ECO's sign-off and the top's flow and sign-off. None of these is part of ``make signoff``.

.. list-table:: Stage times (file times of each stage's results and logs)
   :header-rows: 1

   * - stage
     - ``crb_chan`` (12 threads)
     - ``crb_top`` (8 threads)
   * - synthesis, floorplan
     - 3.2 min
     - 2.0 min
   * - placement
     - 10.9 min
     - 7.9 min
   * - clock tree and its repair
     - 10.1 min
     - 6.1 min
   * - global route and its repair
     - 5.7 min
     - 12.2 min
   * - detailed route and fill
     - 23.4 min
     - 38.3 min
   * - setup closure, final report, fill, GDS
     - 6.7 min
     - 10.8 min
   * - whole flow with views
     - 63 min (17:55 to 18:58)
     - 81 min (18:58 to 20:19)
   * - ECO with its views
     - 59 min (18:59 to 19:58), beside the partition's sign-off and the top's flow
     - 21 min (20:34 to 20:55)
   * - sign-off with ``--record``
     - 30 min; ECO 35 min
     - 74 min; ECO 60 min
   * - project's checks, frozen and ECO side by side
     - 21:33 to 21:57, 24 min
     -

The partition's flow took 18 minutes less than in ``closure_7`` at the same thread count, 13 of them in detailed routing (23.4 against 36.3 min), with the same result; this record does not establish why.

The layout pictures of release 1.1 are those of ``closure_7`` (``runs/crb_top_closure_7.png``, ``runs/crb_chan_closure_7.png``), whose frozen layouts this run reproduced.
