Run 11: two ECO rounds with sign-off's parasitics
==================================================

The routed base database of run 10 (RTL ``843d13a``, floorplan of run
09d), repaired by ``make eco`` at ``4d52f55``: two rounds, each extracting
the database, repairing it and routing the changed nets, then fill and
GDS. The GDS went through a whole ``signoff run`` (``--record``).

Why run 10's ECO fell short
---------------------------

Run 10's ECO read one nominal extraction at both corners. Sign-off writes
the same extraction for every corner and scales its capacitance in the
SPEF header, so the slow corner carries 12% more::

    *C_UNIT 1.12 PF        (parasitics/slow_1p08V_125C.spef)
    *C_UNIT 0.88 PF        (parasitics/fast_1p32V_m40C.spef)

Apart from that line the files are the same as the ECO's own extraction.
The routed design is dominated by weak drivers on long wires (the core
reset's fanout tree of ``sg13g2_buf_1`` and ``buf_2``, SRAM read data), and
those stages grow with the load, so the ECO's first report read -1.23 ns
where sign-off read -1.74 ns on the same database. ``eco_extract.tcl`` now
writes a scaled copy for each corner, and the ECO's first report equals
sign-off's::

    eco: before
    worst slack max -1.74
    worst slack min -0.09
    tns max -126.76

The second cause was in repair_design. It finds its violations with the
extracted wires but sizes each fix on a Steiner estimate, which has no
detours. ``u_desc_ram``'s ``A_DOUT[37]`` and its register are 208 um apart
(the register south of the macro, the pins on its north edge facing
channel A), and the net is routed 955 um round the macro's east end. It
carries 200 fF against the pin's 64 fF, and repair_design left it alone.
About 30 read-data pins of ``u_desc_ram``, ``u_record_ram0`` and
``u_record_ram1`` are in the same state. After repair_design, each driver
that still breaks a slew or load limit with the extracted wires now gets
an ``sg13g2_buf_8`` beside it, or is sized up if it is a weaker buffer.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - before (sign-off's parasitics)
     - repair
     - routing
   * - 1, from the base
     - setup -1.74 ns, TNS -126.8 ns, hold -0.09 ns
     - repair_design: 85 buffers, 47 resized (105 slew, 11 fanout, 190
       load misses found); 43 drivers given a strong buffer or sized up;
       repair_timing: 97 resized, 29 pin swaps for 186 endpoints; 33 hold
       buffers; clock root split and four trunk registers buffered as in
       run 10
     - 623 cells changed, 3,781 nets routed again; 0 violations, two
       antenna rounds (45 and 6 nets, then 0)
   * - 2, from round 1
     - setup -0.27 ns, TNS -1.83 ns, hold 0.02 ns
     - repair_design: 18 buffers, 9 resized; 4 drivers given a strong
       buffer; repair_timing: 7 resized, 22 pin swaps for 23 endpoints; 11
       hold buffers
     - 177 cells changed, 1,400 nets routed again; 0 violations, one
       antenna round (4 nets, then 0)

``make eco`` took 76 minutes on 8 threads, both rounds with fill, reports
and GDS. The flow's final report gives a design area of 1,902,462 um2
(58%).

Sign-off of the two-round database
----------------------------------

A first pass with ``--only parasitics,slack,electrical,clocks``::

    OPEN  slack   setup/func/slow_1p08V_125C: -0.18772 ns (at least 0),
          u_tx.u_injector.cur_vc[0]$_DFFE_PN0P_/Q to
          u_tx.u_injector.job_zero$_DFFE_PN1P_/D; 12 of 18695 endpoints
          miss, by 0.7114 ns in all
    OPEN  electrical  capacitance/func/slow_1p08V_125C: 1 pins over;
          worst fanout12923/X 305.2 fF (at most 300)
    PASS  clocks      16 of 16 items passed
    figures: period_ns=7.2727 setup_slack_ns=-0.18772 hold_slack_ns=0.040205

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slow corner unless noted)
     - run 10, one round
     - run 11, two rounds
   * - setup WNS
     - -1.02 ns
     - -0.19 ns
   * - endpoints missing setup
     - 71
     - 12
   * - hold WNS (fast corner)
     - met
     - 0.04 ns
   * - slew misses
     - 43
     - 0
   * - capacitance misses
     - 36
     - 1
   * - nets without wires
     - 1
     - 0

The worst path runs through an ``sg13g2_o21ai_1`` driving 104 fF of
routed wire in 1.44 ns. The library has no stronger o21ai, and
repair_timing did not buffer it (RSZ-0075, makeBufferedNet failed). The
second round also started from stale parasitics on the nets that the
first round's own buffers made or shortened, which the session times
without wires (EST-0027) or with their old extracted wire.

The whole sign-off run is reported below.

Run 11b: a third round by hand
------------------------------

Two more causes showed in round 2's log. The buffers that the script adds
itself (outside repair_timing) leave the driver on the old net, which
keeps its whole extracted wire, while the new net has none, so the
session timed those stages with stale parasitics. The nets of every new
cell are now estimated from placement one net at a time
(``est::estimate_parasitic_net``), and the extracted nets keep their SPEF.
And a driver within the setup margin whose output slew is over 0.6 ns now
gets an ``sg13g2_buf_8`` beside it too. In a scratch session on the
two-round database, those twelve buffers alone took the worst slack from
-0.19 to -0.12 ns.

The script of ``757dfe1`` then ran by hand as a third round on run 11's
database (flow variant ``eco3``, the same commands as one round of
``make eco``, then fill and GDS)::

    eco: before
    worst slack max -0.19
    worst slack min 0.04
    eco: 12 weak drivers on critical paths mended
    eco: parasitics of 24 nets on new cells estimated from placement
    worst slack max -0.12
       0* | ... |   -0.121 | ... |      5 | u_tx.u_scheduler.slot\[5\]$_DFFE_PN0P_/D
    final | ... |    0.059 | ... |      0 | u_rx.g_vc\[5\].u_gate.u_gate/GATE
    eco: 85 cells new, moved or resized, 535 nets to route again

Sign-off of that database (``--only``, a scratch configuration naming its
files)::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   slew/func/slow_1p08V_125C: 1 pins over;
          worst u_log_info_ram.u_macro/A_ADDR[5] 0.6206 ns (at most 0.5952)
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.2727 setup_slack_ns=0.044871 hold_slack_ns=0.048568

This database is not what ``make eco`` now builds, since its first two
rounds ran the earlier script. ``make eco`` runs three rounds of the new
one, and has not been run end to end yet.

First rounds of the new script from the base database
-----------------------------------------------------

To see how the new script starts, its first round ran by hand from run
10's base database, and the result was extracted and timed at the slow
corner as the next round would (a scratch session, worst setup path only).

.. list-table::
   :header-rows: 1

   * - script
     - setup WNS after one round
   * - ``4d52f55`` (run 11's first round)
     - -0.27 ns
   * - ``e7454b8``, every new cell's nets estimated from placement
     - -1.27 ns
   * - ``5b1d235``, only the script's own buffers estimated
     - -0.01 ns, with slew and load misses left on two repair_design
       buffers (``fanout12826``: 0.50 pF against 0.30)

With every new net estimated, the detoured net from ``_101003_``
(``sg13g2_o21ai_1``) to ``u_rx_stats_ram.rd_addr_q[5]`` read short once
repair_design had buffered it, and no fix followed; after routing it
carries 184 fF and the path misses by 1.27 ns. Left on its old extracted
wire, the miss shows, and the driver gets its buffer. The remaining two
rounds of ``make eco`` at ``5b1d235`` have not been run.

Whole sign-off
--------------

``signoff run signoff/batara_lct.toml -j 4 --record`` on the two-round
GDS, started at ``292e9f5`` with ``signoff/pending`` naming slack,
electrical and DRC; it took 3 hours 22 minutes. Its figures are in
``runs/signoff.csv``::

    SIGNOFF OPEN batara_lct (not signed off): 26 passed; open: drc, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, rtl, size, structure,
       crossings, equiv, gatesim
     - pass
   * - placement, macros, grid, routing, antenna, power, IR drop, LVS
     - pass (power 130.8 mW)
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - open: setup -0.188 ns, 12 of 18,695 endpoints; hold 0.040 ns
   * - electrical
     - open: ``fanout12923/X`` 305.2 fF against 300
   * - drc
     - open: seven decks 0 violations; the latch-up deck (``extra4``,
       LU.c and LU.c1) had not finished after 180 minutes
       (``klayout had not finished after 180 minutes (patience = 3
       triples every time-out)``)

The latch-up deck runs flat on one thread over the whole 3.4 mm2 die.
A ``--only drc`` run on the base GDS with ``patience = 10`` (a scratch
configuration) had kept that deck running for over five hours when this
record was written, so a whole run that is to judge it takes the better
part of a session.

``make checks`` on the same database: see ``doc/handoff.rst``. Its bench
check passes on this run's report (2.000, 2.000 and 5).

Left open
---------

The register placement that makes the detours is not changed here. Each
SRAM wrapper is meant to sit in the channel that its macro faces
(``doc/floorplan.rst``), and nothing holds it there.

.. image:: 11_final.png
