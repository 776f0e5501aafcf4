Run 23: SRAM interface flip-flops at their pins, channel B sized for them (third attempt)
=========================================================================================

Run 21's signed-off database has 53 of its 1,483 SRAM port nets routed
over 1.5 times their half-perimeter. Two causes stand out:

* 44 are data-in nets of ``u_log_data_ram``. Its 64 write-data flip-flops
  take their data from the log write port, which is spread over the
  receive datapath, so the placer puts them there too, at y = 250 to 730
  um. Its wire model runs straight through ``u_record_ram1`` to the pins at
  y = 952 um, and the routed nets go round the macro (``A_DIN[27]``: 1,094
  um for 223 um).
* 3 address nets of ``u_log_info_ram`` come from flip-flops that synthesis
  merged with those of ``u_log_data_ram``, since both wrappers take the same
  address and enables. A flip-flop cannot stand at the pins of two macros
  that stand back to back.

Run 22 held the other seven macros' interface flip-flops in regions in
front of their pins, but channel B east had only five whole rows, too few
for the log data macro's 138 flip-flops. The floorplan averaged each
channel's contents over both sides, and rounded the gap so that a sixth
row was cut by the halos.

Change
------

The change is ``df155a3`` and ``6dc8402`` on the branch ``channel-b-rows``
(``23_sram_regions_channel_b.patch``, written by ``git diff d55f322
6dc8402``). It is not merged.

* ``floorplan.py`` sizes each channel from its busier side, in whole rows
  between the halos. Channel B's east side needs 7 rows (12,612 um2 at 60%
  over 824.5 um), so channel B grows from 62.66 to 70.22 um and row 4 moves
  7.56 um south. Datapath density goes from 0.272 to 0.275. Channel A keeps
  its 92.90 um, which its nets set.
* ``sram_regions.tcl`` (run 22) now gives all eight macros a region, the log
  data macro's in channel B east.
* The wrappers' address and enable registers carry a keep attribute, so
  synthesis no longer merges them across wrappers. This adds 10 flip-flops
  (9,108): 8 in ``u_log_info_ram`` and one in each statistics wrapper.
* ``make check-sram_regions`` (``scripts/sram_regions_check.tcl``) checks
  that the members are inside their regions and that nothing else is.

A fresh clone at ``df155a3``, with ``build`` a link to an empty folder, ran
``make clock`` at 8 threads from 20:36. It ran alone until global route,
then beside runs 24 and 25.

::

    floorplan: channel B 70.22 um, 7 whole rows (cells 7 rows, 66.5 um, 141 nets a side 56.4 um)
    sram_regions: u_log_data_ram   138 flip-flops   9264 um2 in (1522.08 910.98) (2300.16 929.88), 5 rows, 63%
    sram_regions: u_log_info_ram   130 flip-flops   8727 um2 in (1522.08 1232.28) (2300.16 1251.18), 5 rows, 59%
    sram_regions: 49 flip-flops on the pins of both u_record_ram0 and u_record_ram1, in no region

Before it landed, the floorplan had an independent review. Its findings are
in the design review (F1 to F4).

SRAM nets
---------

The target is nearly met. Every interface flip-flop stays in its region
through the tree, global route and the ECO rounds (``sram_regions_check.tcl``
passes on the global-route and clock-round databases). All eight macros
now have their flip-flops at the pins.

.. list-table::
   :header-rows: 1

   * - figure (``sram_nets.tcl``, detailed-route lengths)
     - run 21, routed base
     - run 23, routed base
     - run 23, clock round
   * - SRAM port nets over 1.5 times
     - 54 of 1,483
     - 7 of 1,482
     - 8 of 1,482
   * - over 2.0 times, worst
     - 43, 4.61
     - 0, 1.98
     - 2, 2.19
   * - SRAM port nets routed / half-perimeter
     - 183,838 / 154,656 um
     - 95,094 / 92,934 um
     - 95,756 / 93,263 um
   * - other wrapper nets routed
     - 560,262 um
     - 745,472 um
     - 690,215 um

The nets still over the target are tie nets on mask pins:

