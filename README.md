# Vltava-CRB

Vltava-CRB is the compressed-capacity rebalancer of a CXL memory expander. It translates host page numbers to compressed locations through a four-way cache of level-2 entries, allocates space for newly compressed pages, and moves compressed chunks between four DDR5 channels to balance their fill and bandwidth. It is built in ASAP7 at 800 MHz as a top level, `crb_top`, with four copies of one hardened channel partition, `crb_chan`, and 23 SRAM macros.

![crb_top routed at commit 2456e41: the four partitions in a row, the spine between the inner two with the lookup SRAMs in its north row and the move buffer SRAMs below them](runs/crb_top_routed.png)

The design is not signed off, and no `signoff` run has given SIGNOFF PASS at any level. This is the first full pass (run record `first_pass`). Both levels are routed to GDS with no router violations, the top's GDS holds the partitions' layout, and each level's whole `signoff` run has been made and recorded in `runs/signoff.csv`. The partition passes 23 checks and misses slack, clock slew, IR drop and the gate-level simulation. The top misses hold by 49.2 ps at FF, the slew limit at 32 pins, IR drop, clock slew and port skew, the RTL comparison of 35 registers, the gate-level simulation and the structure check's list of constant outputs and unread inputs, and the figures of its run are below. Flat timing across the hierarchy does not run yet. The RTL is frozen (see below). What is closed and what is open is listed below, and the partition's routed layout is in `runs/crb_chan_routed.png`.

## RTL freeze

The RTL is frozen at commit 31c9516, whose `rtl/` is that of every layout in this pass. From here on an RTL change needs a reason from a report, a review or a failing test, and names it in its commit. The outline is fixed with it.

| item | value |
| --- | --- |
| die | 593.838 by 237.870 um (2.50 to 1), `die_area_um2` 141,256 |
| top core | 593.406 by 237.330 um, from (0.216, 0.270) |
| partition | 106.218 by 231.390 um, a core of 1,959 sites by 855 rows (105.786 by 230.850 um) |
| spine | 148.992 um wide |
| channels | 4.992 um between the partitions, 4.992 um outer margins |

## Targets

