First full pass
===============

Both levels ran from the outline at RTL freeze (1,959 sites by 855 rows a partition, a spine of 148.992 um) with the flow of ``2456e41``, the partition's RTL of ``c61bfaa`` and the top's of ``31c9516``. The partition ran with four threads up to its clock tree and eight from global route on, and the top with six. The top was placed on the partition's placed model and its tree built on the partition's clock-tree model.

.. list-table::
   :header-rows: 1

   * - stage
     - ``crb_chan``
     - ``crb_top``
   * - placement
     - 50% by the flow's count, WNS -5.5 ps, TNS -28.7 ps, 17 minutes
     - 40.2% of its own area by ``checks/utilization.tcl``, WNS 0 ps on the placed model
   * - clock tree
     - 344.5 to 500.3 ps at SS, skew 155.8 ps; 8,372 hold buffers; setup -51.1 ps after repair; 30 minutes
     - partition clock pins at 111 to 134 ps at SS, SRAMs 58 to 107 ps after the mean of the top's registers; setup -82.0 ps, hold -65.6 ps at FF before the route's repair
   * - global route
     - 0 overflow, M3 at 45.6%; setup -81.1 ps, hold +9.8 ps; 12 minutes
     - 0 overflow; setup -62.1 ps, hold -10.3 ps at FF; 31 minutes
   * - detailed route
     - 21,682 violations after the first pass, 0 after the seventh; 115 minutes
     - 20,177 after the first pass, 0 after the eighth; 147 minutes at six threads
   * - final
     - setup -86.9 ps (TNS -9.8 ns), hold -1.3 ps at SS, GDS written
     - setup -24.3 ps at ``scan_out[28]``, hold -49.2 ps at FF (TNS -7.97 ns), GDS with the partitions merged

.. code-block:: text

   crb_chan  5_2_route   [INFO DRT-0199]   Number of violations = 0.
   crb_chan  5_2_route   [INFO DRT-0267] cpu time = 14:01:11, elapsed time = 01:55:24, memory = 21004.04 (MB), peak = 23729.86 (MB)
   crb_chan  signoff     OPEN  slack        33 of 36 items passed
                           fail setup/func/SS: -0.086935 ns (at least 0), u_runs/u_bitmap/clearing$_SDFF_PP1_/QN to
                           u_runs/g_bound[54].u_bound/u_gate/u_icg/ENA; 431 of 23753 endpoints miss, by 9.811 ns in all
                           fail hold/func/SS: -0.001328 ns (at least 0), scan_in[5] to u_relay/u_nbr_up_msg/g_slot[2].bits[39]$_DFF_P_/SI
   crb_chan  signoff     FAIL  ir           fail drop/VSS: 1.0397 % (at most 0.5), 6.55 mV at hold16022 (104.733, 0.27)
   crb_chan  signoff     FAIL  clocks       fail slew/func/TT: 85.683 ps (at most 60), u_runs/rsp_data[39]$_DFF_P_/CLK; 7 of 11633 pins over
   crb_chan  signoff     FAIL  gatesim      fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
                           %Error: crb_hazard_tracker.sv:142: Assertion failed in crb_tb.dut.u_lookup.u_tracker.jobs_bounded
   crb_top   5_4_timing  slow setup: worst slack -62.1 ps, total negative slack -146.9 ps
   crb_top   5_4_timing  fast hold: worst slack -10.3 ps, total negative slack -82.9 ps

The partition's whole sign-off run passed lock, design, bench, coverage, mutants, rtl, equiv, size, structure, crossings, placement, macros, grid, routing, power, drc, lvs, parasitics, corners, electrical, sdc, constrained and exceptions. Its misses come from three causes. The tree clocks the registers behind clock gates up to 156 ps after the ungated ones, which costs the run allocator's paths from gated to ungated registers their setup and the shift paths thousands of hold buffers. One leaf of the tree is underdriven. The gate-level bench stops in its first cycle on an assertion of the top's RTL, which the RTL bench passes. IR drop on VSS has not been analysed.

The project's own checks on the routed partition: SLVT share 0% of 61,032 logic cells, scan shift through all six chains (at most 1,939 flops) in exactly their length, no control output unknown in the four-state simulation, and utilization 56.9% against 54% with a tolerance of 2 points, a miss. On the top's placement, channels are 5.00 um and the 2,687 south pins follow the pin order file, while utilization over the top's own area is 40.2% against 52%, a miss, because the outline sizes the spine alone.

The top's whole sign-off run, on the partition's final views, is recorded beside the partition's in ``runs/signoff.csv``. Its hold misses sit on the channel read data into the partitions, where the top's repair worked with the partition's clock-tree model. The project's own checks on the routed top: SLVT share 0% of 57,830 logic cells, no control output unknown in the four-state simulation, channels 5.00 um, the south pins in the order of the pin order file, and utilization 45.1% against 52%, a miss. Flat timing does not run: with the partition's SPEF read for each copy, 3,629 drivers on the partitions' port nets stay without parasitics, and the check refuses to time.

The top's worst path at global route leaves the partition's ``scan_out[5]``, which the partition's model gives 842 ps after its clock, for the top's ``scan_out[31]``. The next pass balances the gated branches of the partition's tree, buffers the chains' last flops toward their ports, and closes the last misses by an ECO stage.