* seven of ``u_inject_ram``, whose ties stand 230 um south, below
  ``u_record_ram0``;
* ``u_record_ram0``'s ``A_BM[63]``, whose tie stands in the column;
* one ECO buffer's net to ``u_inject_ram``'s ``A_ADDR[0]`` (clock round only).

The ties are free cells. The tree's legalization pushes them out of the
full channel B west to the nearest free rows, and those lie across the
record macro. Runs 24 and 25 tried to hold them.

Timing
------

Timing does not close. The flow's own figures look as good as run 21's
until detailed routing. The extracted routed base, though, misses by
1.55 ns, and the ECO rounds do not converge:

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 23
   * - largest legalization moves after the tree
     - 39.8, 17.7, 14.3 um
     - 96.9, 47.9, 198.0 um
   * - hold buffers after the tree
     - 209
     - 247
   * - setup / hold after the tree (flow)
     - 0.00 / +0.05 ns
     - +0.01 / +0.05 ns
   * - global route: overflow, wire
     - 0, 5,766,566 um
     - 0, 5,943,204 um
   * - setup / hold at global route (flow)
     - -0.06 / +0.055 ns
     - -0.02 / +0.055 ns
   * - detailed route
     - 0 violations, 25.6 min
     - 0 violations, 22.3 min
   * - ECO round entries, setup WNS (extracted, slow)
     - -0.35, -0.02, +0.08, -0.04 ns
     - -1.55, -1.25, -0.61, -1.30 ns
   * - ECO round entries, TNS
     - -6.63 ns first
     - -63.90, -220.34, -27.75, -202.87 ns
   * - clock round entry
     - met
     - -0.53 ns, TNS -16.66 ns
   * - after the clock round
     - +0.077 ns at sign-off
     - -0.88 ns, TNS -78.85 ns

The last row for run 23 comes from a scratch session. It extracted the
clock round's database as ``eco_extract.tcl`` does, scaled capacitance by
1.12 and timed the slow corner without OCV. Sign-off, which adds 5% OCV,
was not run.

The failing paths are those that the regions lengthen. Examples:

* from ``u_desc_ram``'s read-data flip-flops, now in channel A west, to the
  generators' ``slot_start`` registers in the transmit datapath;
* from the control registers into ``u_desc_ram``'s address and enable
  flip-flops;
* the scheduler's candidate registers.

These nets run from channel A down the column, round rows 2 to 4. A path
at the ECO's first entry::

    u_ctrl_regs.cfg_tx_enable$_DFFE_PN0P_/Q ... _130846_/Y (sg13g2_nor2_1) 152 fF, slew 1.938, 1.544 ns
    _130884_/X (sg13g2_a21o_1) 181 fF, slew 1.140, 1.296 ns
    u_desc_ram.addr_q[6]$_DFF_P_/D    slack -1.547

And one at the fourth round's entry::

    u_desc_ram.rdata[25]$_DFF_P_/Q ... wire12812/X (sg13g2_buf_1) 433 fF, slew 2.723, 1.923 ns
    fanout12810/X (sg13g2_buf_1) 213 fF, slew 1.344, 1.726 ns
    u_tx.g_vc[5].u_gen.slot_start[21]$_DFFE_PN0P_/D    slack -1.298

Each round buffers the misses that it reads from the extraction. It sizes
the new nets from placement, where they run straight through the macros,
and routing then takes them round, so the next round finds new misses on
them. Run 21 had few such nets, because the flip-flops stood near their
logic and the long wire lay on the macro side, where the address has 5 ns
to spare. At the pins, the long wire moves onto paths with a few hundred
picoseconds. The legalization moves after the tree (198 um against 40)
come from full channels.

Not done and not checked
------------------------

* The run went on through the clock layers passes, but nothing here comes
  from its final database. No sign-off, IR, DRC or own check was run on
  it.
* Hold was met at every ECO entry after the first (-0.04 ns there).
* Whether more ECO rounds would converge was not tried.
* The review's finding F1 was fixed in run 24's commit.
* F3 (the 49 shared record write-data flip-flops) was left as it stands.

.. image:: 23_sram_regions_channel_b.png
