Closure run 9: make signoff and make release of release 1.1 on one build
========================================================================

``make signoff`` (``--record``) in a fresh clone of ``035647e``, the commit of run ``closure_8``, its ``build/`` a new empty folder under ``/var/cache``, the locked files reachable from the clone's folder before the first step, started at 22:16:04 and run as one command to its end at 02:36:28, with no file changed in the clone but ``runs/signoff.csv``, which the four record runs wrote. The build of ``closure_8`` was lost with its machine before the top's two release runs had given a verdict (run record ``closure_8``, Release runs), so this run builds the same commit again and ``make release`` judges the build of the ``make signoff`` that it follows.

``make release`` ran on the same build in its four parts, each ``make release-*`` in the clone with its own ``--out``: the partition's as soon as ``make signoff``'s record run of that configuration had passed (``release-chan`` from 23:54, ``release-chan-eco`` from 01:08), beside the rest of ``make signoff``; ``release-top`` from 02:20, once the top's record run had passed, beside the top ECO's record run and the project's checks; ``release-top-eco`` from 02:36, once ``make signoff`` had ended, beside ``release-top``. This order differs from that of ``make release`` (the top ECO beside the partition runs, then the top alone), because the top ECO's record run ends only with ``make signoff``. The machine's used memory peaked at 31.2 GB of its 47 GB (``free``, every 20 s).

Verdicts
--------

``make signoff`` ended with exit status 0 and an empty status folder, and each of the four release runs with SIGNOFF PASS and exit status 0 (its ``make release-*`` exit status and no file in the status folder): release 1.1 is signed off by this run.

- ``crb_chan``: SIGNOFF PASS, 27 checks (``--record``, 23:22 to 23:54), the lock among them. Release run: SIGNOFF PASS, 28 checks (23:54 to 00:41).
- ``crb_chan-eco``: SIGNOFF PASS, 28 checks (``--record``, 00:33 to 01:08). Release run: SIGNOFF PASS, 29 checks (01:08 to 01:55).
- ``crb_top``: SIGNOFF PASS, 29 checks (``--record``, 01:08 to 02:08), the lock and the goals among them. Release run: SIGNOFF PASS, 30 checks (02:20 to 03:11), the lock, the goals and the record among them; mutants by the top-level testbench alone 27 of 30 and 16 of 20 (bars 26 and 14).
- ``crb_top-eco``: SIGNOFF PASS, 30 checks (``--record``, 01:31 to 02:33), ``levels`` on the partition ECO's run. Release run: SIGNOFF PASS, 31 checks (02:36 to 03:39); mutants 27 of 30 and 16 of 20 by the top-level testbench alone.
- Project checks on the frozen layouts and on the ECO's (``make checks`` and ``make eco-checks`` side by side, 02:08 to 02:36): every one passed, with the lines of ``closure_8``: scan shift (6 chains of 10,333 flops, the longest 1,723; 32 chains of 52,832 registers at the top), four-state (15 and 24 control outputs, none unknown), SLVT share (1.6% and 0.0%; after the ECO 2.2% and 0.1%), utilization (54.1%; 52.0% of the spine of 144.480 um), channels (5.00 um), pin order (2,687 south pins), bump sources on the built grid (2,400 VSS and 2,200 VDD sources), flat timing in both modes at SS and FF (frozen: functional setup +16.3 ps, hold +19.8 ps at SS and +1.9 ps at FF; ECO: +6.1 ps, +20.1 ps and +1.7 ps), no withdrawn instance (92 withdrawn cells), the macros where the frozen databases hold them (4 and 11) and the kit copy.

Figures
-------

