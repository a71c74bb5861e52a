# Vltava-CRB

Vltava-CRB is the compressed-capacity rebalancer of a CXL memory expander. It translates host page numbers to compressed locations through a four-way cache of level-2 entries, allocates space for newly compressed pages, and moves compressed chunks between four DDR5 channels to balance their fill and bandwidth. It is built in ASAP7 at 800 MHz as a top level, `crb_top`, with four copies of one hardened channel partition, `crb_chan`, and 23 SRAM macros.

**Release 1.0: commit f83bc8c, built by run `closure_5`. Both levels and both kit update ECOs are signed off: SIGNOFF PASS under the release bars at `crb_chan`, `crb_chan-eco`, `crb_top` and `crb_top-eco`.** Run `closure_5` is one `make signoff` from an empty build folder, every stage of it from the files of 48bb30e (RTL of a57807b; f83bc8c only removes the top's pending row), followed by `signoff run --release` of each configuration on the same build, which compares its figures with the record that the run wrote (`runs/signoff.csv`). Verdicts of the run's sign-off with `--record`: the partition SIGNOFF PASS (27 checks), its ECO SIGNOFF PASS (28), the top's ECO SIGNOFF PASS (30), and the top SIGNOFF FAIL on one item alone, the pending row that still listed the hold miss of `closure_4` (`nothing fails under the pending row crb_top:slack: remove the row`); with the row removed, the same sign-off on the same build gave SIGNOFF PASS (29). Under the release bars: partition 28 checks, its ECO 29, top 30, top ECO 31, all SIGNOFF PASS; the top ECO's first release run had failed its `rtl` check under a load above the core count and passed when repeated. The top's hold at FF, the one miss of `closure_4`, is closed at +7.0 ps (the SRAM inputs +24.7 ps or more), and every project check passes on the frozen layouts and on the ECO's, flat timing among them. Run `closure_6`, one `make signoff` of commit 3cc1699 (the same flow, an empty pending list, and the project's checks moved earlier in the command) from its first step in a fresh clone, ended with every sign-off run SIGNOFF PASS with `--record` (partition 27 checks, its ECO 28, top 29, top ECO 30) and every project check passing, in 5 h 02 min; every figure and every final layout equals those of `closure_5`, and all four release runs on its build passed again (partition 28 checks, its ECO 29, top 30, top ECO 31). What is closed and what is open is listed below.

![crb_top of closure_5: the four partitions in a row with plain channels of 9.2 um between the outer and inner ones, the spine between the inner two with the lookup SRAMs in its north row and the move buffer SRAMs below them](runs/crb_top_closure_5.png)

## RTL freeze

The RTL was frozen at commit 31c9516 with the outline. Since then it has changed once, at a57807b, for reasons from reports: the gate-level runs showed that the assertions judged the random state before the first reset, so each module now arms its assertions when the reset has been low, in code that synthesis does not read; and the top's RTL comparison showed 35 registers that synthesis had folded or merged, so the compactor, the side path and the balance policy were changed to keep them. The partition's synthesized netlist is byte for byte that of 31c9516. The outline is unchanged.

| item | value |
| --- | --- |
| die | 593.838 by 237.870 um (2.50 to 1), `die_area_um2` 141,256 |
| top core | 593.406 by 237.330 um, from (0.216, 0.270) |
| partition | 106.218 by 231.390 um, a core of 1,959 sites by 855 rows (105.786 by 230.850 um) |
| spine | 148.992 um wide in every run up to `closure_2`, the top's own area (flow manual, Utilization); 140.544 um in the flow from cc8d77d on, measured 140.532 um between the partitions in `closure_3` (flow manual, Outline) |
| channels | 4.992 um between the partitions in every run up to `closure_2`, 9.216 um in the flow from cc8d77d on (9.22 um in `closure_3`); 4.992 um outer margins |

## Targets

Each figure names the run that measured it (records in `runs/`, table in `runs/index.rst`) and its commit. `closure_5` is one `make signoff` from an empty build folder in a fresh clone, every stage of it from the files of 48bb30e (RTL of a57807b; the clone, made at 125d3c4, was brought to 48bb30e before the top's first stage, and no file that the partition's stages read differs between them), with each level's sign-off with `--record`, the project's checks, and `signoff run --release` of each configuration on the same build. Where a figure of the ECO column comes from the ECO's own timing in the flow and not from sign-off, the cell says so. `closure_6`, one `make signoff` of 3cc1699 from its first step in a fresh clone, measured every sign-off figure of both columns again with equal values (its records with `--record`: partition 27 checks, its ECO 28, top 29, top ECO 30, all SIGNOFF PASS; run record `closure_6`), and every project check passed again.

| target | specification | frozen design (`closure_5`) | ECO with the updated kit (`closure_5`) |
| --- | --- | --- | --- |
| verdict, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks; under the release bars SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, `[frozen]` ports, logic, pins, pin order and outline unchanged; under the release bars SIGNOFF PASS, 29 checks |
| verdict, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (second `--record` run on the same build; the first failed only on the stale pending row); under the release bars SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, `[frozen]` ports, logic, pins, pin order and outline unchanged; under the release bars SIGNOFF PASS, 31 checks (second run; the first failed `rtl` under load) |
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
| IR drop, top | 2% | 1.42% VDD, 1.59% VSS, fed at the bump pads | 1.42%, 1.59% |
| levels | the partition's run passes on the top's GDS | pass | pass, on the partition ECO's release run |
| top utilization, the spine | 52% +/- 2 | 52.6% of a spine of 140.532 um | 52.6% |
| outline | about 2.5 to 1, die at most 141,257 um2 | 593.838 by 237.870 um, 2.50 to 1 | unchanged |
| channels between partitions | at most 10 um | 9.22 um | 9.22 um |
| pin order | the committed order | pass, 2,687 south pins | pass |
| scan chains | at most 2,000 flops, every chain shifts | partition 6 chains of at most 1,939 flops; top 32 chains, 58,752 registers; each shifts 256 bits through in exactly its length | same |
| four-state after reset | no control output unknown | none of 15 in the partition and of 24 at the top | same |
| flat timing | met in every mode at SS and FF | met in both modes at SS and FF: setup +8.9 ps, hold +24.1 ps at SS and +2.3 ps at FF | met: setup +16.8 ps, hold +23.8 ps at SS and +3.3 ps at FF |
| withdrawn cells | none in the ECO's layouts | none in the frozen layouts | none at either level (`make eco-checks`) |
| macros where frozen | SRAMs and partitions unmoved | \- | 4 in the partition, 11 at the top |
| ECO run time | \- | \- | partition 19 min at 4 threads, top 17 min at 8 threads (Vt twins only) |
| instances | about 25,000 a partition, 16,000 at the top | 45,087 cells after synthesis in the partition and 40,362 at the top; the architecture manual (Size) gives the cause | same |

The ECO's before-and-after table of each level (WNS, TNS, hold at SS and FF, worst slew, clock slew, IR drop, cells added, removed, resized and moved, banned instances, SLVT share, run time) is in the run record `closure_5`, written by `flow/eco/eco_table.py` from the sign-off reports and the ECO's logs; the records `eco_1` and `closure_4` hold those of the ECO on earlier databases.

## Open items

Closed: the interface specification, the architecture and integration manuals, the review table (DR-1 to DR-20), the protocol models, the RTL of both levels at full size, the testbench and reference model, all four bench goals, coverage and mutants at both levels, the size of the top's own logic, the outline, the whole sign-off of both levels and of both ECOs (`closure_5`: every check of `signoff` passes at `crb_chan`, `crb_top`, `crb_chan-eco` and `crb_top-eco`), the top's hold at the SRAMs (+24.7 ps or more at FF on the routed top, -7.2 ps in `closure_4`), every project check on the frozen layouts and on the ECO's, flat timing among them, the kit update with its check, and the hand-off views of both levels for the frozen design and the ECO. `signoff/pending` is empty.

Open:

- `make signoff` took 5 h 02 min as one command in `closure_6`, against the 5 hours that the closure asks (5 h 28 min in `closure_5`). Its critical path is the partition's flow (94 min), the top's flow (111 min), the top's sign-off (67 min) and the checks (31 min), which the top's scan shift simulation of the frozen layout ends (21 min on one thread); the two flows ran 19 minutes longer than in `closure_5` on the same inputs (the partition's alone, for a cause not established; the top's with the partition's release runs, which are not part of `make signoff`, beside it for 66 minutes against 26). Starting the frozen layout's checks beside the top's sign-off run would take that simulation off the critical path; it has not run.
- Release 1.0 is declared on the build of `closure_5`, whose own `make signoff` ended in failure for the top's stale pending row and whose clone was brought from 125d3c4 to 48bb30e before the top's first stage. `closure_6` is the `make signoff` of one commit (3cc1699, the same flow) from its first step, and passed, with every figure and layout equal, and its four release runs passed at the first attempt; the release is still named by f83bc8c and `closure_5`. The top ECO's release run of `closure_5` passed only when repeated with less load beside it.
- The frozen top meets setup at SS by 8.9 ps, less than the flow's 20 ps setup repair margin that the closure keeps as the reserve for the kit update (24.2 ps in `closure_4`). The worst path ends at the tag SRAM's address, whose inputs now carry hold buffers for the SRAM hold margin. The kit update's ECO closed the top with Vt twins alone (+41.5 ps), but the reserve is not kept there.
- No check of `signoff` judges the slew at a partition pin, since the models set no limit there (flow manual, Partition views); `closure_3` left 12 partition inputs between 70.6 and 96.5 ps after the tree.
- Mutants: survivors at the top (three of 30, three of 20) and in the partition (one of 20) are argued equivalent at the ports (the relay's owner count and the spine's beat buffer with one move at a time; the bitmap clear and the extent table's repeated write-back; a delayed write-back in the partition). A bench of the partition alone catches three that need link traffic the top never sends; it counts for nothing under the release bars, where the partition reaches 29 of 30 and 17 of 20 without it (bars 26 and 14), with survivors at `rtl/crb_chan.sv:82`, `rtl/chan_relay.sv:206`, `rtl/chan_move_port.sv:59` and `rtl/chan_run_allocator.sv:780` (release runs of the partition and of its ECO in `closure_5`).
- The link receivers hold eight entries, two more than the credit loop of six cycles needs (integration and architecture manuals); no document gives a reason for eight.
- `scan_en` is timed against the shift clock in the flow, on the interface rule that it changes only at the shift period, so capture at speed is not supported.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench, reference model, and simulation models of the SRAMs and the clock gate |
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
| `make model` | builds and runs the Murphi models (not in CI) |
| `make chan-place` | synthesis, floorplan and placement of `crb_chan` |
| `make top-synth` | synthesis of `crb_top` with the partition as a black box |
| `make signoff` | both levels from RTL to GDS with the setup closure and the hand-off views (`chan-*` and `top-*` stages in `flow/flow.mk`; partition at 12 threads, top at 8), the partition's sign-off and the partition's kit update ECO beside the top's flow, the top's sign-off beside the top's ECO, `signoff run --record` for each of the four configurations (which writes the run's figures to `runs/signoff.csv`), and the project's checks on the frozen layouts and on the ECO's (`make checks`, `make eco-checks`, two jobs each) side by side, from the end of the top's sign-off run, beside the top ECO's sign-off run. As one command it took 5 h 28 min in `closure_5` and 5 h 02 min in `closure_6` (run records) |
| `make signoff RELEASE=1` | the release run: the same, with `signoff run --release` in place of `--record` at each level, which judges by the release bars (nothing may be open, an extra bench counts for no coverage or mutant, and the main figures must lie within 2% of the committed `runs/signoff.csv`). `signoff` refuses `--release` beside `--record`, so the record comes from an earlier `make signoff` of the same flow |
| `make release` | `signoff run --release` of the four configurations on an existing build, side by side, after `make signoff` in the same checkout |
| `make kit-update`, `make check-kit` | the kit update applied to a copy of the installed kit under `build/kit`, and its check against the installed kit (manual Kit update) |
| `make chan-eco`, `make top-eco`, `make eco-checks` | the kit update's ECO of each level on its frozen database, and the checks of the ECO's layouts (Kit update manual) |
| `make chan-views`, `make top-views` | the hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each mode (`chan-eco-views`, `top-eco-views` for the ECO) |
| `make checks` | the project's own checks on the final netlists: scan shift, four-state, SLVT share, utilization, channels, pin order, flat timing |

A rehearsal of `.ci/run` in a fresh clone with an empty HOME passed in 24 minutes 44 seconds at commit ff09a3a, beside two release runs of the top and, for its second half, at the lowest priority (nice 19); earlier rehearsals passed in 21 minutes 20 seconds at 27d0d5f and 24 minutes 34 seconds at cb684a1, each beside runs of the flow or of sign-off (18 minutes 34 seconds at 39abd1a under lighter load). The top's full mutant run (about 20 minutes) is the longest step.

`build/` holds every result and is not committed. Each result is rebuilt from the committed files.
