Run 09: exits at both ends of the macro channels
=================================================

The RTL of ``843d13a``. Two global routes on the placed and clock-tree
database of run 08 (the same database again, since the flow repeats at a
fixed thread count), then two new floorplans.

.. list-table::
   :header-rows: 1

   * - try
     - change against run 08
     - global route
   * - 09a
     - Metal3 adjustment 0.4 (0.5 before)
     - 5 overflows (Metal4 1, Metal5 4), 8.0 minutes, GRT-0116
   * - 09b
     - 09a, and Metal3 at 0.1 over each macro and its halo
     - 10 overflows (Metal3 5, Metal5 5), 7.1 minutes, GRT-0116
   * - 09c
     - Metal3 back at 0.5; the floorplan gives a channel's nets half its
       horizontal tracks (0.6 before): channel B 70 um (60), channel A
       108 um (90)
     - 120 overflows, 8.7 minutes, GRT-0116; setup -0.27 ns after the tree
   * - 09d
     - 0.6 of the tracks again, and every macro one halo (20 um) off the
       core's west or east edge
     - no overflow, 8.3 minutes; setup 0.00 ns and hold 0.05 ns after the
       tree

The tool's lines of 09a::

    Metal2          250824        119924           47.81%             0 /  0 /  0
    Metal3          511920        240745           47.03%             0 /  0 /  0
    Metal4          615959        122155           19.83%             1 /  0 /  1
    Metal5          646726        126912           19.62%             1 /  0 /  4
    [ERROR GRT-0116] Global routing finished with congestion.

    comment: capacity:7 usage:8 overflow:1
    bbox = (1533.6000, 885.6000) - (1540.8000, 892.8000)
    comment: capacity:1 usage:2 overflow:1
    bbox = (1533.6000, 950.4000) - (1540.8000, 957.6000)
    comment: capacity:22 usage:23 overflow:1
    bbox = (1533.6000, 892.8000) - (1540.8000, 900.0000)

Diagnosis. Every overflow of runs 08 and 09a lies in the tiles at the west
mouth of channel B in the east macro column, between ``u_record_ram1`` (top
edge at y 889.9 um) and ``u_log_data_ram`` (bottom edge at y 952.6 um), with
demand one track over capacity. The nets in those tiles are the read and
write data of ``u_log_data_ram``, some of ``u_log_info_ram`` and
``u_record_ram1``, their repair buffers and clock leaves. All of them leave
the channel westward through its 62.7 um mouth, so the mouth's horizontal
tracks bound them, and Metal3's adjustment moves the overflow about without
removing it.

In 09b a region adjustment over the halos was meant to give Metal3 back
where no cells stand. It also reset the capacity over the macros
themselves (Metal3 resource 5.67 million against 0.51 million), so the
router saw tracks that do not exist there, and overflow doubled. It was
dropped.

The first fix (09c) sized the channels from half the horizontal tracks in
place of 60%, which gave channel B 70 um and channel A 108 um. Global
routing then overflowed 120 times, still in the tiles around the same mouth
(x 1530 to 1620 um, y 828 to 972 um), and many overflows lay in tiles of
zero capacity over ``u_record_ram1`` and ``u_log_data_ram``. The loads of
``u_log_data_ram`` show why: 10% of its 382 loads are in the datapath band
(y about 722 um), below ``u_record_ram1``, and that macro stood flush with
the core's east edge. The SRAMs block Metal1 to Metal4, so the nets to the
datapath band had no way down except through the inner mouth and the halo
between the macros and the column. A wider channel carries more nets to
that one exit, it does not add one.

Fix (09d). Every macro now stands one halo off the core's side edge. The
halo covers the strip, so no rows are cut, and each channel gets a second
exit at its outer end. The column is 40 um narrower (656.5 um, density 0.49
from 0.45), and the channels keep their run-08 heights (92 and 62 um).

The tool's lines of 09d::

    clock_balance: clk registers 9002, arrival 1.716 to 2.257 ns, mean 1.977 ns
    clock_balance: s_axi_aclk from 0.435 to 1.917 ns by 15 stages of 0.101 ns, target 1.977 ns
    clock_balance: SRAM clock pins 0.943 to 1.029 ns
    [INFO RSZ-0032] Inserted 209 hold buffers.

    Metal2          251110        125045           49.80%             0 /  0 /  0
    Metal3          421195        209711           49.79%             0 /  0 /  0
    Metal4          616122        118670           19.26%             0 /  0 /  0
    Metal5          647271        146885           22.69%             0 /  0 /  0
    Total          1935698        600311           31.01%             0 /  0 /  0
    [INFO GRT-0012] Found 197 antenna violations.   (0 after repair)

    global route report_wns: wns max -1.40
    global route report_tns: tns max -34.12

Setup at global route reads 1.40 ns worse than after the tree. The worst
path is the core reset's recovery to ``u_tx.g_vc[5].u_gen.slot_length[6]``,
through a tree of ``sg13g2_buf_1`` fanout buffers with stages of up to 1.33
ns and 1.6 ns of slew on the global route's wire estimate. There is no
timing repair at global route, so these are left to the ECO on the routed
database with extracted parasitics.

The clock tree of 09d spans 0.54 ns over the core registers (1.72 to 2.26
ns), against 0.79 ns in run 08.

.. image:: 09_grt.png
