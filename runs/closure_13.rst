closure_13: make signoff of the mended allocator (interim)
=========================================================

Run ``closure_13`` is one ``make signoff`` of commit ``c6cb63c``, whose RTL equals that of ``e7ab0cc`` (run record ``alloc_rate_mend``), from an empty build folder in a fresh clone, started at 00:06:06 with the locked files reachable from the clone's folder before the first step. The outline, pin order and SRAM placement are those frozen for release 1.1. This record was written from 02:45 to 03:20, while the top's flow was still running, and gives what had ended by then.

Partition
---------

Synthesis gave 44,349 cells (``3f20d86``: 44,675 in the same flow). The setup closure on the extracted layout started at -109.0 ps at SS (``closure_12``: -105.4 ps) and ended at +7.6 ps after 16 rounds of Vt twins, with 878 cells to SLVT for setup and 1 for slew:

.. code-block:: text

   [INFO FLW-0192] before: setup WNS -109.0 ps, TNS -2284.9 ps at SS, hold WNS 5.1 ps at FF, SLVT 0.00%
   [INFO FLW-0196] 1 nets over 300 ps of slew, 1 drivers to SLVT
   [INFO FLW-0194] after: setup WNS 7.6 ps, TNS 0.0 ps at SS, hold WNS 5.1 ps at FF, 878 cells to SLVT for setup and 1 for slew, 0 to RVT, SLVT 1.66%

The partition's record run gave SIGNOFF FAIL on ``electrical`` alone, with 26 checks passed (not applicable: frozen, antenna, rebuilt, levels, goals, faults, record):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 353 s
   slew/func/SS: 1 pins over; worst u_runs/u_bitmap/u_low/hold18510/Y 0.3456 ns (at most 0.32)
   slew/shift/SS: 1 pins over; worst u_runs/u_bitmap/u_low/hold18510/Y 0.3456 ns (at most 0.32)

.. list-table:: Partition, frozen layout
   :header-rows: 1

   * - figure
     - ``closure_12`` (``3572539``)
     - ``closure_13`` (``c6cb63c``)
   * - setup at SS
     - +2.2 ps
     - +7.6 ps
   * - hold at FF, at SS
     - +4.4, +9.8 ps
     - +5.1, +14.9 ps
   * - slew over the limit
     - none
     - 1 pin, 345.6 ps against 320 ps at SS
   * - utilization
     - 55.6%
     - 55.7%
   * - placed cells
     - \-
     - 53,545
   * - IR drop
     - 0.39%
     - 0.39%
   * - clock slew at TT, port skew
     - 47.4, 22.7 ps
     - 56.8, 30.2 ps
   * - coverage
     - 99.3%, 98.3%
     - 99.3%, 98.4%
   * - mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 17 of 20
   * - power at the workload
     - \-
     - 24.85 mW

Every other check passed, with 0 DRC markers and router violations and LVS clean.

The pin over the limit is the output of a hold buffer (``HB4xp67_ASAP7_75t_R``) that the global route's hold repair put on bit 35 of the bitmap's write data, 18.6 um from its driver, in front of the first bitmap SRAM's pin. The flow's own final report showed the same miss (``u_runs/u_bitmap/u_low/hold18510/Y 320.00 345.62 -25.62 (VIOLATED)``). The setup closure's slew round missed it for two reasons, found by reading the database in a session loaded as the closure loads it. It judges only the load pins of a net, and there the SRAM's pin reads 259.7 ps while the driver's pin reads 345.6 ps. Hold buffers are also left out of the twins, and the flow's Liberty does not hold their SLVT twins, since the platform's list of cells not to use covers them. A query on the final database with every SS and FF Liberty file of the kit gave, for the buffer's SLVT twin, a slew of 241 ps, a minimum-path slack at FF of 52.7 ps (75.3 ps with the RVT buffer) and a setup slack of 191.6 ps at SS. No fix has been made.

Partition ECO and top
---------------------

The kit update's ECO of the partition ended its routed twins at +14.6 ps at SS (67 cells to SLVT for setup), reporting no net over 300 ps of slew, which its session reads the same way as the closure's. Its repair stage had resized the hold buffer to ``BUFx2_ASAP7_75t_R`` and routed its net again, and its sign-off run (03:15) gave SIGNOFF PASS with 28 checks, ``lock`` and ``frozen`` included: setup +14.6 ps at SS, hold +5.0 ps at FF and +16.5 ps at SS, worst slew 285.7 ps at SS, IR drop 0.40%, clock slew 57.3 ps, port skew 31.9 ps, coverage 99.3% and 98.4%, mutants 30 of 30 and 17 of 20, 24.93 mW. The top's global route gave +17.7 ps of setup at SS and +10.0 ps of hold at FF, and its detailed route was running.

Not run or not checked
----------------------

The top's figures after routing, its sign-off, the top ECO's sign-off and the project's checks had not ended when this record was written. The top's record run will fail ``levels`` while the partition's fails. The fix of the slew round, and its effect on hold at the top, were not tried.
