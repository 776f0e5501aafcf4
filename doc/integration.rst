Integrating batara_lct
======================

``batara_lct`` is a hard block of 2340.96 x 1462.86 um. The link test-set ASIC
carries two instances of it, one for each test port, and each sits directly
north of its port's four-lane lane block with the two stream interfaces
abutting. Everything the chip needs comes from ``make handoff``, which writes
the views of one routed database into ``build/handoff`` (``handoff.rst`` lists
them), and ``make checks`` holds those views to the targets below. Figures
marked run 10 were measured on run 10's routed base database by ``make
handoff`` and ``make checks``. Figures marked run 11 come from the ECO
database of run 11 and its whole sign-off. No chip-level placement has used
these views, and the only chip-level runs on them are the pin access, routing
and timing runs named below.

Placement
---------

Both instances are placed R0, each with its south edge on the north edge of
its lane block. The stream pins lie on that edge in the lane block's order, so
the pins of the two blocks meet without crossing. The north edge carries the
register port, the clocks and the resets, and faces the chip's interconnect.
The scan pins sit on the west and east edges at mid height of the datapath.

If the chip has to put a lane block north of its instance, that instance can be
placed MX. The stream pins then face north and keep their west-to-east order.
R180 and MY reverse the order of the stream pins and need a lane block wired
in the reverse order. Note that mirroring moves the reserved Metal5 tracks (see
below). Only R0 has been checked, by the pin-order check on the block itself.

Pin order
---------

``batara_lct.pins.csv`` is written from the routed database by
``scripts/targets.py pin-order``, one line a signal pin:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``edge``
     - ``south``, ``north``, ``west`` or ``east``
   * - ``index``
     - position along the edge, from 0, west to east on the south and north
       edges and south to north on the others
   * - ``pin``
     - port name, bits as ``tx_data[32]``
   * - ``direction``
     - ``INPUT`` or ``OUTPUT``, seen from the block
   * - ``layer``
     - pin layer, Metal4 on the south and north edges, Metal3 on the others
   * - ``x_um``, ``y_um``
     - where the pin's centre meets the die edge, from the block's lower left
       corner in R0

For example, the first lines read::

    edge,index,pin,direction,layer,x_um,y_um
    south,0,tx_valid,OUTPUT,Metal4,138.240,0.000
    south,1,tx_ready,INPUT,Metal4,150.720,0.000
    south,2,tx_data[0],OUTPUT,Metal4,163.200,0.000

Each stream runs west to east in the lane block's order. The handshake pins
come first, then the symbols, each as its eight data bits from bit 0 and then
its K flag, byte 0 first and the first word before the second. With the word
layout of ``interface.rst`` (word 0 in bits 35:0, K flags in bits 35:32 of
each word) the transmit group reads ``tx_valid``, ``tx_ready``,
``tx_data[0]`` to ``tx_data[7]``, ``tx_data[32]``, ``tx_data[8]`` and so on,
and the second word starts at ``tx_data[36]``. The receive group follows the
same order east of it.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - pins
     - first and last centre (run 10)
     - pitch
   * - ``tx_*``
     - south
     - 74
     - x = 138.24 to 1049.28 um
     - 12.48 um
   * - ``rx_*``
     - south
     - 74
     - x = 1291.20 to 2202.24 um
     - 12.48 um
   * - register port, ``mismatch_trig``, clocks, resets
     - north
     - 115
     - x = 896.64 to 1443.84 um
     - 4.80 um
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - west
     - 10
     - y = 339.36 to 430.08 um
     - 10.08 um
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - east
     - 8
     - y = 349.44 to 420.00 um
     - 10.08 um

The pins are 0.2 um wide and reach 0.8 um into the block. ``make
check-pin_order`` writes the order again from the database and fails if the
file differs from it, if the south edge leaves the lane block's order as
derived from ``interface.rst``, or if a pin is off its place in the
floorplan. The lane block's owner has not accepted the order yet.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - source
   * - ``clk``
     - 7.2727 ns (137.5 MHz)
     - the chip's clock generator
   * - ``s_axi_aclk``
     - 14.5454 ns (68.75 MHz)
     - ``clk`` divided by two in the chip's divider

