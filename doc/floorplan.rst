Floorplan and power grid
========================

``batara_lct`` is a 1.6:1 block with its eight SRAM macros in four rows
along the west and east edges of the core. A column runs down the middle
from the register port on the north edge, and the stream datapath fills the
south part of the die above its pins. Everything here is generated: the die,
core, macro places and pin places come from ``flow/floorplan/floorplan.py``,
which reads the synthesized netlist, and the Tcl hooks in ``flow/scripts``
find the macros and pins by query and apply the result.

Die and core
------------

The core is sized so that the starting utilization is 52%:

.. math::

   A_{core} = \frac{A_{cells} + \Delta A_{scan} + A_{macros}}{0.52}

``A_cells`` is the synthesized netlist's standard-cell area. Scan
replacement comes after the floorplan, so ``floorplan.py`` adds its growth,
which is the area of each flip-flop's scan twin (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``, 49.0 to 63.5 um2) less its own. The core margin is the
flow's ``CORE_MARGIN`` of 17.5 um, rounded up to whole sites (17.76 um) and
rows (18.90 um), so that the core starts on the site grid. The die is then
1.6 times as wide as it is tall, and the core is rounded up to whole sites
and rows, which leaves the utilization a little under 52%.

The figures below are those of the frozen RTL (``843d13a``) at six VCs,
from the floorplan of run 10 (``flow/floorplan/floorplan.py`` at
``86d2423``, written to ``floorplan/floorplan.json`` of the base variant).
The floorplan check fails a database whose sums differ from its netlist,
and every synthesis redoes them.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells (synthesized netlist)
     - 859,454 um2
   * - scan growth (9,098 flip-flops)
     - 132,059 um2
   * - macros
     - 707,924 um2
   * - core
     - 2305.44 x 1425.06 um, 3,285,390 um2, 51.7%
   * - die
     - 2340.96 x 1462.86 um, 3,424,497 um2

Macro rows and channels
-----------------------

Every macro keeps R0 or MX, so its Metal2 pins on the long edge stay on the
vertical layer, and every pin edge faces a channel or the datapath. In R0 the
pins are on the south edge (all 346 or 372 signal pins lie at y = 0 in the
LEF). The macros stand one halo (20 um) off the core's west and east edges.
The halo covers that strip, so no sliver of rows is left beside them, and it
gives each channel an exit at its outer end. With the macros flush with the
edges, every net between channel B and the datapath band had to leave
through the channel's inner mouth, and global routing overflowed there by
one track a tile (runs 07 to 09).

.. list-table::
   :header-rows: 1

   * - row from the north
     - west
     - east
     - orientation
     - faces
   * - 1
     - ``u_tx_stats_ram``
     - ``u_rx_stats_ram``
     - R0
     - channel A
   * - 2
     - ``u_desc_ram``
     - ``u_log_info_ram``
     - MX
     - channel A
   * - 3
     - ``u_inject_ram``
     - ``u_log_data_ram``
     - R0
     - channel B
   * - 4
     - ``u_record_ram0``
     - ``u_record_ram1``
     - R0
     - the datapath

Rows 2 and 3 stand back to back, 20 um apart. Each macro has a 20 um halo:
the rows under it are cut and a placement blockage covers it, because the
global placer reads blockages and not halos. The column is what the two
784.48 um macros, their halos and the 20 um edge gaps leave of the core,
656.5 um wide.

A channel must hold the wrappers of the macros that face it at no more than
60% density, and carry their nets to the column, which is the only way north
and south past the macros. Its height is the larger of

* twice the halo plus the contents over 60% of the channel's length, where
  the contents are the wrappers' cells after scan replacement and padding,
  20% more for the tree, hold and repair buffers, and one tie cell for each
  macro pin tied off (the BIST and mask pins), and
* the nets of the busier side over 60% of the horizontal tracks per micron,
  which is 1/0.42 on Metal3 plus three quarters of that on Metal5.

