closure_14: the slew round's mend on the partition, and the clock leaf split on its frozen layout
==============================================================================================

Run ``closure_14`` was one ``make signoff`` in a fresh clone, started at commit ``6d9b37b`` for the partition's hold buffer over the slew limit of ``closure_13``. The session that ran it ended before the top and the partition ECO's sign-off had finished, so it gives the partition's figures alone. A trial of the top's clock leaf split on the partition's frozen layout ran beside it.

Partition
---------

The first step, ``make signoff-chan NUM_CORES=12``, ran from 21:11 to 22:28 (1 h 17 min). The clone moved to ``18b18d6`` while it ran. That commit changed only the ECO's scripts and the documents, which the partition's flow does not read. The setup closure started at -109.0 ps and ended at +7.6 ps at SS, with hold +5.1 ps at FF and an SLVT share of 1.66%. Its slew round now judges every pin of a net, the driver's output included, and it found two nets over 300 ps and gave their drivers the SLVT twin. The hold buffer of ``closure_13`` is now ``HB4xp67_ASAP7_75t_SL``:

.. code-block:: text

   [INFO FLW-0196] slew round: 2 nets over 300 ps, 2 drivers to SLVT, 0 kept for hold
   6_finish.rpt: max slew violation count 0

The partition's record run of the second step ended in SIGNOFF PASS with 27 checks. ``electrical`` passed every item:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 370 s
   slew/func/SS: 0 pins over; worst u_runs/u_select/_08670_/A1 0.2943 ns (at most 0.32)
   capacitance/func/SS: 0 pins over; worst u_runs/u_bitmap/u_low/hold18510/Y 14.76 fF (at most 23.04)
   clocks slew/func/TT: 56.76 ps (at most 60), u_extents/clear_row[5]$_SDFFE_PN0P_/CLK; 0 of 10374 pins over
   SIGNOFF PASS crb_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition ECO's sign-off had passed its first seven checks and the top had reached detailed routing when the session ended at about 01:29. Neither result exists.

Clock leaf split trial
----------------------

``make chan-clock-split-trial NUM_CORES=3`` runs the steps of the top's hold repair on the partition's frozen layout with a clock slew target of 45 ps at TT. At ``18b18d6`` it split five leaves and then stopped in hold repair:

.. code-block:: text

   [INFO FLW-0437] 5 clock leaves split for slew
   [ERROR EST-0104] inconsistent parasitics state

The split had changed nets after the parasitic estimate and the extracted parasitics were read, as the swaps would. Commit ``d9065a9`` moves the split to just after the incremental global route starts, and ends and restarts that route once after a split, since the estimate needs a global route of the new nets (EST-0005 otherwise). The trial then ran to the end:

.. list-table::
   :header-rows: 1

   * - figure
     - before the split
     - after the ECO's route
   * - register clock pins over 45 ps at TT
     - 17 of 10,378
     - 0
   * - worst clock slew at TT, macro clock pins included
     - 70.2 ps
     - 43.1 ps
   * - setup at SS, hold at FF
     - +7.6 ps, +5.1 ps
     - +7.5 ps, +4.4 ps
   * - router violations
     - \-
     - 0

The split took hold at FF to -7.2 ps (11 endpoints) and the ECO's hold repair brought it back to +5.1 ps before routing.

Not checked
-----------

* The top's clock slew at TT, the item that the split is for, was not reached. Run ``closure_15`` repeats ``make signoff`` at ``d9065a9``.
* The trial's figures come from the flow's own TT session (``flow/eco/clock_slew.tcl``), which counts the SRAMs' clock pins; the sign-off command's clock slew check read 56.76 ps on the same layout.
