Closure run 11: make signoff of the repaired RTL with the top's far-leaf hold margin
====================================================================================

``make signoff``'s steps with ``--record`` in a fresh clone, its ``build/`` a new empty folder under ``/var/cache``, the locked files reachable from the clone's folder. The RTL, outline, pin order, SRAM placement and partition flow are those of ``closure_10``. The run did not pass through as one ``make signoff``: its first step ran at one commit and the rest at later ones, and the top's route check was replaced while the run went on, as set out below.

.. list-table:: Commits of the run
   :header-rows: 1

   * - step
     - commit
     - started
   * - partition flow and views (``make signoff-chan``, 12 threads), after the status folder was emptied
     - ``795b3b5``
     - 03:32
   * - partition sign-off, top flow (8 threads) and partition ECO (``make -j3 signoff-chan-run signoff-top signoff-chan-eco``)
     - ``e477263``
     - 04:55
   * - the top's route check (``make top-route-check``), then ``top-close``, ``top-hold``, ``top-final``, ``top-gds`` and ``top-views``, by hand in the same order as ``signoff-top``
     - ``9c95f3b``
     - 06:58
   * - the top's ECO, both top sign-off runs and the project's checks (``make -j3 signoff-late``)
     - ``9c95f3b``, with the partition ECO's configuration of ``3f20d86``
     - 07:30
   * - the partition ECO's sign-off again (``signoff run`` as ``make signoff`` calls it), after its configuration gained the partition's own bench
     - ``3f20d86``
     - 07:40

From ``795b3b5`` to ``e477263`` only the top's flow SDC, the ECO scripts (``flow/eco/``), the protocol models and documents changed, none of which the partition's flow reads. From ``e477263`` to ``9c95f3b`` only the top's route check (``flow/flow.mk``, ``flow/common/route_markers.tcl``, a test input) and documents changed.


Partition
---------

The partition's flow took 83 minutes (03:32 to 04:55) at 12 threads, with nothing else on the machine but a model check at two threads; the router reported 29.6 minutes of its own and ended with 0 violations. Every figure of the partition equals ``closure_10``'s: the setup closure started at -105.4 ps and ended at +2.2 ps at SS after 16 rounds of Vt twins (1,086 cells to SLVT for setup and 2 for slew), with hold at +5.2 ps at FF.

The partition's record run gave SIGNOFF PASS with 27 checks (not applicable: frozen, antenna, rebuilt, levels, goals, faults, record), with the figures of ``closure_10``: setup +2.2 ps at SS, hold +4.4 ps at FF and +9.8 ps at SS, utilization 55.6%, IR drop 0.39%, clock slew 47.4 ps at TT, port skew 22.7 ps, coverage 99.3% of lines and 98.3% of branches, mutants 30 of 30 and 19 of 20.

Partition ECO
-------------

The kit update's ECO of the partition read -15.1 ps of setup at SS on the frozen layout with the updated kit (18 endpoints). Its Vt twins (231 cells to SLVT for setup, 3 for slew) left -2.4 ps on two endpoints, and its setup repair, now without buffer removal, ended at +11.7 ps on the global route's estimate, with 240 nets to route again:

.. code-block:: text

   eco start: setup at slow, worst slack -15.1 ps, total negative slack -90.3 ps, 18 endpoints
   eco twins: setup at slow, worst slack -2.4 ps, total negative slack -3.8 ps, 2 endpoints
   eco repaired: setup at slow, worst slack 11.7 ps, total negative slack 0.0 ps, 0 endpoints
   eco repaired: hold at fast, worst slack 4.6 ps, total negative slack 0.0 ps, 0 endpoints

Its detailed route took three attempts. The first (05:13 to 05:37) stopped on DRT-1231 at ``u_move/u_skid/g_entry[0].bits[241]``'s SE pin, the second (05:37 to 06:08) at the SI pin of ``bits[247]`` of the same entry and the SE pin of ``u_runs/g_window[1].runs[400]``, none of them on a net that the ECO changed, and the third, with those nets' wires taken off, routed with 0 violations in 25.1 minutes of the router's own. The ECO took 118 minutes at 4 threads (04:57 to 06:55, its own stamps; release 1.1's took 66 minutes in ``closure_9`` and two attempts of its route) and ended at +10.9 ps of setup at SS and +4.9 ps of hold at FF on the extracted layout:

.. code-block:: text

   eco final: setup at slow, worst slack 10.9 ps, total negative slack 0.0 ps, 0 endpoints
   eco final: hold at fast, worst slack 4.9 ps, total negative slack 0.0 ps, 0 endpoints
   eco final: 0 instances of withdrawn cells

Top
---

