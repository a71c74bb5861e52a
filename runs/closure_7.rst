Closure run 7: the first make signoff of release 1.1
=====================================================

``make signoff`` (``--record``) in a fresh clone of ``5694e63``, its ``build/`` a new empty folder under ``/var/cache``, started at 11:58:35 and run as one command to its end at 16:26:09, with no file changed in the clone. ``5694e63`` holds the RTL of release 1.1 (``51c76c5``, six places a link lane), its outline (``e984577``: die 570.132 by 229.230 um) and two changes to the flow after the trials of run record ``outline_1_1``:

- an M2 keep-out 0.072 um wide along the pin edge of each SRAM, for detailed routing only (``flow/common/sram_keepout.tcl``; flow manual, Settings and hooks), because the trial's router left an M2 line end 13 nm from the bitmap SRAM's obstruction through 57 passes;
- up to 16 rounds of the setup closure by Vt twins in place of 8 (``CLOSE_ROUNDS``), because the trial's eighth round still gained 1.1 ps with seven paths under the 20 ps margin.

Verdicts
--------

``make signoff`` ended with exit status 2 (``signoff: failed: crb_chan_eco``; status folder ``crb_chan_eco``, ``crb_top_eco``, ``eco-checks``). Release 1.1 is therefore not signed off by this run.

- ``crb_chan``: SIGNOFF PASS, 26 checks (``--record``, 13:19 to 13:54). The locked files were not reachable from the clone's folder when this run started, so its ``lock`` check reported not applicable ("nothing was compared") instead of passing; they were made reachable at 13:58, before any other run started. Its release run (``make release-chan``, its own ``--out``, 13:58 to 14:52, beside the top's flow): SIGNOFF PASS, 28 checks, the lock (0 of 10 locked files missing or changed) and the record among them.
- ``crb_chan-eco``: **SIGNOFF FAIL**, 27 checks pass, ``slack`` fails: setup at SS -6.8 ps, 5 of 21,616 endpoints, 19.5 ps in all, the worst from ``u_runs/part_valid`` to the enable of the clock gate clone ``u_runs/u_head/u_gate/u_icg_clone_6`` (14:28 to 15:06). See The partition's ECO below.
- ``crb_top``: SIGNOFF PASS, 29 checks (``--record``, 15:07 to 16:03), the lock and the goals among them, no pending row.
- ``crb_top-eco``: **SIGNOFF FAIL**, 29 checks pass, ``levels`` fails only because the partition ECO's run failed (``build/signoff/crb_chan_eco/report.json says FAIL``); its own timing, clocks, IR drop, DRC, LVS and ``[frozen]`` pass (15:22 to 16:21).
- Project checks on the frozen layouts (``make checks``, 16:03 to 16:26): every one passed. Project checks on the ECO's layouts (``make eco-checks``): every one passed but flat timing at SS in the functional mode, which misses setup by the partition ECO's -6.8 ps at 5 endpoints in each of the four copies (20 endpoints, -77.8 ps in all).

