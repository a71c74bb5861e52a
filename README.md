# Vltava-CRB

Vltava-CRB is the compressed-capacity rebalancer of a CXL memory expander. It translates host page numbers to compressed locations through a four-way cache of level-2 entries, allocates space for newly compressed pages, and moves compressed chunks between four DDR5 channels to balance their fill and bandwidth. It is built in ASAP7 at 800 MHz as a top level, `crb_top`, with four copies of one hardened channel partition, `crb_chan`, and 23 SRAM macros.

**Release 1.1 is commit 035647e, signed off by run `closure_9`: one `make signoff` of that commit from an empty build folder gave SIGNOFF PASS at `crb_chan`, `crb_chan-eco`, `crb_top` and `crb_top-eco` with `--record` and every project check passing, and `make release` on the same build passed all four under the release bars (28, 29, 30 and 31 checks). Run `closure_8`, the first `make signoff` of that commit, wrote the same record; its build was lost before the top's release runs had ended.**

**Release 1.0 is commit 3cc1699, signed off by run `closure_6`: one `make signoff` of that commit from an empty build folder gave SIGNOFF PASS at `crb_chan`, `crb_chan-eco`, `crb_top` and `crb_top-eco` with every project check passing, and `make release` on the same build passed all four under the release bars.**

**Main after release 1.1 repairs four faults at the ports (design review, DR-24 to DR-27): every ready, valid and credit output is low from the third edge that samples `rst_n` low, a RELOC waits for an earlier MAP of its page, and the run allocator keeps one allocation per cycle across group changes and on groups that hold two runs of the requested size. The new runs fail on release 1.1's RTL and pass on the repair (run record `port_repair_benches`). The repaired design is signed off at commit 3572539 by run `closure_12`: one `make signoff` of that commit from an empty build folder (5 h 34 min) gave SIGNOFF PASS at `crb_chan` (26 checks), `crb_chan-eco` (27), `crb_top` (29) and `crb_top-eco` (30) with `--record`, and every project check passed: setup +2.2 ps and hold +4.4 ps at FF in the partition, +10.9 and +4.9 ps after its ECO; +30.7 and +7.6 ps at the top, +17.5 and +7.8 ps after its ECO. The partition's two runs compared no lock, since the locked files were not reachable from the run's clone until after they had started; the lock passed alone there later (run record `closure_12`). Run `closure_11`, the same steps at commits 795b3b5 to 3f20d86, gave the same figures. No release run has been made of it, and under the release bars the partition would fail its mutant bar by the locked testbench alone and the pending ALLOC rate row would count as open (see Open items), so release 1.1 stays the latest release.**

**Commits c85e294 to 7df16df change the run allocator after that sign-off. ALLOC now keeps one answer per cycle past groups with a few free sectors, over windows with two to four runs of 16 in every group, past short runs made by FREE, over groups with runs of 8 when no group has a run of 16, and over groups whose only free run is one of 16, at every `SEARCH_WIDTH` from 64 to 256 (run records `alloc_rate_mend` and `alloc_rate_cases`). The spare now serves every size above the bitwise OR of the run summaries of the groups that it passed over, so ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8 also run at one per cycle (`mixed_groups`, 1,000 per 1,000 cycles at 64, 128 and 256 and at the top on commit 08ac4d2, against 766, 875 and 930, and 875 at the top, on 979b0ec; run record `spare_run_bound`). At a `SEARCH_WIDTH` of 256 a stream of ALLOC 16 over groups that keep a free sector in the rows that it changes still misses one per cycle (504 to 752 per 1,000 cycles, listed in the pending list; see Open items).**