The record that the four runs wrote to ``runs/signoff.csv`` equals the committed record of ``closure_8`` value for value, so release 1.1's main figures stand as given in run record ``closure_8``: setup +16.3 ps and hold +1.9 ps at FF in the partition, +15.2 and +1.7 ps after its ECO; setup +27.7 ps and hold +5.3 ps at FF at the top, +15.8 and +6.2 ps after its ECO; die 130,691 um² and partitions of 22,590 um²; power at the workload 141.05 mW at the top (141.48 mW after the ECO). The figures that the record leaves out, read from each run's ``report.json``, equal ``closure_8``'s too, among them coverage (partition 99.0% and 97.3%, top 99.3% and 98.1%), clock slew at TT and port skew (47.3 and 19.3 ps; 50.0 and 34.6 ps), IR drop (0.34% and 0.33%; 1.41% and 1.60% at the bump pads) and the partition's mutants (30 of 30, 19 of 20), with two exceptions: the RTL simulation time, and the top's control mutants, 17 of 20 here as in ``closure_7`` against 18 of 20 in ``closure_8``. The top's survivors are mutants 1, 7 and 20 of the first draw and 102, 104 and 107 of the control draw, those of ``closure_7``; mutant 104 (the allocator's transfer request with the bitmap's clear ignored), set aside in ``closure_8`` by the sign-off command's analysis of SRAM pins while idle, survived here, under a load average of about 15 (run record ``closure_8``, Figures, for the dependence on load). By the top-level testbench alone, as the release bars count, the top reaches 27 of 30 and 16 of 20 (bars 26 and 14).

The kit update's ECO tables that ``flow/eco/eco_table.py`` writes from this run's reports and logs equal those of run record ``closure_8`` line for line but the ECO's run times: 66 minutes for the partition (58 in ``closure_8``), beside the top's flow, the partition's record run and its release run, and 20 minutes for the top (18).

The flat check's path of +6.1 ps on the ECO's layouts is the one of ``closure_8``: from ``scan_in[26]`` to the ``SI`` pin of ``u_chan3/u_move/ch_cmd_sector[5]``. Its input delay of 625 ps is counted from the clock of a register at the clock's mean arrival (``at_mean_arrival``; flow manual, Constraints). In the flat netlist, where the partitions' registers count among the registers, that register is ``u_chan3/u_relay/u_nbr_up_dat/g_slot[4].bits[112]``, whose clock arrives at 470.2 ps (late, at SS); the top ECO's own sign-off, which sees the partitions through their views, reports a mean arrival of 434.7 ps (midway between early and late), and the interface's budgets count from the mean arrival at the top's own registers (integration notes, Clock). Part of the 9.7 ps between the two figures may come from that reference; this run does not establish how much, because neither sign-off report lists this path.

Run time
--------

``make signoff`` took 4 h 20 min 24 s (22:16:04 to 02:36:28), against 4 h 02 min in ``closure_8`` at the same thread counts and with the same result. The top's record run started at 01:08, when the partition ECO's record run had ended, 15 minutes after the top's views were written (00:53): ``make signoff`` starts the top's sign-off, the top's ECO and the checks in its second step, which waits for every part of the first, the partition ECO's sign-off among them. The top's flow took 91 minutes (81 in ``closure_8``), 44 of them in detailed route and fill (38.3), beside the partition ECO, the partition's record run and its release run, which ``closure_8`` had beside it too, at a load average of 12 to 13.

.. list-table:: Stage times (file times of each stage's results and logs)
   :header-rows: 1

   * - stage
     - ``crb_chan`` (12 threads)
     - ``crb_top`` (8 threads)
   * - synthesis, floorplan
     - 3.3 min
     - 2.4 min
   * - placement
     - 9.4 min
     - 9.2 min
   * - clock tree and its repair
     - 10.2 min
     - 7.5 min
   * - global route and its repair
     - 6.0 min
     - 13.4 min
   * - detailed route and fill
     - 26.8 min
     - 44.0 min
   * - setup closure, final report, fill, GDS
     - 6.9 min
     - 10.6 min
   * - whole flow with views
     - 66 min (22:16 to 23:22)
     - 91 min (23:22 to 00:53)
   * - ECO with its views
     - 70 min (23:23 to 00:33), beside the partition's sign-off and the top's flow
     - 22 min (01:08 to 01:30)
   * - sign-off with ``--record``
     - 32 min; ECO 35 min
     - 60 min; ECO 61 min
   * - sign-off with ``--release``
     - 47 min; ECO 46 min
     - 51 min; ECO 63 min
   * - project's checks, frozen and ECO side by side
     - 02:08 to 02:36, 28 min
     -

The layout pictures of release 1.1 are those of ``closure_7`` (``runs/crb_top_closure_7.png``, ``runs/crb_chan_closure_7.png``), whose frozen layouts ``closure_8`` and this run reproduced in every figure of their sign-off reports.