.. list-table::
   :header-rows: 1

   * - channel
     - wrappers
     - contents
     - from cells
     - nets a side
     - from nets
     - gap
   * - A
     - both statistics, descriptors, log information
     - 42,050 um2
     - 83.6 um
     - 223
     - 89.2 um
     - 92.9 um
   * - B
     - injection table, log data
     - 19,372 um2
     - 60.1 um
     - 141
     - 56.4 um
     - 62.7 um

The record wrappers sit at the top of the datapath, under row 4's pins. The
gaps are larger than the sums because macro edges are put on row
boundaries.

SRAM nets
---------

A macro's read data go straight into flip-flops of its wrapper, and its
address, data in, masks and enables come straight from flip-flops, so these
registers belong in the channel or band that the macro's pins face. We hold
every net on a macro data, address or control pin to a routed length of at
most 1.5 times its pins' half-perimeter, or one routing cell (7.2 um) where
that is longer. ``make check-sram_nets`` measures it on the signed-off
database with ``scripts/sram_nets.tcl``, from each net's detailed-route
length.

The target is not met. On run 21's signed-off database, 53 of the 1,483
nets are over it. 44 of them are data-in nets of ``u_log_data_ram``. Its
write-data registers take their data from the log write port in the
receive datapath, so they are placed there, under ``u_record_ram1``, about
320 um south of the macro's pins across channel B. Their nets go round the
west end of ``u_record_ram1`` (``A_DIN[27]``: 4.6 times its half-perimeter).
Of the other nine, three are address nets of ``u_log_info_ram``. Synthesis
merged its address registers with those of ``u_log_data_ram``, since the
two wrappers take the same address, and the two macros stand back to back.

Four attempts have missed the target:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 12
     - each whole wrapper fenced into its channel
     - channel B east cannot hold the log data wrapper
   * - 22
     - interface flip-flops only, in regions in front of seven macros'
       pins, judged at global route
     - SRAM port net wire down 26%, read paths 0.5 to 1.35 ns faster. The
       log data macro's flip-flops do not fit the five whole rows of
       channel B east.
   * - 23
     - regions for all eight, channel B sized from its busier side in
       whole rows (70.22 um, seven rows), the wrappers' address and enable
       registers kept apart
     - 7 of 1,482 nets over the target on the routed base, all of them tie
       nets on mask pins, and SRAM port net wire down 48%. The extracted
       routed base misses setup by 1.55 ns, and four ECO rounds and the
       clock round leave -0.88 ns.
   * - 28
     - run 23's arrangement, with the global-route estimate's wire
       capacitance fitted to extraction (run 27)
     - 8 of 1,482 over on the routed base, all mask ties of
       ``u_inject_ram``; routed base -0.49 ns (TNS -5.32 ns), but the
       ECO's second round leaves a buffer legalized 275 um from its
       driver, and the third round enters at -2.98 ns.

Runs 23, 27 and 28 show what the target costs in this arrangement and why.
With the flip-flops at the pins, the long wires move from the macro side,
where the address has 5 ns to spare, onto the logic paths. These run from
``u_desc_ram``'s flip-flops in channel A to the transmit datapath and the
control registers, down the column and round three macro rows, at about
1.7 times their half-perimeter. The routes follow the global routes (6%
shorter), but the platform's global-route model gives those nets 0.62 of
their extracted capacitance (Metal5 at 0.086 fF/um, where the extraction
gives 0.2), so in run 23 the repair at global route saw them as met. With
the fitted model (run 28) it sees and mends them. What remains is in the
ECO: it puts a buffer beside a driver, the full channels push it across a
macro row, and it times the new net from placement. The full channels also
push the tree's and hold repair's cells up to 198 um away, and the mask
ties with them. Runs 24 and 25 held the ties in rows beyond the regions.
The ties then stayed, but the tree's buffers and the injection table's
data-in nets crossed the record macro instead (-1.56 ns at global route in
run 25).

About 40% of the SRAM port nets are tie nets on mask and unused data-in
pins, which also count against the target.