Once its tree was built, the flow SDC's new margin added 15 ps of hold uncertainty behind the 27 of the top's 252 leaf buffers that stand more than 50 um from their drivers (220 within 40 um, 26 beyond 60 um, the farthest 114.6 um), which hold 1,412 register clock pins; those that carry the partition margin keep it. The tree is that of ``closure_10``. The tree's hold repair inserted 2,793 hold buffers and the repair at global route 412 more, and after the incremental route the top held +10.0 ps of hold at FF and +22.1 ps of setup at SS on the estimate.

The top's flow reached its detailed route at 05:32. The router ended at 06:18 after 41.5 minutes of its own with one marker, and ``top-route`` stopped ``make`` there:

.. code-block:: text

   violation type: Short
           srcs: obstruction:  net:u_move_buffer/net8320
           bbox = (290.3940, 107.1360) - (290.3990, 107.1540) on Layer M2

The net is the write data bit 66 that feeds both move buffer SRAMs, and the obstruction is the M2 keep-out along the pin edge of the second SRAM, which exists only in the router's session: a via's M2 enclosure stands 5 nm into the 72 nm strip and 67 nm from the SRAM. Taking the net's wires off and routing it again on the routed database (06:41) stopped after ten minutes on DRT-1231 at an untouched scan enable pin (``u_lookup/u_tracker/g_entry[10].u_entry/q[12]``), so that repair was dropped. Commit ``9c95f3b`` checks the router's markers against the database instead (flow manual, Settings and hooks): the check passed this marker as one against the keep-out alone, and failed, as it must, on the same report with a short between two nets appended.

The setup closure on the extracted layout then found +47.3 ps at SS and -14.2 ps at FF, the latter with the flow SDC's 30 ps partition margin and far-leaf margin. Its twins took one net's driver and two clock leaf drivers to SLVT and its hold round three cells to RVT, after which its incremental timing reported -3,640.8 ps of setup:

.. code-block:: text

   [INFO FLW-0192] before: setup WNS 47.3 ps, TNS 0.0 ps at SS, hold WNS -14.2 ps at FF, SLVT 0.00%
   [INFO FLW-0194] after: setup WNS -3640.8 ps, TNS -2460715.0 ps at SS, hold WNS -14.2 ps at FF, 0 cells to SLVT for setup and 1 for slew, 3 to RVT, SLVT 0.01%

A fresh session on the same database, the start of ``make top-hold`` with its own extraction, read +30.7 ps of setup at SS and +5.8 ps of hold at FF with the ECO's margins (10 ps behind the partitions' outputs, none behind far leaves), so the closure's last figure is an error of its incremental timing, as the kit update's ECO found after many swaps. Later, a copy of the closure step outside the project ran on this run's routed database (the step's input, ``5_3_fillcell.odb``, with its extraction), through the same ``make`` call at 2 threads in place of 8, with the worst setup slack printed after each stage and without writing a database. It made the same swaps (one driver for slew, two clock leaf drivers, three cells to RVT, hold still -14.2 ps) and read +47.3 ps after every stage and at its end. The wrong figure therefore comes from the step's own incremental timing, at 8 threads or without the reads between the stages; which of the two was not separated.

With no hold miss, ``make top-hold`` added no cell and routed nothing (9 minutes):

.. code-block:: text

   eco start: setup at slow, worst slack 30.7 ps, total negative slack 0.0 ps, 0 endpoints
   eco start: hold at fast, worst slack 5.8 ps, total negative slack 0.0 ps, 0 endpoints
   [INFO FLW-0412] repair of slew and load: 0, of setup: 0, of hold: 0
   eco routed_twins: hold at fast, worst slack 5.8 ps, total negative slack 0.0 ps, 0 endpoints

The final report (``make top-final``, 07:09 to 07:17) read the extracted layout at each corner in a session of its own: setup +30.7 ps at SS and hold +7.6 ps at FF, the latter on the spine's receivers of the partitions' up data, where ``closure_10`` had read -2.4 ps at the east down data receivers. ``make top-gds`` and ``make top-views`` ended at 07:21. The picture of the final layout is ``runs/crb_top_closure_11.png`` and that of the partition ``runs/crb_chan_closure_11.png``, both written by ``make final-images`` from the final databases of this run.

Top ECO
-------

