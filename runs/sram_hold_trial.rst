SRAM hold trial: the top's global route with the SRAM hold margin
=================================================================

A trial of the top's global route stage alone (``make top-global-route`` at 3 threads), started from the clock tree database of run ``closure_4`` (``4_cts.odb``, flow of ``7ce3895``) with the partition views of that run. Its stage SDC was that run's ``4_cts.sdc`` with the SRAM block of the top's flow SDC of ``125d3c4`` appended: 28 ps of hold uncertainty (the specification's 8 ps and 20 ps of margin) at the clock pins of the top's seven SRAMs. It decided the two changes to the top's global route that the next full run carries.

Cause
-----

Timed with the flow's libraries and the specification's SDC, the worst hold slack at FF of each of the top's SRAMs in ``closure_4`` was, at global route and on the extracted final layout:

.. list-table::
   :header-rows: 1

   * - SRAM
     - global route
     - extracted
   * - ``u_lookup/u_pipe/g_way[0].u_data``
     - +20.9 ps
     - +8.5 ps
   * - ``u_lookup/u_pipe/g_way[1].u_data``
     - +28.7 ps
     - +17.3 ps
   * - ``u_lookup/u_pipe/g_way[2].u_data``
     - +15.5 ps
     - +10.3 ps
   * - ``u_lookup/u_pipe/g_way[3].u_data``
     - +15.5 ps
     - +20.1 ps
   * - ``u_lookup/u_pipe/u_tags``
     - +11.6 ps
     - +14.1 ps
   * - ``u_move_buffer/g_bank[0].u_sram``
     - +14.2 ps
     - +15.0 ps
   * - ``u_move_buffer/g_bank[1].u_sram``
     - +10.1 ps
     - -7.2 ps

The largest loss is 17.3 ps, at the SRAM that missed. With the 20 ps margin the global-routed top of ``closure_4`` reads each SRAM exactly 20 ps worse (the same seven figures less 20 ps), so OpenSTA applies the pin uncertainty to the macros' hold checks.

Outcome
-------

The flow's repair at global route then found 579 endpoints under its 10 ps hold margin (140 in ``closure_4``) and ended with ``[INFO RSZ-0032] Inserted 431 hold buffers`` at a worst slack of +10.026 ps. After ``global_route -end_incremental`` the estimate read ``worst slack min -10.06``: the path from ``u_move_buffer/write_data[89]`` to ``g_bank[1]`` ``wd_in[89]`` had the same cells and clock as before, but the net from its placement buffer ``place8447`` to the two banks' pins was rerouted shorter, 19.85 fF and 11.1 ps of wire against 30.24 fF and 34.5 ps. The repair had counted on a wire that the new route took away.

A second try of the same stage carried a hold repair after the incremental route (``flow/crb_top/post_global_route.tcl``, ``TOP_HOLD_ROUNDS``). Its log:

::

   [INFO FLW-0182] hold round 1 after the incremental route: worst hold slack -10.1 ps
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0183] hold after the incremental route: worst hold slack 10.0 ps, setup 20.2 ps

Setup at SS stayed at +20.2 ps (+20.2 ps in ``closure_4`` at the same point). The stage took 24.8 min at 3 threads beside the partition's detailed route, against 15.9 min at 8 threads in ``closure_4``. The trial stopped at global route: the detailed route and sign-off of this change are those of the next full run.