Each figure names the run that measured it (records in `runs/`) and the commit of its flow. The partition's RTL is that of c61bfaa and the top's that of 31c9516.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| hit throughput | 1000 per 1000 cycles | 1000 | `signoff run --only bench`, crb_top, c61bfaa |
| hit latency | at most 5 cycles | 4 | same |
| ALLOC throughput, one channel | 1000 per 1000 cycles | 1000 | same |
| chunk move, 16 sectors | at most 128 cycles | 128 | same |
| bench runs | all pass | 10 of 10 at each level | `first_pass`, whole sign-off of crb_chan, 2456e41 |
| mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `first_pass`, whole sign-off of crb_chan, 2456e41 |
| mutants, top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `first_pass`, whole sign-off of crb_top, 2456e41 |
| coverage | 90% of lines and of branches | partition 99.0% and 96.9%, top 99.3% and 97.7%, no exclusions | `signoff run --only coverage`, both levels, 31c9516 |
| size, top's own logic | at most 1.5 times 32,000 planned cells | 40,046 | `first_pass`, whole sign-off of crb_top, 2456e41 |
| setup at SS, partition | met | -86.9 ps routed, 431 endpoints, TNS -9.8 ns (missed) | `first_pass`, whole sign-off of crb_chan, 2456e41 |
| hold, partition | met | -1.3 ps at SS on one path from `scan_in[5]` (missed), met at FF | same |
| setup at SS, top | met | -24.3 ps at `scan_out[28]` (4 output endpoints), met inside; on the partition's final model | `first_pass`, whole sign-off of crb_top, 2456e41 |
| hold at FF, top | met | -49.2 ps on the channel read data into the partitions (625 endpoints, TNS -7.97 ns) | same |
| clock tree, partition | measured | insertion 326.0 to 499.6 ps at SS, skew 173.6 ps (routed); clock slew 85.7 ps at TT at 7 pins against 60 ps (missed) | `first_pass`, 2456e41 |
| clock tree, top | measured | top registers 359.8 to 561.3 ps at SS (mean 468.4 ps), with the partitions' registers by their final model 359.8 to 647.6 ps; partition clock pins 145 to 182 ps | `flow/crb_top/clock_report.tcl` on the routed top, `first_pass`, 2456e41 |
| IR drop, partition | 0.5% | 1.04% on VSS (missed) | `first_pass`, whole sign-off of crb_chan, 2456e41 |
| IR drop, top | 2% | 2.57% on VDD, 7.40% on VSS (missed) | `first_pass`, whole sign-off of crb_top, 2456e41 |
| DRC and LVS, partition | clean | DRC pass (53 of 264 windows drawn by the deck), LVS pass on metal and vias traced to the cells' pins | same |
| DRC and LVS, top | clean | DRC pass (288 of 1,440 windows drawn by the deck), LVS pass | `first_pass`, whole sign-off of crb_top, 2456e41 |
| SLVT share | at most 28% | 0% of 61,032 logic cells in the partition and of 57,830 at the top | `checks/vt_share.tcl`, `first_pass`, 2456e41 |
| partition utilization | 54% | 56.9% in the final database, taps included (missed by 0.9 point beyond the 2-point tolerance) | `checks/utilization.tcl`, `first_pass`, 2456e41 |
| top utilization over its own area | 52% | 45.1% in the final database (40.2% placed), over the core less the partitions; the outline sized the spine alone for 52% (missed) | `checks/utilization.tcl` on the top's placement, `first_pass`, 2456e41 |
| outline | about 2.5 to 1 | 2.50 to 1, see RTL freeze | `first_pass`, 2456e41 |
| channels between partitions | at most 10 um | 5.00 um, both pairs; the 2,687 south pins follow the pin order file | `checks/channels.tcl` and `checks/pin_order.tcl` on the routed top, `first_pass`, 2456e41 |
| scan chains | at most 2,000 flops, every chain shifts | partition 6 chains of at most 1,939 flops, each shifts 256 bits through in exactly its length | `checks/scan_shift.py`, `first_pass`, 2456e41 |
| four-state after reset | no control output unknown | none of 15 in the routed partition | `checks/xprop.py`, `first_pass`, 2456e41 |
| routing, partition | no violations | 0 after detailed route, 0 global route overflow | `first_pass`, 2456e41 |
| instances | about 25,000 a partition, 16,000 at the top | 61,032 logic cells in the routed partition, 118,934 cells at the top | `first_pass`, 2456e41 |
| routing, top | no violations | 0 after detailed route, 0 global route overflow, 167,815 instances (118,934 cells, 48,870 fill and taps) | `first_pass`, 2456e41 |
| flat timing | met in every mode at SS and FF | not timed: the check refuses 3,629 drivers without parasitics | `checks/flat_timing.tcl`, `first_pass`, 2456e41 |
| four-state after reset, top | no control output unknown | none of 24 | `checks/xprop.py` on the routed top, `first_pass`, 2456e41 |
| scan chains, top | every chain shifts | 32 chains, 58,753 registers, each shifts 256 bits through in exactly its length | `checks/scan_shift.py` on the routed top, `first_pass`, 2456e41 |

## Open items

Closed: the interface specification, the architecture and integration manuals, the review table (DR-1 to DR-20), the protocol models, the RTL of both levels at full size and its freeze, the testbench and reference model with every review case and model counterexample as a run, all four bench goals, coverage and mutants at both levels, the size of the top's own logic, the outline, both levels' routes to GDS with no router violations, the partition's DRC and LVS, the top's GDS with the partitions merged, and the hand-off views of both levels.

Open, each with its entry in `signoff/pending` where the check is `signoff`'s:

