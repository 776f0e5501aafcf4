Run 22: SRAM interface flip-flops held in front of their pins (trial)
=====================================================================

The plan puts each SRAM's read data straight into a flip-flop at its pins,
but the placer puts the wrappers' interface registers wherever their logic
pulls them, often on the far side of the macro. On run 20's global route,
``scripts/sram_nets.tcl`` finds 461 of the 1,483 SRAM port nets routed
longer than 1.5 times their half-perimeter and 56 longer than twice, the
worst at 4.90 times (``u_log_data_ram`` ``A_DIN[27]``, 223 um apart, 1,094 um
routed). This run holds only the interface flip-flops, not the whole
wrappers that run 12 fenced, in a region in front of each macro's pin edge,
and takes the flow from synthesis through the tree and the global route
step with its repair. It ran on 6 threads in a worktree of ``998439d`` on
the branch ``sram-iface-regions``, with ``make cts NUM_CORES=6`` and then the
flow's ``do-5_1_grt`` target alone. The change is ``d759c8c``
(``22_sram_iface_regions.patch``); it is not merged. Synthesis gave the same
netlist as run 20 (equal ``1_2_yosys.v``) and the same floorplan.

Regions
-------

``flow/scripts/sram_regions.tcl`` runs after macro placement. A flip-flop
joins its macro's region when its Q drives a data-in, address, mask or
enable pin of the macro, or its D takes a read-data pin; one on the pins of
two macros joins none (49 shared record write-data flip-flops, 9 shared log
address and write-enable flip-flops, and the statistics RAMs' shared read
enable). A region spans the macro's pin span from the halo outwards, with
rows for its flip-flops' padded area at 70% density, and leaves at least
two rows of the channel free. A region that needs more rows than that is
made longer along its channel, and one that would then reach into the
column gets no region. Each flip-flop is placed on the site grid in front
of its own pin and held there (``FIRM``) through global placement, with a
placement blockage over the region. ``flow/scripts/sram_regions_release.tcl``
(``PRE_RESIZE_TCL``) then takes the blockages off and makes each region's
group, and from there on the flip-flops move only inside their regions.

::

    sram_regions: u_log_data_ram needs 1091 um of its channel at 70% in 3 rows and would reach into the column, so it gets no region
    sram_regions: u_desc_ram       138 flip-flops   9264 um2 in (41.28 1232.28) (819.36 1251.18), 5 rows, 63%
    sram_regions: u_inject_ram      74 flip-flops   4968 um2 in (41.28 918.54) (667.20 929.88), 3 rows, 70%
    sram_regions: u_log_info_ram   121 flip-flops   8123 um2 in (1522.08 1232.28) (2300.16 1247.40), 4 rows, 69%
    sram_regions: u_record_ram0     74 flip-flops   4968 um2 in (41.28 737.10) (819.36 748.44), 3 rows, 56%
    sram_regions: u_record_ram1     74 flip-flops   4968 um2 in (1522.08 737.10) (2300.16 748.44), 3 rows, 56%
    sram_regions: u_rx_stats_ram    81 flip-flops   5438 um2 in (1602.24 1270.08) (2301.12 1281.42), 3 rows, 69%
    sram_regions: u_tx_stats_ram    81 flip-flops   5438 um2 in (39.84 1270.08) (738.72 1281.42), 3 rows, 69%

The regions are ``INCLUSIVE``, since other cells may share them by intent.
The installed OpenROAD reads no region type, though. The global placer
marks every group's region as blocked for the top-level cells, and the
detailed placer refuses any site of a region to a cell outside its group
(``placerBase.cpp`` and ``dpl/src/Place.cpp`` of OpenROAD). In a scratch
session, five ties put inside ``u_desc_ram``'s region were moved by
``detailed_placement`` to the row just above it. In practice every region
is exclusive, which is why the regions are sized from their own
flip-flops and leave rows free.

Faults on the way
-----------------

Three flow passes came before the one measured below, and each fault sent
the flow back to the floorplan.

