Run 30: closing round on run 29's clock database
=================================================

Run 29 laid the repaired RTL out and ended with setup -0.418 ns and hold
-0.0146 ns at sign-off. All 41 setup misses start at one register,
``u_desc_ram.rdata[26]``, and pass one net: ``wire13337``, an
``sg13g2_buf_1`` that an ECO round's repair_design put on the long read
data net, drives 265 fF of routed wire at 1.67 ns of slew. The round timed
that buffer's output net from placement, while the route it got was the old
one. The rounds of ``eco.tcl`` tried after the clock stage sized that
buffer up, and their own repair_design then put the next ``sg13g2_buf_1``
on the same net (``runs/29_fix_rounds.patch``).

So we added a closing round (``make closing``,
``flow/scripts/closing_round.tcl``) that adds no buffer on a routed net.
It reads the clock database with the extraction of ``eco_extract.tcl``,
which gives sign-off's figures, and changes only what it can time on the
wires as routed:

* a cell on a path short of +0.1 ns gets one drive step, and keeps it only
  if the total shortfall drops and no slew, load or hold limit gets worse;
* an SRAM clock leaf that leads the mean ``clk`` arrival by less than
  0.85 ns (``clock_trim.tcl``'s limit) is sized up;
* a register input short of +0.02 ns hold, with a setup slack of 1 ns or
  more, gets an ``sg13g2_dlygate4sd1_1`` beside it;
* every clock trunk shape off Metal4 and Metal5 gets an obstruction of its
  own outline, and its net is routed again.

The last item is for run 29's remaining rules miss. Trunk
``clknet_0_u_rx.g_vc[1].u_checker.clk`` ran on a Metal5 track that a rail
stack's TopVia1 pad blocks, and passed under it on Metal3 for 3 um. That
jog lay 0.595 um from a grid via, inside the 0.6 um that the clock layers
passes keep their keep-outs from grid shapes. We take that as the reason
that the passes left it; the keep-outs of run 29's last pass were not
listed to confirm it.
The clock layers passes then run again on the new variant.

The scripts of the flow before the closing round are unchanged, so the run
continued from run 29's build at ``4db1417`` (``make closing``, 8 threads,
48 minutes).

Closing round
-------------

.. list-table::
   :header-rows: 1

   * - step
     - what changed
     - setup WNS / hold WNS (ns, extracted)
   * - entry
     - 
     - -0.42 / -0.01 (TNS -4.54)
   * - SRAM clock leaves
     - ``u_record_ram1`` (0.790 ns lead), ``u_rx_stats_ram`` A and B,
       ``u_log_info_ram``: ``sg13g2_buf_4`` to ``sg13g2_buf_8``
     - -0.42 / -0.01
   * - sizing, one round
     - ``wire13337`` to ``sg13g2_buf_2``, two gates on other paths
       (``and4_1``, ``nor3_1``) to drive 2
     - +0.12 / -0.01
   * - hold
     - delay cells before ``u_ctrl_regs.mem_wdata[59]`` and ``[60]``
     - +0.12 / +0.05

Eleven cells were new, moved or resized, and 30 nets were routed again,
with the one trunk. Detailed routing ended clean after one antenna round.
The rules report before the clock layers passes found 99 shapes on two
trunks: ``macro_clock_east``, which the resized leaves put back to the
incremental global router (90), and ``clknet_0_u_rx.g_vc[3].u_checker.clk``
(9), which the detailed router moved. The passes read::

    clock_layers: pass 1, 13 shapes of 2 clock nets off Metal4 and Metal5 after
    clock_layers: pass 2, 14 shapes of 1 clock nets off Metal4 and Metal5 after
    clock_layers: pass 3, 3 shapes of 1 clock nets off Metal4 and Metal5 after
    clock_layers: pass 4, 0 shapes of 0 clock nets off Metal4 and Metal5 after

Sign-off
--------

``signoff run signoff/batara_lct.toml --only slack,electrical`` on the
closing database::

    PASS  electrical   19 of 19 items passed, 116 s
    FAIL  slack        36 of 37 items passed, 116 s
            fail pending/*: nothing fails under the pending row batara_lct:slack: remove the row
    figures: period_ns=7.2727 setup_slack_ns=0.11657 hold_slack_ns=0.046638

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns)
     - failing endpoints
     - hold WNS (ns)
   * - run 29, clock
     - -0.418
     - 41
     - -0.0146
   * - run 30, closing
     - +0.117
     - 0
     - +0.047

The estimate after sizing (+0.12 ns) held through routing and the four
clock layers passes, so the clock layers passes did not lengthen the
critical nets this time.

Release sign-off
----------------

With the pending rows for slack, rules, clocks and the record removed, the
record written by ``signoff run signoff/batara_lct.toml --record --only
slack,placement,routing,power,constrained,exceptions,size,bench -j 4`` on
this database, and the two extra-bench tests and the proof that answer the
three control survivors merged, ``SIGNOFF_FLAGS="--release -j 12" make
signoff`` ran on the closing database at ``4219e53``. The views were up to
date, so ``make handoff`` did nothing::

    PASS  slack        36 of 36 items passed, 213 s
    PASS  mutants      2 of 2 items passed, 562 s
    PASS  ir           2 of 2 items passed, 659 s
    PASS  drc          3 of 3 items passed, 940 s
    PASS  lvs          12 of 12 items passed, 949 s
    PASS  rtl          6 of 6 items passed, 1828 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS batara_lct: 31 passed; not applicable: frozen, levels, faults

Figures: setup +0.117 ns and hold +0.047 ns, static IR drop 0.438%
(5.26 mV), DRC 0 in the main deck, router violations 0, wire
4,428,441 um, power 130.36 mW, 64,821 placed cells at 58.3%, coverage 100%
of lines and 99.43% of branches, mutants 90% and 85% (survivors 0, 3 and
16 of all modules, 95, 97 and 100 of control logic; at a release the
extra bench, which catches 95 and 97, is not counted).

``make checks`` in the same ``make signoff`` passed every check but
``sram_nets`` (50 of 1,483 nets over 1.5 times their half-perimeter, worst
5.06 times, in ``signoff/pending``)::

    PASS rules: clock 0, padding 0, tracks 0 violations
    PASS scan shift, 8 chains, 1446 cycles at 40 ns
    PASS reset_skew: port_reset_exec passed
    PASS clocks
    FAIL sram_nets: 50 of 1483 SRAM port nets detailed-routed over 1.5x their half-perimeter, worst 5.06x (u_log_data_ram.u_macro/A_DIN[24])

``make checks-fail`` on the same database and views: ``PASS checks-fail:
33 of 33 cases failed as expected``.

The build is not one run from an empty folder. Run 29 built it in a fresh
clone at ``88fa0e3`` through ``make clock``, and this run continued it with
``make closing``; the scripts that the earlier stages read did not change
between the two commits, so their stage digests stayed and ``make`` did
not run them again.

The layout picture is ``runs/30_closing_round.png``.