The router left no violation at either level: the partition converged from 18,595 violations after the first pass to 0 (the trial's stood at 1 from its 12th pass on), the top to 0. The trial ran its detailed route at 14 threads and this run at 12, so this run alone does not separate the keep-out's effect from that of the thread count.

Figures
-------

Sign-off figures of this run (``report.json`` of each run) beside release 1.0's (``closure_6``):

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
   * - routed logic cells (sign-off's placed cells)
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
   * - wire length
     - 462,704 um
     - 428,080 um
     - 541,229 um
     - 522,927 um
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
   * - clock latency at SS (mean arrival)
     - 298 ps
     - 279 ps
     - 449 ps
     - 427 ps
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
   * - SLVT share (project's check)
     - 1.3%
     - 1.6% (782 of 50,091)
     - 0.0%
     - 0.0% (0 of 46,860)
   * - coverage, lines and branches
     - 99.0%, 97.0%
     - 99.0%, 97.3%
     - 99.3%, 97.8%
     - 99.3%, 98.1%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Size of the block, by ``flow/common/size_report.tcl`` on this run's databases (release 1.0's from the architecture manual, Size): placed instances (``3_place.odb``, SRAMs, partitions and taps counted, no fill yet) 50,697 a partition and 54,039 at the top, 256,827 in the block (270,859 in 1.0), 229,716 without taps (241,846); routed logic cells 50,091 and 46,860, 247,224 in the block (259,637); sequential cells in the final databases (every master that the database marks sequential, clock gates among them) 11,111 a partition and 12,322 at the top, against 10,333 and 11,720 registers after synthesis.

The top's power is that of the whole block, its four partitions included. The SRAMs are 133 mW of it in both releases; the logic's part fell from 9.0 to 8.8 mW.

The ECO's figures, from its sign-off runs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``crb_chan-eco`` 1.0
     - ``crb_chan-eco`` 1.1
     - ``crb_top-eco`` 1.0
     - ``crb_top-eco`` 1.1
   * - verdict
     - PASS
     - FAIL (slack)
     - PASS
     - FAIL (levels, from the partition)
   * - setup at SS
     - +16.8 ps
     - -6.8 ps at 5 endpoints
     - +41.5 ps
     - +15.8 ps
   * - hold at FF, at SS
     - +3.3 ps, +12.3 ps
     - +2.3 ps, +20.2 ps
     - +7.2 ps, +23.8 ps
     - +6.2 ps, +25.2 ps
   * - cells added, removed, resized, moved; nets routed again
     - 0, 0, 126, 0; 0
     - 6, 0, 240, 4; 107
     - 0, 0, 87, 0; 0
     - 0, 0, 25, 0; 0
   * - IR drop VDD, VSS
     - 0.34%, 0.34%
     - 0.34%, 0.33%
     - 1.42%, 1.59%
     - 1.44%, 1.60%
   * - ECO run time (its stamps)
     - 26 min at 4 threads
     - 62 min at 4 threads
     - 24 min at 8 threads
     - 12 min at 8 threads

The partition's ECO
-------------------

With the updated kit the frozen partition missed setup at SS by 2.4 ps at 2 endpoints after the swaps (the ECO's own timing). The Vt twins took it to +3.4 ps in their 8 rounds, still gaining about a picosecond a round with five paths under the ECO's 15 ps margin. Repair then ran, since the twins had left less than that margin: it added 6 cells, resized 240 and moved 4, and read +15.2 ps on the estimate of the global route. Its 55 nets were routed again (107 nets without wires once the first attempt had stopped on DRT-1231 at ``scan_en_leaf_19214896`` and the second had taken that net's wires too). Extracted after that route, the layout read -6.8 ps at 5 endpoints, the figure that sign-off gave to within 0.003 ps. The repair's cells and nets are judged on the estimate, and only the detailed route fixes their wires; nothing in the ECO timed the routed layout before its final report.

So the ECO now runs the Vt twins again on the routed and extracted layout, before its final report and GDS (``flow/eco/twins_routed.tcl``, commit ``86e16a4``; Kit update manual, ECO), and both twin steps take up to 16 rounds (``ECO_ROUNDS``). A twin has the footprint and pins of its cell, so this step moves no cell and changes no wire. On the routed ECO layout of this run (a copy of its ``6_1_fill.odb``, extracted again with the updated rules, which reproduced -6.8 ps at 5 endpoints), the step gave 68 SLVT twins in 16 rounds and took setup at SS to +9.5 ps, hold at FF staying at +2.3 ps, SLVT share 2.17%, no withdrawn instance. That is the ECO's own timing; sign-off has not run on the result, and the fix takes effect in the next ``make signoff``.

The ECO of ``86e16a4`` was then tried on this run's frozen partition, in a clone of its own with a copy of the frozen partition and the kit update (ECO 16:25 to 17:04 with the kit update before it from 16:24, views to 17:07, 8 threads, after this run's end but for its last two minutes): the swaps left -2.4 ps at 2 endpoints as before; the twins in 16 rounds took setup to +6.8 ps (239 twins); repair read +15.6 ps on the estimate (45 nets to route again, 109 after the router's DRT-1231 stop at the same scan flop's ``SE`` pin and the second attempt); extracted after that route the layout read +8.0 ps at SS, hold +1.7 ps at FF; the twins on the routed layout gave 41 more and +15.2 ps, hold unchanged, SLVT share 2.18%, no withdrawn instance; the final report read +15.2 ps and +1.7 ps. Its sign-off (``signoff run signoff/crb_chan_eco.toml -j 8``, without ``--record``, from 17:07) ended at 17:33 with SIGNOFF FAIL, 28 checks passed and ``record`` failed. ``slack`` passed (36 of 36 items): setup +15.2 ps at SS, hold +1.7 ps at FF and +20.1 ps at SS; ``[frozen]`` passed with 4 cells added, 311 resized, 4 moved and 111 nets routed again; mutants 28 of 30 and 16 of 20 on the ECO's netlist. ``record`` compares a run that is neither ``--record`` nor ``--release`` with the committed ``runs/signoff.csv``, which is release 1.0's, and 6 of its 18 figures differ from 1.0's by the design's change (die 22,590 against 24,578 um², core, cell area, cells after synthesis, timed endpoints, wire length); in ``make signoff`` the partition ECO's run writes the record instead. The top's ECO of ``86e16a4`` on those partition views (17:07 to 17:22, 6 threads) took 25 twins before routing as in this run, routed nothing, read +15.8 ps on its routed layout and so took no twin there; it did not run through sign-off. This trial is not part of any ``make signoff``.

The top's ECO closed with 25 twins alone (22 for setup, 2 for slew, 1 clock driver), as in release 1.0, and routed nothing.

The frozen layouts
------------------

The partition's setup closure ran 16 rounds: -91.2 ps and -2,216 ps of TNS before, +16.3 ps after with 781 cells to SLVT, and four paths still under the 20 ps margin (trial: +7.1 ps after 8 rounds). Release 1.0 kept +20.9 ps; the new outline starts 22 ps worse before the closure (-91.2 against -68.8 ps), and the closure recovers all but 4.6 ps of that. The partition therefore keeps 16.3 ps, not the 20 ps reserve, for the kit update; the kit update cost it 2.4 ps before the twins.

The top's clock tree repair inserted 2,350 hold buffers (334 in ``closure_6``), nearly all at the write data and address inputs of the lookup's data SRAMs (2,973 endpoints under the flow's hold margin after the tree, worst -68.3 ps at ``u_lookup/u_pipe/g_way[3].u_data/u_macro/wd_in[66]``), and the repair at global route 178 more (465). At global route the top met setup by 26.4 ps and hold by 8.9 ps in the flow's timing. After detailed routing the closure gave no setup twin (setup +27.7 ps) and 5 RVT twins for hold, which left -1.8 ps at FF under the flow SDC's extra hold uncertainty (20 ps at the SRAM clock pins, 30 ps behind partition outputs; flow manual, Constraints); sign-off, which keeps 8 ps, gave +5.3 ps at FF. The clock reports of the tree (``4_2_clock_report.log``) show why the tree's repair met so many more SRAM hold misses: the five lookup SRAMs' clock pins arrive 83 to 85 ps after the mean arrival of the top's registers at SS (508 against 424 ps), where release 1.0's arrived 21 to 37 ps after it, and the move buffer's SRAMs 6 ps after it (13 ps in 1.0). ``flow/crb_top/post_cts.tcl`` hangs each SRAM clock pin on a buffer of its own beside the leaf driver of its nearest register, and at this outline those leaves (``clkbuf_leaf_62`` and ``clkbuf_leaf_76`` of the tree) lie on late branches, while the registers that launch the SRAMs' inputs are clocked near the mean; the SRAMs' 50 ps hold time comes on top. After routing the lookup SRAMs stood 91 to 93 ps after the mean at SS (``6_3_clock_report.log``). The rule has not been changed: the frozen top meets hold at FF by 5.3 ps in sign-off with these buffers, and a new rule would want a run of the top's tree of its own.

Project checks on the frozen layouts: scan shift (6 chains of 10,333 flops in the partition, the longest 1,723; 32 chains of 52,832 registers at the top; each shifts 256 bits through in exactly its length), four-state (15 and 24 control outputs, none unknown), SLVT share (1.6% and 0.0%), utilization (54.1% of the partition's core; 52.0% of the spine of 144.480 um), channels (5.00 um), pin order (2,687 south pins), bump sources on the built grid (2,400 VSS and 2,200 VDD sources), flat timing in both modes at SS and FF (functional setup +16.3 ps, hold +19.8 ps at SS and +1.9 ps at FF, the partition's own paths). On the ECO's layouts the same checks pass, with no withdrawn instance (92 withdrawn cells; 0 of 50,097 and of 46,860 logic cells), the macros where the frozen databases hold them (4 and 11) and the kit copy, except flat timing at SS as above.

Run time
--------

``make signoff`` took 4 h 27 min 34 s (11:58:35 to 16:26:09), against 5 h 02 min in ``closure_6``. A rehearsal of ``.ci/run`` of the same commit ran beside the partition's detailed route at the lowest priority (12:32 to 12:57), and the partition's release run beside the partition ECO's sign-off and the top's flow (13:58 to 14:52); neither is part of ``make signoff``.

.. list-table:: Stage times (file times of each stage's results and logs)
   :header-rows: 1

   * - stage
     - ``crb_chan`` (12 threads)
     - ``crb_top`` (8 threads)
   * - synthesis, floorplan
     - 3.6 min
     - 2.4 min
   * - placement
     - 10.7 min
     - 10.0 min
   * - clock tree and its repair
     - 11.5 min
     - 8.0 min
   * - global route and its repair
     - 6.4 min
     - 15.9 min
   * - detailed route and fill
     - 36.3 min
     - 48.7 min
   * - setup closure, final report, fill, GDS
     - 8.5 min
     - 12.4 min
   * - whole flow with views
     - 81 min (11:58 to 13:19)
     - 101 min (13:19 to 15:00)
   * - ECO with its views
     - 66 min (13:20 to 14:26), beside the partition's sign-off and the top's flow
     - 12 min (15:06 to 15:18)
   * - sign-off with ``--record``
     - 35 min; ECO 39 min
     - 57 min; ECO 59 min
   * - project's checks, frozen and ECO side by side
     - 16:03 to 16:26, 23 min
     -

Not run
-------

``make release`` for the top's two configurations and the partition ECO's release run, since the record run of the partition's ECO failed. The layout pictures of this run are ``runs/crb_top_closure_7.png`` and ``runs/crb_chan_closure_7.png`` (``make final-images``).
