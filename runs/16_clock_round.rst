Run 16: a clock round on the ECO database (patch, not merged)
=============================================================

Run 14's ECO database (the signed-off ``eco`` variant) missed three of the
clock-tree targets of ``doc/floorplan.rst`` with the corner-scaled SPEFs:
``s_axi_aclk``'s mean arrival 0.165 ns after ``clk``'s (limit 0.10), the
clock pins of ``u_record_ram0`` and ``u_inject_ram`` 0.733 and 0.757 ns
ahead of the mean ``clk`` arrival (0.8 to 1.2), and ``clk`` skew 0.741 ns
(0.73), all at the slow corner. This run reads the extracted tree, finds
the cause of each miss, and mends it in one more ECO round.
``16_clock_round.patch`` (on ``0649bbf``) adds ``flow/scripts/clock_trim.tcl``,
the wrapper ``flow/scripts/clock_round.tcl`` that runs it inside
``eco.tcl``'s round, and a ``make clock`` stage (flow variant ``clock``)
after ``make eco``. It is not merged, and release 1.0 does not use it.

Causes, read on run 14's database (slow corner, no derates)
------------------------------------------------------------

* Register port: the chain of fifteen ``sg13g2_buf_16`` stages that the
  clock-tree stage put ahead of the ``s_axi_aclk`` tree, on placement
  estimates, to reach the core's mean. Routed and extracted, each stage
  is 0.097 ns and the chain is 0.165 ns too long.
* SRAM leads: the west SRAM branch ``macro_clock_branch_west`` at
  (846, 1085) um drives five ``sg13g2_buf_4`` leaves, two of them 544 and
  628 um away at ``u_record_ram0`` and ``u_inject_ram``. The wire took
  0.21 ns to those two leaves, and the leaf 0.30 ns with its slow input,
  against 0.11 and 0.25 ns for the nearer ones.
* Skew: the earliest register, ``u_tx.g_vc[3].u_gen.slot_length[5]`` at
  1.464 ns (the next 1.515 ns), hangs on the trunk net
  ``clknet_3_5__leaf_u_tx.g_vc[3].u_gate.gated_clk`` beside the four leaf
  buffers that it drives. The latest, at 2.205 ns, are the four leaves of
  ``clkbuf_8_181__f_clk_regs``, placed by the tree builder with its three
  siblings at (1951, 722) um, 200 to 550 um from its leaves (0.29 to 0.34 ns
  of wire).

Fixes, as ``clock_trim.tcl`` printed them
-----------------------------------------

::

    clock_trim: s_axi_aclk mean +0.165 ns from clk, chain of 15 stages of 0.097 ns, 2 taken off
    clock_trim: u_record_ram0.u_macro/A_CLK 0.733 ns ahead: macro_clock_leaf_u_record_ram0_u_macro_A_CLK now sg13g2_buf_16 at (631.7, 929.0) um, 0.50 of the way from the pin to macro_clock_branch_west
    clock_trim: u_inject_ram.u_macro/A_CLK 0.744 ns ahead: macro_clock_leaf_u_inject_ram_u_macro_A_CLK now sg13g2_buf_16 at (539.8, 1019.7) um, 0.50 of the way from the pin to macro_clock_branch_west
    clock_trim: u_tx.g_vc[3].u_gen.slot_length[5]$_DFFE_PN0P_/CLK at 1.464 ns moves from trunk clknet_3_5__leaf_u_tx.g_vc\[3\].u_gate.gated_clk to leaf clknet_leaf_12_u_tx.g_vc\[3\].u_gate.gated_clk, 52.7 um away

A late SRAM leaf thus becomes a strong repeater half way along its branch
wire. The rest of the round is ``eco.tcl`` unchanged: its repairs found
nothing to do (``worst slack max 0.05`` after them), and 6 cells and 14
nets were placed and routed again. The round took 27 minutes at 6 threads,
not the flow's pinned 8, so it is a trial and not a repeatable stage yet.
It was first run with the two calls of ``clock_round.tcl`` written into a
copy of ``eco.tcl`` by hand, then with the patch's wrapper: the two
extractions of the result are the same file but for the date line.

Results, extracted with sign-off's corner scaling
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - ``s_axi_aclk`` mean less ``clk`` mean, slow / fast
     - +0.165 / +0.078 ns
     - -0.030 / -0.010 ns
   * - SRAM clock leads, slow
     - 0.733 to 0.959 ns
     - 0.910 to 1.021 ns
   * - ``clk`` skew, slow / fast
     - 0.741 / 0.473 ns
     - 0.690 / 0.452 ns
   * - ``make check-clocks`` (``targets.py clocks``)
     - FAIL
     - PASS
   * - ``signoff --only parasitics,slack,electrical,clocks``
     - pass (setup +0.050, hold +0.018 ns)
     - pass (setup +0.050, hold +0.053 ns)
   * - clock shapes off Metal4 and Metal5 (rules report)
     - 166
     - 204

The round closes the clock targets and breaks the clock-layer rule 38
times more: 37 shapes on ``macro_clock_west``, which the round routed
again, and one on ``axi_clock_delay_net_12``. The guides that the ECO's
incremental global route gave ``macro_clock_west`` are on Metal2 (10),
Metal3 (11), Metal4 (10) and Metal5 (2), with a 117 um wire on Metal2,
where ``macro_clock_east``, routed in the base flow, has Metal4 (40) and
Metal5 (13) besides its pin access; on run 14's database
``macro_clock_west`` had Metal4 (26) and Metal5 (10). A session that set
the constraints and the flow's layer ranges (the block read back Metal4 to
Metal5 for clocks), destroyed that net's wire and routed it incrementally
got the same guides, and so did one that gave ``set_routing_layers
-signal Metal2-Metal5 -clock Metal4-Metal5`` again just before
``global_route -start_incremental``. A full ``global_route`` in the same session, with only that
net's wire destroyed (the router routes only nets without wires), gave it
Metal4 (34) and Metal5 (13) besides Metal1 to Metal3 (6 each) for pin
access. So the incremental global route does not give a rerouted clock
net the clock layer range that a full global route gives it, which also
explains part of the ECO's rise from 110 clock shapes on the base database
to 166. Why the incremental mode differs was not found in the router. A second
trial (variant ``clock2``) called a full ``global_route`` in the round's
own session just after ``global_route -end_incremental``, while the 15
changed nets were still without wires: the router routed nothing again
(no GRT message), the guides stayed on Metal2 to Metal5, and the rules
report read 204 again. A full global route of the touched clock nets in
a session of their own, before the round, was not tried.

Clock shapes of run 14, read further
------------------------------------

Of the 166 shapes that the rules report counts, 125 lie more than one
global routing cell (7.2 um) from every cell of their net. 75 of these lie
on a TopMetal1 supply stripe or within 1 um of one, where the grid's
Metal1-to-TopMetal1 via stacks (``add_pdn_connect -layers {Metal1
TopMetal1}``) cross Metal2 to Metal5 in every row, 37.8 um apart. The
typical shape is a 3.08 um Metal3 jog between two vias, where a trunk
running on Metal5 passes such a column.

Not run on this database: DRC, LVS, the IR drop and the rest of a whole
sign-off; fill and GDS.

.. image:: 16_clock_round.png
