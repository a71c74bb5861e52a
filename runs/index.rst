Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack is at SS with the derates and uncertainty of the specification. A dash means that the stage did not produce the figure. Figures that rest on the partition's placed model or on the SRAMs' typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``chan_width_sweep``
     - ``crb_chan``
     - snapshot before ``ffdb491``
     - synthesis at 64, 128, 256
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,763 um² cells at 128
   * - ``chan_planned_outline``
     - ``crb_chan``
     - snapshot before ``ffdb491``
     - macro placement, stopped (MPL-0065)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 81 by 171 um planned
   * - ``chan_trial_slvt``
     - ``crb_chan``
     - snapshot before ``ffdb491``
     - placement
     - -2.7 ps
     - -6.4 ps
     - not run
     - \-
     - \-
     - die 150.55 by 170.91 um, 54.2%
   * - ``chan_place_lvt_rvt``
     - ``crb_chan``
     - snapshot of 18:40, before ``cace9d2``
     - placement
     - -198.8 ps
     - -7,013 ps
     - -9.6 ps at FF, ideal clocks
     - \-
     - \-
     - die 108.27 by 237.87 um, 55.2%
   * - ``top_place_grt``
     - ``crb_top``
     - snapshot of 18:40, before ``cace9d2``
     - global route
     - 0.0 ps (estimate)
     - 0 ps (estimate)
     - not run
     - 0
     - \-
     - die 614.09 by 244.35 um, spine 51.4%
   * - ``chan_place_9a91075``
     - ``crb_chan``
     - ``9a91075``
     - placement
     - -366.9 ps
     - -109,542 ps
     - not run
     - \-
     - \-
     - die 108.81 by 242.19 um, 55.4%, 78,975 instances

   * - ``chan_allocator_loop``
     - ``crb_chan``
     - ``c61bfaa``
     - placement
     - +0.1 ps
     - 0 ps
     - not run
     - \-
     - \-
     - die 95.69 by 218.43 um, 59%, 45,091 cells synthesized

   * - ``place_c61bfaa``
     - ``crb_chan``
     - ``c61bfaa``
     - placement
     - -1.7 ps
     - -4.4 ps
     - not run
     - \-
     - \-
     - die 100.55 by 218.43 um, 56%, 53,925 instances
   * - ``place_c61bfaa``
     - ``crb_top``
     - ``c61bfaa``
     - global route
     - -30.0 ps placed, -76.5 ps at global route (estimates)
     - -15,712 ps placed
     - not run
     - 0
     - \-
     - die 565.27 by 224.91 um, spine 52.3%, 56,089 instances

   * - ``trial_clock_route``
     - ``crb_chan``
     - working copy before ``c61bfaa``
     - GDS
     - -280.7 ps
     - -78,308 ps
     - +3.5 ps at FF
     - 0
     - 0 from the router
     - 61,359 instances at global route
   * - ``trial_clock_route``
     - ``crb_top``
     - ``c0225d7``
     - global route
     - -8.9 ps (estimate)
     - -17.8 ps
     - -2.6 ps at FF
     - 0
     - \-
     - 107,636 instances
   * - ``chan_clock_tree``
     - ``crb_chan``
     - ``c61bfaa``, flow of ``2456e41``
     - clock tree
     - -51.1 ps
     - -507 ps
     - +7.3 ps at FF
     - \-
     - \-
     - 13,020 um², 8,372 hold buffers
   * - ``first_pass``
     - ``crb_chan``
     - ``c61bfaa``, flow of ``2456e41``
     - GDS, whole sign-off
     - -86.9 ps
     - -9,811 ps
     - -1.3 ps at SS
     - 0
     - 0 from the router, sign-off DRC pass
     - 13,908 um², 56.9% by ``checks/utilization.tcl``
   * - ``first_pass``
     - ``crb_top``
     - ``31c9516``, flow of ``2456e41``
     - global route
     - -62.1 ps (estimate)
     - -146.9 ps
     - -10.3 ps at FF
     - 0
     - \-
     - 40.2% of its own area placed

   * - ``chan_clock_gates``
     - ``crb_chan``
     - ``31c9516``, first pass's placement
     - clock tree, five variants, no repair
     - -136.9 ps (chosen variant)
     - -2,604 ps
     - 1,437 endpoints at FF before repair
     - \-
     - \-
     - 863 clock gates, 244 clock buffers
   * - ``closure_1``
     - ``crb_chan``
     - ``a57807b`` (netlist of ``31c9516``), flow of ``c567c9c``
     - GDS, setup closure, whole sign-off: SIGNOFF PASS
     - +10.9 ps
     - 0
     - +2.3 ps at FF
     - 0
     - 0 from the router, sign-off DRC pass
     - 12,784 um², 52.3%
   * - ``closure_1`` trial
     - ``crb_top``
     - ``31c9516``, flow of ``09a0ae1``, first pass's partition views
     - detailed route
     - +6.6 ps at global route
     - 0
     - -3.4 ps at FF at global route
     - 0
     - 0 from the router
     - 49.0% of the spine at global route
   * - ``closure_1``
     - ``crb_top``
     - ``a57807b``, flow of ``9ec468a``
     - GDS, setup closure, views
     - +27.0 ps (flow's extraction)
     - 0
     - +1.8 ps at FF
     - 0
     - 0 from the router
     - 49.0% of the spine
   * - ``closure_2``
     - both
     - ``a57807b``, flow of ``0ae6df7``, clean ``make signoff``
     - GDS, views, both sign-offs, project's checks
     - +20.9 ps partition, +27.0 ps top
     - 0
     - +2.3 ps and +3.9 ps at FF
     - 0
     - 0 (sign-off DRC pass)
     - 52.3%; 49.0% of the spine
   * - ``spine_trial``
     - ``crb_top``
     - ``a57807b``, outline of the spine from ``closure_1``'s final area
     - placement
     - -0.14 ps at placement
     - \-
     - \-
     - \-
     - \-
     - 50.2% of the spine at placement
   * - ``pin_buffer_trial``
     - ``crb_top``
     - ``a57807b``, outline of ``spine_trial``, buffers at the partition pins
     - global route
     - +20.5 ps at global route
     - 0
     - +10.0 ps at global route
     - 0
     - \-
     - \-
   * - ``eco_1``
     - both
     - ``a57807b``, ECO of ``2ac8bd6`` on ``closure_1``'s databases with the updated kit
     - GDS, sign-off of both ECO configurations
     - +16.3 ps partition, +19.2 ps top
     - 0
     - +3.3 ps and +5.4 ps at FF
     - \-
     - 0 (sign-off DRC pass)
     - 52.3%; 49.0% of the spine
   * - ``clock_gate_trial``
     - ``crb_top``
     - ``a57807b``, ``pin_buffer_trial`` with 16 registers a clock gate
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - 117,188 um² design area
   * - ``closure_3``
     - ``crb_top``
     - ``a57807b``, flow of ``26e50a5``, partition of ``closure_2``
     - GDS, views, sign-off of timing and clocks, project's checks
     - +30.6 ps
     - 0
     - -8.9 ps at FF (missed)
     - 0
     - 0 from the router
     - 52.2% of the spine
   * - ``closure_4``
     - ``crb_chan``
     - ``a57807b``, flow of ``cb684a1``
     - GDS, views, ECO, sign-off with ``--record`` and ``--release`` for both
     - +20.9 ps
     - 0
     - +2.3 ps at FF
     - 0
     - 0 from the router
     - 52.3%
   * - ``closure_4``
     - ``crb_top``
     - ``a57807b``, flow of ``7ce3895`` on the partition of ``cb684a1``
     - GDS, views, ECO, sign-off with ``--record``, project's checks
     - +24.2 ps
     - 0
     - -7.2 ps at FF (missed)
     - 0
     - 0 from the router
     - 52.5% of the spine
   * - ``sram_hold_trial``
     - ``crb_top``
     - ``a57807b``, clock tree of ``closure_4``, SDC of ``125d3c4``
     - global route with repair
     - +20.2 ps
     - 0
     - +10.0 ps at FF with 28 ps at the SRAMs
     - 0
     - \-
     - \-
   * - ``closure_5``
     - ``crb_chan``
     - ``a57807b``, flow of ``48bb30e``
     - GDS, views, ECO, sign-off with ``--record`` and ``--release`` for both, project's checks
     - +20.9 ps
     - 0
     - +2.3 ps at FF
     - 0
     - 0 from the router
     - 52.3%
   * - ``closure_5``
     - ``crb_top``
     - ``a57807b``, flow of ``48bb30e``, one ``make signoff``
     - GDS, views, ECO, sign-off with ``--record`` and ``--release`` for both, project's checks
     - +8.9 ps
     - 0
     - +7.0 ps at FF
     - 0
     - 0 from the router
     - 52.6% of the spine
   * - ``closure_6``
     - ``crb_chan``
     - ``a57807b``, flow of ``48bb30e``, one ``make signoff`` of ``3cc1699``
     - GDS, views, ECO, sign-off with ``--record`` and ``--release`` for both, project's checks
     - +20.9 ps
     - 0
     - +2.3 ps at FF
     - 0
     - 0 from the router
     - 52.3%
   * - ``closure_6``
     - ``crb_top``
     - ``a57807b``, flow of ``48bb30e``, one ``make signoff`` of ``3cc1699``
     - GDS, views, ECO, sign-off with ``--record`` and ``--release`` for both, project's checks
     - +8.9 ps
     - 0
     - +7.0 ps at FF
     - 0
     - 0 from the router
     - 52.6% of the spine
   * - ``release_1_0_checks``
     - ``crb_top``, ECO
     - ``a57807b``, build of ``closure_6``, configuration of ``e6d016e``
     - sign-off with ``--record``, IR at the bump pads; the four release runs, SIGNOFF PASS each (28, 29, 30 and 31 checks)
     - +41.5 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0 from the router
     - IR 1.42% and 1.59%, as over the pin shapes
   * - ``link_depth``
     - both
     - ``51c76c5`` and a copy at five places
     - workload of the top-level testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - chunk move 128 and 153 cycles, 1000 and 833 allocations per 1000 cycles
   * - ``outline_1_1``
     - ``crb_chan``
     - ``51c76c5``
     - detailed route and setup closure at the outline of release 1.1
     - +7.1 ps
     - 0
     - +1.9 ps at FF
     - 0
     - 1 from the router (M2 spacing at the bitmap SRAM)
     - 54% of the core at global route
   * - ``outline_1_1``
     - ``crb_top``
     - ``51c76c5``
     - placement at the outline of release 1.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - 49.6% of the spine of 144.480 um, die 130,691 um²

   * - ``closure_7``
     - ``crb_chan``
     - ``51c76c5``, flow of ``5694e63``, one ``make signoff``
     - GDS, views, sign-off with ``--record`` (PASS, lock not reached) and ``--release`` (PASS); ECO sign-off FAIL, setup -6.8 ps
     - +16.3 ps
     - 0
     - +1.9 ps at FF
     - 0
     - 0 from the router
     - 54.1%
   * - ``closure_7``
     - ``crb_top``
     - ``51c76c5``, flow of ``5694e63``, one ``make signoff``
     - GDS, views, sign-off with ``--record`` (PASS); ECO sign-off FAIL by the partition's ECO alone
     - +27.7 ps
     - 0
     - +5.3 ps at FF
     - 0
     - 0 from the router
     - 52.0% of the spine of 144.480 um, die 130,691 um²
   * - ``closure_8``
     - ``crb_chan``
     - ``51c76c5``, flow of ``035647e``, one ``make signoff``
     - GDS, views, sign-off with ``--record`` (PASS) and ``--release`` (PASS); ECO sign-off PASS (``--record`` and ``--release``), setup +15.2 ps, hold +1.7 ps at FF
     - +16.3 ps
     - 0
     - +1.9 ps at FF
     - 0
     - 0 from the router
     - 54.1%
   * - ``closure_8``
     - ``crb_top``
     - ``51c76c5``, flow of ``035647e``, one ``make signoff``
     - GDS, views, sign-off with ``--record`` (PASS); ECO sign-off with ``--record`` PASS, setup +15.8 ps, hold +6.2 ps at FF
     - +27.7 ps
     - 0
     - +5.3 ps at FF
     - 0
     - 0 from the router
     - 52.0% of the spine of 144.480 um, die 130,691 um²
   * - ``closure_9``
     - ``crb_chan``
     - ``51c76c5``, flow of ``035647e``, one ``make signoff`` and ``make release`` on its build
     - GDS, views, sign-off with ``--record`` (PASS) and ``--release`` (PASS); ECO sign-off PASS (``--record`` and ``--release``), setup +15.2 ps, hold +1.7 ps at FF; record equal to ``closure_8``'s
     - +16.3 ps
     - 0
     - +1.9 ps at FF
     - 0
     - 0 from the router
     - 54.1%
   * - ``closure_9``
     - ``crb_top``
     - ``51c76c5``, flow of ``035647e``, one ``make signoff`` and ``make release`` on its build
     - GDS, views, sign-off with ``--record`` (PASS) and ``--release`` (PASS); ECO sign-off with ``--record`` PASS and ``--release`` (PASS), setup +15.8 ps, hold +6.2 ps at FF; record equal to ``closure_8``'s
     - +27.7 ps
     - 0
     - +5.3 ps at FF
     - 0
     - 0 from the router
     - 52.0% of the spine of 144.480 um, die 130,691 um²
   * - ``closure_10``
     - ``crb_chan``
     - ``25a4e71`` (repaired RTL), flow of release 1.1, one ``make signoff``
     - GDS, views, sign-off with ``--record`` PASS (27 checks); ECO stopped on GRT-0013 in its setup repair, restarted from ``fa1a94e``
     - +2.2 ps
     - 0
     - +4.4 ps at FF
     - 0
     - 0 from the router
     - 55.6%
   * - ``closure_11``
     - ``crb_chan``
     - ``795b3b5`` (repaired RTL, flow of ``closure_10``), ``make signoff``'s steps at three commits
     - GDS, views, sign-off with ``--record`` PASS (27 checks); ECO routed at its third attempt, its sign-off PASS (28 checks) with the partition's own bench
     - +2.2 ps (ECO +10.9 ps)
     - 0
     - +4.4 ps at FF (ECO +4.9 ps)
     - 0
     - 0 from the router
     - 55.6%
   * - ``closure_11``
     - ``crb_top``
     - ``e477263`` to ``9c95f3b`` (far-leaf hold margin, route marker check)
     - GDS, views, sign-off with ``--record`` PASS (29 checks); ECO's sign-off FAIL on ``levels`` only, run before the partition ECO's had passed; PASS (30 checks) run again after it
     - +30.7 ps (ECO +17.5 ps)
     - 0
     - +7.6 ps at FF (ECO +7.8 ps)
     - 0
     - 1 router marker against the router's SRAM keep-out alone; 0 in sign-off
     - spine 52.4%
   * - ``closure_12``
     - ``crb_chan``
     - ``3572539``, one ``make signoff``
     - GDS, views, sign-off with ``--record`` PASS (26 checks, ``lock`` not applicable); ECO PASS (27 checks, ``lock`` not applicable)
     - +2.2 ps (ECO +10.9 ps)
     - 0
     - +4.4 ps at FF (ECO +4.9 ps)
     - 0
     - 0 from the router
     - 55.6%
   * - ``closure_12``
     - ``crb_top``
     - ``3572539``, one ``make signoff``
     - GDS, views, sign-off with ``--record`` PASS (29 checks); ECO PASS (30 checks); every project check passes
     - +30.7 ps (ECO +17.5 ps)
     - 0
     - +7.6 ps at FF (ECO +7.8 ps)
     - 0
     - 1 router marker against the router's SRAM keep-out alone; 0 in sign-off
     - spine 52.4%
   * - ``closure_13``
     - ``crb_chan``
     - ``c6cb63c``, one ``make signoff`` (ended with its session before the top had finished)
     - GDS, views, sign-off with ``--record`` FAIL on ``electrical`` alone (26 checks pass): one hold buffer's output at 345.6 ps of slew against 320 ps; ECO PASS (28 checks, its repair resized the buffer)
     - +7.6 ps (ECO +14.6 ps)
     - 0
     - +5.1 ps at FF (ECO +5.0 ps)
     - 0
     - 0 from the router
     - 55.7%
   * - ``closure_14``
     - ``crb_chan``
     - ``6d9b37b``, one ``make signoff`` (ended with its session after the partition's sign-off)
     - GDS, views, sign-off with ``--record`` PASS (27 checks), worst slew 294.3 ps at SS; the ECO's and the top's runs did not finish
     - +7.6 ps
     - 0
     - +5.1 ps at FF
     - 0
     - 0 from the router
     - 55.7%
   * - ``closure_15``
     - ``crb_chan``, ``crb_top``
     - ``d9065a9``, one ``make signoff``
     - four SIGNOFF PASS with ``--record`` (27, 28, 29, 30 checks), every project check passes; clock slew at TT 52.2 ps at the top (ECO 53.8 ps)
     - partition +7.6 ps (ECO +13.6 ps), top +29.1 ps (ECO +15.9 ps)
     - 0
     - partition +5.1 ps (ECO +5.4 ps), top +7.0 ps (ECO +6.7 ps) at FF
     - 0
     - 0 in sign-off
     - 55.7%
   * - ``closure_16``
     - ``crb_chan``, ``crb_top``
     - ``c486bb9``, one ``make signoff``
     - SIGNOFF PASS at ``crb_chan``, ``crb_chan-eco``, ``crb_top`` (27, 28, 29 checks); ``crb_top-eco`` fails ``mutants`` (25 of 30); project flat timing fails in the functional mode at SS (-4.5 ps frozen, -9.4 ps ECO)
     - partition +20.1 ps (ECO +15.4 ps), top +28.0 ps (ECO +22.4 ps)
     - 0 in sign-off; flat -4.5 ps (ECO -24.4 ps)
     - partition +3.0 ps (ECO +4.6 ps), top +4.4 ps (ECO +6.8 ps) at FF
     - 0
     - 0 in sign-off
     - 55.3%
   * - ``closure_17``
     - ``crb_chan``, ``crb_top``
     - ``08ac4d2``, one ``make signoff``, not finished in its session
     - partition SIGNOFF FAIL on ``slack`` (setup -12.2 ps at SS) and ``electrical`` (334.1 ps of slew at one pin), utilization 56.0% (54% +/- 2); its ECO, the top and the flat timing had not ended
     - partition -12.2 ps
     - -30.9 ps
     - partition +0.7 ps at FF
     - 0
     - pass in the partition's sign-off
     - 56.0%

The snapshots were copies of the RTL taken while it was being written, and no commit holds them exactly. The records below give each run's cause and outcome.

.. toctree::

   chan_first_synthesis
   chan_outline_and_vt
   top_trial_placement
   chan_place_9a91075
   chan_allocator_loop
   place_c61bfaa
   trial_clock_route
   chan_clock_tree
   first_pass
   chan_clock_gates
   closure_1
   closure_2
   spine_trial
   pin_buffer_trial
   eco_1
   clock_gate_trial
   closure_3
   closure_4
   sram_hold_trial
   closure_5
   closure_6
   release_1_0_checks
   link_depth
   outline_1_1
   closure_7
   closure_8
   closure_9
   port_repair_benches
   surviving_mutants
   closure_10
   closure_11
   closure_12
   alloc_rate_mend
   closure_13
   closure_14
   alloc_rate_cases
   closure_15
   closure_16
   spare_run_bound
   closure_17
