# Vltava-CRB

Vltava-CRB is the compressed-capacity rebalancer of a CXL memory expander. It translates host page numbers to compressed locations through a four-way cache of level-2 entries, allocates space for newly compressed pages, and moves compressed chunks between four DDR5 channels to balance their fill and bandwidth. It is built in ASAP7 at 800 MHz as a top level, `crb_top`, with four copies of one hardened channel partition, `crb_chan`, and 23 SRAM macros.

![crb_chan placed at commit 9a91075: extent table and bitmap SRAMs in two pin-facing columns on the west edge](runs/crb_chan_placed.png)

The design is not signed off, and no `signoff` run has given SIGNOFF PASS at any level. It has reached the trial netlist: full-size RTL of both levels, a testbench whose ten runs pass, two protocol models, constraints by mode, the partition placed and the top globally routed in a trial. The RTL is not frozen. What is closed and what is open is listed below.

## Targets

Each figure names the run that measured it (records in `runs/`) and the commit of its RTL. A snapshot is an RTL copy taken while the RTL was being written, which no commit holds exactly.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| hit throughput | 1000 per 1000 cycles | 1000 | `signoff run --only bench`, crb_top, 9a91075 |
| hit latency | at most 5 cycles | 4 | same |
| ALLOC throughput, one channel | 1000 per 1000 cycles | 1000 | same |
| chunk move, 16 sectors | at most 128 cycles | 128 | same |
| bench runs | all pass | 10 of 10 at each level | `signoff run --only lock,design,bench`, both levels, 9a91075 |
| mutants, partition | 26 of 30, 14 of 20 | 24 of 30 (missed), 14 of 20 | `signoff run --only mutants`, crb_chan, 3b0da26 |
| mutants, top | 26 of 30, 14 of 20 | not measured: no-mutant baseline hangs | `signoff run --only mutants`, crb_top, 3b0da26 |
| setup at SS, partition placed | WNS at least -62 ps (trial) | -366.9 ps, missed | `chan_place_9a91075`, 9a91075 |
| setup at SS, top placed | WNS at least -62 ps (trial) | 0.0 ps, estimate on partition models | `top_place_grt`, snapshot before cace9d2 |
| run allocator loop, LVT alone | closes | -273.9 ps as placed, missed | `chan_place_9a91075`, 9a91075 |
| way select, hazard compare, extent loop, LVT alone | close | 270.8, 361.8, 278.0 ps | `chan_outline_and_vt` and `top_place_grt`, snapshots; extent loop at 9a91075 |
| hold at FF | not negative | -9.6 ps, partition placed, ideal clocks | `checks/flat_timing.tcl` on `chan_place_lvt_rvt`, snapshot |
| SLVT share | at most 28% | 0% (LVT and RVT only) | `checks/vt_share.tcl` on `chan_place_lvt_rvt`, snapshot |
| partition utilization | 54% | 55.4% | `chan_place_9a91075`, 9a91075 |
| top utilization over its own area | 52% | 51.4% | `top_place_grt`, snapshot |
| outline | about 2.5 to 1 | 614.09 by 244.35 um, 2.51 to 1 | `top_place_grt`, snapshot; not frozen |
| channels between partitions | at most 10 um | 5.01 um | `top_place_grt`, snapshot |
| link band congestion (DR-11) | no overflow | 0, M6 at 67% in the band | `top_place_grt`, snapshot |
| instances | about 25,000 a partition, 16,000 at the top | 78,975 a partition placed, 75,211 top cells placed | `chan_place_9a91075`; `top_place_grt` |
| scan chains | at most 2,000 flops | 6 chains of at most 1,923 in the partition | `chan_place_9a91075`, 9a91075 |
| IR drop, DRC, LVS, routed timing | as specified | not run | no routed level yet |

## Open items

Closed: the interface specification, the architecture and integration manuals, the review table (DR-1 to DR-17), the protocol models, the RTL of both levels at full size, the testbench and reference model with every review case and model counterexample as a run, all four bench goals, the derived outline, the partition's floorplan, power grid, scan and placement, and the top's floorplan through global route.

Open, each with its entry in `signoff/pending` where the check is `signoff`'s:

- Size. The partition synthesizes to about 72,000 cells and the top's own logic to 76,500, against 25,000 and 16,000 planned. The link receivers buffer 8 entries of 257 bits in flops with enable multiplexers, and clock-gating each entry is the next change. The top fails the size check (32,000 planned cells, 1.5 times allowed).
- Partition timing. Placement misses by 366.9 ps in the run allocator, which the exact group summaries lengthened. The loop has to be cut in RTL before the clock tree and routing are worth running.
- Mutants. At the partition 24 of 30 mutants are caught, under the 26 needed, and the survivors need better tests. At the top, with no mutant on, the workload run hangs on the RTL as Yosys reads it, though it passes in Verilator on the sources, so no mutant has been judged. Swapping modules places the difference in `crb_lookup_pipe`, and a simulation race at the clock-gated registers behind the SRAMs is suspected but not shown.
- Four-state simulation. `ch_cmd_write`, `ch_wr_last`, `up_dat_last` and `nbr_dn_dat_last` of the partition are unknown after reset (`checks/xprop.py`), because their registers have no reset.
- The pipeline model uses the park order of the replay queue and one set, and has not been rerun with the RTL's admission-order ageing, L2 compares or the BUSY answer at L0 (protocol models manual).
- The flow SDC gives `scan_en` a multicycle of eight core cycles, which rests on `scan_en` changing only in test, with no proof or assertion yet.
- Clock trees, routing, GDS, the hand-off views, the full sign-off runs, coverage, flat timing, IR drop and the ECO have not been run. RTL freeze has not been declared, and the outline is not fixed.
- The locked limits plan 50,000 cells for the partition and 32,000 for the top, twice the requirements' estimates of 25,000 and 16,000. The size check is judged against the locked figures, which are kept unchanged.
- CI runs the partition's placement, which takes about 25 minutes, and a rehearsal of `.ci/run` in a fresh clone with an empty HOME took 37 minutes, over the 20-minute aim.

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
| `make ci` | the test command: lock, design and bench at both levels, mutants, the partition through placement with its checks, and the early sign-off of both levels |
| `make bench` | lock, design and bench at both levels |
| `make model` | builds and runs the Murphi models (not in CI) |
| `make chan-place` | synthesis, floorplan and placement of `crb_chan` |
| `make top-synth` | synthesis of `crb_top` with the partition as a black box |

`build/` holds every result and is not committed. Each result is rebuilt from the committed files.
