# Vltava-CRB

Vltava-CRB is the compressed-capacity rebalancer of a CXL memory expander. It translates host page numbers to compressed locations through a four-way cache of level-2 entries, allocates space for newly compressed pages, and moves compressed chunks between four DDR5 channels to balance their fill and bandwidth. It is built in ASAP7 at 800 MHz as a top level, `crb_top`, with four copies of one hardened channel partition, `crb_chan`, and 23 SRAM macros.

**The design is not signed off, and release 1.0 has not been made.** One `make signoff` from a clean checkout of 0ae6df7 (run `closure_2`) built both levels from RTL to GDS and their views in 3 h 57 min: the partition `crb_chan` ended in SIGNOFF PASS, and the top `crb_top` in SIGNOFF OPEN, with one check open, clock slew at TT (60.2 ps at 2 of 12,220 clock pins against 60 ps). Two of the project's own checks failed on that run: the top's utilization (49.0% of the spine against 52% with 2 points of tolerance) and flat timing (-36.4 ps of setup at SS at `rst_n` into `u_chan0`, a partition input that the top drives with a slow edge). The flow now carries a fix for each (runs `spine_trial`, `pin_buffer_trial`, `clock_gate_trial`), and the top of that flow on `closure_2`'s partition (run `closure_3`) met all three: clock slew 48.7 ps, the spine at 52.2%, flat setup met. Its whole sign-off passed 26 checks (DRC, LVS, IR drop 1.42% and 1.59% among them) and missed hold at FF by 8.9 ps (17.1 ps flat) on single nets from a partition's outputs into the spine link's registers; the flow now repairs those paths with 30 ps more of hold uncertainty, judged at global route (+33.4 ps with 20 ps more) but not yet on a routed top. The kit update's ECO (run `eco_1`, on the databases of closure run 1) ended in SIGNOFF PASS for the partition and failed only the clock slew check at the top (63.0 ps at 8 pins), the miss that the clock gate fix closed on the frozen top. `make signoff` now runs the ECO of both levels too, and has not yet run end to end in that form. What is closed and what is open is listed below.

![crb_top of closure_3: the four partitions in a row with plain channels of 9.2 um between the outer and inner ones, the spine between the inner two with the lookup SRAMs in its north row and the move buffer SRAMs below them](runs/crb_top_closure_3.png)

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

Each figure names the run that measured it (records in `runs/`, table in `runs/index.rst`) and its commit. `closure_2` is one `make signoff` from a clean checkout of 0ae6df7 (flow and RTL a57807b unchanged since): both levels from RTL, the partition's sign-off beside the top's flow, the top's sign-off, then the project's checks, 3 h 57 min (21:44 to 01:42) on this machine at 8 flow threads. `eco_1` is the kit update's ECO of 2ac8bd6 on the databases of `closure_1` (partition flow of c567c9c, top flow of 9ec468a), with the updated kit. `closure_3` is the top of the flow of 26e50a5 on `closure_2`'s partition, judged by `signoff run --only timing,clocks` and the project's checks; where it changed a figure, the frozen column gives it after the figure of `closure_2`.

