Closure run 2: make signoff from a clean checkout
=================================================

One ``make signoff`` in a fresh clone of ``0ae6df7`` (RTL of ``a57807b``), its ``build/`` a new empty folder, with the flow at 8 threads. It rebuilt both levels from RTL to GDS and their views, ran the partition's whole sign-off beside the top's flow and the top's whole sign-off after it, both with ``--record``, and then the project's checks. It ran from 21:44 to 01:42, 3 h 57 min in all (``time``: 237 min 28 s), and ended with ``signoff: failed: checks``, because two of the project's checks failed; the top's OPEN verdict counts as not failed there, since its one open check is on the pending list.

This run differs from closure run 1 (run ``closure_1``) in that every stage ran in one go from the committed files, the partition's setup closure kept 20 ps of margin (``closure_1``: 10 ps), and the top's setup closure gave SLVT twins to clock leaf drivers over 70 ps of clock slew at SS.

.. list-table:: Stage times (the flow's own elapsed times; sign-off from its report)
   :header-rows: 1

   * - stage
     - ``crb_chan``
     - ``crb_top``
   * - synthesis, floorplan
     - 3.6 min
     - 1.9 min
   * - placement
     - 9.8 min
     - 10.3 min
   * - clock tree and its repair
     - 10.8 min
     - 7.4 min
   * - global route and its repair
     - 6.6 min
     - 9.5 min
   * - detailed route and fill
     - 36.2 min
     - 37.2 min
   * - setup closure
     - about 2 min (log times)
     - about 1 min (log times)
   * - final report and GDS
     - 5.1 min
     - 6.0 min
   * - views
     - about 2 min
     - about 6 min
   * - whole sign-off (``-j 6`` and ``-j 8``)
     - 22.7 min, beside the top's flow
     - 44.3 min
   * - project's checks
     - \-
     - about 33 min for both levels

Verdicts:

- ``crb_chan``: SIGNOFF PASS, 26 checks. Setup +20.9 ps at SS, hold +2.3 ps at FF and +10.4 ps at SS, clock slew 48.4 ps at TT, port skew 19.5 ps, IR drop 0.34% on VDD and 0.34% on VSS, utilization 52.3%, mutants 30 of 30 and 19 of 20, lines 99.0% and branches 97.0%.
- ``crb_top``: SIGNOFF OPEN, 27 checks pass, levels among them (the layout folders now named inside the project), and clocks open: ``slew/func/TT`` 60.219 ps (at most 60) at ``u_lookup/u_rsp/g_entry[14].bits[40]$_DFF_P_/CLK``, 2 of 12,220 pins over, against 66.2 ps at 23 pins in ``closure_1``. Setup +27.0 ps, hold +3.9 ps at FF and +10.0 ps at SS, worst slew 282.1 ps at SS, port skew 21.6 ps, IR drop 1.41% on VDD and 1.58% on VSS at the bump pads, mutants 27 of 30 and 17 of 20.

The project's checks: scan shift at both levels (6 chains of at most 1,939 flops; 32 chains, 58,752 registers), four-state at both levels, SLVT 1.3% (691 of 52,777 logic cells) and 0.1% (38 of 46,416), partition utilization 52.3%, channels 5.00 um and the pin order pass. Two fail:

- ``check-util-top``: 49.0% of the spine (7,907 um² of cells with taps and 9,432 um² of SRAMs over 35,357 um²) against 52% +/- 2, as in ``closure_1``. The outline of run ``spine_trial`` is sized from this area.
- ``check-flat-timing`` in the functional mode at SS: -36.4 ps at one endpoint, ``rst_n`` into ``u_chan0/u_reset/rst_n_q``; met at FF in both modes and at SS in shift mode. The top drives that partition input with a slow edge that the partition's model does not see (run record ``pin_buffer_trial``).

The partition's figures went to ``runs/signoff.csv`` through ``--record``; the top's figures there did not change.
