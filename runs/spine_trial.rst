Spine sized from the final area
===============================

The top of closure run 1 (run ``closure_1``) held 49.0% of its spine in its final database against the specification's 52% with 2 points of tolerance, while its partitions held 52.3% of their cores, within 54% and its tolerance. The outline at RTL freeze had sized the spine for 52% of the top's placed area plus 7% for clock trees and repair (flow manual, Outline). Once the clock gates stood on their leaves, the top needed far fewer hold and delay buffers, so its final area grew only 3.6% over its placement, and the spine was too wide for it.

Earlier attempts and why they could not close it:

#. The first pass (run ``first_pass``) measured the top over its core less the partitions and reached 45.1%. One definition of the top's own area, the spine, now serves the outline derivation and both checks (flow manual, Utilization); by it the first routed top stood at 53.1%, most of that in hold and delay buffers.
#. Closure run 1 rebuilt the trees and removed those buffers: 49.0%. Moving the split of the locked die toward the partitions would widen them, and they would fall under 52% before the spine reached 50%.
#. This run: with the die locked, ``flow/plan_outline.tcl`` sizes the spine for 52% of the area measured in closure run 1's final spine (``SPINE_FINAL_AREA=17339``, 7,907 um² of cells with taps and 9,432 um² of SRAMs) and gives the rest of the die's width to the two plain channels: spine 140.544 um, plain channels 9.216 um, within the channel rule of 10 um. The partitions, their pins, the SRAMs of the spine and the order of the south pins are unchanged.

The trial placed the top of ``closure_1``'s synthesis (RTL ``a57807b``) on ``closure_1``'s partition views with ``TOP_SPINE_WIDTH=140.544`` and ``TOP_CHANNEL_WIDTH=9.216``, at 2 threads, through ``make top-place`` (10 min 41 s), and then ran ``checks/utilization.tcl`` and ``flow/check_floorplan.tcl`` on the placed database. A first trial at a spine of 144.576 um and channels of 7.2 um, from a share of the same area at 50.5%, placed at 48.8%, which left too little room above the tolerance's lower edge, so the second one sized the spine for the target itself.

.. list-table:: Placed top, the spine's share
   :header-rows: 1

   * - outline
     - spine
     - plain channels
     - cells in the spine (taps)
     - utilization at placement
     - setup at placement
   * - ``closure_1``
     - 148.980 um
     - 4.992 um
     - 7,307 um² (183 um²)
     - 47.3%
     - not logged
   * - first trial
     - 144.564 um
     - 7.2 um
     - 7,312 um² (183 um²)
     - 48.8%
     - 0.00 ps
   * - ``spine_trial``
     - 140.532 um
     - 9.222 um
     - 7,302 um² (182 um²)
     - 50.2%
     - -0.14 ps

The floorplan check passed on the trial: channels of 9.222 um between ``u_chan0`` and ``u_chan1`` and between ``u_chan2`` and ``u_chan3``, the SRAMs facing their channels, every register of the 32 chains found, and 13 M7 straps of each supply over the spine. ``closure_1``'s final spine held 1.7 points more than its placement (600 um² of clock and hold buffers and repair). The same growth would put the trial's outline at about 51.9% in its final database; only a full run of the outline measures it. The outline is set in ``flow/crb_top/config.mk`` for the next full run.
