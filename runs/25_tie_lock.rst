Run 25: SRAM mask ties fixed from the clock tree on (trial)
==========================================================

Run 24 held the ties on the macro pins in their rows through global and
detailed placement, and the clock tree's legalization then moved them
across the record macros. This run fixes them (``FIRM``) in
``cts_setup.tcl``, before the tree, so that the tree and the repairs after
it legalize around them. The change is ``65e4491`` on the branch
``channel-b-rows``; a fresh clone with an empty build folder ran ``make
clock`` at 8 threads beside run 23's clock stage, and was stopped in
detailed routing once global route was judged.

::

    cts_setup: 1686 ties on the macro pins fixed
    [INFO RSZ-0032] Inserted 278 hold buffers.
    max displacement          225.8 u
    max displacement          189.0 u
    max displacement          197.5 u

The ties stayed, but the cells that the tree and hold repair put into the
channels had no room left beside them, and legalization moved them up to
226 um (run 23: 198 um, run 21: 40 um). Some were hold buffers on the
injection table's data-in nets, which now cross ``u_record_ram0``:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 23
     - run 25
   * - overflow, wire
     - 0, 5,943,204 um
     - 0, 6,019,437 um
   * - setup WNS / hold WNS (flow)
     - -0.02 / +0.055 ns
     - -1.56 / +0.053 ns
   * - antenna diodes
     - 153
     - 206
   * - SRAM port nets over 2.0 times (global route measure)
     - 6 of 1,482
     - 7 of 1,482, worst 9.27 (``u_inject_ram`` ``A_DIN[5]``)

Channel B west has seven rows: five for the injection table's region, two
for its 110 ties, and none left for the buffers that the tree and hold
repair add there. Fixing the ties moves the fault from the tie nets to the
data-in nets, so this change is not kept.

.. image:: 25_tie_lock.png