With ``make -j3 signoff-late`` (07:30, at ``9c95f3b`` with the partition ECO's configuration of ``3f20d86`` in the work tree), the kit update's ECO of the top read the frozen top with the updated kit and the partition ECO's views at +17.5 ps of setup at SS and +7.8 ps of hold at FF, with one slew miss, which four Vt twins mended. Nothing else was repaired and no net was routed again; the ECO ended at 07:49 with those figures.

Sign-off
--------

.. list-table:: Sign-off runs of ``closure_11`` (``--record``)
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold at FF
     - clock slew at TT, port skew
     - IR drop
     - coverage, lines and branches
     - mutants
   * - ``crb_chan``
     - SIGNOFF PASS, 27 checks (04:55 to 05:33)
     - +2.2 ps
     - +4.4 ps
     - 47.4 ps, 22.7 ps
     - 0.39%
     - 99.3%, 98.3%
     - 30 of 30, 19 of 20
   * - ``crb_chan-eco``, first run (at ``e477263``)
     - SIGNOFF FAIL on ``mutants``, 27 passed
     - +10.9 ps
     - +4.9 ps
     - 48.3 ps, 23.5 ps
     - 0.41%
     - 99.3%, 98.3%
     - 24 of 30 (bar 85%)
   * - ``crb_chan-eco``, second run (at ``3f20d86``, ended 08:20)
     - SIGNOFF PASS, 28 checks
     - +10.9 ps
     - +4.9 ps
     - 48.3 ps, 23.5 ps
     - 0.41%
     - 99.3%, 98.3%
     - 30 of 30, 19 of 20
   * - ``crb_top`` (ended 08:30)
     - SIGNOFF PASS, 29 checks
     - +30.7 ps
     - +7.6 ps (+23.5 ps at SS)
     - 54.6 ps, 36.8 ps
     - 1.49% VDD, 1.60% VSS
     - 99.6%, 98.9%
     - 27 of 30, 17 of 20
   * - ``crb_top-eco``, first run (ended 08:51)
     - SIGNOFF FAIL on ``levels``, 29 passed
     - +17.5 ps
     - +7.8 ps
     - 57.9 ps, 38.2 ps
     - 1.50% VDD, 1.61% VSS
     - 99.4%, 98.2%
     - 26 of 30, 17 of 20
   * - ``crb_top-eco``, second run (at ``3f20d86`` in the work tree, 15:31 to 17:31 the same day, 3 jobs)
     - SIGNOFF PASS, 30 checks
     - +17.5 ps
     - +7.8 ps
     - 57.9 ps, 38.2 ps
     - 1.50% VDD, 1.61% VSS
     - 99.4%, 98.2%
     - 26 of 30, 17 of 20

The partition ECO's first run judged the partition by the top-level testbench alone, since its configuration, unlike the partition's, did not name the partition's own bench; the top-level testbench catches 24 of the 30 mutants of the partition (run record ``surviving_mutants``). Commit ``3f20d86`` gives the ECO's configuration the partition's own bench, as the partition's has, and the second run passed.

The top ECO's run began while the partition ECO's second run was still going, so its ``levels`` check found no passing run of the partition on the partition ECO's GDS ("no run of its own has judged this GDS"). Without that run the power check also left the partitions out of the top's power: 42.56 mW, of which 33.53 mW in macros, against 141.78 mW and 132.87 mW in the top's own run, a difference of four times the partition's 24.8 mW.

The top ECO's sign-off ran again on the same build with the command that ``make signoff`` calls, at 3 jobs beside the first steps of a later run (``closure_12``): its ``levels`` check then found the partition ECO's passing run, and it gave SIGNOFF PASS with 30 checks, with every figure of the first run but the power, now 142.3 mW with the partitions counted (release 1.1's top ECO: 141.48 mW). With it, each of the four configurations has a passing run on the layouts of ``closure_11``, but the steps ran at four commits and partly by hand, so the run signs nothing off; ``runs/signoff.csv`` holds the figures of its last run of each configuration.

Every other check of the five runs passed: 0 DRC markers and router violations, LVS, no slew or capacitance over its limit, 100% of pins annotated for power. The top's sign-off read 141.8 mW at the workload at SS (release 1.1: 141.05 mW) and 39,170 cells after synthesis.

Project checks
--------------

``make -j2 -k checks`` and ``make -j2 -k eco-checks`` (from 07:30 beside the sign-off runs) passed every check: flat timing in both modes at SS and FF on the frozen layouts and on the ECO's, with no failing endpoint; scan shift (partition 6 chains of 10,335 registers, top 32 chains of 52,841, each shifting 256 bits through in exactly its length); four-state after reset (15 control outputs in the partition, 24 at the top); SLVT share (partition 2.0%, 2.8% after the ECO; top 0.0%); utilization (partition 55.6% against 54 +/- 2, spine 52.4% against 52 +/- 2); channels (5.00 um); pin order (2,687 south pins); bump sources; the updated kit; withdrawn cells (none at either level); macros (4 in the partition, 11 at the top).