The rising edges of ``s_axi_aclk`` must coincide with rising edges of ``clk``
and arrive at our pins within 150 ps of them, at every corner. The block times
every path between the two clocks as synchronous with one ``clk`` period as the
tightest case, so a larger skew at the pins is not covered by its sign-off.

The block's timing assumed the following at its pins:

* ``s_axi_aclk`` is a clock generated from ``clk`` (divide by 2), with no
  source latency on either pin;
* uncertainty of 0.22 ns for setup and 50 ps for hold within a clock, and the
  150 ps pin skew added on top between the clocks (0.37 ns and 0.20 ns);
* 5% on-chip variation on cells and nets;
* an ``sg13g2_buf_8`` driving each clock pin, an ``sg13g2_buf_4`` driving every
  other input, and 10 fF on every output;
* the port budgets below, counted from the mean clock arrival at the block's
  registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block, functional mode
     - outside the block, shift mode
   * - streams (``tx_*``, ``rx_*``)
     - 2.55 ns of each ``clk`` cycle
     - 10 ns of 40 ns
   * - register port and ``mismatch_trig``
     - 7.3 ns of each ``s_axi_aclk`` cycle
     - 10 ns of 40 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 3.64 ns (half a ``clk`` period)
     - 10 ns of 40 ns

The chip's tree must be balanced to the block's insertion delay. The timing
models carry it as their clock-tree arcs, the earliest and latest clock
arrival over every register and SRAM clock pin (run 30's models, under
``views/``, rising edge).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``s_axi_aclk``
   * - slow
     - 0.621 to 2.012 ns
     - 1.732 to 1.748 ns
   * - typ
     - 0.408 to 1.391 ns
     - 1.114 to 1.129 ns
   * - fast
     - 0.288 to 1.038 ns
     - 0.790 to 0.805 ns

The earliest ``clk`` arrivals are the SRAM clock pins, which are clocked about
1 ns ahead of their registers on purpose. Over the registers alone, run 11's
clock check gave a mean ``clk`` insertion delay of 1.665 ns with a skew of
0.692 ns at the slow corner, and the mean ``s_axi_aclk`` arrival 0.197 ns
later than the mean ``clk`` arrival. That offset is inside the block, and its
sign-off times it.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers in each clock domain. The chip can drive them from any
source and in any order. Assertion must reach the synchronizers within one
``clk`` period (the constraints bound the path from each pin to 7.2727 ns).
Release needs no timing at the pins, because each domain resynchronizes it.

.. list-table::
   :header-rows: 1

   * - pin
     - asserted alone
   * - ``rst_n``
     - It must stay low across at least one rising edge of ``s_axi_aclk``.
       The streams stop at once with ``tx_valid`` and ``rx_ready`` low, and the
       core returns to its reset state. The memories keep their contents. The
       register port stays in service, holds ``awready``, ``wready`` and
       ``arready`` low from the third ``s_axi_aclk`` edge after ``rst_n``
       falls to the sixth after it rises, and answers an access in flight
       with SLVERR.
   * - ``s_axi_aresetn``
     - The register port's outputs go idle and ``mismatch_trig`` goes low. The
       core keeps its configuration and its traffic. An access that the port
       had taken completes in the core, and its response is dropped.

Neither reset can make the other side perform or replay an access.
``interface.rst`` (section Resets) gives the exact behaviour.

Test mode and scan
------------------

In functional mode the chip must hold ``test_mode`` and ``scan_en`` at 0. For
scan shift the tester sets both to 1, holds both resets released and drives
``clk`` and ``s_axi_aclk`` in phase at 25 MHz (40 ns). ``test_mode`` bypasses
the four reset synchronizers, and ``scan_en`` selects every flip-flop's scan
input and opens every clock gate.

Every flip-flop is on one of eight chains. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. The lengths below come from the chain report
of run 10's flow (``scan_chains.rpt`` in the flow's reports).

.. list-table::
   :header-rows: 1

   * - chain
     - pins
     - flip-flops
     - ``s_axi_aclk`` flip-flops
     - lockup latches
   * - 0, 1
     - west
     - 1,138 each
     - 0
     - 0
   * - 2
     - west
     - 1,137
     - 0
     - 0
   * - 3
     - west
     - 1,137
     - 32
     - 2
   * - 4, 5, 6
     - east
     - 1,137 each
     - 0
     - 0
   * - 7
     - east
     - 1,137
     - 66
     - 2

