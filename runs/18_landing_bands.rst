Run 18: rail stacks on common landing bands (trial, patch not merged)
=====================================================================

Run 17 read the clock shapes that the detailed router leaves: most are
Metal3 jogs of about 3 um under a TopMetal1 stripe, where a Metal5 trunk
meets a rail stack's Metal5 landing. ``pdn_stacks.tcl`` lands each rail
stack in the free Metal5 band nearest its rail, so the stacks of the two
nets land in about four bands of nine at one stripe or another.

``18_landing_bands.patch`` (on ``970f824``) lands every rail stack of
either net in one band of nine (15.12 um, two rails of each net), the same
bands for both nets, through a Metal4 jog of up to 7.56 um inside the
stripe's column, where Metal4 is taken by the stacks anyway. Two rails of
one net that reach the same band share its landing vias. The macro straps'
vias are not moved.

The trial ran in a worktree of its own at 6 threads, through ``make route``
and then ``flow/scripts/clock_layers.tcl`` (as committed at ``8f791da``) on
a copy of the routed base database. It was not taken through the clock
stage or sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 base (grid as committed)
     - run 18 base (common bands)
   * - rail stacks jogged on Metal4
     - not recorded here
     - 8,192
   * - grid check after the floorplan (``check_power_grid``)
     - VDD and VSS connected
     - VDD and VSS connected
   * - Metal5 resource at global route
     - 647,271
     - 655,830 (+1.3%)
   * - global route overflow
     - 0
     - 0
   * - detailed route
     - 0 violations, 22 minutes at 8 threads
     - 0 violations, 38 minutes at 6 threads
   * - clock shapes off Metal4 and Metal5, routed base
     - 110
     - 74
   * - the same after the clock layers step
     - 62 (the step's incremental form, c in run 17), 45 of them within
       1 um of a stripe
     - 44 (the step as committed), 22 of them within 1 um of a stripe

The common bands take about a third of the clock shapes off the routed
base, and half of those at the stripes after the clock layers step, so the
landing bands are one cause of the jogs, not the only one: 22 shapes still
lie at stripes, and the Metal2 hops of about 11 um away from any stripe
(9 here, 8 in run 17) are untouched. The two columns after the clock
layers step come from different forms of the step, so they are not a like
comparison.

The ECO rounds were then started on the trial's routed base (``make eco``
of ``970f824`` in the worktree, 6 threads) while the other work went on,
and stopped when the session's time ran out:

.. list-table::
   :header-rows: 1

   * - round entry (extracted, sign-off's scaling), setup / hold
     - run 17
     - run 18
   * - eco1
     - -1.74 / -0.09 ns, then 703 cells changed
     - -2.11 / -0.10 ns, then 762 cells changed
   * - eco2
     - -0.01 / +0.02 ns, then 140 cells changed
     - -0.72 / -0.02 ns, then 159 cells changed
   * - eco3
     - +0.04 / +0.02 ns
     - -0.52 / +0.04 ns; stopped in this round

The trial's placement is not run 17's (the global router routed 63,782
nets against 63,859, after repair on a different grid, at another thread
count), so the worse entries are not the grid's alone; but the trial gives
no sign that the common bands help timing, and it would need its own
closure before it could replace the grid.

Not run on this grid: the clock stage, static IR drop,
DRC and LVS, and the rest of sign-off. A Metal4 jog of up to 7.56 um in
each stack adds resistance between a rail and its landing; its effect on
the IR drop was not measured.
