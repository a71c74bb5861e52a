# Vltava-CRB

Vltava-CRB is the compressed-capacity rebalancer of a CXL memory expander. It translates host page numbers to compressed locations through a four-way cache of level-2 entries, allocates space for newly compressed pages, and moves compressed chunks between four DDR5 channels to balance their fill and bandwidth. It is built in ASAP7 at 800 MHz as a top level, `crb_top`, with four copies of one hardened channel partition, `crb_chan`, and 23 SRAM macros.

![crb_top placed at commit c61bfaa: four partitions in a row on the south edge, the spine between the inner two with the lookup SRAMs in its north row and the move buffer under the link band](runs/crb_top_placed.png)

The design is not signed off, and no `signoff` run has given SIGNOFF PASS at any level. Both levels are placed within the trial's timing target and the top has been routed globally. The project's clock tree, routing and hand-off stages exist and have been tried on older RTL, which took the partition to GDS with no router violations but 280.7 ps short of setup (run record `trial_clock_route`). No level of the current RTL has been routed, so no full sign-off run has been made. The RTL is not frozen. What is closed and what is open is listed below.

## Targets

Each figure names the run that measured it (records in `runs/`) and the commit of its RTL.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| hit throughput | 1000 per 1000 cycles | 1000 | `signoff run --only bench`, crb_top, c61bfaa |
| hit latency | at most 5 cycles | 4 | same |
| ALLOC throughput, one channel | 1000 per 1000 cycles | 1000 | same |
| chunk move, 16 sectors | at most 128 cycles | 128 | same |
| bench runs | all pass | 10 of 10 at each level | `signoff run --only lock,design,bench`, both levels, c61bfaa |
| mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff run --only mutants`, crb_chan, RTL of c61bfaa with the testbench of the next commit |
| coverage | 90% of lines and of branches | partition 99.0% and 96.9%, top 99.3% and 97.7%, no exclusions | `signoff run --only coverage`, both levels, same |
| mutants, top | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | `signoff run --only mutants`, crb_top, testbench of the next commit on the RTL of 31c9516 |
| size, top's own logic | at most 1.5 times 32,000 planned cells | 40,785 | `signoff run --only size`, crb_top, c61bfaa |
| setup at SS, partition placed | WNS at least -62 ps (trial) | -1.7 ps | `place_c61bfaa`, c61bfaa |
| setup at SS, top placed | WNS at least -62 ps (trial) | -30.0 ps, estimate on the partition's placed model | `place_c61bfaa`, c61bfaa |
| four loops, LVT alone | close | way select 405.4, hazard compare 402.2, extent update 180.8, run allocator 31.7 ps | `place_c61bfaa`, c61bfaa |
| SLVT share | at most 28% | 0% of 50,458 and 43,329 logic cells | `checks/vt_share.tcl` on `place_c61bfaa`, c61bfaa |
| partition utilization | 54% | 56% placed | `place_c61bfaa`, c61bfaa |
| top utilization over its own area | 52% | 52.3% placed | `place_c61bfaa`, c61bfaa |
| outline | about 2.5 to 1 | die 565.27 by 224.91 um (2.51 to 1), partition 100.55 by 218.43 um; not frozen | `place_c61bfaa`, c61bfaa |
| channels between partitions | at most 10 um | 5.00 um | `place_c61bfaa`, c61bfaa |
| link band congestion (DR-11) | no overflow | 0, M6 at 77.8% in the band | `place_c61bfaa`, c61bfaa |
| instances | about 25,000 a partition, 16,000 at the top | 53,925 a partition, 56,089 at the top, placed | `place_c61bfaa`, c61bfaa |
| scan chains | at most 2,000 flops | 6 of at most 1,939 in the partition, 8 at the top | `place_c61bfaa`, c61bfaa |
| clock trees | skew and insertion measured, hold met | partition 133 ps skew, 339 to 472 ps insertion; top about 380 ps insertion; on older RTL | `trial_clock_route` |
| hold at FF, IR drop, DRC, LVS, routed timing | as specified | not run | no routed level of the current RTL |

## Open items

Closed: the interface specification, the architecture and integration manuals, the review table (DR-1 to DR-20), the protocol models, the RTL of both levels at full size, the testbench and reference model with every review case and model counterexample as a run, all four bench goals, the size of the top's own logic, placement of both levels within the trial's timing target, the four loops with LVT cells alone, and the link band's congestion at global route.

Open, each with its entry in `signoff/pending` where the check is `signoff`'s:

- Mutants at the top: 26 of 30 are caught, 17 of 20 in control logic. The `window` run sweeps first-fit allocations of every size over both group registers of an unused window, which catches a stuck free-run bit of `chan_free_runs`, and `size_stream` steps channel 0 over its bandwidth ceiling, which catches a lost over-ceiling status message. Four survive: the relay's owner count compare (two mutants) and a link credit counter bit, which need more waiting move writes than one move at a time produces, the reset value of a spine buffer slot pointer, which needs six beats held in the buffer, and the extent table's clearing flag, which only repeats write-backs of the same data. Until commit 31c9516 the top's mutant runs could not start, because Verilator reads a variable part-select with a signed base, which Yosys writes for two writes in `crb_lookup_pipe`, as if the base were 0. Those writes now loop over constant slices.
- Instances. The partition has about twice and the top's own logic three and a half times the requirements' estimates of 25,000 and 16,000 instances. The locked limits plan 50,000 and 32,000 cells, and both levels now pass the size check against them.
- The pipeline model now follows the RTL's admission-order ageing, L2 compares and BUSY answer at L0, with a second set, at three sizes of under four minutes each. Its new counterexamples are testbench cases: P14 in `same_set` (45 combinations of delays, seen to fail on a replay queue that ages by park order) and P15 in `hot_page` (RELOC and LOOKUP back to back, eight rounds, not seen to fail on a broken variant).
- Clock trees and routing. On older RTL the partition's tree had 133 ps of skew and up to 472 ps of insertion and missed setup by 296.8 ps at global route, and on the current placement its hold repair stopped after 11,246 buffers (RSZ-0060). The top's tree met setup at global route on older RTL with about 11,700 hold buffers. GDS, the hand-off views from routed databases, the full sign-off runs, `make signoff`, flat timing, IR drop and the ECO have not been run to the end. RTL freeze has not been declared, and the outline is not fixed.
- The four-state check holds the top's metadata response and channel read lanes idle, because it has no model of their senders.
- The locked limits plan 50,000 cells for the partition and 32,000 for the top, twice the requirements' estimates. The size check is judged against the locked figures, which are kept unchanged.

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
| `make signoff` | both levels from RTL to GDS and hand-off views (`chan-*` and `top-*` stages in `flow/flow.mk`), then `signoff` at each level and the project's checks; takes hours and has not yet run to the end |
| `make checks` | the project's own checks on the final netlists: scan shift, four-state, SLVT share, utilization, channels, pin order, flat timing |

A rehearsal of `.ci/run` in a fresh clone with an empty HOME passed in 22 minutes 37 seconds at commit ea482b8, with the machine under other load. The top's full mutant run (about 19 minutes) is the longest step.

`build/` holds every result and is not committed. Each result is rebuilt from the committed files.
