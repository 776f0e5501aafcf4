Run 19: clock layers in passes, behind keep-outs
================================================

Run 17 left 76 wire shapes of 29 clock trunks on Metal2 and Metal3 (the
rules report's first rule). This run finds where they come from and adds
passes to the clock layers step of ``make clock`` that take them to 0.
Flow inputs: ``e4c6db8``; 8 threads; the base and ECO variants of run 17
in the same build folder (their stage digests did not change), so only
``make clock`` ran.

Cause
-----

One shape was read in the run-17 clock database with every shape of every
net within 8 um of it (``clknet_8_191__leaf_clk_regs`` at x 2227.6 to
2231.1 um, y 726.6 um). The trunk runs east on Metal5 on the track at
y = 726.6 um; under the VDD TopMetal1 stripe at x 2227.6 to 2231.6 um the
rail's via stack lands on Metal5 with a TopVia1 pad of 4.0 by 1.26 um
(y 725.55 to 726.81 um), which covers that track and the two below it. The
detailed router leaves the Metal5 track at x 2227.6 um, drops through
Metal4 to Metal3, passes under the pad (3.56 um of Metal3) and comes back
up. The global router's cells are 7.2 um square and see the pad as a small
part of a cell's Metal5 capacity, so the guide keeps the trunk on Metal5
across the stripe. The Metal5 track above the pad (y 727.44 um) holds no
wire there, so a Metal4 jog to it was possible in principle (not checked
against every rule); the router took the Metal3 detour. In the router's
source the cost of leaving a guide is added only while it follows guides
(``initMazeCost_guide_helper``), so a detour off the guide's layers is
not forbidden, only priced; which iteration made each detour was not
traced.

So the detours have one shape: the router takes Metal3 or Metal2 wherever a
short way on those layers is cheaper to it than a jog on Metal4 and
Metal5. Routing obstructions where it went down leave it the jog.

Change
------

``flow/scripts/clock_layers.tcl`` now runs as passes of a session each
(``CLOCK_LAYERS_PASSES := 1 2 3 4 5`` in the Makefile) and a last session
that removes the keep-outs and places the fill:

* pass 1 is run 17's step: the wires of the trunks that the rules report
  names are destroyed, a whole global route on Metal4 and Metal5 routes
  them, and the detailed router routes them with the flow's ranges;
* each later pass reads the offending shapes from the rules report
  (``rules_report.tcl`` now keeps them in ``clock_wrong_shapes``; the
  report's text is unchanged) and ``flow/scripts/clock_keepouts.tcl``
  puts a routing obstruction one wire wide on every free Metal2 and Metal3
  track in a window round each shape (1 um past its ends, 3 um to either
  side); from pass 3 each net's shapes also open one window over all of
  them, 5 um wider on every side. A track is free where no wire or via
  comes within 0.215 um across it or 0.4 um along it, and no grid shape,
  macro or obstruction within 0.6 um; nothing comes within 1.5 um of a
  cell of a net being routed again, whose pins stay open. Then the trunks
  are routed again as in pass 1;
* the detailed router reads obstructions only when it first starts in a
  session (``TritonRoute::initDesign`` updates nets, not blockages, in a
  session that has routed before: a first trial with all passes in one
  session gave 76 shapes at every pass), hence a session a pass;
* a pass whose detailed route ends with a violation (counted in its
  ``5_clock_layers_drc_N.rpt``) is not written, and the passes after it do
  nothing, so the database keeps the last clean pass;
* the last session removes every obstruction that carries the property
  ``clock_layers_keepout``, places the fill and writes
  ``rules_clock_layers_after.rpt``.

The count of violations in the router's report is the step's own check. On
a report with violations (run 17's ``5_clock_layers_drc_first.rpt``) it
counts 16, as ``grep -c 'violation type'`` does, and on an empty report 0.

Trials
------

On a copy of the run-17 clock database (76 shapes), passes 2 to 4 in the
flow variant ``cltest3``:

* pass 2 with a clearance across the track of 0.15 um ended with one
  Metal2 spacing violation between an obstruction and an off-track pin
  jog of ``net1341`` 0.18 um away (the spacing is 0.21 um); the check
  stopped the pass. With 0.215 um: 1,158 keep-outs, 76 shapes to 27 of 6
  nets, detailed route clean;
* passes 3 and 4 (shape windows only): 27 to 23 of 2 nets, then 14 of one
  net. That net, ``clknet_2_1_0_clk_regs``, a trunk of the tree's
  wide-spacing rule (``CTS_NDR_1``) in the channel north of
  ``u_record_ram0``, where Metal4 is crowded by the wrapper's data nets,
  went from one detour to the next one beside the last window. The net
  windows from pass 3 on are for it.

Results
-------

``make clock`` at ``e4c6db8`` ran 52 minutes (28 in run 17): the clock
round 13, the passes 7, 8, 12, 7 and 1 minutes, the last session 1, fill
and GDS 4::

    clock_layers: pass 1, 204 shapes of 43 clock nets off Metal4 and Metal5 before
    clock_layers: pass 1, 76 shapes of 29 clock nets off Metal4 and Metal5 after
    clock_layers: pass 2, 1158 keep-outs added
    clock_layers: pass 2, 27 shapes of 6 clock nets off Metal4 and Metal5 after
    clock_layers: pass 3, 1200 keep-outs added
    clock_layers: pass 3, 4 shapes of 1 clock nets off Metal4 and Metal5 after
    clock_layers: pass 4, 37 keep-outs added
    clock_layers: pass 4, 0 shapes of 0 clock nets off Metal4 and Metal5 after
    clock_layers: pass 5, 0 shapes of 0 clock nets off Metal4 and Metal5 before
    clock_layers: 2395 keep-outs removed
    clock_layers: 0 shapes of 0 clock nets off Metal4 and Metal5 after

Every pass's detailed route ended with 0 violations.


Clock targets on the extracted tree (``make check-clocks``, scaled SPEFs),
against run 17: ``clk`` skew 0.569 ns (0.567), mean insertion 1.706 ns
(1.705), mean ``s_axi_aclk`` less mean ``clk`` -0.027 ns slow and -0.008
ns fast (-0.030 and -0.011), SRAM clock leads 0.858 to 0.999 ns at the
slow corner (0.858 to 1.003). The passes moved the clock timing by a few
picoseconds.

Views and sign-off
------------------

``make handoff`` wrote the views again from this database: the abstract
and the pin order are equal to the committed ones; the rules report (clock
0) and the six timing models (a few picoseconds) changed and were
committed at ``168176d`` with ``signoff/pending`` emptied. Then
``SIGNOFF_FLAGS="--release -j 7" make signoff`` at ``168176d``, beside
another run of 8 threads, found every stage digest equal, reran nothing
and took 35 minutes (``rtl`` 1,692 s)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  crossings    4 of 4 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  antenna      1 of 1 items passed, 186 s
    PASS  placement    3 of 3 items passed, 236 s
    PASS  bench        16 of 16 items passed, 349 s
    PASS  parasitics   3 of 3 items passed, 352 s
    PASS  electrical   19 of 19 items passed, 353 s
    PASS  slack        36 of 36 items passed, 360 s
    PASS  corners      12 of 12 items passed, 360 s
    PASS  coverage     3 of 3 items passed, 457 s
    PASS  routing      6 of 6 items passed, 481 s
    PASS  exceptions   3 of 3 items passed, 491 s
    PASS  constrained  19 of 19 items passed, 491 s
    PASS  clocks       16 of 16 items passed, 492 s
    PASS  sdc          21 of 21 items passed, 492 s
    PASS  macros       15 of 15 items passed, 495 s
    PASS  power        4 of 4 items passed, 567 s
    PASS  ir           2 of 2 items passed, 683 s
    PASS  gatesim      24 of 24 items passed, 774 s
    PASS  lvs          12 of 12 items passed, 818 s
    PASS  drc          3 of 3 items passed, 883 s
    PASS  mutants      2 of 2 items passed, 938 s
    PASS  rtl          6 of 6 items passed, 1692 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_tx_words_per_cycle=2 bench_rx_words_per_cycle=2 bench_grant_to_tx_cycles=5 synth_cells=1.0344e+05 die_area_um2=3.4245e+06 core_area_um2=3.2854e+06 cell_area_um2=1.1961e+06 wire_length_um=4.3964e+06 power_mw=130.83 period_ns=7.2727 setup_slack_ns=0.049467 hold_slack_ns=0.05323 timed_endpoints=45898 exceptions=7 excepted_endpoints=24 max_delays_ns=7.2727
    SIGNOFF PASS batara_lct: 31 passed; not applicable: frozen, levels, faults

Setup +0.049 ns, hold +0.053 ns, static IR drop 0.51% (6.09 mV), power
130.8 mW, DRC 0 in the kit's main deck (the extra deck not run, as the
note says for a release of over 10,000 cells). ``make checks``, run after
the command, passed every check::

    PASS rules: clock 0, padding 0, tracks 0 violations
    PASS scan shift, 8 chains, 1438 cycles at 40 ns
    PASS xprop: 1500 cycles, 1478 beats with 6 frame starts, 14 responses, no unknown control output  (RTL and netlist)
    PASS utilization, clocks, bench, pins, pin-order, abstract, views, models

``make checks-fail`` on this database: 32 of 32 cases failed as
expected. The record, ``runs/signoff.csv``, was written again by
``signoff run signoff/batara_lct.toml --record --only
slack,placement,routing,power,constrained,exceptions -j 4 --out
build/signoff_record`` on the same database: setup 0.049467 ns, hold
0.05323 ns, power 130.825 mW, wire 4,396,440 um.

The build folder held run 17's base and ECO variants, so this run's
``make signoff`` rebuilt only the clock stage and the views, not the whole
flow from RTL as run 17 did; the stage digests of synthesis to the ECO are
run 17's, figure for figure.

.. image:: 19_clock_keepouts.png