Pins
----

The streams are on the south edge, each centred in its half and spread over
80% of it. Each stream runs west to east in the lane block's order: the
handshake pins, then symbol by symbol, eight data bits and then their K flag,
byte 0 first and the first word before the second. The transmit group
therefore starts ``tx_valid``, ``tx_ready``, ``tx_data[0]`` to ``tx_data[7]``,
``tx_data[32]``, ``tx_data[8]`` and so on, and the second word starts with
``tx_data[36]``. The register port group is centred on the column. The scan
pins sit at mid height of the datapath band, chains 0 to 3 on the west edge
and 4 to 7 on the east edge.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - pitch
   * - ``tx_*`` (74), ``rx_*`` (74)
     - south, west and east halves
     - Metal4
     - 11.52 um
   * - AXI4-Lite, ``mismatch_trig``, clocks and resets (115)
     - north, centre
     - Metal4
     - 4.32 um
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - west
     - Metal3
     - 10.08 um
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - east
     - Metal3
     - 10.08 um

Pitches are whole tracks (0.48 um across, 0.42 um up). The hand-off pin
order is ``floorplan/pin_order.csv`` in the flow's results, one line a pin:
edge, position along the edge, name, direction, layer and centre.

Reserved Metal5 tracks
----------------------

Metal5 tracks are made at the technology pitch of 0.42 um. Every fourth one,
at y = 1.26 + 1.68 n um from the die's bottom edge, belongs to the chip. Each
is a 0.2 um routing obstruction across the whole die, so our router keeps a
chip wire's spacing from it, and the block's abstract must leave those tracks
open. A shape of ours must keep the chip wire's width over two plus the
spacing that the technology asks between the two, which is 0.31 um from the
track's centre for narrow shapes and 0.34 um for shapes 0.39 um wide or
more. Between two reserved tracks that leaves a band 1.0 um tall, centred at
y = 2.10 + 1.68 n um.

The obstructions go in after the grid is built, because pdngen drops every
strap it would lay near one.

Power grid
----------

The grid has three layers:

* Metal1 rails on every row, 0.44 um wide;
* TopMetal1 straps 4.0 um wide, a VDD and a VSS strap every 75.6 um, which
  are the block's supply pins; and
* Metal5 straps 1.0 um wide over the macros, each filling one free band,
  VDD and VSS in turn every ten bands (16.8 um). They cross every one of
  the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4.

There is no Metal5 over the rows, where Metal5 is needed for signals and the
rails reach TopMetal1 directly, and there is nothing on TopMetal2.

Rails repeat every 3.78 um, nine tracks, against a reserved track every four
tracks, so the rails come in four kinds that repeat every 15.12 um. One VSS
rail in two lies midway between two reserved tracks and takes its stack
straight up. The other VSS rails lie on a reserved track, and every VDD rail
lies one track from one. Those keep their stack up to Metal4, and a short
Metal4 jog (0.42 or 0.84 um) takes it to the nearest free band, where Via4
and TopVia1 land. Metal4 is not reserved, and the jog lies under the
TopMetal1 strap, where the stack already blocks Metal2 to Metal4. Stacks are
two cuts wide, so they take two vertical tracks under each strap. In the run
above 5,222 of the 6,954 rail stacks were jogged. A Metal5 landing shape from
the rail would also serve a rail one track from a reserved track, but only
with a single Via4 cut, whose 0.2 um enclosure clears the chip wire's spacing
by 10 nm, so we use the jog for both kinds.

One strap per band is enough everywhere, so there are no bundles. The
largest macro current is about 7.3 mA (a 256x64 macro written every cycle,
63 pJ at 137.5 MHz), spread over four VDD straps that TopMetal1 feeds about
every 75 um, so no Metal5 segment carries more than about 0.5 mA against the
2 mA a 1.0 um strap may carry. A rail stack carries about 12 uA at the load
assumed below.

IR drop
-------

