Run 29: layout of the repaired RTL
==================================

The RTL changed under the freeze rule at ``88fa0e3`` for five faults found
at the ports (rows P1 to P5 of ``doc/design_review.rst``), so the block was
laid out again from synthesis in a fresh clone at ``88fa0e3``, with
``build`` a link to an empty folder and the flow pinned at 8 threads. The
flow and its scripts are release 1.3's up to the clock stage.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis to detailed routing (``make route``)
     - 54
   * - four ECO rounds (``make eco``)
     - 55
   * - clock stage with five clock layers passes (``make clock``)
     - 88, beside bench builds and simulations

Global route after its repair: setup +0.002 ns, hold +0.051 ns, no
overflow, 5,820,746 um. Detailed routing: 0 violations, 4,422,415 um. The
routed base reads -0.95 ns at the ECO's extraction (TNS -17.19 ns, against
-0.35 and -6.63 for release 1.3). The worst path ran through two hold delay
cells that the first round put on a setup-critical path to
``u_desc_ram.addr_q[3]``, behind an ``sg13g2_buf_1`` wire buffer driving
176 fF. The rounds' entries, extracted:

.. list-table::
   :header-rows: 1

   * - entry
     - setup WNS (ns)
     - TNS (ns)
   * - round 1 (routed base)
     - -0.95
     - -17.19
   * - round 2
     - -0.93
     - -17.01
   * - round 3
     - -0.34
     - -2.72
   * - round 4
     - -0.17
     - -0.41
   * - clock round
     - -0.16
     - -0.31

After the clock round the estimate read +0.06 ns, and the flow's own final
report on the clock database -0.01 ns. Sign-off read more::

    FAIL  slack        33 of 36 items passed, 232 s
            fail setup/func/slow_1p08V_125C: -0.41809 ns (at least 0), u_desc_ram.rdata[26]$_DFF_P_/Q to u_tx.g_vc[5].u_gen.slot_start[44]$_DFFE_PN0P_/D; 41 of 18829 endpoints miss, by 4.542 ns in all
            fail hold/func/fast_1p32V_m40C: -0.014548 ns (at least 0), u_ctrl_regs.request_wdata[27]$_DFFE_PN0P_/Q to u_ctrl_regs.mem_wdata[59]$_DFF_PN0_/D; 2 of 18825 endpoints miss, by 0.02663 ns in all

The flow's report uses the extraction unscaled, sign-off scales the
capacitance by 1.12 at the slow corner, and the ECO's extraction gives
sign-off's figure (-0.42 ns, TNS -4.54 ns). The path's slow step is a chain
of wire buffers from ``u_desc_ram`` rdata[26], whose last ``sg13g2_buf_1``
(``wire13337``) drove 265 fF at 1.67 ns of slew, 1.20 ns of delay.

Last rounds (``make fix``)
--------------------------

``make fix`` runs ECO rounds on the clock database, which sign-off and the
hand-off now read. It grew to three rounds as the run went on:

.. list-table::
   :header-rows: 1

   * - round
     - entry (extracted)
     - what it did
   * - ``fix1`` (``eco.tcl``)
     - -0.42, TNS -4.54
     - sized ``wire13337`` up, but repair_timing hung a new
       ``sg13g2_buf_1`` (``wire13342``) on the same long net, timed from
       placement; sign-off read -0.42 ns again (34 endpoints)
   * - ``fix2`` (``eco.tcl``)
     - -0.42, TNS -4.63
     - sized ``wire13342`` up; the next weak wire buffer came out at -0.48
   * - ``fix`` (``last_round.tcl``)
     - -0.48, TNS -6.96
     - sized up 374 buffers of drive 1, 2 or 4 with an output slew over
       0.6 ns, and put delay cells before ``mem_wdata[59]`` and ``[60]``
       (hold -0.016 and -0.012 ns), which repair_timing -hold had reported
       met without an edit in both earlier rounds

In this run ``fix1`` was run as ``fix`` and moved to ``fix1`` and ``fix2``
as the rounds were added. A first version of ``last_round.tcl`` crashed
reading a path end after an insert (signal 11) and was mended before the
round above.

