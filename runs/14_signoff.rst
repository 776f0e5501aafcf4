Run 14: four ECO rounds and a whole sign-off
============================================

The routed base database of run 10 (RTL ``843d13a``, floorplan of run
09d, flow of ``86d2423``), repaired by the ECO script of ``5b1d235``.
``make eco`` at ``04bed39`` ran its three rounds (2 h 7 min, 8 threads),
and a fourth round was run by hand into the ``eco`` variant with the same
commands that ``make eco`` now runs (``0036b07``). The GDS went through a
whole ``signoff run --record`` at ``0036b07`` with ``-j 10``, with the
kit's extra DRC deck left out (``decks.extra_rules = false``).

Rounds
------

Each round's first report is timed on the slow and fast extractions of
the round before, with sign-off's scaling, and equals sign-off's figures
for the same database. Its last report is the round's own estimate::

    round   before (extracted)      after (estimated)   cells changed, nets rerouted
    eco1    -1.74 / hold -0.09      -0.27               703 / 3,909
    eco2    -0.01 / hold +0.02      +0.02               140 / 938
    eco3    +0.04 / hold +0.02      +0.05                16 / 26
    eco     -0.22 / hold +0.02      +0.05                 3 / 4

The third round was met on entry and still had 126 nets within the
repair margins of slew and load, which it rebuffered. After its routing the
slow extraction showed 15 recovery misses (-0.22 ns), all behind the core
reset's fanout tree of ``sg13g2_buf_1`` from the base flow::

    fanout12997/X (sg13g2_buf_1)    75 fF   0.48 ns slew   0.49 ns
    wire13027/X (sg13g2_buf_1)     185 fF   1.17 ns slew   1.07 ns
    fanout7115/X (sg13g2_buf_1)    171 fF   1.08 ns slew   1.17 ns

The fourth round gave those three drivers strong buffers (``eco: 3 weak
drivers on critical paths mended``) and rerouted four nets. ``signoff
--only parasitics,slack,electrical`` then read setup +0.050 ns and hold
+0.018 ns, with every slew, load and fanout limit met.

The kit's main DRC deck, run alone on the third round's GDS, took 22
minutes and reported no violation.

Whole sign-off
--------------

``signoff run signoff/batara_lct.toml -j 10 --record`` on the fourth
round's GDS took 1 h 21 min::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... setup_slack_ns=0.050251 hold_slack_ns=0.018122 ... power_mw=130.82
    SIGNOFF PASS batara_lct: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (two rounds)
     - run 14 (four rounds)
   * - setup WNS, slow corner
     - -0.188 ns
     - +0.050 ns
   * - hold WNS
     - +0.040 ns
     - +0.018 ns
   * - slew, load, fanout misses
     - 1
     - 0
   * - DRC
     - latch-up deck timed out
     - main deck 0, extra deck not run
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

What was not met or not run: the kit's extra rule deck (latch-up rules
LU.c and LU.c1), for the reason in ``signoff/batara_lct.toml``. The
project's own checks on this database (``make handoff`` and the checks of
``make checks``) pass except two, both listed in ``signoff/pending``. The
rules report counts 166 clock shapes on Metal2 and Metal3 above the leaf
level (110 on the base database). The clock check, which now reads each
corner's scaled SPEF, finds ``s_axi_aclk``'s mean 0.165 ns after ``clk``'s,
two SRAM clock pins 0.757 and 0.733 ns ahead (0.8 to 1.2), and a ``clk``
skew of 0.741 ns at the slow corner (0.73). The fourth ECO round was run by
hand with ``make eco``'s commands; ``make eco`` has not run the four
rounds end to end, and ``make signoff`` has not been run from a clean
checkout.

.. image:: 14_final.png
