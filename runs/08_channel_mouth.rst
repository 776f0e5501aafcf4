Run 08: Metal5 without adjustment, three overflows at a channel mouth
=====================================================================

The RTL of ``843d13a`` with the flow of ``a6523f2``, from synthesis to global
routing. Against run 07, Metal5 gets no capacity adjustment in
``route_setup.tcl`` (0.15 before); Metal2 stays at 0.65, Metal3 at 0.5 and
Metal4 at 0.15.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed placement with repair
     - setup WNS -0.02 ns (ideal clocks)
   * - clock tree with the balance step
     - core registers 1.73 to 2.52 ns, mean 1.98 ns; register port 0.43 to
       1.91 ns after 15 stages of 0.10 ns; SRAM pins 0.95 to 1.04 ns; 219
       hold buffers; setup WNS 0.01 ns, hold WNS 0.05 ns
   * - global route
     - 8.4 minutes, 30 extra iterations, stopped with 3 overflows, GRT-0116

The tool's lines::

    clock_balance: clk registers 9002, arrival 1.728 to 2.517 ns, mean 1.981 ns
    clock_balance: s_axi_aclk from 0.425 to 1.907 ns by 15 stages of 0.101 ns
    clock_balance: SRAM clock pins 0.954 to 1.041 ns
    [INFO RSZ-0032] Inserted 219 hold buffers.

    Metal2     47.09%
    Metal3     50.21%
    Metal4     20.49%
    Metal5     24.40%     3 overflows, at most 1 a tile
    [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis. Taking the adjustment off Metal5 moved 16 of the 19 overflows of
run 07 away. The congestion report places the three that remain in two
horizontal tiles, each with capacity 20 and demand 21, at x 1533.6 to 1540.8
um and y 892.8 to 928.8 um. That is the mouth of the channel between
``u_record_ram1`` (top edge at y 889.9 um) and ``u_log_data_ram`` (bottom
edge at y 952.6 um) in the right-hand macro column, where the read data of
``u_log_data_ram`` and ``u_log_info_ram`` leave for the core. The macros of
the right column start at x 1538.4 um, so the tiles lie on the macros' inner
edge.

Fix for the next run. Metal3 is the other horizontal layer and was 50% full
over the die. Its adjustment goes from 0.5 to 0.4, which adds about a fifth
to its capacity in the channel mouths, where horizontal tracks are short.

Not run: detailed routing, GDS, sign-off. A second global route with Metal3
at 0.4 was cut off with the session and left no result. No layout picture
was kept for this run.
