Closure run 12: one make signoff of the repaired design
=======================================================

``make signoff`` (``--record``) in a fresh clone of ``3572539``, its ``build/`` a new empty folder under ``/var/cache``, started at 15:30:46 and run as one command to its end at 21:05:09 (5 h 34 min 23 s) with exit status 0 and an empty status folder, with no file changed in the clone but ``runs/signoff.csv``, which the four record runs wrote. Commit ``3572539`` holds the flow, RTL, benches and sign-off configurations of ``3f20d86``, the last commit of ``closure_11``; only run records and ``runs/signoff.csv`` differ.

The locked files were not reachable from the clone's folder when the run started, so the partition's and the partition ECO's record runs reported their ``lock`` check as not applicable ("there is no ../shared/lock, so nothing was compared"). They were made reachable at 19:27, before the top's runs began; ``signoff run --only lock`` of both partition configurations in the same clone, each with its own ``--out``, then passed (3 of 3 and 2 of 2 items). The two partition runs are therefore signed off without a lock comparison of their own, as in ``closure_7``.

Every other machine load in the run's time: a sign-off run of ``closure_11``'s top ECO at 3 jobs (15:31 to 17:31) and a copy of the top's closure step at 2 threads on ``closure_11``'s database (17:44 to 17:59), each beside this run's first steps.

Partition and its ECO
---------------------

The partition's flow (15:30 to 16:55, 12 threads) gave every figure of ``closure_11``: the setup closure from -105.4 ps to +2.2 ps at SS with 1,086 cells to SLVT for setup and 2 for slew, hold +5.2 ps at FF, the router's 26.8 minutes with 0 violations. Its record run (16:55 to 17:36) gave SIGNOFF PASS with 26 checks (``lock`` not applicable, as above), with the figures of ``closure_11``: setup +2.2 ps at SS, hold +4.4 ps at FF and +9.8 ps at SS, IR drop 0.39%, clock slew 47.4 ps at TT, port skew 22.7 ps, coverage 99.3% of lines and 98.3% of branches, mutants 30 of 30 and 19 of 20.

The kit update's ECO of the partition (16:56 to 19:00, 4 threads) repeated ``closure_11`` step for step: -15.1 ps at the start, -2.4 ps after its twins, +11.7 ps after its repair on the estimate, the detailed route stopping on DRT-1231 at the same three untouched pins in its first two attempts (to 17:40 and 18:11) and routing clean in the third (29.0 minutes of the router's own), and +10.9 ps of setup at SS and +4.9 ps of hold at FF at its end. Its record run (19:03 to 19:36), now with the partition's own bench, gave SIGNOFF PASS with 27 checks (``lock`` not applicable), mutants 30 of 30 and 19 of 20, IR drop 0.41%, clock slew 48.3 ps and port skew 23.5 ps.

Top
---

The top's flow (16:55 to 18:50, 8 threads) gave the figures of ``closure_11``: the router's 41.7 minutes ended with the one marker of the move buffer's write data bit 66 against the router's SRAM keep-out, which ``make top-route``'s check passed as such; the closure step read +47.3 ps of setup at SS and -14.2 ps of hold at FF with the flow margins and again reported -3,640.8 ps of setup after its hold round (README, Open items); ``make top-hold`` found nothing to repair; the final report read +30.7 ps of setup at SS and +7.6 ps of hold at FF. Its views were written at 18:50, and its record run started at 19:36, when the partition ECO's had ended.

The top's record run (19:36 to 20:39) gave SIGNOFF PASS with 29 checks, the lock among them (10 locked files, the pending list and the limits), and ``levels`` on the partition's run. Its figures equal ``closure_11``'s: setup +30.7 ps at SS, hold +7.6 ps at FF and +23.5 ps at SS, clock slew 54.6 ps at TT, port skew 36.8 ps, IR drop 1.49% VDD and 1.60% VSS at the bump pads, coverage 99.6% of lines and 98.9% of branches, mutants 27 of 30 and 17 of 20, 39,170 cells after synthesis, 141.8 mW at the workload at SS, 0 DRC markers and router violations.

Top ECO and checks
------------------

The kit update's ECO of the top (from 19:36, 8 threads) repeated ``closure_11``'s: +17.5 ps of setup at SS and +7.8 ps of hold at FF at its start and end, four Vt twins for one slew miss, no net routed again. Its record run (20:01 to 21:01) gave SIGNOFF PASS with 30 checks, the lock among them, and ``levels`` on the partition ECO's run: setup +17.5 ps at SS, hold +7.8 ps at FF, clock slew 57.9 ps at TT, port skew 38.2 ps, IR drop 1.50% VDD and 1.61% VSS, coverage 99.4% and 98.2%, mutants 26 of 30 and 17 of 20, 142.3 mW at the workload.

``make checks`` and ``make eco-checks`` (from 20:39) passed every check with the lines of ``closure_11``: flat timing in both modes at SS and FF with no failing endpoint on the frozen layouts and on the ECO's; scan shift (6 chains of 10,335 registers, 32 chains of 52,841 at the top, each shifting 256 bits through in exactly its length); four-state (15 and 24 control outputs); SLVT share (2.0% and 2.8% after the ECO; top 0.0%); utilization (55.6%, spine 52.4%); channels (5.00 um); pin order (2,687 south pins); bump sources; the kit copy; withdrawn cells (none); macros (4 and 11).

Verdict and record
------------------

``make signoff`` of ``3572539`` passed: four SIGNOFF PASS with ``--record`` and every project check. The record that the four runs wrote to ``runs/signoff.csv`` equals the one committed from ``closure_11`` value for value. The partition's two runs compared no lock (see above). No ``make release`` has run on this build: under the release bars the partition would fail its mutant bar by the top-level testbench alone (24 of 30, run record ``surviving_mutants``) and the pending row of ``alloc_passed_256`` would count as open, so this run declares no release.

The machine's used memory peaked at 32.9 GB of its 47 GB (``free``, every 60 s, from 18:00), during the partition ECO's route beside the top's.

.. list-table:: Stage times (file times of each stage's results and logs)
   :header-rows: 1

   * - step
     - from
     - to
   * - partition flow and views, 12 threads
     - 15:30
     - 16:55
   * - partition record run
     - 16:55
     - 17:36
   * - top flow to views, 8 threads (router 41.7 min)
     - 16:55
     - 18:50
   * - partition ECO, 4 threads (three route attempts), and views
     - 16:56
     - 19:01
   * - partition ECO record run
     - 19:03
     - 19:36
   * - top record run
     - 19:36
     - 20:39
   * - top ECO and its views
     - 19:36
     - 20:01
   * - top ECO record run
     - 20:01
     - 21:01
   * - project checks, frozen and ECO layouts
     - 20:39
     - 21:05

The top's record run waited 46 minutes after the top's views for the partition ECO's record run, since ``make signoff`` starts it in its second step.