**The RTL of main is not signed off. Run `closure_17`, one `make signoff` of commit 08ac4d2 (main's RTL, with the spare's run bound and the partition's new input budgets) from an empty build folder in a fresh clone, did not finish in its session. Its partition's sign-off gave SIGNOFF FAIL on `slack` (setup -12.2 ps at SS) and `electrical` (one pin at 334.1 ps of slew at SS, limit 320 ps), and the project's utilization check fails at 56.0% against 54% +/- 2; the setup and area misses come about because the run bound enlarged the group select by 1,198 cells (run record `closure_17`, layout in `runs/crb_chan_closure_17.png`; see Open items). The last finished layout is that of commit c486bb9. Run `closure_16`, one `make signoff` of commit c486bb9 (the allocator of 7df16df, the first layout of it) from an empty build folder in a fresh clone, gave SIGNOFF PASS at `crb_chan` (27 checks), `crb_chan-eco` (28) and `crb_top` (29) with `--record`, and SIGNOFF FAIL at `crb_top-eco` on `mutants` alone (25 of 30, bar 85%: the ECO's configuration ran 4 of the queue bench's 15 runs, and not `runs_of_15`, which catches the added survivor in the frozen top's run; it now runs the same 16 runs as the frozen top's). The project's flat timing failed in the functional mode at SS: -4.5 ps at one scan input of `u_chan3` on the frozen layout and -9.4 ps at six endpoints on the ECO's, each behind a top input port and a partition's input path (see Open items; listed in the pending list). Every other project check passed. The last finished layout that passed sign-off with every project check is that of commit d9065a9 (run `closure_15`), whose RTL is the allocator of c85e294 to e7ab0cc: one `make signoff` of d9065a9 (5 h 37 min) gave SIGNOFF PASS at all four levels with 27, 28, 29 and 30 checks. The layout and sign-off figures in the table below are those of `closure_16` (run record `closure_16`; layouts in `runs/crb_top_closure_16.png` and `runs/crb_chan_closure_16.png`).**

![crb_top of release 1.1: the four partitions in a row with plain channels of 5.0 um between the outer and inner ones, the spine between the inner two with the lookup SRAMs in its north row and the move buffer SRAMs below them](runs/crb_top_closure_7.png)

## The repaired design

The table gives what is measured of the RTL after release 1.1 so far, from run `port_repair_benches` (a tree equal to commit 25a4e71) and, for the benches' later runs and the mutants, runs `surviving_mutants` and `alloc_rate_cases`. Layout and sign-off figures are from run `closure_16` (one `make signoff` of commit c486bb9, the RTL of main, run record `closure_16`) unless a cell names another run; run `closure_12` (commit 3572539) and run `closure_15` (commit d9065a9) are the earlier layouts of the repaired design that passed with every project check.

| target | specification | repaired RTL |
| --- | --- | --- |
| ALLOC throughput, one channel | 1000 per 1000 cycles | 1000 on the locked testbench's workload, on a stream of mixed sizes, past groups with single free sectors, with two to four runs of 16 in every group, past runs made by FREE, over groups with runs of 8 and no run of 16, and over groups with one run of 16, at every `SEARCH_WIDTH` from 64 to 256 (run records `alloc_rate_mend` and `alloc_rate_cases`, commit 7df16df), and by ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8 (run record `spare_run_bound`, commit 08ac4d2). A group that holds a single run of the requested size takes two cycles, the exception that the interface specification states (500 per 1000 cycles at 64 and 128 sectors, 504 at 256, with one run of 16 in every group). **Missed** at a `SEARCH_WIDTH` of 256 by ALLOC 16 over groups that keep single free sectors in the rows that the stream changes: 670 with two runs of 16 a group and a free sector in one row, 504 with free sectors in both rows, 752 with three runs and free sectors in both rows (partition bench `kept_sectors_256`, run record `alloc_rate_cases`) |
| ready, valid and credit outputs at the third edge of reset | low | low at both levels, from three random start states each |
| a RELOC after a MAP of the same page | the MAP takes effect first | MAP answered OK and written through, then the RELOC moves the new entry, with the MAP waiting for a fill and for a free miss entry |
| bench runs | all pass | queue bench 16 of 16 and partition bench 46 of 47 at 08ac4d2 (run record `spare_run_bound`); locked testbench 13 of 13 at each level at 862ee34 (run record `alloc_rate_cases`); the partition bench's `kept_sectors_256` fails and is listed in the pending list |
| mutants | 26 of 30, 14 of 20 | partition 30 of 30 and 17 of 20, top 27 of 30 and 17 of 20 at 862ee34, in its CI rehearsal, the survivors being those listed under Open items, and the same counts in the sign-off runs of `closure_16`, whose survivors were not compared (run record `alloc_rate_cases`; at 7df16df 30 and 16, 26 and 17, whose two new survivors the runs of 862ee34 catch) |
| verdict, partition; its ECO | SIGNOFF PASS | SIGNOFF PASS, 27 checks; ECO SIGNOFF PASS, 28 checks, both with the lock (`closure_12`: 26 and 27 without a lock comparison) |
| verdict, top; its ECO | SIGNOFF PASS | SIGNOFF PASS, 29 checks; ECO SIGNOFF FAIL on `mutants` alone, 29 of 30 checks passed (25 of 30 mutants caught, bar 85%; see Open items) |
| setup at SS, partition; its ECO | met | +20.1 ps, the closure's 20 ps reserve kept (`closure_12` +2.2 ps, `closure_15` +7.6 ps); +15.4 ps |
| hold, partition; its ECO | met | +3.0 ps at FF, +6.1 ps at SS; +4.6 ps at FF, +8.4 ps at SS |
| setup at SS, top; its ECO | met | +28.0 ps; +22.4 ps |
| hold, top; its ECO | met | +4.4 ps at FF, +13.3 ps at SS; +6.8 ps at FF, +17.0 ps at SS |
| clock slew at TT, port skew | at most 60 ps, at most 62.5 ps | partition 45.9 and 18.3 ps (ECO 47.8, 19.4); top 49.6 and 30.4 ps (ECO 48.1, 31.6) |
| IR drop | partition 0.5%, top 2% | partition 0.37% (ECO 0.38%); top 1.36% VDD and 1.60% VSS at the bump pads (ECO 1.36% and 1.60%) |
| coverage | 90% of lines and of branches | partition 99.3% and 98.1%, top 99.6% and 98.8% in the sign-off runs of `closure_16`, the same as in the CI rehearsal of 7df16df (c6cb63c: 99.3 and 98.4, 99.6 and 98.8) |
| DRC, LVS, routing | clean | pass at both levels and after both ECOs, 0 router violations in sign-off |
| utilization | partition 54% +/- 2, spine 52% +/- 2 | 55.3%, 52.7% |
| SLVT share | at most 28% | partition 1.4% (718 of 52,552 logic cells; 1.8% after the ECO), top 0.0% (3 of 48,732; 0.1% after the ECO) |
| flat timing | met in every mode at SS and FF | **missed** in the functional mode at SS: -4.5 ps at one endpoint on the frozen layout (`scan_in[27]` to a scan input in `u_chan3`), -9.4 ps and 24.4 ps in total at six endpoints on the ECO's (`ch3_cmd_ready` and `ch0_cmd_ready` to `u_move/ch_cmd_sector`, `scan_in[26]`); met at FF and in the scan shift mode on both (`closure_15`: met on both) |
| scan, four-state, pin order, channels, bumps, withdrawn cells | met | all pass on the frozen layouts and on the ECO's |
| cells after synthesis, partition and top's own | \- | 44,098 and 39,170 (release 1.1: 42,219 and 38,646); the partition alone in the same flow 10,520.1 um2 with the SRAMs at 7df16df (run record `alloc_rate_cases`), 10,545.5 um2 at c6cb63c and 10,565.0 um2 at 3f20d86 (run record `alloc_rate_mend`) |
| power at the workload, block (SS) | \- | 141.44 mW, 141.85 mW after the ECO (release 1.1: 141.05 and 141.48 mW) |
| `make signoff` | \- | 4 h 58 min to its failure (`closure_16`); 5 h 34 min in `closure_12` and 5 h 37 min in `closure_15` |

## Targets of release 1.1

The table gives release 1.1. Each figure is from run `closure_9` (commit 035647e, records in `runs/`, table in `runs/index.rst`) unless the cell names another run; run `closure_8` of the same commit gave the same figures but the top's control mutants and the run times. The ECO column is the kit update applied to the frozen databases with the RTL unchanged. The frozen layouts of `closure_8` and `closure_9` equal those of run `closure_7` in every figure of their sign-off reports but the mutant draw at the top and the simulation time, so the picture above (of `closure_7`) shows them; the routed partition is in `runs/crb_chan_closure_7.png`. Release 1.0's figures stand beside them in the section Release 1.1 against release 1.0 and in the table of release 1.0 below.

| target | specification | frozen design | ECO with the updated kit |
| --- | --- | --- | --- |
| verdict, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks; under the release bars SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, `[frozen]` ports, logic, pins, pin order and outline unchanged; under the release bars SIGNOFF PASS, 29 checks |
| verdict, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under the release bars SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, `[frozen]` ports, logic, pins, pin order and outline unchanged; under the release bars SIGNOFF PASS, 31 checks |
| hit throughput, hit latency | 1000 per 1000 cycles, at most 5 cycles | 1000, 4 (locked testbench, both levels) | same RTL |
| ALLOC throughput, one channel; chunk move of 16 sectors | 1000 per 1000 cycles; at most 128 cycles | 1000; 128 | same RTL |
| bench runs | all pass | 13 of 13 at each level | 13 of 13 at each level |
| mutants, partition | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 with the partition's own bench; 28 of 30, 16 of 20 by the top-level testbench alone, as under the release bars | 28 of 30, 16 of 20 (on the ECO's netlist, top-level testbench alone), the same under the release bars |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (18 of 20 in `closure_8`, see Open items); 27 of 30, 16 of 20 by the top-level testbench alone, as under the release bars | 27 of 30, 17 of 20; 27 and 16 by the top-level testbench alone |
| coverage | 90% of lines and of branches | partition 99.0% and 97.3%, top 99.3% and 98.1%, no exclusions, the same under the release bars | same |
| size, top's own logic | at most 1.5 times 32,000 planned cells | 38,646 after synthesis | same netlist |
| setup at SS, partition | met | +16.3 ps (below the closure's 20 ps reserve, see Open items) | +15.2 ps (updated kit on the frozen layout: -2.4 ps, flow timing) |
| hold, partition | met | +1.9 ps at FF, +19.8 ps at SS | +1.7 ps at FF, +20.1 ps at SS |
| clock tree, partition | clock slew at most 60 ps at TT, port skew at most 62.5 ps | slew 47.3 ps, port skew 19.3 ps | slew 48.7 ps, port skew 20.1 ps |
| IR drop, partition | 0.5% | 0.34% VDD, 0.33% VSS | 0.34%, 0.33% |
| DRC, LVS, routing | clean | pass at both levels, 0 router violations | pass at both levels, 0 router violations |
| SLVT share | at most 28% | partition 1.6% (782 of 50,091 logic cells), top 0.0% (0 of 46,860) | partition 2.2% (1,084 of 50,095), top 0.1% (25 of 46,860) |
| partition utilization | 54% +/- 2 | 54.1% | 54.1% |
| setup at SS, top | met | +27.7 ps | +15.8 ps (updated kit on the frozen layout: +6.9 ps, flow timing) |
| hold, top | met | +5.3 ps at FF, +24.8 ps at SS | +6.2 ps at FF, +25.2 ps at SS |
| slew at SS, top | at most 320 ps | none over, worst 281.0 ps | none over, worst 295.6 ps |
| clock tree, top | clock slew at most 60 ps at TT, port skew at most 62.5 ps | slew 50.0 ps, port skew 34.6 ps | slew 50.3 ps, port skew 35.9 ps |
| IR drop, top | 2% | 1.41% VDD, 1.60% VSS, fed at the bump pads | 1.44%, 1.60%, fed at the bump pads |
| levels | the partition's run passes on the top's GDS | pass | pass, on the partition ECO's run |
| top utilization, the spine | 52% +/- 2 | 52.0% of a spine of 144.480 um | 52.0% |
| outline | about 2.5 to 1, die at most 141,257 um2 | 570.132 by 229.230 um (130,691 um²), 2.49 to 1, partitions 101.412 by 222.750 um | unchanged |
| channels between partitions | at most 10 um | 5.00 um | 5.00 um |
| pin order | the committed order | pass, 2,687 south pins | pass |
| scan chains | at most 2,000 flops, every chain shifts | partition 6 chains of at most 1,723 flops; top 32 chains, 52,832 registers; each shifts 256 bits through in exactly its length | same |
| four-state after reset | no control output unknown | none of 15 in the partition and of 24 at the top | same |
| flat timing | met in every mode at SS and FF | met in both modes at SS and FF: setup +16.3 ps, hold +19.8 ps at SS and +1.9 ps at FF | met: setup +6.1 ps (a scan input path in the functional mode, see Open items), hold +20.1 ps at SS and +1.7 ps at FF |
| withdrawn cells | none in the ECO's layouts | none in the frozen layouts | none at either level (`make eco-checks`) |
| macros where frozen | SRAMs and partitions unmoved | \- | 4 in the partition, 11 at the top |
| ECO run time | \- | \- | partition 66 min at 4 threads, top 20 min at 8 threads (the ECO's stamps; with views 70 and 22 min; 58 and 18 min in `closure_8`) |
| instances | about 25,000 a partition, 16,000 at the top, 116,000 placed | 256,827 placed instances in the block, 229,716 without taps (architecture manual, Size; run `closure_7`, whose layouts these are) | same |
| `make signoff` | \- | 4 h 20 min (4 h 02 min in `closure_8`) | included |

The ECO's before-and-after table of each level, written by `flow/eco/eco_table.py` from the sign-off reports and the ECO's logs, is in the run record `closure_8`; the same script gave the same tables from `closure_9`'s reports, but the ECO's run times (run record `closure_9`).

## Targets of release 1.0

The table gives release 1.0. Each figure is from run `closure_6` (commit 3cc1699, records in `runs/`, table in `runs/index.rst`) unless the cell names another run. The ECO column is the kit update applied to the frozen databases with the RTL unchanged. Its layout picture is `runs/crb_top_closure_5.png`, of `closure_5`, whose final layouts `closure_6` reproduced line for line; the routed partition of `closure_6` is in `runs/crb_chan_closure_6.png`.

| target | specification | frozen design | ECO with the updated kit |
| --- | --- | --- | --- |
| verdict, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks; under the release bars SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, `[frozen]` ports, logic, pins, pin order and outline unchanged; under the release bars SIGNOFF PASS, 29 checks |
| verdict, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; under the release bars SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, `[frozen]` ports, logic, pins, pin order and outline unchanged; under the release bars SIGNOFF PASS, 31 checks |
| hit throughput, hit latency | 1000 per 1000 cycles, at most 5 cycles | 1000, 4 | same RTL |
| ALLOC throughput, one channel; chunk move of 16 sectors | 1000 per 1000 cycles; at most 128 cycles | 1000; 128 | same RTL |
| bench runs | all pass | 13 of 13 at each level | 13 of 13 at each level |
| mutants, partition | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; under the release bars (own bench alone) 29 of 30, 17 of 20 | 29 of 30, 17 of 20 (on the ECO's netlist), the same under the release bars |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| coverage | 90% of lines and of branches | partition 99.0% and 97.0% by its own bench alone, top 99.3% and 97.8%, no exclusions | same |
| size, top's own logic | at most 1.5 times 32,000 planned cells | 40,362 after synthesis | same netlist |
| setup at SS, partition | met | +20.9 ps | +16.8 ps (updated kit on the frozen layout: +2.6 ps, flow timing) |
| hold, partition | met | +2.3 ps at FF, +10.4 ps at SS | +3.3 ps at FF, +12.3 ps at SS |
| clock tree, partition | clock slew at most 60 ps at TT, port skew at most 62.5 ps | slew 48.4 ps, port skew 19.5 ps | slew 49.7 ps, port skew 20.4 ps |
| IR drop, partition | 0.5% | 0.34% VDD, 0.34% VSS | 0.34%, 0.34% |
| DRC, LVS, routing | clean | pass at both levels, 0 router violations | pass at both levels |
| SLVT share | at most 28% | partition 1.3% (691 of 52,777 logic cells), top 0.0% (2 of 48,529) | partition 1.5% (817), top 0.2% (89 of 48,529) |
| partition utilization | 54% +/- 2 | 52.3% | 52.3% |
| setup at SS, top | met | +8.9 ps | +41.5 ps (updated kit on the frozen layout: -14.0 ps at 3 endpoints, flow timing) |
| hold, top | met | +7.0 ps at FF, +24.1 ps at SS | +7.2 ps at FF, +23.8 ps at SS |
| slew at SS, top | at most 320 ps | none over, worst 296.1 ps | none over, worst 301.9 ps |
| clock tree, top | clock slew at most 60 ps at TT, port skew at most 62.5 ps | slew 50.3 ps, port skew 33.8 ps | slew 51.4 ps, port skew 35.8 ps |
| IR drop, top | 2% | 1.42% VDD, 1.59% VSS, fed at the bump pads | 1.42%, 1.59%, fed at the bump pads (run `release_1_0_checks`); release 1.0's configuration fed it over the 60 M9 pin shapes of each rail, with the same figures |
| levels | the partition's run passes on the top's GDS | pass | pass, on the partition ECO's run |
| top utilization, the spine | 52% +/- 2 | 52.6% of a spine of 140.532 um | 52.6% |
| outline | about 2.5 to 1, die at most 141,257 um2 | 593.838 by 237.870 um, 2.50 to 1, partitions 106.218 by 231.390 um | unchanged |
| channels between partitions | at most 10 um | 9.22 um | 9.22 um |
| pin order | the committed order | pass, 2,687 south pins | pass |
| scan chains | at most 2,000 flops, every chain shifts | partition 6 chains of at most 1,939 flops; top 32 chains, 58,752 registers; each shifts 256 bits through in exactly its length | same |
| four-state after reset | no control output unknown | none of 15 in the partition and of 24 at the top | same |
| flat timing | met in every mode at SS and FF | met in both modes at SS and FF: setup +8.9 ps, hold +24.1 ps at SS and +2.3 ps at FF | met: setup +16.8 ps, hold +23.8 ps at SS and +3.3 ps at FF |
| withdrawn cells | none in the ECO's layouts | none in the frozen layouts | none at either level (`make eco-checks`) |
| macros where frozen | SRAMs and partitions unmoved | \- | 4 in the partition, 11 at the top |
| ECO run time | \- | \- | partition 26 min at 4 threads, top 24 min at 8 threads, views included |
| instances | about 25,000 a partition, 16,000 at the top, 116,000 placed | 270,859 placed instances in the block, 241,846 without taps (architecture manual, Size) | same |
| `make signoff` | \- | 5 h 02 min | included |

The ECO's before-and-after table of each level (WNS, TNS, hold at SS and FF, worst slew, clock slew, IR drop, cells added, removed, resized and moved, banned instances, SLVT share, run time) is in the run record `closure_5`, written by `flow/eco/eco_table.py` from the sign-off reports and the ECO's logs; `closure_6` reproduced every figure of it.

## Release 1.1 against release 1.0

Release 1.1 cuts the link buffers to the depth of their credit loop (six places a lane, from eight) and closes the block at a smaller outline. Its RTL is frozen with its outline: a die of 570.132 by 229.230 um (130,691 um², 2.49 to 1, against 141,256 um² for 1.0), partitions of 101.412 by 222.750 um, a spine of 144.480 um and plain channels of 4.99 um (flow manual, Outline of release 1.1).

Its first `make signoff` (run `closure_7`, commit 5694e63) passed both frozen levels, but the partition's ECO failed sign-off by 6.8 ps of setup at SS: its repair, judged on the global-route estimate, read +15.2 ps and the routed layout -6.8 ps. The ECO now runs its Vt twins again on the routed and extracted layout (commit 86e16a4). The second `make signoff` (run `closure_8`, commit 035647e, 4 h 02 min) gave SIGNOFF PASS at all four configurations with `--record`, the partition's ECO at +15.2 ps of setup and +1.7 ps of hold at FF, and every project check passed; its frozen layouts equal `closure_7`'s in every figure of their sign-off reports but the mutant draw at the top and the simulation time. Its build was lost before the top's release runs had ended. The third (run `closure_9`, the same commit, 4 h 20 min) wrote the same record value for value, and `make release` on its build passed all four configurations under the release bars; release 1.1 is declared on it.

Release 1.0's figures are those of run `closure_6` (commit 3cc1699), release 1.1's those of run `closure_8` (commit 035647e) unless the cell names another run.

| figure | release 1.0 | release 1.1 (`closure_8` unless named) |
| --- | --- | --- |
| link places a lane, credits a sender | 8 | 6 (run `link_depth`: 5 places miss both goals) |
| cells after synthesis, partition and top's own | 45,087 and 40,362 | 42,219 and 38,646 |
| flops after synthesis, block | 59,034 | 53,052 (-10.1%; run `closure_7`, same RTL) |
| cells after synthesis, block | 220,710 | 207,522 (-6.0%) |
| routed logic cells, partition and top; block | 52,777 and 48,529; 259,637 | 50,091 and 46,860; 247,224 (-4.8%) |
| placed instances of the block (SRAMs, partitions and taps counted); without taps | 270,859; 241,846 | 256,827; 229,716 (-5.0%; run `closure_7`, whose layouts these are) |
| die | 593.838 by 237.870 um, 141,256 um² | 570.132 by 229.230 um, 130,691 um² (-7.5%) |
| core of the top; partition | 140,833 um²; 106.218 by 231.390 um, core 24,421 um² | 130,285 um²; 101.412 by 222.750 um, core 22,439 um² |
| spine, plain channels | 140.544 um, 9.216 um | 144.480 um, 5.00 um |
| utilization, partition and spine (project's checks) | 52.3% and 52.6% | 54.1% and 52.0% |
| power at the workload, block (SS) | 142.76 mW: clock 3.72, leakage 1.45, SRAMs 133.78 | 141.05 mW: clock 3.64, leakage 1.42, SRAMs 132.28 |
| setup at SS, partition and top | +20.9 and +8.9 ps | +16.3 and +27.7 ps |
| hold at FF, partition and top | +2.3 and +7.0 ps | +1.9 and +5.3 ps |
| hold at SS, partition and top | +10.4 and +24.1 ps | +19.8 and +24.8 ps |
| IR drop VDD and VSS, partition; top at the bump pads | 0.34%, 0.34%; 1.42%, 1.59% | 0.34%, 0.33%; 1.41%, 1.60% |
| clock slew at TT and port skew, partition; top | 48.4, 19.5 ps; 50.3, 33.8 ps | 47.3, 19.3 ps; 50.0, 34.6 ps |
| flat timing, both modes at SS and FF | met (setup +8.9, hold +2.3 ps at FF) | met (setup +16.3, hold +1.9 ps at FF) |
| ECO of the partition: setup at SS, hold at FF; cells added, resized, moved | +16.8 ps, +3.3 ps; 0, 126, 0 | +15.2 ps, +1.7 ps; 4, 311, 4 |
| ECO of the top: setup at SS, hold at FF; cells resized | +41.5 ps, +7.2 ps; 87 | +15.8 ps, +6.2 ps; 25 |
| ECO's power at the workload, block | 143.15 mW | 141.48 mW |
| ECO run time, partition and top | 26 and 24 min | 58 and 18 min |
| CI (`.ci/run` in a fresh clone, empty HOME) | 26 min 18 s at a6e2748 | 20 min 36 s at 035647e, at the lowest priority beside the partition's flow |
| `make signoff` | 5 h 02 min | 4 h 02 min (4 h 20 min in `closure_9`) |

## Releases

| release | commit | signed off by | what it holds |
| --- | --- | --- | --- |
| 1.1 | 035647e | run `closure_9`: `make signoff` (four SIGNOFF PASS with `--record`, every project check) and `make release` (four SIGNOFF PASS under the release bars) on one build; run `closure_8`, the same `make signoff` of that commit, wrote the same record | RTL of 51c76c5, frozen with the outline at e984577; the flow of 5694e63; the kit update's ECO of both levels as of 86e16a4 |
| 1.0 | 3cc1699 | run `closure_6`: `make signoff` (four SIGNOFF PASS with `--record`, every project check) and `make release` (four SIGNOFF PASS under the release bars) on one build | RTL of a57807b, frozen at 31c9516 with the outline; the flow of 48bb30e; the kit update's ECO of both levels |

A released commit builds from its own checkout with `make signoff`. In release 1.0 the top ECO's sign-off fed its IR-drop analysis over the 60 M9 pin shapes of each rail, while the frozen top's was fed at the 2,400 points under the bump pads (integration notes, Power); its figure of 1.42% and 1.59% was measured so. The ECO's configuration now takes the bump pads too.

## Open items

- Run `closure_17`, one `make signoff` of 08ac4d2, did not finish in its session, and its partition misses three targets. Its sign-off failed `slack` and `electrical`, the latter with 334.1 ps of slew at `u_relay/u_nbr_dn_dat/_315_/A` at SS against 320 ps (in both modes); mutants 29 of 30 and 17 of 20. The setup closure on the routed partition ended at -12.2 ps at SS (TNS -30.9 ps) in the flow's own timing, on the path from `u_runs/selecting` through the live base decode and first-eligible search of the group select to `u_runs/u_select/group[1]`. From its seventh round on, the path's slowest stages were gates of four or more inputs (`AOI22x1` 147.7 ps, `OA211x2` 110.8 ps), which the closure keeps at their Vt because the kit update withdraws their SLVT twins. The final partition held 56.0% of its core (12,572 um² over 22,438.8 um²; `make check-util-chan` fails against 54% +/- 2), 0.7 points over `closure_16`. Both come from the spare's run bound: the OR of five summary bits over 256 groups and the decode of the registered base add 1,198 cells to the group select (6,470 to 7,668 after synthesis), about 150 um² of the partition's synthesized area. A mend must give the bound at a cost that keeps the partition under 56% and the search's path as in `closure_16`; none has been laid out. The partition's sign-off runs, its ECO, the top and the flat timing with the new input budgets had not ended (run record `closure_17`).

- The RTL of main is not signed off: in run `closure_16`, one `make signoff` of c486bb9, the project's flat timing failed in the functional mode at SS on both layouts, and every other project check passed. On the frozen layout one endpoint fails by 4.5 ps: `scan_in[27]` through the top's buffers (`place9888` 76.1 ps, `pin_buffer_2010307` 116.8 ps) and the partition's hold buffer `u_chan3/hold17913` (198.8 ps) to a scan input of `u_chan3/u_runs`. On the ECO's layout six endpoints fail, the worst by 9.4 ps (24.4 ps in total): `ch3_cmd_ready` and `ch0_cmd_ready` to `u_move/ch_cmd_sector` in `u_chan3` and `u_chan0`, and `scan_in[26]`. The check counts port delays from the mean clock arrival over every register, the partitions' included (flow manual, Constraints); on the worst path the port's 500 ps count from 475.0 ps after the edge, the capturing register is clocked at 411.4 ps, and the port and the top's buffers bring the input to the partition pin 574.8 ps after the reference, where the partition's own constraints give that port 540 ps from its own reference register. The partition's and the top's sign-offs meet these paths, since each sees only its side. `closure_15` met flat timing on both layouts. The partition's budgets for inputs that come straight from a pin of the top now count the top's buffers and the later reference (flow manual, Constraints): 600 ps for the channel inputs and 800 ps for reset, `part_id` and the scan inputs. No layout with these budgets has finished. Listed in the pending list as `flat-timing-func-ss` (run record `closure_16`).
- The top ECO's sign-off of `closure_16` failed `mutants` alone: 25 of 30 mutants of the full draw caught, against 85%. Its configuration ran 4 of the queue bench's 15 runs, and mutant 24 (`u_chan0.u_runs.g_bound[110].u_bound.q[2]` stuck at 0), which the frozen top's run catches by `runs_of_15`, survived there. The configuration now runs the same 16 runs as the frozen top's; no full run of it has ended. Listed in the pending list as `top-eco-mutants-queue-bench` (run record `closure_16`).
- The repaired design is signed off by run `closure_12` but is not released: `make release` has not run on its build, and under the release bars the partition's mutants by the locked top-level testbench alone (24 of 30, bar 85%) would fail it; with the allocator of c6cb63c its control mutants by that testbench alone also fall to 12 of 20 (bar 70%, run record `alloc_rate_mend`). Run `closure_13` (c6cb63c) failed the partition on `electrical` and had not finished the top, run `closure_14` (6d9b37b) passed the partition with 27 checks and ended with its session before the top had finished, and run `closure_15` (d9065a9, with the allocator of c85e294 to e7ab0cc) passed at every level. Run `closure_16` (c486bb9, the allocator of 7df16df) failed, as the next two items give. In `closure_12` the partition's two record runs reported `lock` as not applicable, because the locked files were not reachable from the clone's folder until 19:27; `signoff run --only lock` passed for both there afterwards, and the top's two runs compared the lock. The repaired allocator adds about 1,600 cells to the partition after synthesis, on the outline frozen for release 1.1: its setup closure starts at -105.4 ps (release 1.1: -91.2 ps) and ends at +2.2 ps, far below the closure's 20 ps reserve for the kit update; the ECO starts at -15.1 ps with the updated kit and closes at +10.9 ps (runs `closure_10` to `closure_12`).
- The partition of c6cb63c failed sign-off's slew limit at one pin (run `closure_13`), and `make signoff` of fc2c083 from a clean checkout failed it on two machines: the output of the hold buffer `u_runs/u_bitmap/u_low/hold18510` read 345.6 ps at SS against 320 ps in the functional and the scan shift mode. The setup closure's slew round judged only a net's load pins and left hold buffers out of the Vt twins. It now judges every pin of a net, the driver's output included, and gives a hold buffer its SLVT twin when the buffer's minimum path keeps its slack. In runs `closure_14` and `closure_15` the round gave two drivers their SLVT twins, the buffer became `HB4xp67_ASAP7_75t_SL`, and the partition passed `electrical` with a worst slew of 294.3 ps at SS (314.0 ps after its ECO); `make signoff` of d9065a9 passed at every level (run records `closure_14`, `closure_15`). The ECO's figure leaves 6 ps below the limit.
- `make signoff` of fc2c083 from a clean checkout failed `clocks` at the top and after its ECO: the clock slew at TT read 75.7 ps (80.6 ps after the ECO) against 60 ps at `u_lookup/u_pipe/g_row[2].u_l3_row/q[63]$_DFF_P_/CLK`, one of 11,501 register clock pins, in the functional and the scan shift mode. The top's hold repair and its kit update's ECO now list the register clock pins over 55 ps at TT in a session of their own (`flow/eco/clock_slew.tcl`) and split each of their clock leaves, a copy of the leaf's driver taking the sinks nearer to the listed pins (`flow/eco/clock_leaves.tcl`). On the partition's frozen layout, with a target of 45 ps, the split took 17 pins over the target to none and the worst to 43.1 ps, with 0 router violations (`make chan-clock-split-trial`, run record `closure_14`). In run `closure_15` the top's hold repair split the two leaves of its three pins over 55 ps and the route took the worst from 75.7 ps to 52.2 ps; the ECO split one more and ended at 53.8 ps, and both top runs passed `clocks` (run record `closure_15`).
- The top's hold at FF of `closure_10` (-14.7 ps by the closure step's timing, -2.4 ps at four east receivers by the flat check, behind a clock leaf 90 um from its driver) did not recur in `closure_11`: with 15 ps of hold uncertainty behind every leaf more than 50 um from its driver in the flow SDC, the tree's and global route's repairs left +10.0 ps at global route, the final report read +7.6 ps at FF and the flat check passed in both modes (flow manual, Constraints).
- The top's router ended `closure_11` with one marker, an M2 short of the move buffer's write data bit 66 against the router's own keep-out strip at the second move buffer SRAM's pin edge, 5 nm into the 72 nm strip and 67 nm from the SRAM. The strip exists only in the router's session, and sign-off found no DRC marker or short. `make top-route` now passes only markers of one net against that keep-out and fails on any other (`make top-route-check-bad` shows it failing on a short between two nets); rerouting the net on the routed database stopped on DRT-1231 at an untouched pin.
- The top's setup closure on the routed layout (`make top-close`) reports -3,640.8 ps of setup at SS after its hold round, while a fresh session on the database that it writes reads +30.7 ps; the figure recurred unchanged in a second run of the same flow (`closure_12`). A copy of the step that read the worst slack after each of its stages, at 2 threads on `closure_11`'s routed database, made the same swaps (1 driver for slew, 2 clock leaf drivers, 3 cells to RVT) and read +47.3 ps throughout, so the error lies in the incremental timing of the step's own session, at 8 threads and without those reads. Its hold round chose its swaps before the wrong figure appeared. The cause inside the timer is not established.
- The partition ECO's detailed route stopped twice on DRT-1231 at pins of nets that it had not changed before it routed clean at the third attempt, with those nets' wires taken off, and the ECO took 118 minutes at 4 threads in `closure_11` (66 in `closure_9`).
- Allocation misses the requirements' one per cycle at a `SEARCH_WIDTH` of 256 over groups that keep single free sectors in the rows that a stream of ALLOC 16 changes: 670 per 1000 cycles with two runs of 16 a group and a free sector in one row, 504 with free sectors in both rows, and 752 with three runs and free sectors in both rows (partition bench `kept_sectors_256`, listed in the pending list, run record `alloc_rate_cases`). At that width a group is two rows of the bitmap, whose two single-port SRAMs give 128 bits a slot, and each row that the old group keeps with a free sector is written back in a slot that the stream needs. The mend found, a bitmap of 256 bits a slot at that width (two 256 by 128 SRAMs in place of two 256 by 64), adds 1,375.9 um2, 13% of the partition after synthesis, which the frozen outline at 54 ± 2% utilization does not hold, and it was not attempted. The delivered width of 128 is not affected. The spare's limit is the bitwise OR of the run summaries of the groups passed over, which equals their longest run when they share one summary but can reach one less than twice it when they differ: past a group with runs of 3 and one with runs of 4 the spare serves 8 and above, and an ALLOC 5 to 7 there selects once and waits for a select and a load. This follows from the RTL, and no bench run measures it.
- Mutants of the repaired RTL: in the CI rehearsal of commit 25a4e71, before the runs of run record `surviving_mutants`, the partition reached 26 of 30 and 19 of 20 with its own bench and the top 26 of 30 and 17 of 20 (bars 26 and 14). With the partition bench's first-fit and rate runs and the queue bench's RELOC past parked MAPs, the partition reaches 30 of 30 and 19 of 20 and the top 27 of 30 and 17 of 20 (run record `surviving_mutants`). By the top-level testbench alone, which binds at a release and is locked, the partition reaches 24 of 30 (80%, bar 85%) and 16 of 20, so the partition's release run would fail its mutant bar; the top reaches 26 of 30 and 16 of 20. The partition's survivor, a write-back that turns into a valid spare when it waits for the SRAM port, changes only timing after a FREE or MARK at 64 and 128 sectors and is caught at 256, which the sign-off command's build of the bench does not reach. With the allocator of c6cb63c the partition's control draw leaves 3 of 20 (17 caught): the write-back survivor above, a spare transfer granted during a part's read-modify-write, which at 128 sectors only a MARK in the cycle of a replaced dirty spare meets and no run makes, and a part limit loaded in every cycle, which `marks_in_stream` at 256 catches and no run at 128 does (run record `alloc_rate_mend`). With the allocator of 7df16df the same draw also left the write-back's summary measured at the wrong beat (16 of 20), and the top's full draw a summary bit of one group stuck low (26 of 30); `wrapped_stream` and `runs_of_15` of 862ee34 catch them (`make survivor-tests`), and in the CI rehearsal of 862ee34 the partition's draws reached 30 of 30 and 17 of 20 and the top's 27 of 30 and 17 of 20, with the survivors above and those of release 1.0 (run record `alloc_rate_cases`).
- A RELOC accepted after a CONFIG write of CH_ENABLE can, by a reading of the RTL, still choose its destination from the old enables while ALLOC retries are queued, because the write waits behind the retries and the compactor reads the enables directly. The interface specification's rule of order covers that RELOC. No run has shown the case.
- The reset runs take Verilator's random start states by seed. The seeds were chosen because their start states put outputs high at the third edge on release 1.1's RTL in the benches' own builds (`make queue-bench`, `make chan-bench`); the sign-off command's builds of the same benches may give other start states for the same seed, and whether those fail on release 1.1 was not checked.
- In `closure_7` the partition's record run found no locked files from its checkout's folder and reported its `lock` check as not applicable; its release run, and every other run, compared the lock. In `closure_8` and `closure_9` every run compared it.
- The partition of release 1.1 keeps 16.3 ps of setup at SS after its closure, less than the 20 ps that the closure keeps in reserve for the kit update (release 1.0: 20.9 ps). The new outline starts 22 ps worse before the closure (-91.2 against -68.8 ps), and 16 rounds of Vt twins recover all but 4.6 ps; the kit update cost 2.4 ps of it before the ECO's twins, and the ECO closed at +15.2 ps (`closure_8`).
- The top's clock tree repair at the outline of release 1.1 inserted 2,350 hold buffers (334 in release 1.0), nearly all at the inputs of the lookup's SRAMs. Their clock pins arrive 83 to 85 ps after the mean of the top's registers after the tree (21 to 37 ps in release 1.0), because the flow hangs each SRAM beside the leaf driver of its nearest register, and at this outline those leaves are on late branches of the tree (run record `closure_7`). The rule is unchanged in 1.1; choosing the leaf by its arrival would save most of these buffers and has not been tried.
- The router's M2 fault at the bitmap SRAM's pin in the trial of `outline_1_1` did not recur in `closure_7` or `closure_8`, with the M2 keep-out at the SRAMs' pin edges (flow manual, Settings and hooks); those runs routed at 12 threads and the trial at 14, so they do not separate the keep-out's effect from the thread count.
- The cause of the top ECO's `rtl` failure in the first release run of `closure_5` is not established. A time-out under load was tested and not borne out, and the check passed alone at a load near 17 (run record `release_1_0_checks`); on the build of `closure_6`, `make release` in its new form then passed all four configurations (28, 29, 30 and 31 checks), the top ECO's at its first attempt. Running all four release runs at once ran the machine out of memory twice in this record, which `make release` now avoids; whether memory played a part in `closure_5` is not known. `make signoff` still runs the top's sign-off beside the top ECO's, which passed in `closure_5` and `closure_6` but can need about 38 GB at the two runs' peaks.
- The frozen top of release 1.0 meets setup at SS by 8.9 ps, less than the flow's 20 ps setup repair margin that the closure keeps as the reserve for the kit update. The worst path ends at the tag SRAM's address, whose inputs carry hold buffers for the SRAM hold margin. The kit update's ECO closed the top with Vt twins alone (+41.5 ps), but the reserve is not kept there. At the outline of release 1.1 the frozen top keeps +27.7 ps (`closure_7`, `closure_8`).
- `make signoff` took 5 h 02 min in `closure_6`, against the 5 hours that the closure asks, and at the smaller outline 4 h 28 min in `closure_7`, 4 h 02 min in `closure_8` and 4 h 20 min in `closure_9`, where the top's sign-off started 15 minutes after the top's views, because `make signoff` starts it in a second step that waits for the partition ECO's sign-off; the partition's flow took 63 minutes in `closure_8`, 66 in `closure_9` and 81 in `closure_7` at the same 12 threads and with the same result, for a reason that these records do not establish. The frozen top's scan shift simulation (21 minutes on one thread) ends its critical path; starting the frozen layout's checks beside the top's sign-off run would take it off that path, and that has not run.
- No check of `signoff` judges the slew at a partition pin, since the models set no limit there (flow manual, Partition views); `closure_3` left 12 partition inputs between 70.6 and 96.5 ps after the tree.
- Mutants of release 1.0: survivors at the top (three of 30, three of 20) and in the partition (one of 20) are argued equivalent at the ports (the relay's owner count and the spine's beat buffer with one move at a time; the bitmap clear and the extent table's repeated write-back; a delayed write-back in the partition). Under the release bars, where extra benches count for nothing, the partition reached 29 of 30 and 17 of 20 (bars 26 and 14).
- Mutants of release 1.1: the six-place links left two new survivors that the top-level testbench caught in 1.0, each now caught by a better test of an extra bench (mutant 92 of the top by the queue bench's `extent_rows`, mutant 98 of the partition by the partition bench). With them the top reaches 27 of 30 and 17 of 20 and the partition 30 of 30 and 19 of 20, the survivors being those of release 1.0; by the top-level testbench alone, as under the release bars, 27 and 16 at the top and 28 and 16 in the partition. Both new tests hit a window of one cycle that the current link and decoder timing gives, and would pass without reaching it if that timing changed. In `closure_8` the top's control mutants reached 18 of 20: mutant 104 (the allocator's transfer request with the bitmap's clear ignored), a survivor in `closure_7`, was set aside by the sign-off command's analysis of SRAM pins while idle, which had not finished under the load of `closure_7`, so that figure depends on the load; in `closure_9` it survived again (17 of 20).
- Mutants of the repaired RTL: with the partition bench's first-fit and rate runs and the queue bench's RELOC past parked MAPs, the partition reaches 30 of 30 and 19 of 20 and the top 27 of 30 and 17 of 20 (run record `surviving_mutants`). The partition's survivor, a write-back that turns into a valid spare when it waits for the SRAM port, changes only timing after a FREE or MARK at 64 and 128 sectors and is caught at 256, which the sign-off command's build of the bench does not reach.
- Until commit 3f20d86 the partition ECO's sign-off configuration ran the top-level testbench alone, without the partition's own bench that the frozen configuration adds, as in releases 1.0 and 1.1. Its mutant figures there (28 of 30 and 16 of 20 in `closure_8`, bars 26 and 14) left two survivors of its draw, a slot's write enable in the relay's link receiver stuck at 1 and the partition's `active` with both clears ignored, that the partition's bench catches (run record `closure_8`); with the repaired RTL it caught 24 of 30 and failed (run `closure_11`). The configuration now names the partition's own bench too.
- Flat timing of the ECO's layouts met setup at SS by 6.1 ps in `closure_8`, 9.7 ps less than the top ECO's own sign-off (+15.8 ps), on a scan input path in the functional mode: from `scan_in[26]` through the top's buffers and a hold buffer in `u_chan3` to a scan input pin there. The top's sign-off times the partition through its views and the flat check reads both netlists with every SPEF. The path's input delay counts from a register at the clock's mean arrival, which in the flat netlist is a relay register in `u_chan3` clocked at 470.2 ps (late, at SS), while the top ECO's sign-off reports a mean arrival of 434.7 ps (run record `closure_9`); how much of the difference comes from that reference is not established, and the frozen layouts' figure for the same path is not in the check's report (at least +16.3 ps).
- The top-level testbench, which is locked, accepts the fault of DR-25: its reference model (`reloc_overlaps` in `tb/crb_model.sv`) allows a BUSY answer to a MAP accepted before a RELOC of its page, and its comment on case M3 in `tb/crb_tb.sv` describes the RELOC as overtaking the MAP. The queue bench's `map_reloc_order` run checks the order instead (protocol models manual, case M3).
- `scan_en` is timed against the shift clock in the flow, on the interface rule that it changes only at the shift period, so capture at speed is not supported.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench, reference model, and simulation models of the SRAMs and the clock gate; the queue bench of the top and the partition's own bench |
| `model/` | Murphi models of the message protocol and of the lookup pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for each level |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `signoff/` | sign-off configuration and limits of each level, and the pending list |
| `doc/` | architecture, interface specification, integration notes, flow, protocol models, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | inputs of the project's own tests (`cases/`) and outside files (`fixtures/`) |

## Tools

The project needs the installed OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (Debian package) for `make model`, and the `signoff` command, which is the project's sign-off. Only a run of `signoff` that ends in SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: lock, design and bench at both levels, coverage, mutants, the partition through placement with its checks, and the early sign-off of both levels |
| `make bench` | lock, design and bench at both levels |
| `make queue-bench` | the queue bench of the top: an ALLOC stream to `u_chan0`, hits with 13 lookups parked, hits under metadata backpressure, and extent table traffic (design review, DR-21 to DR-23); outputs during reset from three random start states, a MAP with a RELOC of its page right behind it, a RELOC of another page past twelve parked MAPs, and ALLOC streams of mixed sizes, over fragmented windows, past single free sectors, over groups with runs of 8, over groups with one run of 16 and of ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8; a run listed in the pending list is a known miss, and `make queue-bench-pending-bad` shows the list refusing a listed run that passes and an unlisted one that fails |
| `make chan-bench` | the partition's own bench: at search widths of 64, 128 and 256 sectors, the ALLOC rate over fragmented windows, past groups with short free runs or single free sectors, past runs made by FREE, over groups with runs of 8 or one run of 16, past single free sectors kept in changed rows, and of ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8, and first-fit answers on full windows, under a random ALLOC, FREE and MARK workload, on a half-full window under back-to-back traffic and with MARKs between ALLOCs at group changes; at 128, mixed sizes, resets from three random start states, and the link runs |
| `make repair-tests-before` | the runs for the four port faults of release 1.1, each expected to fail on that release's RTL with its fault's message (not in CI) |
| `make rate-tests-before` | the allocation-rate runs past single free sectors, over windows fragmented in every group and past runs made by FREE, each expected to fail on the allocator of 3f20d86 with its own message (not in CI) |
| `make alloc-rate-tests-before` | the allocation-rate runs over groups with runs of 8 and no run of 16, over groups with one run of 16, and at 256 sectors past single free sectors kept in changed rows, each expected to fail on the allocator of 18b18d6 with its own message (not in CI) |
| `make mixed-groups-tests-before` | the runs of ALLOC 4 and ALLOC 16 past groups with runs of 3 and of 8, at the top and at 64, 128 and 256 sectors, each expected to fail on the allocator of 979b0ec with its own message (not in CI) |
| `make survivor-tests` | two surviving mutants of the allocator applied to copies of the RTL, each expected to fail the bench run written for it (not in CI) |
| `make link-depth` | the locked testbench's workload at the committed link depth and at one place fewer; passes when the first meets the goals and the second misses one |
| `make model` | builds and runs the Murphi models (not in CI) |
| `make chan-place` | synthesis, floorplan and placement of `crb_chan` |
| `make top-synth` | synthesis of `crb_top` with the partition as a black box |
| `make signoff` | both levels from RTL to GDS with the setup closure and the hand-off views (`chan-*` and `top-*` stages in `flow/flow.mk`; partition at 12 threads, top at 8), the kit update's ECO of both levels, `signoff run --record` of the four configurations (which writes the run's figures to `runs/signoff.csv`), and the project's checks on the frozen layouts and on the ECO's. About 5 hours |
| `make signoff RELEASE=1` | the release run: the same, with `signoff run --release` in place of `--record` at each level, which judges by the release bars (nothing may be open, an extra bench counts for no coverage or mutant, and the main figures must lie within 2% of the committed `runs/signoff.csv`). `signoff` refuses `--release` beside `--record`, so the record comes from an earlier `make signoff` of the same flow |
| `make release` | `signoff run --release` of the four configurations on an existing build, after `make signoff` in the same checkout: the top ECO beside both partition runs, then the top alone, since the two top runs side by side can exhaust the machine's 47 GB |
| `make kit-update`, `make check-kit` | the kit update applied to a copy of the installed kit under `build/kit`, and its check against the installed kit (manual Kit update) |
| `make chan-eco`, `make top-eco`, `make eco-checks` | the kit update's ECO of each level on its frozen database, and the checks of the ECO's layouts (Kit update manual) |
| `make chan-clock-split-trial` | the top's clock leaf split tried on the partition's frozen layout with a target of 45 ps at TT, in a folder of its own (not in `make signoff`) |
| `make chan-views`, `make top-views` | the hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each mode (`chan-eco-views`, `top-eco-views` for the ECO) |
| `make checks` | the project's own checks on the final netlists and layouts: scan shift, four-state, SLVT share, utilization, channels, pin order, flat timing, bump sources |
| `make final-images` | pictures of both levels' final layouts, as committed in `runs/` |

CI runs `.ci/run`, which installs what the checks call and runs `make ci`. Its rehearsal at commit 862ee34, in a fresh clone with an empty HOME at the lowest priority beside the top's flow and the partition ECO of run `closure_15`, passed in 27 minutes 24 seconds, and at 7df16df in the same setting in 23 minutes 21 seconds. Its rehearsal at commit c6cb63c, in a fresh clone with an empty HOME at the lowest priority beside the partition's flow of run `closure_13` at 12 threads, passed in 26 minutes 6 seconds. Its last rehearsal in a fresh clone with an empty HOME passed in 41 minutes 4 seconds at commit 25a4e71, at the lowest priority beside the partition's flow of run `closure_10` at 12 threads. Its mutant runs had ended after 28 minutes and its own placement of the partition, beside the flow's, ended last. The rehearsal at commit 035647e (release 1.1), in the same setting beside run `closure_8`, took 20 minutes 36 seconds. The cause of the difference is not established (the new runs of both benches and the placement's timing repair are candidates), and a rehearsal on an idle machine has not run.

`build/` holds every result and is not committed. Each result is rebuilt from the committed files.
