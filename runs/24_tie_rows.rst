Run 24: SRAM mask ties held in rows in front of their regions (trial)
=====================================================================

Run 23's routed base had 7 SRAM port nets over 1.5 times their
half-perimeter, every one a tie net on a mask pin. The ties of
``u_inject_ram`` stood 230 um south of their pins, below ``u_record_ram0``,
and ``u_record_ram0``'s ``A_BM[63]`` tie stood in the column. This run places
every tie on a macro pin in the two rows just beyond its macro's region,
at its pin's x, and holds it there (``FIRM``) through global placement like
the interface flip-flops; the ties join no group. ``floorplan.py`` now also
counts each channel side as its regions at 70% over their pin spans plus
two tie rows, which gave the same rows as run 23 (channel B 7, channel A
12 of 13) and the same macro places. The change is ``151dbef`` on the
branch ``channel-b-rows``; a fresh clone with an empty build folder ran
``make clock`` at 8 threads beside run 23's ECO, and was stopped at global
route.

::

    sram_regions: u_inject_ram     110 ties in 2 rows from 907.20
    sram_regions: u_log_data_ram   206 ties in 2 rows from 907.20
    sram_regions_release: 1686 ties on the macro pins free to move

The ties stood in their rows after detailed placement (``u_inject_ram``'s
``A_BM[10]`` tie at 162.2, 903.4 um, its pin at 161.6, 952.7 um), but the
clock tree's legalization moved them again: the same tie stood at 23.5,
733.3 um in ``4_cts.odb``, across ``u_record_ram0``. Channel B west holds the
injection table's region, its ties, part of the injector and, after the
tree, its hold and clock buffers, and the legalizer found the nearest free
sites for the ties below the macro.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run 23
     - run 24
   * - overflow, wire
     - 0, 5,943,204 um
     - 0, 6,131,080 um
   * - setup WNS / hold WNS (flow)
     - -0.02 / +0.055 ns
     - -0.52 / +0.035 ns
   * - antenna diodes
     - 153
     - 193
   * - SRAM port nets over 2.0 times (global route measure)
     - 6 of 1,482
     - 5 of 1,482, worst 7.53 (``u_inject_ram`` ``A_BM[10]``)

The worst paths at global route, timed in a scratch session with the
platform's layer RC, run from ``u_desc_ram``'s read-data flip-flops to the
generators' ``slot_start`` registers and into ``u_desc_ram``'s address
flip-flops (-0.97 ns), as in run 23's ECO below. Run 25 fixes the ties
from the tree on.

.. image:: 24_tie_rows.png
