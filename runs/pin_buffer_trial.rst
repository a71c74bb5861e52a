Buffers at the partition pins
=============================

The partition's timing models hold constant arcs, taken with sharp edges on its inputs, and give those inputs no slew limit. On the routed top of closure run 1 (run ``closure_1``), OpenROAD with the flow's extraction and the slow models found 517 of the partitions' 3,724 input pins (clocks left out) slower than 60 ps at SS, 15 slower than 200 ps, the worst ``u_chan0/scan_in[1]`` at 443.6 ps and ``u_chan0/rst_n`` at 306.0 ps. Flat timing (``checks/flat_timing.tcl``) missed setup at SS in the functional mode at ``rst_n`` into ``u_chan0``'s reset pipeline by 37.7 ps, where the partition's first cell, a hold buffer, took 284.8 ps with its input wire; the top's timing on the models met the same path by 73.2 ps. On the kit update's ECO of that top (run ``eco_1``) flat timing missed three such paths, by up to 55.5 ps, all from a slow partition input.

Attempts:

#. A ``max_transition`` of 60 ps on every data input of the partition's models, the slow model taken at that slew, so that the top's repair would buffer them: the top's timing-driven global placement stopped in the resizer with RSZ-2008 (wire step options empty) at a port buffer. At 100 ps it stopped with RSZ-2007 and a logger error. Both on the placement of run ``spine_trial``; the limit is not in the flow.
#. This trial: ``flow/crb_top/pin_buffers.tcl``, sourced by the top's ``post_cts.tcl`` once the SDC is read and before timing repair, puts a dont-touch ``BUFx4`` next to the pins of each partition that a net reaches slower than ``CHAN_PIN_SLEW`` (60 ps) at SS with placement parasitics, and legalizes.

The trial ran ``make top-cts`` and ``make top-global-route`` at 3 threads on the placement of run ``spine_trial`` (``closure_1``'s synthesis and partition views, the spine of 140.544 um), and the partition inputs were read again with placement parasitics on the database after the tree and its repair.

.. list-table:: Top after the tree and at global route
   :header-rows: 1

   * - figure
     - ``closure_1``
     - this trial
   * - buffers at partition pins
     - none
     - 573
   * - partition inputs over 60 ps at SS after the tree's repair
     - 517 on the routed top
     - 12, worst 96.5 ps (``u_chan0/scan_in[4]``); the rest of the scan inputs and ``ch_cmd_ready`` of each partition, 70.6 to 96.5 ps
   * - hold buffers after the tree
     - 1,002
     - 1,100
   * - setup at global route (flow timing)
     - +21.5 ps
     - +20.5 ps
   * - hold at global route (flow timing)
     - +10.0 ps
     - +10.0 ps
   * - global route overflow
     - 0
     - 0

The script's own count right after legalization (297 inputs still over 60 ps, worst 215.5 ps) came before the repair that follows it and before the estimate caught up with the legalized buffers; the figures above are read on the database after the stage. Flat timing needs a routed and extracted top, so only the next full run measures this fix there. The buffers stay in the flow.
