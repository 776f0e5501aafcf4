Run 10: first routed database, ECO and whole sign-off
======================================================

The RTL of ``843d13a`` with the floorplan of run 09d, through detailed
routing, fill and GDS, then a timing ECO on the routed database
(``make eco``) and a whole ``signoff run`` on its GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed routing (base variant)
     - 42.6 minutes on 8 threads, 0 violations after 6 iterations; 18
       antenna violations after global route repaired, 0 left
   * - sign-off of the base variant (``-j 6``, a scratch configuration
       naming the base GDS)
     - setup -1.74 ns (153 endpoints), recovery -1.04 ns (116), hold -0.09
       ns at the fast corner (6, scan inputs of ``u_rx_stats_ram``); 26 slew,
       57 capacitance and 1 fanout misses; one clock pin at 297 ps (150 ps
       allowed, typical corner); structure, crossings, equivalence, gate
       simulation, placement, grid, routing, antennas, power, IR drop,
       macros and LVS pass
   * - ECO before repair (nominal extraction at both corners)
     - setup -1.23 ns, hold -0.11 ns, TNS -37.5 ns
   * - ECO repair
     - 74 buffers and 23 resized cells for slew, load and fanout, 31
       resized cells and 14 pin swaps for setup (-1.227 to 0.060 ns), 31
       hold buffers (0.051 ns); the root of the ``s_axi_aclk`` tree split
       between two buffers; four registers on trunk nets given a clock
       buffer each; 430 cells changed and 2,664 nets routed again
   * - ECO routing
     - 0 violations, then three rounds of antenna repair (29, 2, 0 nets)
   * - the flow's final report of the ECO database
     - setup -0.42 ns, TNS -0.84 ns, 7 endpoints; hold met; 6 slew and 6
       fanout misses; design area 1,900,370 um2 (58%)

The tool's lines::

    eco: before
    worst slack max -1.23
    worst slack min -0.11
    eco: clock net clknet_0_s_axi_aclk split among 2 buffers
    eco: u_tx_stats_ram.wr_addr_q\[7\]$_DFF_P_ on trunk net clknet_8_84__leaf_clk_regs gets its own clock buffer
    [INFO RSZ-0038] Inserted 74 buffers in 187 nets.
       0* | ... |   -1.227 |      -53.5 |      -23.8 |     80 | u_tx.u_injector.job_zero$_DFFE_PN1P_/D
    final | ... |    0.060 |      -42.3 |        0.0 |      0 | u_rx_stats_ram.rd_addr_q\[5\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 31 hold buffers.
    eco: 430 cells new, moved or resized, 2664 nets to route again

    finish report_wns: wns max -0.42
    u_log_data_ram.u_macro/A_DIN[15]        0.60    0.85   -0.25 (VIOLATED)
    wire12816/X                               8     13     -5 (VIOLATED)

Diagnosis. The routed design missed setup by 1.2 to 1.7 ns, and almost
every miss lay behind a weak driver with a long wire. The core reset's
fanout tree of ``sg13g2_buf_1`` (stages of 1.1 ns, 1.6 ns of slew) and the
SRAM read data (``A_DOUT`` driving up to 189 fF, against 64) dominate, which
is why the clock tree's 0.00 ns turned into -1.40 ns at global route. The
ECO's repair_design and repair_timing mend them, but the 74 buffers that
repair_design inserts have no parasitics in the session (EST-0027, wire
load models), so repair_timing judged the paths through them too
optimistic. After routing, paths through those buffers miss again: the
worst is ``_146944_`` (``sg13g2_o21ai_1``) driving 0.18 pF to
``u_rx_stats_ram.rd_addr_q[7]`` at -0.42 ns, and six of the new buffers
drive more than 8 loads.

Three tries of the ECO script stopped before it worked. The placer leaves
a locked cell's padding open to new cells (DPL-0033), so a second
legalization pass now runs with every cell free. The detailed router
refused wires on nets whose pins had been swapped (DRT-1010), so a cell now
counts as changed when any pin's net changes. Extraction in the same
session rewrote the router's pin patches into diagonal wires (DRT-1010
again), so extraction now runs in a session of its own
(``eco_extract.tcl``).

Sign-off of the ECO database then found one clock net without wires,
``clknet_0_s_axi_aclk_split_1_net``, one of the two nets that the ECO made
at the root of the ``s_axi_aclk`` tree (``parasitics``: partial parasitics
at every corner). The ECO created it before ``global_route
-start_incremental``, and the incremental router routes only nets that
change after that command, so neither router saw it, and the detailed
router's count of 0 violations did not show it. Its twin was routed only
because legalization moved its loads. The ECO now starts incremental
routing before its first edit, and it ends with a check that every net
with a driver and a load has wires. That check fails on the ECO database
of this run (``eco: 1 nets without wires: clknet_0_s_axi_aclk_split_1_net``)
and passes on the base variant's ``5_route.odb``. The corrected script was
then run once by hand into a scratch flow variant (``eco2``, the same
commands as ``make eco``): it ended without a net lacking wires, and the
flow's final report of that database reads setup -0.39 ns, TNS -0.65 ns,
4 endpoints, with hold met. That database has not been signed off.

Sign-off's DRC of the base GDS ran seven of the kit's decks clean (0
violations each) and stopped on the eighth, the latch-up deck (LU.c, LU.c1,
tie extension beyond a contact), which klayout had not finished after 180
minutes on one thread. The whole sign-off of the ECO GDS was still in its
DRC and RTL checks when this record was written; every other check had
reported (see the run table).

Next. A second ECO round on the ECO database, with the new nets
estimated from placement before setup repair, and the fanout limit held in
repair_design. The figures of the whole sign-off run are in the run table.

.. image:: 10_final.png
