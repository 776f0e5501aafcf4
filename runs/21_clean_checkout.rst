Run 21: release 1.3 from a clean checkout
=========================================

Run 20 signed off in the second checkout at ``998439d``, on databases
whose base had been built there from the first checkout's synthesis to
clock tree results. This run builds the same design once more from
nothing: a fresh clone of the repository at ``78815dc`` (repair at global
route merged), with ``build`` a link to an empty folder, ``make clock`` at
the pinned 8 threads, and then ``make signoff`` in the same checkout at
``48f977e``. The commits between the two add the views written from run
20's database (``998439d``), the SRAM net check, and run records; no flow
input changed, and every stage digest (synthesis to the clock stage) read
equal at ``48f977e`` before ``make signoff`` started, so it reran no stage.
The locked limits were read beside the checkout, as in the project's own
folder.

Flow
----

The flow ran beside other runs (a sign-off of 6 threads until 15:40, a
placement trial of 6 threads from 15:45 to 17:33):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis to detailed routing (``make route``)
     - 47
   * - four ECO rounds (``make eco``)
     - 75
   * - clock stage with five clock layers passes (``make clock``)
     - 64
   * - views, sign-off with ``--release -j 12``, own checks (``make signoff``)
     - 38

Every result through the routed base and the four ECO rounds is equal,
byte for byte, to run 20's (``1_2_yosys.v`` and every ``.odb`` up to
``eco/5_route.odb``). In the clock stage the databases differ in their
bytes, but ``6_final.def``, ``6_final.v`` and the SDC are equal, and so is
every sign-off figure; the SPEF files differ in their ``*DATE`` line. The
ECO entries were run 20's (-0.35, -0.02, +0.08, -0.04 ns setup), and so
were the clock layers passes (147 shapes, then 61, 12, 12, 3 and 0).

Sign-off
--------

``SIGNOFF_FLAGS="--release -j 12" make signoff`` wrote the views (equal
to the committed ones, ``rebuilt`` 9 of 9) and ran the command::

    PASS abstract
    PASS pin-order
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  bench        16 of 16 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 100 s
    PASS  placement    3 of 3 items passed, 111 s
    PASS  grid         7 of 7 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  macros       15 of 15 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  electrical   19 of 19 items passed, 209 s
    PASS  slack        36 of 36 items passed, 217 s
    PASS  corners      12 of 12 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  gatesim      24 of 24 items passed, 409 s
    PASS  constrained  19 of 19 items passed, 414 s
    PASS  exceptions   3 of 3 items passed, 416 s
    PASS  clocks       16 of 16 items passed, 417 s
    PASS  sdc          21 of 21 items passed, 420 s
    PASS  routing      6 of 6 items passed, 484 s
    PASS  power        4 of 4 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  ir           2 of 2 items passed, 616 s
    PASS  lvs          12 of 12 items passed, 859 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  rtl          6 of 6 items passed, 1545 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS batara_lct: 31 passed; not applicable: frozen, levels, faults
    PASS rules: clock 0, padding 0, tracks 0 violations, report /var/cache/batara_s8/src/build/checks/rules.rpt
    PASS scan shift, 8 chains, 1438 cycles at 40 ns
    PASS xprop: 1500 cycles, 1478 beats with 6 frame starts, 14 responses, no unknown control output
    SIGNOFF PASS batara_lct: 31 passed; not applicable: frozen, levels, faults

Setup +0.077 ns, hold +0.053 ns, static IR drop 0.51% on VSS (6.11 mV)
and 0.46% on VDD, power 130.9 mW, wire 4,392,639 um, DRC 0 in the kit's
main deck (the extra deck not run, as the note says for a release of over
10,000 cells).

``make checks`` then passed every check but the SRAM net target::

    PASS rules: clock 0, padding 0, tracks 0 violations
    PASS scan shift, 8 chains, 1438 cycles at 40 ns
    PASS xprop: 1500 cycles, 1478 beats with 6 frame starts, 14 responses, no unknown control output  (RTL and netlist)
    PASS utilization, clocks, bench, pins, pin-order, abstract, views, models
    by macro: u_desc_ram.u_macro 5 u_log_data_ram.u_macro 44 u_log_info_ram.u_macro 3 u_record_ram1.u_macro 1
    FAIL sram_nets: 53 of 1483 SRAM port nets detailed-routed over 1.5x their half-perimeter, worst 4.61x (u_log_data_ram.u_macro/A_DIN[27])

so ``make signoff`` exits with an error, as it must while a target is
missed. The miss stands in ``signoff/pending`` (``doc/floorplan.rst``,
SRAM nets). Clock targets (``check-clocks``, scaled SPEFs): ``clk`` skew
0.674 ns, mean insertion 1.710 ns, mean ``s_axi_aclk`` less mean ``clk``
-0.031 ns slow and -0.011 ns fast, SRAM clock leads 0.913 to 1.008 ns at
the slow corner.

The record, ``runs/signoff.csv``, was written by ``signoff run
signoff/batara_lct.toml --record --only
slack,placement,routing,power,constrained,exceptions -j 4 --out
build/signoff_record`` on the same database, since the command does not
take ``--record`` with ``--release``.

.. image:: 21_clean_checkout.png
