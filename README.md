# Vltava-CRB

Vltava-CRB is the compressed-capacity rebalancer of a CXL memory expander. It translates host page numbers to compressed locations through a four-way cache of level-2 entries, allocates space for newly compressed pages, and moves compressed chunks between four DDR5 channels to balance their fill and bandwidth. It is built in ASAP7 at 800 MHz as a top level, `crb_top`, with four copies of one hardened channel partition, `crb_chan`, and 23 SRAM macros.

**Release 1.0 is commit 3cc1699, signed off by run `closure_6`: one `make signoff` of that commit from an empty build folder gave SIGNOFF PASS at `crb_chan`, `crb_chan-eco`, `crb_top` and `crb_top-eco` with every project check passing, and `make release` on the same build passed all four under the release bars.**

![crb_top of release 1.0: the four partitions in a row with plain channels of 9.2 um between the outer and inner ones, the spine between the inner two with the lookup SRAMs in its north row and the move buffer SRAMs below them](runs/crb_top_closure_5.png)

## Targets

The table gives release 1.0. Each figure is from run `closure_6` (commit 3cc1699, records in `runs/`, table in `runs/index.rst`) unless the cell names another run. The ECO column is the kit update applied to the frozen databases with the RTL unchanged. The picture above is of `closure_5`, whose final layouts `closure_6` reproduced line for line; the routed partition of `closure_6` is in `runs/crb_chan_closure_6.png`.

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

Main has moved on from release 1.0 toward release 1.1, which cuts the link buffers to the depth of their credit loop (six places a lane, from eight) and closes the block at a smaller outline. Release 1.1 is not signed off; until it is, release 1.0 is the signed-off design, whose figures the Targets table gives. The RTL of 1.1 is frozen with its outline: a die of 570.132 by 229.230 um (130,691 um², 2.49 to 1, against 141,256 um² for 1.0), partitions of 101.412 by 222.750 um, a spine of 144.480 um and plain channels of 4.99 um (flow manual, Outline of release 1.1).

Release 1.0's figures are those of run `closure_6` (commit 3cc1699). Release 1.1's are those measured so far on its frozen RTL and outline; a dash marks a figure that only its `make signoff` will give.

| figure | release 1.0 | release 1.1 so far |
| --- | --- | --- |
| link places a lane, credits a sender | 8 | 6 (run `link_depth`: 5 places miss both goals) |
| cells after synthesis, partition and top's own | 45,087 and 40,362 | 42,219 and 38,646 (commit 51c76c5) |
| flops after synthesis, block | 59,034 | 53,052 (-10.1%) |
| cells after synthesis, block | 220,710 | 207,522 (-6.0%) |
| placed area, partition and top's own (SRAMs included) | 12,269 and 17,135 um² | 11,657 and 16,782 um² at the new outline (run `outline_1_1`) |
| die | 593.838 by 237.870 um, 141,256 um² | 570.132 by 229.230 um, 130,691 um² (-7.5%) |
| partition | 106.218 by 231.390 um, core 24,421 um² | 101.412 by 222.750 um, core 22,439 um² |
| spine, plain channels | 140.544 um, 9.216 um | 144.480 um, 4.992 um |
| utilization, partition and spine | 52.3% and 52.6% (final) | 52.0% and 49.6% at placement; derived for 54% and 52% final |
| partition setup at global route, and after routing and closure (flow timing) | -74.8 ps; +20.9 ps, 0 router violations | -86.6 ps, no overflow; +7.1 ps, 1 router violation (run `outline_1_1`) |
| routed logic cells, power, setup and hold at SS and FF, IR drop, the ECO's figures, CI and `make signoff` time | `closure_6`: 52,777 and 48,529 logic cells, 142.8 mW, see Targets | \- |

## Releases

| release | commit | signed off by | what it holds |
| --- | --- | --- | --- |
| 1.0 | 3cc1699 | run `closure_6`: `make signoff` (four SIGNOFF PASS with `--record`, every project check) and `make release` (four SIGNOFF PASS under the release bars) on one build | RTL of a57807b, frozen at 31c9516 with the outline; the flow of 48bb30e; the kit update's ECO of both levels |

A released commit builds from its own checkout with `make signoff`. In release 1.0 the top ECO's sign-off fed its IR-drop analysis over the 60 M9 pin shapes of each rail, while the frozen top's was fed at the 2,400 points under the bump pads (integration notes, Power); its figure of 1.42% and 1.59% was measured so. The ECO's configuration now takes the bump pads too.

## Open items

