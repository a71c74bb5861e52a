Partition clock tree and scan enable
====================================

The partition's clock-tree stage on the placement of ``c61bfaa`` stopped in hold repair with RSZ-0060 after 11,246 hold buffers, and its setup repair had found 12,097 failing endpoints. The tree was rebuilt on that placement without repair, and the timing read at SS and FF with the flow SDC. All runs used four threads.

.. list-table:: Endpoints after the tree, before repair
   :header-rows: 1

   * - endpoints
     - failing
     - worst
     - cause
   * - SE of scan flops
     - 3,335 of the worst 20,000 listed
     - -156.4 ps
     - ``scan_en`` timed at the core clock
   * - SE of clock gates
     - 145
     - -198.8 ps
     - as above, and the gate sees the clock about 240 ps before the registers
   * - D of registers and ENA of clock gates
     - 5
     - -109.4 ps
     - run allocator, from registers behind the head clock gate (503 ps) to ungated ones (384 ps)
   * - inputs of the extent table SRAMs, hold at FF
     - most of TNS -61,107 ps
     - -86.5 ps
     - SRAM clocked 83 ps after the registers that drive it, and 50 ps of SRAM hold

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_relay/u_nbr_up_dat/g_slot[2].u_gate/u_icg
                           513.48  513.48   clock network delay (propagated)
                           750.00 1263.48 v input external delay
        2   25.03   32.53  139.53 1439.19 v scan_en_middle_016098/Y (BUFx24_ASAP7_75t_L)
                    55.67   14.17 1635.23 v u_relay/u_nbr_up_dat/g_slot[2].u_gate/u_icg/SE (ICGx1_ASAP7_75t_R)
                           273.62 1523.62   clock network delay (propagated)
                           -57.14 1436.48   library setup time
                                  -198.75   slack (VIOLATED)

A single core cycle cannot carry ``scan_en`` from the port through five buffer levels to 11,600 scan flops and 315 clock gates when 750 ps of it go to the port budget. Both sign-off modes hold ``scan_en`` constant, so the flow SDC now times it against ``scan_clk``, the shift mode's 10 ns clock, added on ``clk`` and physically exclusive with ``core_clk``. The interface states that ``scan_en`` changes only at the shift period. With that SDC on the same tree, setup fell to -109.4 ps (TNS -8,924 ps) and every ``scan_en`` endpoint met with more than 6 ns to spare.

``-balance_levels`` gave the same tree to the picosecond. The builder's 53 delay buffers bring the ungated leaves to 440 to 540 ps, which leaves the SRAMs, on the latest leaves, behind the registers that drive them. ``post_cts.tcl`` now hangs each SRAM on the earliest register leaf within 40 um, and hold repair may use the HB cells.

The outline was derived again at the same time from the placed areas, so the next run is on a new placement (1,959 sites by 855 rows, 50% placed).

Run on the outline at RTL freeze
--------------------------------

The partition was placed again on 1,959 sites by 855 rows (50% placed by the flow's count, WNS -5.5 ps, TNS -28.7 ps) and the clock-tree stage run with the new SDC and hooks, at first with a setup margin of 40 ps. Its setup repair held the head clock gate of the run allocator 41 ps under that margin for 500 passes and was stopped after 20 minutes. With a margin of 20 ps and at most 250 iterations the stage ended.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
   * - clock latency at SS
     - 344.5 to 500.3 ps (skew 155.8 ps), at FF 220.9 to 326.5 ps
   * - setup at SS after repair
     - -51.1 ps, TNS -506.9 ps (123 endpoints under the margin before repair)
   * - hold at FF after repair
     - +7.3 ps, with 8,372 hold buffers
   * - loads of the hold buffers
     - 6,166 scan inputs (SI), 505 register D pins, the rest logic inputs and chains of hold buffers
   * - area
     - 13,020 um² by the flow's count, 53%
   * - time
     - 30 minutes, 15 of them setup repair and 9 hold repair

The hold buffers now sit on the scan shift paths, from one chain flop to the next, where the tree's 156 ps of skew between gated and ungated leaves has to be made up with delay. The setup misses are in the run allocator, from the head register behind its clock gate, clocked 468 ps after the edge, to the spare state registers on the ungated tree. Both come from the tree's balance of gated against ungated branches, which is the next thing to fix.
