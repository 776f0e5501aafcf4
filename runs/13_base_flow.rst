Run 13: the base flow's wire model, reset tree and SRAM clock tree
===================================================================

The routed base database of run 10 reads -1.74 ns at sign-off where the
flow read 0.00 ns after the clock tree, and the ECO then needs four rounds.
This run looks for the causes in the base flow and tries fixes from the
global placement of run 10 (RTL ``843d13a``, floorplan of run 09d) through
the clock tree and global routing, in flow variants of a worktree, 8
threads. Nothing of it is merged; the patch, on ``04bed39``, is
``13_base_flow.patch``.

Correlation
-----------

``scripts/wire_rc_fit.py`` fits wire resistance and capacitance per layer
to the routed base database and its slow extraction (capacitance scaled by
1.12, as sign-off reads it), and writes ``flow/scripts/wire_rc.tcl``.
Resistance fits exactly (R\ :sup:`2` 1.000): 0.44 ohm/um on Metal2 to
Metal5 and 20 ohm per via, where the platform's model has 0.63 to 2.5
ohm/um and 2 ohm. Capacitance per layer fits with a median error of 13% a
net; Metal5 has 0.198 fF/um against the platform's 0.086. For the
placement estimate, which has no detours, the fit gives 1.03 ohm/um and
0.205 fF/um for signals and 1.22 ohm/um and 0.193 fF/um for clocks.

``scripts/correlation.tcl`` times the twenty worst setup endpoints of the
extracted base database under (a) the platform's model from placement, (b)
the fitted model from placement and (c) the slow extraction. The first
five and the totals, in ns::

    slack  a        b        c     endpoint
    0.043   -0.377   -1.745   u_tx.u_injector.job_zero/D
    0.188   -0.228   -1.606   u_tx.u_injector.job_left[6]/D
    0.179   -0.235   -1.598   u_tx.u_injector.job_one/D
    0.241   -0.182   -1.575   u_tx.u_injector.job_left[8]/D
    0.238   -0.189   -1.561   u_tx.u_injector.job_left[7]/D
    0.001   -0.686   -1.745   worst slack, every max check
     0.00   -34.71  -126.76   total negative slack

The fitted model closes less than half of the gap. The rest is in a tail of
long nets that are routed 1.4 to 2 times their estimated length behind weak
drivers: on the worst path ``_161045_`` (``sg13g2_o21ai_1``) drives 423 um
of wire routed for 244 um estimated, 95 fF against 50 fF, and its stage
takes 1.48 ns against 0.41 ns. Over the 4,722 nets estimated above 40 fF,
extracted capacitance is 0.92 times the fitted estimate at the median and
3.1 times at the 99th percentile. No wire model reaches those nets, so the
placement-stage repair cannot see them.

Clock arrivals under the same three (slow corner, ns)::

       a        b        c     sinks
   1.882    1.854    1.709   clk registers, mean
   1.852    1.863    1.838   s_axi_aclk registers, mean
   0.979    0.912    0.953   u_inject_ram A_CLK
   0.979    0.912    0.977   u_record_ram0 A_CLK
   0.903    0.857    0.752   u_log_info_ram A_CLK

Both estimates put ``s_axi_aclk`` 0.12 to 0.15 ns earlier against ``clk``
than extraction does, and the SRAM clock pins spread over 0.23 ns when
extracted against 0.08 ns estimated. The two late pins are the two
farthest from the west branch buffer, whose one net ran 2.2 mm through the
channels to all five west leaves.

Changes tried
-------------

