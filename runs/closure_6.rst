Closure run 6: one make signoff of a single commit from its first step
=======================================================================

``make signoff`` (``--record``) in a fresh clone of ``3cc1699``, its ``build/`` a new empty folder under ``/var/cache``, started at 17:59:41 and run as one command to its end at 23:01:54, with no file changed in the clone. ``3cc1699`` holds the flow of ``48bb30e`` (RTL of ``a57807b``), the empty pending list (``f83bc8c``, ``ff09a3a``) and one change to ``make signoff`` itself: the project's checks start when the top's sign-off run has ended and the top ECO's layout exists, beside the top ECO's sign-off run, two jobs each (in ``closure_5`` they started after both sign-off runs of the top and ran at one job each). No file that a flow stage, a view, an ECO or a check reads differs from ``closure_5``.

Verdicts
--------

``make signoff`` ended with exit status 0 and an empty status folder (``real 302m13.198s``): every sign-off run and every project check passed.

- ``crb_chan``: SIGNOFF PASS, 27 checks (``--record``, 19:33 to 20:18). Under the release bars (``make release-chan``, its own ``--out``, 20:18 to 21:13, beside the top's flow): SIGNOFF PASS, 28 checks, the lock and the record among them.
- ``crb_chan-eco``: SIGNOFF PASS, 28 checks with ``[frozen]`` (20:01 to 20:44). Under the release bars (``make release-chan-eco``, 20:48 to 21:45): SIGNOFF PASS, 29 checks.
- ``crb_top``: SIGNOFF PASS, 29 checks (``--record``, 21:24 to 22:31), in the run's own sign-off, with no pending row.
- ``crb_top-eco``: SIGNOFF PASS, 30 checks with ``[frozen]`` and levels (21:48 to 22:52); ``rtl`` passed in 7 of 7 items.
- Project checks on the frozen layouts and on the ECO's (22:31 to 23:01): every one passed, the lines of ``closure_5`` (run record ``closure_5``, Project checks): scan shift (6 chains of 11,633 flops in the partition, 32 chains of 58,752 registers at the top, longest 1,939, each shifting 256 bits through in exactly its length), four-state (15 and 24 control outputs, none unknown), SLVT share (1.3% and 1.5% in the partition, 0.0% and 0.2% at the top), utilization (52.3% and 52.6% of the spine of 140.532 um), channels (9.22 um), pin order (2,687 south pins), flat timing in both modes at SS and FF on both sets of layouts, no withdrawn instance (92 withdrawn cells), the macros where the frozen databases hold them (4 and 11) and the kit copy.

Every figure of the four sign-off runs equals that of ``closure_5``, the simulation time of the RTL alone differing (``report.json`` of each run compared figure by figure), and ``runs/signoff.csv`` did not change: setup +20.9 ps and hold +2.3 ps at FF in the partition, +16.8 and +3.3 ps after its ECO, setup +8.9 ps and hold +7.0 ps at FF at the top, +41.5 and +7.2 ps after its ECO. The final DEF of each of the four layouts and the top's final netlist are equal to those of ``closure_5`` line for line, comment lines aside, so ``runs/crb_top_closure_5.png`` shows this run's top too. The flow is repeatable at its pinned thread counts.

Run time
--------

``make signoff`` took 5 h 02 min (``real 302m13.198s``), against the 5 hours that the closure asks. The checks ran from 22:31 to 23:01, beside the top ECO's sign-off, which ended at 22:52; in the order of ``closure_5`` they would have started at 22:52 and, at that run's 49 minutes, ended near 23:41. The flows themselves ran longer than in ``closure_5`` on the same inputs at the same thread counts (partition 94 min against 84, of which detailed route and fill 40.1 min against 35.4; top 111 min against 102), so the run as a whole was 26 minutes shorter than ``closure_5`` and 2 minutes over the target. The partition ran alone in its flow, so its 10 extra minutes have a cause that this record does not establish. The top's flow had beside it, besides the partition's sign-off and its ECO as in ``closure_5``, the partition's two release runs (three jobs each) from 20:18 and 20:48 to its end, the last 66 minutes of its detailed route and final stages at a load average of up to 15; in ``closure_5`` they overlapped only its last 26 minutes. Those release runs are not part of ``make signoff`` and may account for part of the top's 9 extra minutes.

.. list-table:: Stage times (file times of each stage's results; sign-off and checks from the reports and the make log)
   :header-rows: 1

   * - stage
     - ``crb_chan`` (12 threads)
     - ``crb_top`` (8 threads)
   * - synthesis, floorplan
     - 4.0 min
     - 3.5 min
   * - placement
     - 11.6 min
     - 11.2 min
   * - clock tree and its repair
     - 12.5 min
     - 13.4 min
   * - global route and its repair
     - 8.3 min
     - 16.1 min
   * - detailed route and fill
     - 40.1 min
     - 47.5 min
   * - setup closure, final report, fill and GDS
     - 4.0 min to the final database
     - 14.3 min with the GDS
   * - whole flow with views
     - 94 min (17:59 to 19:33)
     - 111 min (19:33 to 21:24)
   * - ECO with its views (4 threads, 8 at the top)
     - 26 min (19:35 to 20:01), beside the top's flow
     - 24 min (21:24 to 21:48)
   * - sign-off with ``--record`` (``-j 4``, ``-j 6`` at the top)
     - 45 min; ECO 43 min
     - 67 min; ECO 64 min
   * - sign-off with ``--release`` (``-j 3``)
     - 55 min; ECO 57 min
     - see below
   * - project's checks, frozen and ECO side by side, two jobs each
     - 31 min (22:31 to 23:01), of which the top's scan shift simulation 21 min
     -

The critical path was the partition's flow, the top's flow, the top's sign-off (67 min) and the checks (31 min). The top's scan shift simulation of the frozen layout, one thread for 21 minutes, ends it; it needs only the top's netlist, and starting the frozen layout's checks with the top's sign-off run, not after it, would take it off the critical path.

Under the release bars
----------------------

The release runs of the partition and of its ECO ran beside the top's flow, as in ``closure_5``, and passed. The release runs of the top and of the top's ECO (``make release-top``, ``make release-top-eco``, four jobs each, each with its own ``--out``) ran side by side from 22:53, after ``make signoff`` had ended its sign-off runs, beside its last checks: ``crb_top`` SIGNOFF PASS, 30 checks (to 00:37), and ``crb_top-eco`` SIGNOFF PASS, 31 checks (to 00:35), the lock and the record among them, so all four configurations of ``closure_6`` pass under the release bars; the top ECO's ``rtl`` passed at the first attempt.
