Run 20: repair at global route in the base flow
===============================================

The routed base read -1.74 ns setup at sign-off's extraction in runs 14 to
19, where the flow read 0.00 ns after the clock tree, and the ECO needed
four rounds. Run 13 found the gap in a tail of long nets behind weak
drivers, routed up to twice their estimated length, which no placement
wire model reaches. Global routing sees those detours: its guides go round
the macros as the wires later do. The flow had its repair at global route
turned off (``SKIP_INCREMENTAL_REPAIR = 1``), as the comment in
``flow/config.mk`` gave it, because the global route's estimate reads setup
worse than extraction and its buffers would go across the macros. This run
turns it on and judges it at the routed, extracted base.

Trial
-----

Flow variant ``grtrep`` in the working build, from run 17's ``4_cts.odb``,
6 threads, ``SKIP_INCREMENTAL_REPAIR=0`` on the command line; then one ECO
round (variant ``grteco1``) to read the extraction and stopped during its
routing. The stock ``global_route.tcl`` then runs, with the global
router's parasitics, ``repair_design`` (35 slew and 84 load misses, 143
buffers in 113 nets, 4 cells sized), ``repair_timing`` (108 setup
endpoints, -1.403 ns to 0.000 ns on its estimate: 28 buffers, 36 cells
sized up, 3 buffers removed, 19 pin swaps; 20 hold buffers) and
``detailed_placement``, each followed by an incremental global route.
Global route overflow 0.

.. list-table::
   :header-rows: 1

   * - figure
     - base of runs 14 to 19
     - with repair at global route
   * - global route (stage time)
     - 3.9 min (8 threads)
     - 6.0 min (6 threads)
   * - detailed route
     - 21.7 min (8 threads), 0 violations
     - 28.6 min (6 threads, beside other runs), 0 violations
   * - routed wire
     - 4,380,726 um
     - 4,385,991 um
   * - setup WNS / TNS, extracted, sign-off's scaling (ECO round 1 entry)
     - -1.74 / -126.76 ns
     - -0.35 / -6.63 ns
   * - hold WNS, same
     - -0.09 ns
     - -0.04 ns
   * - ECO round 1, setup after its edits (its own estimate)
     - -0.27 ns, 85 weak drivers buffered
     - -0.09 ns, 44 weak drivers buffered

Correlation
-----------

``scripts/correlation.tcl`` on the trial's routed base with its slow
extraction (capacitance scaled by 1.12), the twenty worst endpoints under
(a) the platform's wire model from placement, (b) run 13's fitted model
from placement and (c) extraction, in ns; run 13's figures for the base
without this repair are in ``13_base_flow.rst``::

          slack a   b        c        endpoint
    1      0.197   -0.305   -0.354   u_rx.g_vc[3].u_checker.window_q[53]/D
    2      0.215   -0.283   -0.312   u_rx.g_vc[3].u_checker.window_q[5]/D
    3      0.258   -0.241   -0.311   u_rx.g_vc[3].u_checker.window_q[21]/D
    4      0.233   -0.261   -0.294   u_rx.g_vc[3].u_checker.window_q[37]/D
    5      0.212   -0.383   -0.273   u_tx.u_scheduler.cand_length[5]/D
    6      0.203    0.315   -0.272   u_tx.u_injector.cur_start_one/D
    ...
    20     0.272    0.363   -0.153   u_tx.u_injector.next_entry[25]/D
           0.010   -0.686   -0.354   worst slack, every max check
           0.00    -16.64   -6.63    total negative slack

Without the repair, the worst endpoint read +0.043 ns estimated and -1.745
ns extracted (run 13); with it, estimate and extraction of the worst
endpoint are 0.55 ns apart, and the total negative slack is 6.63 ns
instead of 126.76 ns. The injector's paths, the worst in run 13, are now
15th and below. The platform's estimate is still optimistic by 0.2 to 0.5
ns on every one of the twenty; the wire model itself was not changed.

Whole flow from the routed base
-------------------------------

The change was then committed on its own (``runs/20_grt_repair.patch``,
on ``e4c6db8``) and built in a second checkout with a build folder of its
own, at the pinned 8 threads, from the working build's synthesis to clock
tree results (equal inputs; their stage digests were written again for the
second checkout's paths, since the digests hold absolute paths). ``make
route`` gave the trial's ECO entry figures exactly (global route 5.4 min, detailed
route 23.9 min, 0 violations; ECO round 1 entry -0.35 / -0.04 / -6.63 ns).
Then ``make clock``, every figure extracted with sign-off's scaling:

.. list-table::
   :header-rows: 1

   * - entry to
     - runs 17 and 19 (setup / hold, ns)
     - this run (setup / hold, ns)
   * - ECO round 1
     - -1.74 / -0.09
     - -0.35 / -0.04
   * - ECO round 2
     - -0.01 / +0.02
     - -0.02 / +0.02
   * - ECO round 3
     - +0.04 / +0.02
     - +0.08 / +0.03
   * - ECO round 4
     - -0.22 / +0.02
     - -0.04 / +0.03
   * - clock round
     - +0.05 / +0.02
     - +0.08 / +0.02

The clock layers passes read 147 shapes of 37 nets before, then 61, 12,
12 (one net), 3 and 0 after passes 1 to 5, each routed clean; 2,487
keep-outs were removed before the fill. The fifth and last pass was the
one that reached 0, so this database had no pass to spare.

Not done: ``make handoff``, sign-off and ``make checks`` on this database
were not run, so none of its figures above is sign-off's, and the change
is not in release 1.2. The fourth ECO round is still run although the
third one entered at +0.08 ns.

.. image:: 20_grt_repair.png