* ``reset_tree.tcl``, after global placement: each net that drives 32 or
  more asynchronous reset or set pins gets a tree of its own, split by
  position into groups of at most 8 loads (the SDC's fanout limit), each
  driven by a buffer at its centre and sized by its group's spread
  (``buf_2`` to ``buf_16``). The core reset (8,174 pins) gets four levels of
  1,022, 128, 16 and 2 buffers, the register port's reset (90 pins) two.
  Before, repair_design had built ten levels of ``sg13g2_buf_1`` with
  stages over nets of up to 1.2 mm.
* ``clock_fanout.tcl``, in the clock-tree stage: the ECO's split of clock
  nets over the fanout limit (the ``s_axi_aclk`` root with 16 loads) and
  its buffers for registers hung far out on trunk nets, now made before the
  register port's tree is balanced, so the balance counts them. The ECO
  sources the same script.
* The fitted wire model for every stage (``LAYER_PARASITICS_FILE``, read
  again in ``place_repair.tcl`` because the flow's detailed placement reads
  the platform's model after the hooks), and the register port's target
  0.12 ns early against ``clk``, the extraction's offset above.
* ``macro_clock.tcl``: each SRAM clock leaf stands beside its branch in the
  row of its pin's channel and drives one straight wire along the channel,
  instead of standing at the pin on the branch's long net.

Results
-------

Each database was judged after global routing in one session of its own
(slow corner, parasitics from the session's global route), with the
platform's model and with the fitted one. The fitted model reads global
routing guides pessimistically (-2.44 ns on the base, where extraction
after routing gives -1.74 ns), and the platform's optimistically, so the
two bracket the routed result.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS / TNS, platform model
     - setup WNS / TNS, fitted model
     - recovery, fitted
     - s_axi_aclk less clk, fitted
     - SRAM clock lead, fitted
   * - run 10 base
     - -1.28 / -28.6
     - -2.44 / -181.9
     - -0.96
     - +0.068
     - not read
   * - 13a: reset tree, clock fanout
     - -0.97 / -20.1
     - -2.47 / -132.5
     - +3.06
     - +0.109
     - 0.796 to 1.037
   * - 13b: and the fitted model, early target
     - -0.47 / -7.7
     - -1.80 / -112.6
     - +3.07
     - -0.090
     - 0.747 to 1.025
   * - 13c: and SRAM leaves beside their branch
     - -0.62 / -5.3
     - -2.22 / -107.3
     - +3.06
     - -0.093
     - 1.118 to 1.154

The reset tree takes the recovery miss out at its cause, 4 ns better, and
the fitted model lets placement repair work on paths that the platform's
model called met (13b: -0.19 ns after placement repair, where the base
read 0.01 ns). Total negative slack at global route falls from -28.6 to
-5.3 ns with the platform's model and from -182 to -107 ns with the fitted
one. The SRAM leaves beside their branch bring the ten SRAM clock pins
within 0.036 ns of each other. 13c's worst endpoint is
``u_rx_stats_ram.rd_addr_q[5]`` (-2.22 ns fitted), whose capture clock
comes 0.5 ns early; the injector's paths (-1.8 ns) are the next.

13c was then routed (0 violations, 4.42 m of wire against the base's 4.38
m, 1 h 16 min beside other runs) and extracted as an ECO round does, with
sign-off's scaling::

    routed and extracted      setup WNS   TNS       hold WNS
    run 10 base               -1.74       -126.76   -0.09
    13c                       -1.89        -59.30   -0.09

Half of the negative slack is gone, and the recovery misses with it, but
the worst path is no better. The base is still 1.9 ns from closure after
routing, far from the 0.3 ns aimed at, because the long-wire tail above is
untouched by any of these changes. One ECO round on 13c estimates +0.07 ns
after its edits; it was not routed or extracted again.

Not done: none of the global-route figures above is sign-off's. The register port's 0.12 ns offset rests
on one database. The SRAM offset no longer binds once the leaves stand at
their branch (the SRAM root arrives 0.014 ns early of its target and no
chain is added). The wire-length tail behind weak drivers is untouched.

Clock layers
------------

The rules report's 110 clock shapes off Metal4 and Metal5 on the base
database were traced. Global routing gives the trunk nets their layers: of
560 nets above the leaf level, one has long Metal2 or Metal3 guides in the
flow's guide file, and the same holds after incremental global routing and
antenna repair in a session of their own. The shapes are the detailed
router's: 96 on Metal3 and 14 on Metal2, in 51 short segments of 1 to 28
um where it leaves the guide (``clknet_8_180__leaf_clk_regs``: a Metal2
jog of 24 um at x 1514 um beside ``u_record_ram1``). Fifteen of the 51
cross a TopMetal1 strap's via stacks. No fix was tried.
