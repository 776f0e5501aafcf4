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

The change is not in release 1.2, since sign-off had not been run on this
database when the release was made.

Views and sign-off
------------------

The change was then merged (``78815dc``) and the second checkout moved to
it, with every stage digest that the clock stage reads unchanged.
``make handoff`` wrote the views again: the abstract and the pin order are
equal to release 1.2's; the six timing models and the rules report's cell
counts changed (clock 0, padding 0, tracks 0), and were committed at
``998439d``. ``SIGNOFF_FLAGS="--release -j 6" make signoff`` at
``998439d``, beside a flow run of 8 threads, reran nothing in the flow and
took 38 minutes. The second checkout has no locked limits beside it, so
``lock`` was not applicable there::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  placement    3 of 3 items passed, 109 s
    PASS  crossings    4 of 4 items passed, 132 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 208 s
    PASS  slack        36 of 36 items passed, 212 s
    PASS  corners      12 of 12 items passed, 213 s
    PASS  exceptions   3 of 3 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 360 s
    PASS  constrained  19 of 19 items passed, 360 s
    PASS  sdc          21 of 21 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  routing      6 of 6 items passed, 440 s
    PASS  power        4 of 4 items passed, 541 s
    PASS  coverage     3 of 3 items passed, 574 s
    PASS  drc          3 of 3 items passed, 787 s
    PASS  macros       15 of 15 items passed, 815 s
    PASS  gatesim      24 of 24 items passed, 839 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  lvs          12 of 12 items passed, 937 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  rtl          6 of 6 items passed, 1854 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    PASS rules: clock 0, padding 0, tracks 0 violations, report /var/cache/batara/wt_b/build/checks/rules.rpt
    PASS scan shift, 8 chains, 1438 cycles at 40 ns
    PASS xprop: 1500 cycles, 1478 beats with 6 frame starts, 14 responses, no unknown control output
    PASS xprop: 1500 cycles, 1478 beats with 6 frame starts, 14 responses, no unknown control output
    PASS utilization
    PASS clocks
    figures: ... cell_area_um2=1.1968e+06 wire_length_um=4.3926e+06 power_mw=130.89 period_ns=7.2727 setup_slack_ns=0.077383 hold_slack_ns=0.053037 timed_endpoints=45898
    SIGNOFF PASS batara_lct: 30 passed; not applicable: lock, frozen, levels, faults

Setup +0.077 ns (+0.049 in release 1.2), hold +0.053 ns, static IR drop
0.51% on VSS (6.11 mV) and 0.46% on VDD, power 130.9 mW, DRC 0 in the
kit's main deck. ``make checks`` passed every check of ``998439d``: rules
clock 0, padding 0, tracks 0; scan shift through 8 chains; both four-state
simulations; the clock targets at ``clk`` skew 0.674 ns, mean insertion
1.710 ns, ``s_axi_aclk`` less ``clk`` -0.031 ns slow and -0.011 ns fast,
SRAM leads 0.913 to 1.008 ns at the slow corner.

Every ECO round found work under its margins: round 3 entered with setup
and hold met (+0.08 and +0.03 ns) but 22 slew, 99 load and one hold
endpoint inside the flow's margins, and mended 16 cells, which left the
fourth round -0.04 ns of setup to mend.

The SRAM net target (``make check-sram_nets``, added afterwards) reads 53
of 1,483 SRAM port nets over 1.5 times their half-perimeter on this
database, worst 4.61 times.

.. image:: 20_grt_repair.png
