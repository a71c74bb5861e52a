Closure run 3: the top of 26e50a5 on the partition of closure run 2
===================================================================

The top alone, with the three fixes that the trials had judged before routing: the spine sized from its final area (run ``spine_trial``), buffers at the slow partition pins (run ``pin_buffer_trial``) and clock gates for at most 16 registers (run ``clock_gate_trial``). A fresh clone of ``26e50a5`` (RTL of ``a57807b``) took the partition's database and views from run ``closure_2``, whose partition flow has not changed since but for the hand-off views, and ran ``make signoff-top`` at 10 threads (01:00 to 02:06: synthesis to views, detailed route about 40 minutes), then ``signoff run --only timing,clocks`` and the whole ``signoff run`` of the top side by side, and the project's checks of the top.

The top's flow timing before the setup closure read setup +30.6 ps at SS and hold -8.9 ps at FF, and the closure's RVT twins found no cell to slow down, since the missing paths are single nets from ``u_chan2``'s ``up_dat_data`` outputs to the spine link's ``east_entry`` registers. At global route the same top had read +20.5 ps and +9.2 ps. The closure gave no SLVT twin: the worst clock slew at SS was 65.3 ps, under its 70 ps threshold.

Sign-off of the top (``--only timing,clocks``; the whole run's other checks are listed below where they had ended):

- clocks: slew at TT 48.7 ps at ``u_lookup/u_rsp/g_entry[16].bits[26]``, 0 of 12,220 pins over 60 ps (``closure_2``: 60.2 ps at 2 pins); port skew 36.8 ps at SS (limit 62.5). The pending row ``crb_top:clocks`` then failed as a row under which nothing fails.
- slack: setup +30.6 ps at SS; hold -8.9 ps at FF in both modes, 37 of 29,471 endpoints, 171.5 ps in all, every one a path from a partition's ``up_dat`` output into the spine link's entry registers (``closure_2``: +3.9 ps).
- slew at SS: none over 320 ps, worst 299.9 ps.

The project's checks of the top:

- ``check-util-top``: PASS, 52.2% of the spine (7,993 um² of cells with taps and 9,432 um² of SRAMs over 33,352 um², 140.532 um wide), against 49.0% in ``closure_2``.
- ``check-channels``: PASS, 9.22 um; ``check-pin-order``: PASS; ``check-vt-top``: 0 SLVT cells of 47,515.
- ``check-flat-timing``: setup now met in every mode at SS and FF (``closure_2``: -36.4 ps at ``rst_n`` into ``u_chan0``), so the buffers at the partition pins closed the flat setup misses. Hold fails: -17.1 ps at FF (67 endpoints, -574.6 ps in all) and -2.5 ps at SS (2 endpoints), all from ``u_chan2/u_relay/u_up_dat/payload`` registers into ``u_spine_link/east_entry``.

So the hold of a path from a partition output straight into a top register reads about 23 ps worse in the top's sign-off than at global route (the worst entry register held +14.5 ps there with the specification's uncertainty) and another 8 ps worse flat than through the partition's fast model. A trial rebuilt this top's tree and global route from its placement (``make top-cts`` and ``make top-global-route`` at 10 threads) with the flow SDC giving the clock pins of the 535 registers on nets that a partition output drives 20 ps more of hold uncertainty: 2,049 hold buffers after the tree (1,323 before) and 270 at global route (284), setup +21.3 ps, and the entry registers' worst hold at FF, read with the specification's uncertainty on the global route, +33.4 ps (+14.5 ps before). That is about 2 ps above the loss seen from global route to flat timing, so the top's flow SDC (``constraints/crb_top_flow.sdc``, which only the flow reads) now adds 30 ps there. A margin of 25 ps for all of the top's hold repair was weighed and not taken, because it would add hold buffers on every scan input of the top.

Design area 116,186 um² in all (the partitions included), 1,323 hold buffers after the tree and 284 at global route. The layout is ``runs/crb_top_closure_3.png``: the plain channels of 9.2 um are the visible gaps between the outer and inner partitions.

The whole ``signoff run`` of this top (``-j 6``, 02:06 to 03:01) ended in SIGNOFF FAIL with 26 checks passed, DRC, LVS, routing, IR drop, gate-level simulation, RTL comparison, mutants and the record among them, IR drop 1.42% on VDD and 1.59% on VSS at the bump pads, mutants 27 of 30 and 17 of 20, and three failed: slack (the hold miss above), clocks (only because the clone's pending list still held the row ``crb_top:clocks``, under which nothing failed; the row is gone since), and levels (no run of the partition in this clone had judged its GDS, since the partition was taken from ``closure_2``'s folder).

This run is not a whole ``make signoff``: the partition was not rebuilt and the ECO did not run.
