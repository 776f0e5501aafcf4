Run 15: release 1.0 from a clean checkout
=========================================

A new checkout in an empty folder, with ``build/`` a link to an empty
folder of its own, 8 flow threads as pinned in ``flow/config.mk``:

* ``make eco`` at ``62cd4eb``, 18:29 to 21:56: synthesis to routing of the
  base variant in 73 minutes, then the four ECO rounds, fill and GDS in
  2 h 14 min;
* the checkout then moved to the release candidate ``b40065a``, whose flow
  inputs are the same (every stage digest equal), and
  ``SIGNOFF_FLAGS="--release -j 12" make signoff`` reran no stage, wrote the
  hand-off views (7 minutes), ran the sign-off command with ``--release``
  and then ``make checks``.

Rounds
------

Each round's entry (extracted, sign-off's corner scaling) and its edits are
those of run 14, figure for figure::

    round   before (setup / hold)   cells changed, nets rerouted
    eco1    -1.74 / -0.09           703 / 3,909
    eco2    -0.01 / +0.02           140 / 938
    eco3    +0.04 / +0.02            16 / 26
    eco     -0.22 / +0.02             3 / 4

The nine views that ``views/`` holds (abstract, six timing models, pin
order, rules report), committed from run 14's database, equal the ones
built here byte for byte, so ``rebuilt`` passes with no Liberty tolerance
used.

Two false starts, both stopped before they changed a result
------------------------------------------------------------

* ``make signoff SIGNOFF_FLAGS=...`` on make's command line: the flow's
  variable dump (``vars.sh``) took the flag as a flow variable, so every
  stage digest changed and synthesis started again. It was stopped within a
  minute, when it had rewritten only ``1_1_yosys_canonicalize.rtlil`` from
  unchanged inputs. With ``vars.sh`` written again without the flag, the
  floorplan, place, clock-tree, route and ECO digests recomputed equal to the
  stored ones; the synthesis digest, recomputed from the same variables, was
  written back with its old date. The flags now go in the environment
  (``Makefile``, target ``signoff``).
* ``--release --record``: the command refuses the pair (``SIGNOFF ERROR:
  CI and releases compare figures with the record; write it in a run of
  its own``). The release ran with ``--release`` alone, so
  ``runs/signoff.csv`` is still run 14's, and the ``record`` check compared
  this run's figures with it.

Sign-off
--------

``signoff run signoff/batara_lct.toml --release -j 12`` took 1 h 14 min,
74 minutes of it in the ``rtl`` check::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  slack        36 of 36 items passed, 287 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  ir           2 of 2 items passed, 988 s
    PASS  lvs          12 of 12 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1747 s
    PASS  rtl          6 of 6 items passed, 4434 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.050251 hold_slack_ns=0.018122 ... power_mw=130.82
    SIGNOFF PASS batara_lct: 30 passed; not applicable: lock, frozen, levels, faults

Setup +0.050 ns and hold +0.018 ns (fast corner), static IR drop 0.51%
(6.1 mV), 130.8 mW, DRC 0 in the kit's main deck with the extra deck left
out (``decks.extra_rules = false``, printed as a note), coverage 100% of
lines and 99.71% of branches, mutants 90% (27 of 30) and 100% in control
logic, the three survivors being the equivalent ones of
``scripts/mutant_proofs.sh``.

The checkout lies outside the project's folder, with no ``../shared/lock``
beside it, so ``lock`` was not applicable in this run. ``signoff run
signoff/batara_lct.toml --only lock`` in the project's folder at the release
candidate passes (2 of 2 items).

Own checks
----------

``make checks`` after the sign-off::

    FAIL rules: clock 166, padding 0, tracks 0
    PASS scan shift, 8 chains, 1438 cycles at 40 ns
    PASS xprop (RTL and hand-off netlist)
    PASS utilization
    FAIL clocks: slow clk skew 0.741 ns (0.73); s_axi_aclk +0.165 ns (0.10);
         u_inject_ram 0.757 ns and u_record_ram0 0.733 ns ahead (0.8 to 1.2)
    PASS bench, pins, pin-order, abstract, views, models

The two misses are the rows of ``signoff/pending``, with run 14's figures,
so ``make signoff`` ended with status 2. ``make checks-fail`` was run on
run 14's database at ``0649bbf`` (32 of 32 cases failed as expected), not
in this checkout.

.. image:: 15_release.png
