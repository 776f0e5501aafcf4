Run 17: the clock stage (clock round and clock layers) and its sign-off
=====================================================================

The build folder was empty at the start (a new machine), so the whole flow
ran again from RTL at 8 threads, as pinned in ``flow/config.mk``:

* ``make route``, synthesis to detailed routing of the base variant, 37
  minutes (02:03 to 02:40), detailed route 0 violations;
* the four ECO rounds of ``make eco``, 59 minutes, with run 14's and run
  15's entries figure for figure: -1.74, -0.01, +0.04 and -0.22 ns setup
  (extracted, sign-off's scaling), 703, 140, 16 and 3 cells changed. The
  ECO variant no longer gets its own fill and GDS, since ``make clock``
  continues from it;
* ``make clock``, new here: the clock round of run 16 and then the clock
  layers step, fill and GDS (flow variant ``clock``, now the signed-off
  database).

Clock round
-----------

``flow/scripts/clock_trim.tcl`` and ``flow/scripts/clock_round.tcl`` are
run 16's patch, merged unchanged. At 8 threads it printed the same edits as
at 6::

    clock_trim: s_axi_aclk mean +0.165 ns from clk, chain of 15 stages of 0.097 ns, 2 taken off
    clock_trim: u_record_ram0.u_macro/A_CLK 0.733 ns ahead: macro_clock_leaf_u_record_ram0_u_macro_A_CLK now sg13g2_buf_16 at (631.7, 929.0) um, 0.50 of the way from the pin to macro_clock_branch_west
    clock_trim: u_inject_ram.u_macro/A_CLK 0.744 ns ahead: macro_clock_leaf_u_inject_ram_u_macro_A_CLK now sg13g2_buf_16 at (539.8, 1019.7) um, 0.50 of the way from the pin to macro_clock_branch_west
    clock_trim: u_tx.g_vc[3].u_gen.slot_length[5]$_DFFE_PN0P_/CLK at 1.464 ns moves from trunk clknet_3_5__leaf_u_tx.g_vc\[3\].u_gate.gated_clk to leaf clknet_leaf_12_u_tx.g_vc\[3\].u_gate.gated_clk, 52.7 um away

and the rules report on its result read 204 clock shapes off Metal4 and
Metal5, as in run 16.

Clock layers
------------

``flow/scripts/clock_layers.tcl`` reads the rules report, takes the wires
off the clock trunks that it names, routes them again and reads the report
once more. Four forms were tried, on copies of this run's databases, at 6
threads:

.. list-table::
   :header-rows: 1

   * - form
     - database
     - clock shapes before, after
     - detailed route
   * - a: incremental global route and detailed route, both with Metal4 and
       Metal5 for every net
     - base (routed, before the ECO)
     - 110, not finished
     - stalled at 32 misses (Metal1 to Metal3 spacing at pins, Metal4
       shorts) from the 3rd iteration, about 9 minutes an iteration;
       stopped
   * - b: as a, three iterations, then a second detailed route with the
       flow's ranges
     - base, and the clock round's
     - 110 and 204, not finished
     - the second pass began at twice the first one's misses (64 and 32)
       and did not lower them; stopped
   * - c: incremental global route with Metal4 and Metal5 for every net,
       detailed route with the flow's ranges
     - base; the clock round's (the stage as first run)
     - 110 to 62; 204 to 144
     - 0 misses
   * - d: whole global route of the nets without wires, Metal4 and Metal5
       for every net, detailed route with the flow's ranges
     - c's result on the clock round's database
     - 144 to 73
     - 0 misses

In c, ``macro_clock_west`` kept guides on Metal2 (10) and Metal3 (11),
as in run 16, with every range set to Metal4 and Metal5 and the net's
signal type set to clock: the incremental global route does not keep a
rerouted trunk on the clock layers. d routed only the 29 nets without
wires (``GRT-0014 Routed nets: 29``) and the detailed router only their
neighbourhood, and ``macro_clock_west`` dropped to 3 shapes. The stage
now uses d on the clock round's result.

What the detailed router leaves
-------------------------------

On c's result on the base database, 62 shapes of 25 nets were read one by
one (with their distance to the nearest TopMetal1 stripe): most are Metal3
jogs of 2.6 to 3.6 um under a stripe, each counted three times (the wire
and the pads of its two vias); five are Metal2 hops of 10.7 to 18.7 um
away from any stripe, and two long Metal3 runs of 111 and 124 um belong to
one net near the macros. By the grid's geometry the rail stacks land on
Metal5 in the band nearest their rail, about four bands of nine at one
stripe or another, so a Metal5 trunk on such a band meets a landing at
every other stripe and goes under it on Metal3.

Results
-------

``make clock`` as committed at ``8f791da`` (the whole global route, form
d, on the clock round's result) ran 28 minutes at 8 threads: the clock
round, then the clock layers step (204 shapes of 43 nets before, 43 nets
routed again, ``GRT-0014 Routed nets: 43``, detailed route 0 violations,
76 shapes of 29 nets after), fill and GDS. The views built from it differ
from release 1.0's in the timing models and the rules report; the
abstract and the pin order are equal. They were committed with the stage,
and ``SIGNOFF_FLAGS="--release -j 10" make signoff`` at ``8f791da``
recomputed every stage digest equal and reran nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (release 1.0)
     - run 17
   * - ``clk`` skew, slow corner, scaled SPEF
     - 0.741 ns
     - 0.567 ns
   * - mean ``s_axi_aclk`` less mean ``clk``, slow / fast
     - +0.165 / +0.078 ns
     - -0.030 / -0.011 ns
   * - SRAM clock leads, slow
     - 0.733 to 0.959 ns
     - 0.858 to 1.003 ns
   * - ``make check-clocks``
     - FAIL
     - PASS
   * - clock shapes off Metal4 and Metal5 (``make check-rules``)
     - 166
     - 76 (44 within 1 um of a TopMetal1 stripe; 64 on Metal3, 12 on
       Metal2)
   * - setup, hold (sign-off)
     - +0.050, +0.018 ns
     - +0.050, +0.053 ns
   * - static IR drop (sign-off)
     - 0.51%
     - 0.51% (6.1 mV)

Sign-off
--------

``signoff run signoff/batara_lct.toml --release -j 10`` in the project's
folder took 30 minutes, the ``rtl`` check 1,789 s of it (74 minutes in
run 15, on another machine)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  crossings    4 of 4 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 174 s
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  corners      12 of 12 items passed, 182 s
    PASS  grid         7 of 7 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  antenna      1 of 1 items passed, 218 s
    PASS  exceptions   3 of 3 items passed, 300 s
    PASS  constrained  19 of 19 items passed, 300 s
    PASS  clocks       16 of 16 items passed, 301 s
    PASS  sdc          21 of 21 items passed, 302 s
    PASS  gatesim      24 of 24 items passed, 453 s
    PASS  macros       15 of 15 items passed, 477 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  ir           2 of 2 items passed, 646 s
    PASS  mutants      2 of 2 items passed, 646 s
    PASS  lvs          12 of 12 items passed, 929 s
    PASS  drc          3 of 3 items passed, 935 s
    PASS  rtl          6 of 6 items passed, 1789 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tx_words_per_cycle=2 bench_rx_words_per_cycle=2 bench_grant_to_tx_cycles=5 synth_cells=1.0344e+05 die_area_um2=3.4245e+06 core_area_um2=3.2854e+06 cell_area_um2=1.1961e+06 wire_length_um=4.3963e+06 power_mw=130.82 period_ns=7.2727 setup_slack_ns=0.050262 hold_slack_ns=0.053279 timed_endpoints=45898 exceptions=7 excepted_endpoints=24 max_delays_ns=7.2727
    SIGNOFF PASS batara_lct: 31 passed; not applicable: frozen, levels, faults

Setup +0.050 ns, hold +0.053 ns, static IR drop 0.51% (VSS, 6.08 mV;
VDD 0.45%), power 130.8 mW, DRC 0 in the kit's main deck with the extra
deck left out (printed as a note). ``lock`` ran and passed in this folder.

The record (``runs/signoff.csv``) was written by
``signoff run signoff/batara_lct.toml --record --only
slack,placement,routing,power,constrained,exceptions -j 4 --out
build/signoff_record`` on the same database, alongside the release run:
setup 0.050262 ns, hold 0.053279 ns, power 130.824 mW; area, wire length
and the counts of endpoints and exceptions recorded as before.

Own checks
----------

``make checks``, run by ``make signoff`` after the command::

    FAIL rules: clock 76, padding 0, tracks 0 (rules_report: manufacturability rules broken)
    PASS scan shift, 8 chains, 1438 cycles at 40 ns
    PASS xprop: 1500 cycles, 1478 beats with 6 frame starts, 14 responses, no unknown control output  (RTL and netlist)
    PASS utilization, clocks, bench, pins, pin-order, abstract, views, models

so ``make signoff`` failed on the rules check alone.
``make checks-fail`` on this database: 32 of 32 cases failed as expected.

Not run: the clock layers step's forms a and b to their end (stopped as
they stalled); the form d on the routed base database.