- Partition timing. The routed partition misses setup at SS by 86.9 ps (TNS -9.8 ns over 431 endpoints) in the run allocator, from registers behind clock gates, which the tree clocks up to 156 ps after the ungated registers, and hold by 1.3 ps on one path from `scan_in[5]`. The tree builder balances gated against ungated leaves coarsely, and 8,372 hold buffers, 6,166 of them on scan inputs, make up the same skew on the shift paths (run record `chan_clock_tree`). No ECO stage has run.
- Partition clock slew: 85.7 ps at TT against 60 ps at 7 clock pins of one leaf.
- Partition IR drop: 1.04% on VSS against 0.5%, worst at the core's bottom right corner; the cause has not been analysed.
- Gate-level simulation of the partition: every run stops in its first cycle on the top's `jobs_bounded` assertion, which the RTL passes. The likely cause, not yet confirmed by a run, is that the gate-level bench starts every register at a random value, so the internal reset from the two-stage reset pipeline is high for the first cycles and the assertions that it disables check random state.
- Partition utilization: 56.9% in the final database against 54% with a tolerance of 2 points. The outline was sized from the placed area with a 7% allowance by the flow's count, which leaves out the taps that the check counts.
- Partition scan_out ports: the partition's model gives 842 ps from `clk` to `scan_out[5]` at SS, which leaves the top's `scan_out[31]` 62 ps short at global route; the last flop of each chain is far from its port.
- Top timing. Hold misses by 49.2 ps at FF on 625 endpoints, worst on the channel read data into the partitions: the top's hold repair worked with the partition's clock-tree model, and sign-off reads its final model. Setup misses by 24.3 ps at four `scan_out` ports, which the partition's model gives up to 842 ps from its clock, because the last flop of each chain is far from its port. The top's own registers are clocked 359.8 to 561.3 ps at SS, and the partitions' registers by their model up to 647.6 ps.
- Top slew: 32 pins over the 320 ps limit at SS, worst 377.8 ps; the cause has not been analysed.
- Top IR drop: 2.57% on VDD and 7.40% on VSS against 2%, worst at the clock root buffer on the south edge, with the supplies fed over the 12 pin shapes on M9; the cause has not been analysed.
- Top clock tree: slew at TT reaches 119.6 ps against 60 ps at 48 clock pins, and one spine link register is clocked 69.3 ps after the mean against a port skew limit of 62.5 ps.
- Top RTL comparison: 35 of 12,340 registers of the synthesized top take next states that differ from the RTL's, among them bit 32 of every response queue entry. The cause has not been analysed.
- Gate-level simulation of the top: every run stops early on the `write_one_hot` assertion of a partition's link receiver, which the RTL passes, most likely for the same reason as the partition's runs.
- Top structure: 87 constant outputs and 8 unread inputs of the host port are not yet listed under `[[allow]]` with their reasons.
- Flat timing: `checks/flat_timing.tcl` reads both final netlists and the SPEF of each level, the partition's once for each copy, and refuses to time because 3,629 drivers on the partitions' port nets stay without parasitics.
- Top utilization: 45.1% in the final database (40.2% placed) over the top's own area, against 52%. The outline sizes the spine alone for 52%, while the check divides by the whole core less the partitions, which adds the port buffer strip, the channels and the margins.
- The four-state check holds the top's metadata response and channel read lanes idle, because it has no model of their senders.
- Mutants at the top: 26 of 30 are caught, 17 of 20 in control logic. The `window` run sweeps first-fit allocations of every size over both group registers of an unused window, which catches a stuck free-run bit of `chan_free_runs`, and `size_stream` steps channel 0 over its bandwidth ceiling, which catches a lost over-ceiling status message. Four survive: the relay's owner count compare (two mutants) and a link credit counter bit, which need more waiting move writes than one move at a time produces, the reset value of a spine buffer slot pointer, which needs six beats held in the buffer, and the extent table's clearing flag, which only repeats write-backs of the same data.
- `scan_en` is timed against the shift clock in the flow, on the interface rule that it changes only at the shift period, so capture at speed is not supported.
- Instances. The partition has about two and a half times and the top's own logic three and a half times the requirements' estimates of 25,000 and 16,000 instances. The locked limits plan 50,000 and 32,000 cells, and both levels pass the size check against them.
- The SDC sets no limit on clock-path slew, so the project has no clock slew check of its own; `signoff` judges clock slew against 60 ps.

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
| `make signoff` | both levels from RTL to GDS and hand-off views (`chan-*` and `top-*` stages in `flow/flow.mk`), then `signoff run --record` at each level, which writes the run's figures to `runs/signoff.csv`, and the project's checks; takes hours and has not yet run to the end in one go |
| `make checks` | the project's own checks on the final netlists: scan shift, four-state, SLVT share, utilization, channels, pin order, flat timing |

A rehearsal of `.ci/run` in a fresh clone with an empty HOME passed in 22 minutes 37 seconds at commit ea482b8, with the machine under other load. The top's full mutant run (about 19 minutes) is the longest step.

`build/` holds every result and is not committed. Each result is rebuilt from the committed files.