- Release 1.1 is in progress and not signed off. Its RTL and outline are frozen, and one `make signoff` of a single commit, both levels and both ECOs with `--record`, then `make release`, has not run. Measured so far on the RTL of 1.1: the locked top-level testbench passes 13 of 13 runs at 1000 hits and 1000 allocations per 1000 cycles, hit latency 4 cycles, chunk move 128 cycles (run of commit 51c76c5); top coverage 99.3% of lines and 98.1% of branches; top mutants 27 of 30 and 17 of 20 with the queue bench (27 and 16 by the top-level testbench alone); five places a lane miss both goals (chunk move 153 cycles, 833 allocations per 1000 cycles, run record `link_depth`); the partition bench and the partition's view of the locked testbench pass (1000 hits and 1000 allocations per 1000 cycles, chunk move 128 cycles), with partition coverage 99.0% and 97.3%; the partition at the new outline placed at 52.0%, globally routed with no overflow, and after detailed routing and its setup closure meets setup by +7.1 ps and hold by +1.9 ps at FF in the flow's timing (release 1.0: +20.9 and +2.3 ps), less than the 20 ps reserve for the kit update, with one M2 spacing fault from the router at a pin of the bitmap SRAM; the top at the new outline placed at 49.6% of its spine, and its clock tree, tried on the placed partition's views and not on the routed ones that the flow reads, failed its legalization after 3,751 hold buffers (run record `outline_1_1`).
- The cause of the top ECO's `rtl` failure in the first release run of `closure_5` is not established. A time-out under load was tested and not borne out, and the check passed alone at a load near 17 (run record `release_1_0_checks`); on the build of `closure_6`, `make release` in its new form then passed all four configurations (28, 29, 30 and 31 checks), the top ECO's at its first attempt. Running all four release runs at once ran the machine out of memory twice in this record, which `make release` now avoids; whether memory played a part in `closure_5` is not known. `make signoff` still runs the top's sign-off beside the top ECO's, which passed in `closure_5` and `closure_6` but can need about 38 GB at the two runs' peaks.
- The frozen top of release 1.0 meets setup at SS by 8.9 ps, less than the flow's 20 ps setup repair margin that the closure keeps as the reserve for the kit update. The worst path ends at the tag SRAM's address, whose inputs carry hold buffers for the SRAM hold margin. The kit update's ECO closed the top with Vt twins alone (+41.5 ps), but the reserve is not kept there.
- `make signoff` took 5 h 02 min in `closure_6`, against the 5 hours that the closure asks. The frozen top's scan shift simulation (21 minutes on one thread) ends its critical path; starting the frozen layout's checks beside the top's sign-off run would take it off that path, and that has not run.
- No check of `signoff` judges the slew at a partition pin, since the models set no limit there (flow manual, Partition views); `closure_3` left 12 partition inputs between 70.6 and 96.5 ps after the tree.
- Mutants of release 1.0: survivors at the top (three of 30, three of 20) and in the partition (one of 20) are argued equivalent at the ports (the relay's owner count and the spine's beat buffer with one move at a time; the bitmap clear and the extent table's repeated write-back; a delayed write-back in the partition). Under the release bars, where extra benches count for nothing, the partition reached 29 of 30 and 17 of 20 (bars 26 and 14).
- Mutants of release 1.1 so far: the six-place links left two new survivors that the top-level testbench caught in 1.0, each now caught by a better test of an extra bench (mutant 92 of the top by the queue bench's `extent_rows`, mutant 98 of the partition by the partition bench). With them the top reaches 27 of 30 and 17 of 20 and the partition 30 of 30 and 19 of 20, the survivors being those of release 1.0; by the top-level testbench alone, as under the release bars, 27 and 16 at the top and 28 and 16 in the partition. Both new tests hit a window of one cycle that the current link and decoder timing gives, and would pass without reaching it if that timing changed.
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
| `make queue-bench` | the queue bench of the top: an ALLOC stream to `u_chan0`, hits with 13 lookups parked, hits under metadata backpressure, and extent table traffic (design review, DR-21 to DR-23) |
| `make link-depth` | the locked testbench's workload at the committed link depth and at one place fewer; passes when the first meets the goals and the second misses one |
| `make model` | builds and runs the Murphi models (not in CI) |
| `make chan-place` | synthesis, floorplan and placement of `crb_chan` |
| `make top-synth` | synthesis of `crb_top` with the partition as a black box |
| `make signoff` | both levels from RTL to GDS with the setup closure and the hand-off views (`chan-*` and `top-*` stages in `flow/flow.mk`; partition at 12 threads, top at 8), the kit update's ECO of both levels, `signoff run --record` of the four configurations (which writes the run's figures to `runs/signoff.csv`), and the project's checks on the frozen layouts and on the ECO's. About 5 hours |
| `make signoff RELEASE=1` | the release run: the same, with `signoff run --release` in place of `--record` at each level, which judges by the release bars (nothing may be open, an extra bench counts for no coverage or mutant, and the main figures must lie within 2% of the committed `runs/signoff.csv`). `signoff` refuses `--release` beside `--record`, so the record comes from an earlier `make signoff` of the same flow |
| `make release` | `signoff run --release` of the four configurations on an existing build, after `make signoff` in the same checkout: the top ECO beside both partition runs, then the top alone, since the two top runs side by side can exhaust the machine's 47 GB |
| `make kit-update`, `make check-kit` | the kit update applied to a copy of the installed kit under `build/kit`, and its check against the installed kit (manual Kit update) |
| `make chan-eco`, `make top-eco`, `make eco-checks` | the kit update's ECO of each level on its frozen database, and the checks of the ECO's layouts (Kit update manual) |
| `make chan-views`, `make top-views` | the hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each mode (`chan-eco-views`, `top-eco-views` for the ECO) |
| `make checks` | the project's own checks on the final netlists and layouts: scan shift, four-state, SLVT share, utilization, channels, pin order, flat timing, bump sources |
| `make final-images` | pictures of both levels' final layouts, as committed in `runs/` |

CI runs `.ci/run`, which installs what the checks call and runs `make ci`. Its last rehearsal in a fresh clone with an empty HOME passed in 26 minutes 18 seconds at commit a6e2748 (RTL and outline of release 1.1, with the queue bench), at the lowest priority beside a release run of the top at 8 jobs; the top's full mutant run (about 20 minutes) is its longest step.

`build/` holds every result and is not committed. Each result is rebuilt from the committed files.