| target | specification | frozen design (`closure_2`, 0ae6df7) | ECO with the updated kit (`eco_1`, 2ac8bd6) |
| --- | --- | --- | --- |
| verdict, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 28 checks, `[frozen]` ports, logic, pins, pin order and outline unchanged |
| verdict, top | SIGNOFF PASS | SIGNOFF OPEN: 27 pass, clocks open | SIGNOFF FAIL: 29 pass, clocks fail |
| hit throughput, hit latency | 1000 per 1000 cycles, at most 5 cycles | 1000, 4 | same RTL |
| ALLOC throughput, one channel; chunk move of 16 sectors | 1000 per 1000 cycles; at most 128 cycles | 1000; 128 | same RTL |
| bench runs | all pass | 13 of 13 at each level | 13 of 13 at each level |
| mutants, partition | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 29 of 30, 17 of 20 (on the ECO's netlist) |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| coverage | 90% of lines and of branches | partition 99.0% and 97.0%, top 99.3% and 97.8%, no exclusions | same |
| size, top's own logic | at most 1.5 times 32,000 planned cells | 40,362 after synthesis | same netlist |
| setup at SS, partition | met | +20.9 ps | +16.3 ps (updated kit on the frozen layout: -12.4 ps, flow timing) |
| hold, partition | met | +2.3 ps at FF, +10.4 ps at SS | +3.3 ps at FF, +12.3 ps at SS |
| clock tree, partition | clock slew at most 60 ps at TT, port skew at most 62.5 ps | slew 48.4 ps, port skew 19.5 ps | slew 49.7 ps, port skew 20.4 ps |
| IR drop, partition | 0.5% | 0.34% VDD, 0.34% VSS | 0.34%, 0.34% |
| DRC, LVS, routing | clean | pass at both levels, 0 router violations | pass at both levels |
| SLVT share | at most 28% | partition 1.3% (691 of 52,777 logic cells), top 0.1% (38 of 46,416) | 1.4% (752), 0.1% (59) |
| partition utilization | 54% +/- 2 | 52.3% | 52.3% |
| setup at SS, top | met | +27.0 ps. `closure_3`: +30.6 ps | +19.2 ps (-12.8 ps before, flow timing) |
| hold, top | met | +3.9 ps at FF, +10.0 ps at SS. `closure_3`: -8.9 ps at FF at 37 endpoints (missed) | +5.4 ps at FF, +14.2 ps at SS |
| slew at SS, top | at most 320 ps | none over, worst 282.1 ps | none over, worst 301.3 ps |
| clock tree, top | clock slew at most 60 ps at TT, port skew at most 62.5 ps | slew 60.2 ps at 2 of 12,220 pins (missed); port skew 21.6 ps. `closure_3`: slew 48.7 ps, port skew 36.8 ps | slew 63.0 ps at 8 pins (missed); port skew 22.1 ps |
| IR drop, top | 2% | 1.41% VDD, 1.58% VSS, fed at the bump pads | 1.41%, 1.58% |
| levels | the partition's run passes on the top's GDS | pass | pass |
| top utilization, the spine | 52% +/- 2 | 49.0% (missed). `closure_3`: 52.2% of a spine of 140.532 um | 49.0% (missed, outline of `closure_1`) |
| outline | about 2.5 to 1, die at most 141,257 um2 | 593.838 by 237.870 um, 2.50 to 1 | unchanged |
| channels between partitions | at most 10 um | 5.00 um. `closure_3`: 9.22 um | 5.00 um |
| pin order | the committed order | pass, 2,687 south pins | pass |
| scan chains | at most 2,000 flops, every chain shifts | partition 6 chains of at most 1,939 flops; top 32 chains, 58,752 registers; each shifts 256 bits through in exactly its length | same |
| four-state after reset | no control output unknown | none of 15 in the partition and of 24 at the top | same |
| flat timing | met in every mode at SS and FF | func SS setup -36.4 ps at one endpoint (`rst_n` into `u_chan0`), met at FF and in shift mode (missed). `closure_3`: setup met everywhere; hold -17.1 ps at FF and -2.5 ps at SS (missed) | func SS -55.5 ps at 3 endpoints, all partition inputs (missed) |
| withdrawn cells | none in the ECO's layouts | \- | none at either level; none in the frozen layouts either |
| macros where frozen | SRAMs and partitions unmoved | \- | 4 in the partition, 11 at the top |
| ECO run time | \- | \- | partition 12 min 23 s, top 13 min 28 s (both at 6 threads), sign-offs 34 and 57 min |
| instances | about 25,000 a partition, 16,000 at the top | 45,087 cells after synthesis in the partition and 40,362 at the top; the architecture manual (Size) gives the cause | same |

The ECO's before-and-after table at both levels (WNS, TNS, hold at SS and FF, worst slew, clock slew, IR drop, cells added, removed, resized and moved, banned instances, SLVT share) is in the run record `eco_1`, written by `flow/eco/eco_table.py` from the sign-off reports.

## Open items

Closed: the interface specification, the architecture and integration manuals, the review table (DR-1 to DR-20), the protocol models, the RTL of both levels at full size, the testbench and reference model, all four bench goals, coverage and mutants at both levels, the size of the top's own logic, the outline, the partition's whole sign-off from a clean `make signoff` (`closure_2`) and that of its ECO (`eco_1`), at the top of `closure_2` every check of `signoff` but clock slew (setup and hold in both modes at SS and FF, slew and load, port skew, IR drop at the bump pads, RTL comparison, gate-level simulation, structure, DRC, LVS, routing, levels), the kit update with its check, the ECO's Vt twin repair at both levels with no cell added or moved, the project's own checks but two, and the hand-off views of both levels for the frozen design and the ECO.

Open, each with its entry in `signoff/pending` where it is still open in the latest measurement of the current flow:

- Hold of the top at FF: -8.9 ps at 37 endpoints in `closure_3`'s sign-off and -17.1 ps in its flat timing, on single nets from `u_chan2`'s `up_dat_data` outputs into the spine link's entry registers; +9.2 ps at global route. The top's flow SDC now gives the clock pins of the 535 registers that partition outputs drive 30 ps more of hold uncertainty; with 20 ps more the tree and global route left them +33.4 ps (was +14.5 ps), not yet measured on a routed top. In `closure_2` the top's worst hold at FF was +3.9 ps.
- Flat timing: the setup misses of `closure_2` (-36.4 ps) and `eco_1` (-55.5 ps) came from partition inputs driven with slow edges, which the partition's models (constant arcs, no slew limit) do not see. Buffers at the slow partition pins (`flow/crb_top/pin_buffers.tcl`) closed them in `closure_3`; the hold misses above remain. A slew limit in the models instead stopped the resizer (RSZ-2008, RSZ-2007).
- No check of `signoff` judges the slew at a partition pin, since the models set no limit there (flow manual, Partition views); `closure_3` left 12 partition inputs between 70.6 and 96.5 ps after the tree.
- Clock slew at TT and the spine's utilization, open in `closure_2`, are met by the current flow's top (`closure_3`: 48.7 ps; 52.2%), which has not yet run as part of a whole `make signoff`; their pending rows are removed.
- The whole `make signoff` with the ECO inside it, the hold fix above and the hand-off views written by one recipe has not run end to end. Its frozen part took 3 h 57 min at 0ae6df7; the ECO adds about 15 minutes a level beside the other stages and an ECO sign-off of about 35 and 60 minutes.
- Release 1.0: not made. It needs that run from a clean checkout, rebuilding the frozen design and the ECO at both levels, and `signoff run --release` at each level.
- Mutants: survivors at the top (three of 30, three of 20) and in the partition (one of 20) are argued equivalent at the ports (the relay's owner count and the spine's beat buffer with one move at a time; the bitmap clear and the extent table's repeated write-back; a delayed write-back in the partition). A bench of the partition alone catches three that need link traffic the top never sends.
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
| `make signoff` | both levels from RTL to GDS with the setup closure and the hand-off views (`chan-*` and `top-*` stages in `flow/flow.mk`; partition at 12 threads, top at 8), the partition's sign-off and the partition's kit update ECO beside the top's flow, the top's sign-off beside the top's ECO, `signoff run --record` for each of the four configurations (which writes the run's figures to `runs/signoff.csv`), then the project's checks on the frozen layouts and on the ECO's (`make checks`, `make eco-checks`) side by side. The frozen part ran in 3 h 57 min from a clean checkout of 0ae6df7 (`closure_2`), before the ECO joined the target; the whole target has not yet run end to end |
| `make kit-update`, `make check-kit` | the kit update applied to a copy of the installed kit under `build/kit`, and its check against the installed kit (manual Kit update) |
| `make chan-eco`, `make top-eco`, `make eco-checks` | the kit update's ECO of each level on its frozen database, and the checks of the ECO's layouts (Kit update manual) |
| `make chan-views`, `make top-views` | the hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each mode (`chan-eco-views`, `top-eco-views` for the ECO) |
| `make checks` | the project's own checks on the final netlists: scan shift, four-state, SLVT share, utilization, channels, pin order, flat timing |

A rehearsal of `.ci/run` in a fresh clone with an empty HOME passed in 25 minutes 56 seconds at commit 26e50a5, run at low priority beside a full top flow and a partition's checks on this machine (18 minutes 34 seconds at 39abd1a under lighter load). The top's full mutant run (about 20 minutes) is the longest step.

`build/` holds every result and is not committed. Each result is rebuilt from the committed files.