That is 9,098 flip-flops. A lockup latch (``scan_lockup_*``) sits wherever a
chain passes between the two clocks, so the chain shifts correctly with up to
half a shift period of skew between them. The four synchronizer first stages
are on chain 7, each followed by its own second stage. The order of the
flip-flops in each chain is listed in the chain report and can be traced in
``batara_lct.v``. No separate scan-order file is handed off. ``make checks``
shifted a random pattern through all eight chains of run 11's netlist in
exactly their lengths (1,438 shift cycles at 40 ns).

Power
-----

The block's supply pins are its TopMetal1 straps, vertical and 4.0 um wide,
with a VDD strap every 75.6 um from x = 35.2 um (31 straps) and a VSS strap
every 75.6 um from x = 73.0 um (30 straps), running from about y = 18.3 um to
y = 1444.18 um. There is nothing of the block on TopMetal2. The chip's grid
runs horizontal TopMetal2 straps across the block and drops TopVia2 wherever a
strap crosses a pin of its own net.

The specification allows 3% static IR drop on each rail, shared between the
block and the chip. Run 11's sign-off found the block's own drop with ideal
supplies on all its TopMetal1 pins, at the workload's 130.8 mW (typical
corner):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block (run 11)
     - left for the chip
   * - VDD
     - 5.42 mV (0.45%)
     - 2.55%
   * - VSS
     - 6.05 mV (0.50%)
     - 2.50%

That figure assumes the pins are fed along their whole length. The floorplan
study (``floorplan.rst``, section IR drop, which names no run) fed the grid
only where a chip grid of 10 um TopMetal2 straps, one for each supply every
100 um (VDD at y = 25 + 100 k um, VSS at y = 75 + 100 k um) would cross our
pins, on a placed database with 100 mW spread by area. It gave 1.69% on VDD and
0.44% on VSS. That case has not been measured on a routed database, so a chip
grid sparser than this one is not covered.

Reserved Metal5 tracks
----------------------

One Metal5 track in four belongs to the chip. The block's Metal5 tracks are at
the technology pitch of 0.42 um, and the reserved ones lie at
y = 1.26 + 1.68 n um from the block's bottom edge in R0 (870 tracks), each open
from the west edge to the east edge. A chip wire on one must be the minimum
Metal5 width (0.2 um). The block keeps every shape of its own at least the
chip wire's half width plus the Metal5 spacing from each track, so the
abstract leaves a 0.68 um opening centred on it. Placed MX, the tracks lie at
y = 1.68 n um from the bottom edge instead, because the block is 1462.86 um
tall. The chip must place each instance so that these lines fall on its own
Metal5 tracks.

Run 11's rules report found no shape of the block on a reserved track.

Timing models
-------------

Each corner has two functional-mode models, a late one
(``batara_lct_slow.lib``, ``batara_lct_typ.lib``, ``batara_lct_fast.lib``)
and an early one (``batara_lct_slow_early.lib`` and so on). Both are written
in one session with only the corner's Liberty loaded and the SPEF copy that
sign-off reads for that corner. They differ only in the clock-to-output
arcs, which give the latest arrival in the late model and the earliest in
the early one. Read the late model as the corner's max library and the early
one as its min library, with the kit's cells of the same corner:

.. code-block:: tcl

    read_liberty -corner slow -max batara_lct_slow.lib
    read_liberty -corner slow -min batara_lct_slow_early.lib

With scenes, ``define_scene`` takes them as ``-liberty_max`` and
``-liberty_min``. A chip that reads the late model alone times hold at the
lane block with the latest arrival, which is up to 2.352 ns too late on
``tx_data`` at the slow corner (run 10).

.. list-table::
   :header-rows: 1

   * - model
     - standard cells
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``

A model gives each input's setup and hold against its clock pin, each output's
clock-to-output as a table over the load, and the block's clock insertion
delay. It holds no on-chip variation and no clock uncertainty, so the chip
applies its own (the block used 5% and the uncertainties above). The hand-off
SDC files are for reading the block on its own, and their port delays name
registers inside the block, so a chip-level SDC must put the instance path in
front of them.

