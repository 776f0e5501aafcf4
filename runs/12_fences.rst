Run 12: SRAM wrappers fenced into their channels (not adopted)
===============================================================

Run 11 traced its last SRAM load misses to read registers that stand on
the far side of their macro, so that the read data detour round it
(``u_desc_ram``'s ``A_DOUT[37]``: 208 um apart, 955 um routed). This run
holds each wrapper's cells in front of its macro's pin edge and takes the
flow through the tree and global routing, on 4 threads, in a worktree of
``757dfe1``. The patch is ``12_fences.patch``; it was not merged.

Each wrapper's standard cells (``u_desc_ram.*`` and so on, the macro
aside) join an exclusive region of whole rows in front of the pin edge,
past the halo, from the core's edge to the column. Its row count comes
from the wrapper's cell area with padding at 70% density, and a fence
short of rows is widened along its channel into the column. Two faults
showed on the way and were mended: each fence counted every halo
blockage against its own free area and global placement diverged
(GPL-0304), so the blockages over the halos were taken out (the rows
under them stay cut), and detailed placement crashed on fence edges 0.32
um off the site grid until they were snapped to it.

Figures, from the flow's reports and from ``scripts/sram_nets.tcl`` on the
global-route databases (route length against half-perimeter of every net
on an SRAM data, address or control pin):

.. list-table::
   :header-rows: 1

   * - figure
     - run 10's floorplan
     - fenced
   * - setup / hold after the tree and its repair
     - 0.00 / 0.05 ns
     - 0.00 / 0.05 ns
   * - hold buffers after the tree
     - 209
     - 262
   * - largest move in legalization after the tree
     - 14.3 um
     - 216.7 um (tree buffers pushed out of the fences)
   * - global-route overflow
     - 0
     - 76 (72 on Metal5), GRT-0116
   * - setup WNS / TNS after global route
     - -1.40 / -34.1 ns
     - -7.89 / -60.3 ns
   * - SRAM pin nets over twice their half-perimeter
     - 100 of 1,483
     - 54 of 1,484
   * - route of the other wrapper nets
     - 656,352 um
     - 982,966 um

The fences cure the detours wherever the channel holds its wrapper:
``u_desc_ram`` goes from 25 detoured nets to none (``dout[37]`` from 1,030
to 43 um), the record and log information wrappers from 27 to 6. The log
data wrapper does not fit. Channel B east has five whole rows between its
halos, the fence needs six at 70%, and the widened fence reaches 280 um
into the column. Every net between the receive datapath and those
registers then squeezes past ``u_record_ram1``, which is where global
routing overflows (x 1512 to 1533 um, y 871 to 957 um), and the log data
nets detour up to 16 times their half-perimeter (``A_DOUT[24]``, 4.3 mm).
Channel B was sized for both its wrappers spread over its whole length
(``doc/floorplan.rst``), which one fence a side cannot use.

The fenced global route was measured in a session of its own with
``-allow_congestion``, since the flow writes no report after GRT-0116. The
same session on run 10's database gives 0 overflow and -1.40 ns, as the
flow does. No detailed routing was run.

Next. Fence only the wrappers whose channel holds them, or size channel B
from the log data wrapper's own area (about 24 um more), shape each fence
to its macro's pin span, and put tree buffers that drive only fenced
registers into the fence's group. None of this has been run.

.. image:: 12_fence_place.png