The specification allows 3% on each rail. We feed the grid where the chip's
grid would meet our pins. The chip is taken to have horizontal TopMetal2
straps 10 um wide, one for each supply every 100 um, with VDD at
y = 25 + 100 k um and VSS at y = 75 + 100 k um, so each TopMetal1 pin is fed
at its crossings with the chip straps of its own net (406 points for VDD, 364
for VSS). ``flow/scripts/pdn_ir.tcl`` writes these points, both as PSM
source files and as entries for the sign-off configuration, and runs PSM.

On the placed database of the run above, with every empty site filled, we
spread 100 mW over the cells by area, about three times what we expect of
30,000 cells, and gave each macro the power of one access every cycle (9 mW,
5 mW for the injection table).

.. list-table::
   :header-rows: 1

   * - supply
     - worst drop
     - average drop
   * - VDD
     - 20.2 mV (1.69%)
     - 0.31 mV
   * - VSS
     - 5.3 mV (0.44%)
     - 0.29 mV

A hand estimate gives about 1 mV: 0.1 mV along a rail between two straps,
0.5 to 1 mV through a stack, and under 0.1 mV along a TopMetal1 strap between
two feeds. PSM's worst nodes lie on a few rail segments, each flat across
the 75.6 um between two straps and 9 to 20 mV below the rail either side of
it. The same segments appear when the grid is rebuilt without the Metal4
jogs, so they do not come from the jogs. They are not explained yet, and
sign-off's own IR check on the real workload decides.

Clock trees
-----------

Each clock has its own tree, built with Liberty's fanout limit of 8 and with
every net above the leaf level on Metal4 and Metal5. The SRAM clock pins are
taken off the register tree and driven by a small tree of their own, one
branch per macro column, so that they are clocked about 1 ns ahead of their
interface flip-flops. The ``s_axi_aclk`` tree is shallower than the core's,
so a chain of buffers at its root brings its mean arrival to the core's,
because every path between the two clocks is timed as synchronous and an
imbalance inside the block adds to the 150 ps allowed between the pins.

The tree is built in the clock-tree stage on placement estimates. Once
routed and extracted, three targets below were missed (runs 14 and 15):
the register port's delay chain came 0.165 ns long, two SRAM clock pins
behind 540 and 630 um of branch wire came 0.733 and 0.757 ns ahead, and one
register hung on a trunk net beside its leaf buffers came 0.05 ns before
the next. ``make clock`` mends them after the ECO rounds, on the extracted
tree (``flow/scripts/clock_trim.tcl``, run inside one more ECO round by
``flow/scripts/clock_round.tcl``): whole stages come off the end of the
chain, a late SRAM leaf becomes a ``sg13g2_buf_16`` repeater half way along
its branch wire, and a register that early moves to the nearest leaf net of
its trunk. The stage then routes again the clock trunks that the rules
report finds off Metal4 and Metal5 (``flow/scripts/clock_layers.tcl``,
below). The clock layers passes move the wires of the SRAM branches, so
the closing round checks the SRAM leads once more and sizes up a leaf
buffer whose pin leads by less than 0.85 ns (run 30: ``u_record_ram1``
from 0.793 to 0.868 ns in ``make check-clocks``, and three others).

The chip's tree is balanced to this block's insertion delay, so the
insertion delay is a hand-off figure. The targets below are judged on the
arrival at the registers' clock pins, at the slow corner unless stated. The
skew of a clock is the latest arrival less the earliest, over all its
registers. A tenth of the period is the usual allowance.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - mean insertion delay of ``clk`` and of ``s_axi_aclk``
     - 2.5 ns
   * - skew of ``clk`` and of ``s_axi_aclk``
     - 0.73 ns
   * - mean ``s_axi_aclk`` arrival less mean ``clk`` arrival, slow and fast
       corners
     - within 0.10 ns
   * - SRAM clock pins ahead of the mean ``clk`` arrival
     - 0.8 to 1.2 ns

Manufacturability rules
-----------------------