The third round mended hold (+0.047 ns) but left setup far worse::

    FAIL  electrical   17 of 19 items passed, 209 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire13355/X 311.3 fF (at most 300)
    FAIL  slack        35 of 36 items passed, 210 s
            fail setup/func/slow_1p08V_125C: -0.92408 ns (at least 0), u_desc_ram.rdata[26]$_DFF_P_/Q to u_tx.g_vc[5].u_gen.slot_start[44]$_DFFE_PN0P_/D; 172 of 18829 endpoints miss, by 45.79 ns in all

Sizing 374 buffers up to ``sg13g2_buf_8`` loads their drivers with the
larger input, 1,040 nets were routed again (two antenna rounds), and
repair_design put yet another wire buffer on the same net. The rounds chase
one long net of ``u_desc_ram``'s read data one buffer at a time, and each
round times its own new buffers from placement. So ``make fix`` is not in
the flow. Its commits are kept as ``runs/29_fix_rounds.patch``, which
applies at ``695bea0``, and sign-off and the hand-off read the clock
database, the best of the run.

What is left is the cause, not another round: the read data of
``u_desc_ram`` reaches the VC generators through a chain of repair buffers
on one long route, and neither the ECO nor the flow times a new buffer's
net on its route. The fitted global-route model of run 27 and new buffers
kept near their targets (run 28) are the fixes that the records name; none
was tried on this RTL.

Sign-off of the clock database
------------------------------

``signoff run signoff/batara_lct.toml -j 8`` on the clock database, at
``64bbbeb``, started while the views were being written::

    PASS  lock, design, structure, size, placement, equiv, antenna, grid,
          crossings, bench, parasitics, electrical, corners, macros,
          coverage, power, routing, constrained, clocks, exceptions, sdc,
          ir, gatesim, lvs, drc, mutants, rtl, goals
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/handoff/batara_lct.lef
    FAIL  slack        33 of 36 items passed, 393 s
            fail setup/func/slow_1p08V_125C: -0.41809 ns ... 41 of 18829 endpoints miss, by 4.542 ns in all
            fail hold/func/fast_1p32V_m40C: -0.014548 ns ... 2 of 18825 endpoints miss, by 0.02663 ns in all
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: -0.41809, recorded as 0.077383 (within 0.145)
    SIGNOFF FAIL batara_lct (not signed off): 28 passed; failed: slack, rebuilt, record

Static IR drop 0.44% (5.26 mV), DRC 0 in the main deck, wire 4,428,469 um,
power 130.34 mW, mutants 90% and 85%. ``rebuilt`` ran before the views
existed; the views were then written by ``make handoff`` from this
database and committed. ``record`` compares with ``runs/signoff.csv``,
which is still release 1.3's run 26.

``make -k checks`` on the same database and views
(``SIGNOFF_REPORT`` pointed at that run's report)::

    PASS xprop (RTL and netlist), utilization, scan shift (8 chains, 1446 cycles at 40 ns),
         pins, pin-order, abstract, views, models, reset_skew
    FAIL rules: clock 3, padding 0, tracks 0
    FAIL clocks: u_record_ram1.u_macro/A_CLK is 0.793 ns ahead of the mean clk arrival, target 0.8 to 1.2 ns
    FAIL sram_nets: 50 of 1483 SRAM port nets detailed-routed over 1.5x their half-perimeter, worst 5.06x (u_log_data_ram.u_macro/A_DIN[24])
    FAIL bench: no sign-off report at /var/cache/batara_run/so_full/report.json

The bench check ran before that report was written. ``make checks-fail``
was not run on this database.

Tests
-----

On the RTL before the repairs the four directed tests of the extra bench
and ``scripts/reset_skew_sim.sh`` each fail (the latter: "injection entry,
core-side synchronizer late: 0x1320 holds 00000000_00000000 after a
register port reset 14.25 ns after the write's handshake", 10 failures),
and on the repaired RTL each passes. ``signoff --only design,bench`` and
``--only coverage`` pass on the repaired RTL, and ``--only mutants`` passes
with 27 of 30 and 17 of 20 (three new control survivors, listed in the
README).
