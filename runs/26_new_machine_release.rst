Run 26: release 1.3 rebuilt on a new machine
============================================

The machine that built runs 1 to 25 was replaced, and its build folders
went with it. The sign-off command is now at version 1.6d. This run builds
release 1.3 once more from nothing, on the new machine, and signs it off
with the present command: a fresh clone of the repository at ``a5ffb09``
(release 1.3's flow and RTL; the commits since ``8f502ad`` add only
records), with ``build`` a link to an empty folder, ``make clock`` at the
pinned 8 threads, then ``SIGNOFF_FLAGS="--release -j 10" make signoff`` in
the same checkout. The locked limits were read beside the checkout, as in
the project's own folder. Sign-off ran with 10 jobs instead of 12, since
runs 27 and 28 held 4 threads beside it; the job count does not change its
results.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis to detailed routing (``make route``)
     - 43
   * - four ECO rounds (``make eco``)
     - 75
   * - clock stage with five clock layers passes (``make clock``)
     - 59
   * - views, sign-off with ``--release -j 10``, own checks (``make signoff``)
     - 36, and 33 for the second

Run 21's results are gone with the old machine, so the run is compared by
its figures. Global route 5,766,566 um; the extracted routed base -0.354
ns setup, TNS -6.63 ns; the ECO entries -0.35, -0.02, +0.08 and -0.04 ns;
the clock round's entry +0.08 ns; the clock layers passes 147 shapes, then
61, 12, 12, 3 and 0. Each of these is run 21's.

Sign-off
--------

The first ``make signoff`` (at ``a5ffb09``) gave ``SIGNOFF FAIL``: every
check passed but ``rebuilt``, which found the committed rules report
unequal to the one written from this database::

    FAIL  rebuilt      8 of 9 items passed, 1 s
            fail views/batara_lct.rules.rpt: differs from build/handoff/batara_lct.rules.rpt

The report counts the Metal5 shapes that its track rule checks: 69,778
here against 69,783 in runs 20 and 21 (clock 0, padding 0, tracks 0 in
both). The signed-off wire is 4,392,592 um against run 21's 4,392,639, and
one output arc of the slow timing model moved by 14 ps, within the
command's tolerance. Setup, hold and IR drop equal run 21's; power reads
130.886 mW against 130.887, and the ``clk`` skew of ``make check-clocks``
0.688 ns against 0.674. The clock stage's routing on this machine differs from the old
machine's by these few shapes; where it starts was not traced.

The views were written again from this run's database and committed
(``ae6d677``), and ``make signoff`` ran again in the same checkout at that
commit. Every stage digest read equal, so no stage reran::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  crossings    4 of 4 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  placement    3 of 3 items passed, 149 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 229 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  corners      12 of 12 items passed, 237 s
    PASS  macros       15 of 15 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 379 s
    PASS  exceptions   3 of 3 items passed, 381 s
    PASS  constrained  19 of 19 items passed, 382 s
    PASS  clocks       16 of 16 items passed, 383 s
    PASS  sdc          21 of 21 items passed, 383 s
    PASS  routing      6 of 6 items passed, 430 s
    PASS  power        4 of 4 items passed, 433 s
    PASS  ir           2 of 2 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 555 s
    PASS  lvs          12 of 12 items passed, 765 s
    PASS  drc          3 of 3 items passed, 771 s
    PASS  rtl          6 of 6 items passed, 1469 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS batara_lct: 31 passed; not applicable: frozen, levels, faults

Setup +0.077 ns, hold +0.053 ns, static IR drop 0.51% (6.11 mV), wire
4,392,592 um, DRC 0 in the kit's main deck (the extra deck not run, as
the note says for a release of over 10,000 cells).

``make checks`` passed every check but the SRAM net target, as in run 21::

    PASS rules: clock 0, padding 0, tracks 0 violations
    PASS scan shift, 8 chains, 1438 cycles at 40 ns
    PASS xprop: 1500 cycles, 1478 beats with 6 frame starts, 14 responses, no unknown control output
    PASS xprop: 1500 cycles, 1478 beats with 6 frame starts, 14 responses, no unknown control output
    PASS utilization
    PASS clocks
    PASS bench
    PASS pins
    PASS pin-order
    PASS abstract
    PASS views
    PASS models
    FAIL sram_nets: 53 of 1483 SRAM port nets detailed-routed over 1.5x their half-perimeter, worst 4.61x (u_log_data_ram.u_macro/A_DIN[27])

The record, ``runs/signoff.csv``, was written by ``signoff run
signoff/batara_lct.toml --record --only
slack,placement,routing,power,constrained,exceptions -j 4 --out
build/signoff_record`` on the same database, since the command does not
take ``--record`` with ``--release``. Against run 21's record it changes
``wire_length_um`` (4.39264e+06 to 4.39259e+06) and ``power_mw`` (130.887
to 130.886); the checks that it leaves out (bench, size) give figures that
the clock stage does not move, and they are run 14's.

``make checks-fail`` then ran on the same database and views: ``PASS
checks-fail: 33 of 33 cases failed as expected`` (8 minutes).

.. image:: 26_new_machine_release.png