1. Groups present at global placement. The halo blockages of
   ``macro_place.tcl`` counted against each region's free area, as in run
   12 (a scratch session on run 20's floorplan database)::

       [INFO GPL-0019] Utilization:                    -0.839 %
       [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
       [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

   With those blockages taken out, the flow's global placement ran, but
   the placer keeps a placement of its own for each group and drives the
   snapshots, the routability pass and the divergence revert by the plain
   mean overflow of all nine (``nesterovPlace.cpp``). The eight small
   regions were at 0.3 to 0.6 from the start, so the mean fell below the
   thresholds while the rest of the design was still clumped::

       [INFO GPL-0038] Routability snapshot saved at iter = 1
       [INFO GPL-0051] Inflated area:              1704479.250 um^2 (+164.45%)
       [INFO GPL-0053] Target density 1.2203 exceeds the maximum allowed 0.9900.
       [WARNING GPL-0999] Revert to iter:  407 overflow: 0.250 HPWL: 1925369540

   The placement finished at the state of iteration 407, when the top-level
   overflow was still about 0.9 (0.916 at iteration 400), and the pass was
   stopped in detailed placement.
   The fix is to keep groups out of global placement: the flip-flops are
   fixed in their regions and a blockage covers each region until repair
   starts. The halo blockages then do no harm and stay.
2. The second pass aimed each fixed flip-flop at the middle of all the
   macro pins on its nets, and the clock net reaches the macro's ``A_CLK``,
   so every flip-flop stood half way to the clock pin. It was stopped in
   the tree step, and each flip-flop is now aimed at the pins found when it
   was chosen. In a scratch session, a version that left overlapping
   flip-flops to the detailed placer stopped with ``DPL-0017`` (cannot place
   instance), so each row is packed on the site grid with the padding.
3. All eight regions, one free row per channel. Placement and the tree
   ran, with 318 hold buffers, legalization moves of 204, 199 and 211 um
   after the tree (ties in channel B pushed along its one free row by the
   tree's buffers, up to 351 um for those in front of ``u_inject_ram``) and
   -0.06 / -0.04 ns after its repair. Global routing failed::

       Total          1935698        735853           38.01%             9 /  6 / 2651
       [INFO GRT-0018] Total wirelength: 6970284 um
       [ERROR GRT-0116] Global routing finished with congestion.

   Of that overflow, 2,281 lies over ``u_log_data_ram`` and
   ``u_record_ram1`` and 254 in channel B east between them, nearly all on
   the nets from the log data flip-flops to the receive datapath
   (``log_data_ram_wdata``, ``log_data_ram_rdata`` and their buffers).
   Channel B east has five rows between halos and no length to spare, so
   the log data flip-flops and their ties and tree cannot share it, which is
   what run 12 found for the whole wrapper. The log data macro now gets no
   region, and two rows of each channel stay free.

Figures
-------

Run 20 figures are from its base variant (8 threads), this run's from the
fourth pass; ``sram_nets.tcl`` and ``scripts/sram_regions_check.tcl`` were
run on each global-route database. Slack is the flow's own report at that
step.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 22
   * - global placement: iterations, HPWL
     - 984, 2.561 mm
     - 1,176, 2.603 mm
   * - largest move in detailed placement
     - 145.9 um
     - 151.7 um
   * - setup after placement repair
     - +0.002 ns
     - +0.002 ns
   * - largest moves in legalization after the tree
     - 39.8, 17.7, 14.3 um
     - 83.8, 21.1, 24.5 um
   * - hold buffers after the tree
     - 209
     - 167
   * - setup / hold after the tree and its repair
     - 0.00 / 0.05 ns
     - +0.02 / 0.05 ns
   * - global route: extra iterations, overflow
     - 10, 0
     - 14, 0
   * - global route wire (first route)
     - 5,766,566 um
     - 5,820,609 um
   * - repair at global route: slew and load buffers
     - 143 in 113 nets
     - 73 in 69 nets
   * - repair at global route: setup endpoints, buffers, hold buffers
     - 108, 28, 20
     - 210, 24, 16
   * - setup WNS / TNS, hold WNS at global route
     - -0.06 / -0.06 / +0.055 ns
     - 0.00 / 0.00 / +0.051 ns
   * - antenna diodes at global route
     - 117
     - 170
   * - design area at global route
     - 1,901,680 um2
     - 1,897,763 um2
   * - SRAM port nets over 1.5 / over 2.0 times their half-perimeter
     - 461 / 56 of 1,483
     - 455 / 33 of 1,483
   * - worst SRAM port net
     - 4.90 (``u_log_data_ram`` ``A_DIN[27]``)
     - 5.24 (``u_record_ram0`` ``A_ADDR[6]``)
   * - SRAM port nets routed / half-perimeter
     - 216,986 / 154,656 um
     - 159,739 / 112,769 um
   * - other wrapper nets routed (over 2.0 times)
     - 645,458 um (542 of 3,671)
     - 740,592 um (395 of 3,236)
   * - scan chain wire, estimate at stitching
     - 175,131 um
     - 173,665 um
   * - interface flip-flops outside their regions (placed, tree, global route)
     - no regions
     - 0, 0, 0 of 643

By macro (nets, over 1.5 times, over 2.0 times, routed length):

.. list-table::
   :header-rows: 1

   * - macro
     - run 20
     - run 22
   * - ``u_desc_ram``
     - 203, 35, 3, 27,792 um
     - 203, 39, 0, 13,327 um
   * - ``u_inject_ram``
     - 107, 18, 0, 16,078 um
     - 107, 11, 1, 15,588 um
   * - ``u_log_data_ram`` (no region)
     - 203, 89, 39, 48,492 um
     - 203, 77, 26, 42,458 um
   * - ``u_log_info_ram``
     - 203, 38, 3, 30,852 um
     - 203, 37, 2, 18,317 um
   * - ``u_record_ram0``
     - 203, 62, 2, 32,522 um
     - 203, 68, 2, 23,386 um
   * - ``u_record_ram1``
     - 203, 67, 4, 31,860 um
     - 203, 72, 1, 21,362 um
   * - ``u_rx_stats_ram``
     - 181, 83, 2, 13,522 um
     - 181, 83, 1, 12,442 um
   * - ``u_tx_stats_ram``
     - 180, 69, 3, 15,869 um
     - 180, 68, 0, 12,859 um

The detours are gone where a region stands: ``u_desc_ram`` ``A_DOUT[37]``,
208.8 um routed in run 20, is 57.6 um, and ``A_WEN``, 1,051 um (4.27
times), is 100.8 um. The SRAM port nets lose 26% of their wire. The count
over 1.5 times hardly moves, for two reasons. First, the global route
length that ``report_wire_length -global_route`` gives, and that
``sram_nets.tcl`` reads, adds one routing cell (7.2 um) for each straight
segment of the route (``GlobalRouter::computeNetWirelength``). A two-pin
net from a macro pin to a cell beyond the halo has about three segments,
so it reads about 21 um over its half-perimeter whatever its path: the
median excess of the 633 nets of region flip-flops is 20.7 um on a median
half-perimeter of 40 um, and 244 of them read over 1.5 times but only 2
over twice. ``u_desc_ram``'s ``A_BM[30]`` tie net in run 20, for example,
goes four routing cells (28.8 um) without a detour on a half-perimeter of
26.8 um and reads 50.4 um, 1.88 times. Second, 586 of the 1,483 nets are tie
nets on the mask and unused data-in pins, 315 of run 20's 461. The regions
push the ties further out (median half-perimeter 36.8 to 49.7 um), so 163
of them read over 1.5 times, while their wire grows from 32,767 to 41,803
um. Neither change is a real gain or loss of detour. The 1.5 times
target cannot be met on nets this short under this measure.

The remaining 33 nets over twice are 26 of the log data macro (no region),
2 log information address nets driven through buffers by the address
flip-flops that it shares with the log data macro, 3 tie nets, 1 read-data
net of 28.6 um half-perimeter that reads 57.6 um, and ``u_record_ram0``
``A_ADDR[6]``, whose buffered flip-flop output also feeds the next scan
flip-flop of its chain in the ``u_inject_ram`` region (199 um away, 1,044
um routed). The chains are stitched by place after global placement, so an
interface flip-flop's Q net takes a scan branch to wherever the next
flip-flop of its chain stands.

The read paths gain most. A scratch session timed both global-route
databases at the slow corner with each run's own ``5_1_grt.sdc``, the
platform's layer RC and global-route parasitics; it gives the flow's worst
slack for both (-0.06 and 0.00 ns). Worst setup slack in ns:

.. list-table::
   :header-rows: 1

   * - paths
     - run 20
     - run 22
   * - read, ``A_DOUT`` to read-data flip-flop: ``u_desc_ram``
     - 0.806
     - 2.160
   * - ``u_inject_ram``
     - 0.924
     - 1.838
   * - ``u_log_data_ram`` (no region)
     - 1.442
     - 1.353
   * - ``u_log_info_ram``
     - 1.411
     - 2.097
   * - ``u_record_ram0``
     - 0.813
     - 1.888
   * - ``u_record_ram1``
     - 1.194
     - 2.031
   * - ``u_rx_stats_ram``, ``u_tx_stats_ram``
     - 1.875, 1.881
     - 1.983, 2.046
   * - into every macro input pin
     - 3.973
     - 3.384
   * - from the read-data flip-flops
     - 1.060
     - 0.980
   * - into the write-data, address and enable flip-flops
     - 0.228
     - 0.304

The wrapper nets on the far side of the flip-flops, from the datapath to
the write-data flip-flops and from the read-data flip-flops back, grow by
95,134 um, more than the 57,247 um the SRAM port nets lose, and the whole
first global route grows by 0.9%. Global routing needed four more extra
iterations. Timing at global route is no worse: more setup endpoints
failed on entry to the repair (210 against 108), and the repair closed
them with fewer buffers.

Not done and not checked
------------------------

No detailed routing, extraction, ECO round or sign-off was run, so nothing
here shows whether the extracted setup at the ECO's entry (-0.35 ns in run
20) moves, and the ECO rounds and the clock stage, which legalize again,
have not met the groups. The SRAM paths above were timed at the slow
corner only. The
rules report (``flow/scripts/rules_check.tcl``) on both global-route
databases reads padding 0 and tracks 0; it cannot judge the clock rule
before detailed routing. The floorplan check
(``scripts/check_floorplan.py``) passes on the placed database. The log
data macro, the worst one, is not helped, and the tie and short-net
readings above mean that the 1.5 times target stays missed whichever way
the flip-flops go. All passes used 6 threads beside another run of 8, so
the stage times (global placement 1.8, repair 4.0, detailed placement 3.8,
tree 3.3, global route 6.8 minutes) do not compare with run 20's.

``scripts/sram_regions_check.tcl`` failed, as it must, on run 20's placed
database (no regions) and on a scratch copy with one flip-flop moved out of
its region and one tie moved into it.

.. image:: 22_sram_iface_regions.png
