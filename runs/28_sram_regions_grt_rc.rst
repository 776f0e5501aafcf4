Run 28: SRAM interface regions with the fitted global-route model (fourth attempt)
=================================================================================

Run 23 held every SRAM interface flip-flop in front of its macro's pins and
took the SRAM port nets over 1.5 times from 54 to 7 on the routed base, but
its routed base read -1.547 ns at extraction where the flow had read
-0.018 ns at global route. Run 27 traced that gap to the global-route
estimate's wire capacitance, not to detours: the regions make the logic
nets long, and the platform's model gives those nets 0.62 of their
extracted capacitance, so the repair at global route left them alone.

Change
------

Branch ``channel-b-grt-rc`` (``63fd0ff``, not merged): run 23's
arrangement (``df155a3`` to ``6dc8402`` on ``channel-b-rows``: regions for
all eight macros, channel B of 70.22 um, wrapper address registers kept
apart) with run 27's fitted global-route model (``grt_rc.tcl`` sourced by
``route_setup.tcl``). Its flow changes are ``23_sram_regions_channel_b.patch``
and ``27_grt_wire_model.patch`` together. The tie rows of runs 24 and 25
are not in it.

A fresh clone at ``df155a3`` first ran ``make route`` at 4 threads (not
the pinned 8: run 26 held 8 threads beside it). Its routed base reproduced
run 23's figures (global route 5,943,204 um, extraction -1.547 ns, TNS
-63.90 ns, 7 of 1,482 SRAM nets over). The clone was then checked out at
``63fd0ff``, and ``make route`` reran the routing stage alone, since the
stage digests of synthesis to the clock tree were unchanged.

Routed base
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (released arrangement)
     - run 23 (platform model)
     - run 28 (fitted model)
   * - repair at global route: buffers for slew and load
     - 143 in 113 nets
     - not recorded
     - 215 in 186 nets
   * - setup at global route, before and after repair (flow's estimate)
     - -0.06 after
     - -0.018 after
     - -1.580 (TNS -83.7, 416 endpoints) before, -0.007 after
   * - hold buffers at global route
     - 20
     - not recorded
     - 17
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations, 46 min at 4 threads
   * - routed base, extracted, setup WNS / TNS
     - -0.354 / -6.63 ns
     - -1.547 / -63.90 ns
     - -0.487 / -5.32 ns
   * - SRAM port nets over 1.5 times (``sram_nets.tcl``)
     - 54 of 1,483
     - 7 of 1,482
     - 8 of 1,482
   * - SRAM port nets routed / half-perimeter
     - 183,838 / 154,656 um
     - 95,094 / 92,934 um
     - 99,952 / 94,728 um

With the fitted model, the repair at global route sees run 23's misses
(-1.580 ns) and mends them, and the extracted routed base comes to -0.487
ns, with less total negative slack than the released arrangement's. The
worst endpoints are ``u_desc_ram``'s address flip-flops (-0.487 to -0.284
ns), reached from the control registers through ``net2843`` and
``net2844`` (two ``sg13g2_buf_8`` stages of 772 and 820 um routed for 431
um of half-perimeter); the global-route estimate reads +0.187 ns on the
worst of them.

The SRAM nets over the target are all mask ties of ``u_inject_ram``
(``A_BM``), whose tie cells stand 235 to 389 um from their pins, up to
5.32 times (``A_BM[12]``). Every data, address and enable net of all eight
macros is within the target.

ECO
---

``make eco`` then ran its four rounds at 4 threads. Each round's entry,
from its own extraction (slow corner, scaled)::

    round   setup WNS   setup TNS    hold WNS
    1       -0.49       -5.32        -0.01
    2       -0.34       -2.78        +0.02
    3       -2.98       -893.90      +0.05
    4       -2.73       -777.48      +0.05

The second round broke it. One of its buffers, put beside
``_171781_`` (an ``sg13g2_nand4_1`` in channel A at x 403.7, y 1255.0 um)
to drive ``net12813``, was legalized 275 um away, to x 474.7, y 1050.8 um,
across a macro row, because channel A has no free site near the driver.
The round had timed the new nets from placement; the routed input net of
that buffer, ``net12847``, is 981 um long for 274 um of half-perimeter,
and ``net4194`` on the same path 1,276 um for 296 um. The third round's
worst path, from ``u_desc_ram``'s read data to
``u_tx.g_vc[5].u_gen.slot_start[1]``, reads -2.983 ns extracted and
-2.801 ns under the fitted global-route estimate, so the estimate sees the
damage once it is routed; the ECO does not look at it before routing. Run
23's ECO failed the same way with smaller steps (-1.55, -1.25, -0.61,
-1.30 ns).

Two causes are left, both in the ECO and not in the floorplan or the
global-route model:

* a buffer that the ECO puts beside a driver is legalized wherever a site
  is free, and in the full channels of this arrangement that can be across
  a macro row; the ECO neither limits nor checks the move;
* the ECO times its new nets from placement, where they run straight
  through the macros.

.. image:: 28_sram_regions_grt_rc.png

Not done and not checked
------------------------

* Nothing here is sign-off's, and the trial ran at 4 threads. The clock
  stage was not run on it, and nothing after the fourth round's routing
  was measured.
* The mask ties. A scratch session on the routed base removed the fill,
  moved each tie on a macro pin to its pin's side and legalized them: 98
  of ``u_inject_ram``'s 110 ties still landed over 60 um from their pins,
  up to 235 um, since channel B west has no free sites there (on the routed base
  the eight nets over the target have their ties 235 to 389 um from their
  pins, routed 1.52 to 5.32 times that). Fewer ties would need
  less room: the flow's ``repair_tie_fanout`` gives every mask pin its own
  tie cell, and the Liberty fanout limit of 8 would allow one tie for
  eight neighbouring pins. Not tried.
* An ECO that keeps each new buffer within a set distance of its target,
  and times new nets on incremental global routes with the fitted model,
  was not written.
