closure_17: make signoff of the spare's run bound and the new input budgets
==========================================================================

Run ``closure_17`` is one ``make signoff`` of commit ``08ac4d2`` from an empty build folder in a fresh clone, with the locked files reachable from the clone's folder, started at 08:44:30 on 2027-01-01. Its RTL is the run allocator of ``7df16df`` with the spare's limit taken from the bitwise OR of the run summaries of the groups passed over (``cd32f35``), decoded from the group select's registered base (``08ac4d2``). Its partition constraints give the channel inputs 600 ps and reset, ``part_id`` and the scan inputs 800 ps outside the pin (flow manual, Constraints). The frozen outline, pin order and SRAM placement are those of release 1.1.

A first start of the same steps on ``cd32f35`` was stopped in the partition's detailed route. Its global route estimate read -241.0 ps at SS from ``u_runs/choice_size[2]`` to ``u_runs/u_select/passed_bits[2]``, against -50.6 ps after the clock tree: the bound decoded its groups from the live base, which comes through the spare's state and the choice size, and then ran five OR trees over 256 groups. ``08ac4d2`` decodes them from the registered base instead.

Partition
---------

Synthesis gave 45,489 cells and 10,669.3 um² with the SRAMs (``closure_16``: 44,098 cells and 10,520.1 um² at ``7df16df``). The group select alone grew from 6,470 to 7,668 cells: 620 cells for the OR of the summaries on ``cd32f35`` (771.0 um² for the select there) and about 580 more for the second decode (818.0 um²). Placement held 12,043 um², 53.7% of the core of 22,438.8 um². The tree step's setup repair started at -222.9 ps and ended at -43.4 ps on ``u_runs/u_tail/u_gate/u_icg_clone_6/ENA`` (``closure_16``: -212.7 and -51.5 ps). The global route estimate read -140.7 ps (``closure_16``: -91.2 ps), from ``u_runs/selecting`` to ``u_runs/u_select/group[1]``.

The setup closure on the routed layout did not reach zero:

.. code-block:: text

   [INFO FLW-0192] before: setup WNS -173.7 ps, TNS -4681.0 ps at SS, hold WNS 5.3 ps at FF, SLVT 0.00%
   [INFO FLW-0193] round 7: 11 paths under 20 ps, 34 cells to SLVT, setup WNS -12.2 ps, TNS -30.9 ps
   [INFO FLW-0193] round 11: 6 paths under 20 ps, 10 cells to SLVT, setup WNS -12.2 ps, TNS -30.9 ps
   [INFO FLW-0194] after: setup WNS -12.2 ps, TNS -30.9 ps at SS, hold WNS 5.3 ps at FF, 829 cells to SLVT for setup and 4 for slew, 0 to RVT, SLVT 1.55%

The worst path runs from ``u_runs/selecting`` through the choice size and the spare's state into the live base decode and the first-eligible search of the group select, to ``u_runs/u_select/group[1]`` (-12.18 ps) and ``group[4]`` (-9.71 ps). From round 7 on, its slowest stages are gates of four or more inputs, which the closure keeps at their Vt because the kit update withdraws their SLVT twins: ``AOI22x1_ASAP7_75t_R`` 147.7 ps, ``OA211x2_ASAP7_75t_L`` 110.8 ps, then ``AND5x1``, ``AND4x2`` and ``OR4x2`` stages of 45 to 59 ps each. The same path met timing in ``closure_16``, on a group select 1,198 cells smaller.

The partition's sign-off run (``signoff run signoff/crb_chan.toml --record``, about 11:30 to 12:40) failed on ``slack`` and ``electrical``:

.. code-block:: text

   fail setup/func/SS: -0.012182 ns (at least 0), u_runs/selecting$_SDFFE_PP0P_/QN to u_runs/u_select/group[1]$_DFF_P_/D; 3 of 21645 endpoints miss, by 0.03086 ns in all
   fail slew/func/SS: 1 pins over; worst u_relay/u_nbr_dn_dat/_315_/A 0.3341 ns (at most 0.32)
   SIGNOFF FAIL crb_chan (not signed off): 25 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slew miss is at the same pin in the shift mode. Hold held +0.7 ps at FF and +18.7 ps at SS. The other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure_17``
     - ``closure_16``
   * - mutants, control mutants
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.3%, 98.1%
     - 99.3%, 98.1%
   * - clock slew at TT, port skew at SS
     - 47.0 ps, 24.0 ps
     - 45.9 ps, 18.3 ps
   * - IR drop
     - 0.34%
     - 0.37%
   * - utilization, placed cells
     - 56.0%, 54,079
     - 55.3%, 52,552
   * - power at the workload (SS)
     - 24.80 mW
     - 24.73 mW

The routed wire length grew from 452,502 um to 518,141 um, 14.5%, and the cell area from 8,081.3 to 8,255.1 um², as the bound's OR trees and the second decode reach the summaries of all 256 groups across the partition. The mutant that survived was not compared with earlier draws in this session. The run's figures were not written to ``runs/signoff.csv``, which keeps those of ``closure_16``.

The final partition holds 12,572 um² of cells and SRAMs over its 22,438.8 um², and the project's utilization check fails:

.. code-block:: text

   check-util: FAIL, 56.0% against 54% +/- 2, cells 8359 um2 (taps 103 um2) and SRAMs 4213 um2 over 22439 um2, crb_chan

That is 56.03%, 0.7 points over ``closure_16``'s 55.3%. The partition's flow ended at 11:24, 2 h 40 min at 12 threads. The picture of the final partition is ``runs/crb_chan_closure_17.png``, written by ``flow/common/layout_image.tcl`` (the first half of ``make final-images``).

Cause and next step
-------------------

Both misses of the partition come from the size of the spare's run bound in the group select: the OR of five summary bits over 256 groups and the decode of the registered base add 1,198 cells (about 150 um² after synthesis) to a select whose first-eligible search is already the partition's longest path. A mend has to take the bound at a cost that keeps the partition under 56% (about 12,565 um²), and leave the search's path as it was in ``closure_16``.

Not checked
-----------

The rest of the run had not ended when this record was written: the partition's ECO, the top's flow and sign-off, and the project's checks after them, the flat timing with the new input budgets included. What had finished is given above and in the README.