``flow/scripts/rules_setup.tcl`` sets the three rules up from the technology
LEF, the cell LEF and Liberty. ``flow/scripts/rules_report.tcl`` counts the
violations of each on any floorplan, placed or routed database, and fails
when a rule is broken or cannot be judged.

.. list-table::
   :header-rows: 1

   * - rule
     - set up by
     - counted as
   * - clock nets above the leaf level on Metal4 and Metal5
     - the global router's clock layer range, which it gives to every clock
       net that drives no register, latch or macro clock pin, and which the
       detailed router follows through its guides
     - wires of such nets on other layers, outside one global routing cell
       (7.2 um) of their own cells, where the pin access guides allow lower
       layers
   * - one site of padding beside cells with six or more signal pins
     - ``set_placement_padding`` on every core master whose LEF has six or
       more signal pins (the scan flip-flops, ``mux4`` and ``a221oi``), sourced
       again before every stage that legalizes
     - such cells with a neighbour (fill aside) nearer than one site
   * - one Metal5 track in four left free
     - Metal5 tracks checked against the LEF pitch, and an obstruction on
       every reserved track
     - reserved tracks without an obstruction, and Metal5 shapes of any kind
       (wires, vias, grid, pins, fill) within the chip wire's spacing

The layer range alone does not hold every trunk. On a routed trial of this
floorplan 11 of 295 trunk nets left Metal4 for a few microns (33 shapes), for
example a 9.7 um hop on Metal2 halfway down a Metal4 trunk. Two causes were
found, and ``make clock`` ends with a clock layers step
(``flow/scripts/clock_layers.tcl``) that mends both:

* the incremental global route of the ECO rounds gives a rerouted clock
  trunk guides on Metal2 and Metal3, whatever layer ranges are set; a whole
  global route gives the same net Metal4 and Metal5. The step's first pass
  takes the wires off the trunks that the rules report finds and routes
  them again by a whole global route with Metal4 and Metal5 for every net,
  then by the detailed router with the flow's ranges (run 17: 204 shapes
  to 76);
* the detailed router still leaves those guides where a short way on
  Metal3 or Metal2 is cheaper to it, most often a Metal3 jog of about 3 um
  under a TopMetal1 stripe, where a rail stack's TopVia1 pad (4.0 by 1.26
  um) covers the trunk's Metal5 track. Restricting the detailed router to
  Metal4 and Metal5 leaves spacing misses at pins that it cannot mend (run
  17). Each later pass, in a session of its own, puts routing obstructions
  on the free Metal2 and Metal3 tracks round the shapes that the pass
  before left (``flow/scripts/clock_keepouts.tcl``) and routes those trunks
  again; the obstructions are removed before the fill. Run 19: 76 shapes
  to 27, 4 and 0, every pass routed clean.

A keep-out goes only where it keeps 0.6 um from grid shapes, so a jog
closer to a grid via than that may stay open. In run 29 one trunk kept a
3 um Metal3 jog 0.595 um from a rail stack's via through every pass. The
closing round (``make closing``, ``flow/scripts/closing_round.tcl``) that
ends the flow gives each shape that the rules report still finds an
obstruction of its own outline, which the routed wire shows to be clear of
fixed shapes, and routes the net again. The clock layers passes then run
once more on its database (run 30: 99 shapes, most of them on a branch
that the round's resized SRAM leaves put back to the router, to 13, 14, 3
and 0).

The rules report on the signed-off database of run 19 reads 0 on all three
rules: 565 clock trunks, all routed; 10,283 cells with six or more signal
pins checked for padding; 69,054 Metal5 shapes checked against the 870
reserved tracks.

The floorplan check, ``scripts/check_floorplan.py``, reads a placed database
and holds it to ``floorplan.json`` of the same run and to the targets above:
die and core, starting utilization, macro places, orientations and grid,
halos and channel density, pin edges, order and layers, supply pins on
TopMetal1 and nothing on TopMetal2, the router's layers, the Metal5 tracks and
their obstructions, and eight scan chains balanced within 2%.