On ``tx_data`` (66 switching bits) the earliest arrival is much sooner than
the latest, because the output skid buffer's select fans out to every bit.
The spread is 2.352 ns at the slow corner, 1.406 ns at typical and 0.856 ns
at fast (run 10, ``clk`` to ``tx_data[58]``, fall).

``make check-models`` times the block itself at each corner, with the same
constraints, parasitics and libraries, and compares every arc of both models.
On run 10's database all 832 arcs of each of the six models agreed within
1.73 ps, the early models' clock-to-output with the earliest arrival. A
netlist with one instance and a flip-flop capturing ``tx_data[58]``, read in
OpenSTA with the slow pair as above, gave a min arrival of 2.194 ns and a
max arrival of 4.546 ns at the flip-flop (run 10). One limit remains:

* The constraints drive each data input through an ``sg13g2_buf_4``, and its
  delay (about 10 ps at ``rx_valid``, slow corner, run 10) is inside the setup
  and hold arcs. The chip's own driver adds it again, so setup reads that much
  worse and hold that much better than they are.

There is no model of the shift mode.

Abstract
--------

``batara_lct.lef`` describes the block for the chip's router:

* signal pins on their own layers and places as in the database (Metal4 on
  the south and north edges, Metal3 on the west and east edges);
* ``VDD`` and ``VSS`` pins on TopMetal1 alone, and a TopMetal1 obstruction
  between them, so that TopMetal1 is open exactly over the supply pins;
* obstructions on Metal1 to Metal4 over the whole block except a window at
  each pin, and on Metal5 over the whole block except the reserved tracks;
* nothing on TopVia2 or TopMetal2;
* the antenna areas of the cells behind each signal pin: on inputs the gate
  area (``ANTENNAGATEAREA``, with ``ANTENNAMODEL OXIDE1``) and on outputs,
  and on inputs with an antenna diode inside the block, the diffusion area
  (``ANTENNADIFFAREA``), each on the pin's layer.

The abstract gives no partial metal areas, so the chip's check counts only
the chip's own wires on a net against its gate area. The block's wires up to
each pin pass the block's own antenna check, but a long block-side wire on
the pin's layer adds to the chip's wire on that layer, which the chip's check
does not see.

Each window is the pin grown by one routing pitch of its layer (0.48 um on
Metal4, 0.42 um on Metal3) and clipped at the die edge, so a chip wire of
minimum width enters the pin from outside the block with at least 0.42 um
to the obstruction on either side. ``handoff_lef.tcl`` cuts the windows
from the database's pins with odb's polygon sets.

``make check-abstract`` holds the LEF to the database and to these rules, and
``make handoff`` keeps no LEF that fails. A Metal5 opening that is not a
reserved track or a pin's window, a reserved track covered anywhere along its
length, a gap in the Metal1 to Metal4 obstructions away from the pins, a pin
under an obstruction or within the layer's spacing of one, a supply pin off
TopMetal1, a supply pin under the TopMetal1 obstruction, a gap in that
obstruction away from the supply pins, any shape on TopMetal2 and a pin's
antenna area that differs from the sum over the cells on its net each fail
it. The chip reaches the supply pins from TopMetal2 through its own vias.

On run 10's database the abstract has 18 pin windows on Metal3 and 263 on
Metal4, with 870 of 870 reserved tracks open. OpenROAD's pin access
(``pin_access``, Metal2 to Metal5) on a chip with one instance of it found
1,124 planar access points and no pin without one. Detailed routing of every
tenth pin (28 nets) straight out to a chip pin then gave no violation. Note
that the earlier abstract without windows gave the same two results, because
this router accepts a pin at the block edge under a macro obstruction. The
windows are for routers and checks that honour the obstruction.

What has been run
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result on run 10's database
   * - ``models``
     - passes: all 832 arcs of each late and early model within 1.73 ps at
       all three corners
   * - ``pin_order``
     - passes, 281 pins, 148 on the south edge in the lane block's order
   * - ``abstract``
     - passes: 281 signal pins in their windows, 870 of 870 reserved tracks
       open
   * - ``views``
     - passes, 281 signal ports in the floorplan, the LEF, the netlist and
       the three late models
   * - ``checks-fail``
     - passes, all 30 cases failed with their expected reason

No chip-level run has used the views beyond the pin access, the routing of
28 pins and the one-flip-flop timing read above. The hand-off SDC has not
been read at chip level, and the MX placement has not been tried.
