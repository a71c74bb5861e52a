Release 1.0 checks: the top ECO's IR sources and the release runs
=================================================================

Two checks of release 1.0 on the build of run ``closure_6`` (commit ``3cc1699``, kept under ``/var/cache``), in its own checkout brought to ``e6d016e``. That commit changes only the two top configurations: the top ECO's sign-off includes ``signoff/crb_top_bumps.toml`` as the frozen top's does, and both set ``patience = 3``. No file that the flow, the views or the ECO read differs from ``3cc1699``.

The top ECO's IR sources
------------------------

In release 1.0 ``signoff/crb_top_eco.toml`` did not include the bump pad sources, so the ECO's IR analysis was fed over the 60 M9 pin shapes of each rail (``static, with ideal supplies: VDD over its 60 pin shapes on M9``), while the frozen top's was fed at the 2,400 points of each rail under the bump pads. The top ECO's sign-off was run again with the pads:

``signoff run signoff/crb_top_eco.toml -D flow=build/flow -j 6 --record --out build/signoff/crb_top_eco`` (06:10 to 07:35)

::

    PASS  ir           2 of 2 items passed, 1587 s
            note: static, with ideal supplies: VDD at the 2400 points of power.sources; VSS at the 2400 points of power.sources
    SIGNOFF PASS crb_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: The top ECO's IR drop
   :header-rows: 1

   * - sources
     - VDD
     - VSS
     - worst at
   * - 60 M9 pin shapes a rail (release 1.0, ``closure_6``)
     - 1.4183%, 8.94 mV
     - 1.5908%, 10 mV
     - the tag SRAM
   * - 2,400 points a rail under the bump pads (this run)
     - 1.4183%, 8.94 mV
     - 1.5908%, 10 mV
     - the tag SRAM

The figures are the same to the last digit. The M9 straps reach the rest of the grid only through the M8 straps under the pad rows, so a strap fed whole and a strap fed at its pads inject the same currents at the same M8 crossings. Every other figure of the run equals that of ``closure_6``, the RTL simulation time aside (35.3 s, now 37.7 s), and ``runs/signoff.csv`` did not change. The frozen top's 1.4173% and 1.5897% differ from the ECO's because the ECO's cells draw other currents, not because of the sources.

The rtl check under load
------------------------

In ``closure_5`` the top ECO's first release run failed ``rtl`` (``323 of 12239 registers' next states differ from the RTL``), at a load average of about 19 on 15 cores beside two other sign-off runs of the top and the project's checks, and passed when repeated. Its log was overwritten by the repeated run; only the check's folder was kept. That folder holds a second, optimised reading of the RTL (``read_slang-optimised``), which the check makes only when its proof on the RTL as written leaves differences, and its points come from that reading: 12,239 registers against the 12,332 of the written reading, with the one-hot ``u_spine_link.beat_read_slot`` recoded.

The first suspect was a time-out under load, since the check's solver questions stop after 3 and 2 minutes and the reading of the RTL after 15, and ``patience`` multiplies each. These runs tested it:

- In this record run every solver question of the check ended within the 2 s between samples of the process list (none was seen running), at a load average of 9 to 16, and ``rtl`` passed in full (``7 of 7 items passed``, 76 of 43,029 points resting on the random runs, as in every passing run).
- The check alone, with release 1.0's configuration (no ``patience``), under four busy loops beside the partition's placement at a load average of about 17 on 15 cores: ``PASS  rtl  7 of 7 items passed, 299 s``.
- The last solver question of the check is the same file, byte for byte, in this run, in that loaded run and in ``closure_6``'s release run, so the check is repeatable on these inputs.

So no time-out was near, and a load near that of the failing run did not make the check fail. What changed the written reading's proof in that run is not established. The configurations keep ``patience = 3``, which only lengthens every time-out of the top's runs.

The release runs
----------------

The first two attempts at ``make release`` on this build did not reach a verdict, and both were stopped:

- With 3, 3, 4 and 4 jobs (the Makefile of ``e6d016e``), the four runs and a mutant run of another job kept a load average of 20 to 22 on 15 cores, and each run's own sign-off process kept most of a core busy besides its jobs. The kernel's out-of-memory killer ended an OpenROAD session of 8.9 GB at 08:02 (``Out of memory: Killed process 8597 (openroad.bin)``). The runs were stopped at 08:05.
- With 2, 2, 3 and 3 jobs (``425cee8``) the load stayed at 11 to 15, but at 08:34 the memory ran out again: the kernel ended an OpenROAD session of 9.8 GB and then the top ECO's sign-off process itself (``Out of memory: Killed process 10049 (python3) total-vm:12915640kB, anon-rss:9046488kB``), so ``crb_top_eco rc=137``. At that moment the two top runs held 9.3 and 7.7 GB in their own processes, during their ``rtl`` checks, and OpenROAD sessions of their layout checks up to 10 GB, beside the two partition runs (4.9 and 5.8 GB) and the build of a mutant bench of another job. The other three runs were stopped at 08:42, every check that had ended having passed.

The machine has 47 GB and no swap, and the two top runs together can need about 38 GB at their peaks. ``make release`` now runs the top ECO beside both partition runs (3, 3 and 6 jobs), then the top alone (8 jobs) (``d14d4f5``). The third attempt ran that way on this build, each run with its own ``--out``, from 08:42:59:

.. list-table:: Release runs of the build of ``closure_6`` (configuration of ``e6d016e``)
   :header-rows: 1

   * - configuration
     - jobs
     - time
     - verdict
   * - ``crb_top-eco``
     - 6
     - 08:42 to 09:55
     - SIGNOFF PASS, 31 checks; ``rtl 7 of 7 items passed, 1972 s``; IR at the 2,400 points of each rail
   * - ``crb_chan``
     - 3
     - 08:42 to 09:39
     - SIGNOFF PASS, 28 checks
   * - ``crb_chan-eco``
     - 3
     - 08:42 to 09:42
     - SIGNOFF PASS, 29 checks
   * - ``crb_top``, alone after the three
     - 8
     - 09:55 to 10:53
     - SIGNOFF PASS, 30 checks

All four configurations of release 1.0 pass under the release bars on this build, the lock and the record among their checks, and the top ECO's run passed at its first attempt under this ``make release``, beside both partition runs. Sampled once a minute, the load average stood between 5.8 and 17.2 on 15 cores and the memory in use reached 35 GB; beside the three runs there were, for part of the time, a mutant run of two jobs and a trial of the top's clock tree at three threads.

The top's run had beside it, from 10:09 to 10:35, a rehearsal of ``.ci/run`` at the lowest priority (nice 19), which passed in 26 min 18 s; the load average then reached 18.5 and the memory in use 19 GB.
