Batara-LCT design plan
======================

Batara-LCT is the traffic generator and link conformance tester of one test
port. It sends descriptor-driven frames on six virtual channels (VCs) to the
device under test through the port's four-lane lane block, and it checks the
frames that the device sends back: sequence, payload and CRC, with retries,
reordering and losses told apart from errors. The block is one hardened level,
``batara_lct``, implemented flat on IHP SG13G2 with OpenROAD-flow-scripts.
Two instances sit on the chip, each abutting its lane block on the south edge.

What is seen at the ports and registers is specified in ``interface.rst``.
This page explains how the design does it, and derives its sizes, clocks,
floorplan and budgets. ``units.rst`` lists the signals between the units.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 7.2727 ns (137.5 MHz)
     - everything except the AXI4-Lite engine
   * - ``s_axi_aclk``
     - 14.5454 ns (68.75 MHz)
     - ``axil_port`` and ``mismatch_trig``

The link carries 250 Mword/s on four 2.5 Gbaud lanes, which is two words per
cycle at 125 MHz. We run the core 10% faster (137.5 MHz) so that retry bursts
from the lane block never stall the transmit pipeline.

The chip's clock generator divides ``clk`` by two to make ``s_axi_aclk``, and
both arrive with their rising edges aligned. We declare ``s_axi_aclk`` as a
clock generated from ``clk``, so every path between the domains is timed
synchronously, with one ``clk`` period as the tightest case. The two pins come
from separate branches of the chip's tree, so integration must keep the skew
between them within 150 ps. The constraints add this figure to the setup and
hold uncertainty of every path between the two clocks, in both directions.

Because the AXI side only sees every other ``clk`` edge, a signal that crosses
between the domains is a level held for a whole ``s_axi_aclk`` cycle. The
request and response use a toggle handshake, and each side acts once on each
change. A one-cycle ``clk`` pulse is never sent to the AXI side.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and the tester drives both clocks at 25 MHz. Scan uses
eight chains, balanced within 2%, with a lockup latch wherever a chain changes
clock, and no chain ends on a synchronizer's first stage.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Each is also synchronized into the other
domain, which gives four synchronizers: ``u_core_reset``, ``u_axi_reset``,
``u_axi_reset_core`` and ``u_core_reset_axi``. ``test_mode`` bypasses all four.

The handshake between the domains is where a reset can do harm. A
flip-flop that samples one that another reset tree clears asynchronously to
its own clock can catch the clear at its edge, go metastable, or take half of
a change. So every flip-flop that the other domain samples changes only on
its own clock edge while either domain runs, and each side learns of the
other's reset only through two flip-flops.

``axil_port`` keeps ``req_toggle`` and the request registers through either
reset alone, and only the two resets together clear them. They change only
when an access is accepted, so the core never sees a request that the port
did not hand over, and an access that the port accepted runs to its end in
the core even if the register port is reset. ``ctrl_regs`` copies the address,
data and strobes when it takes the request, and its access state, memory
requests and configuration are reset by ``core_rst_n`` alone.
``ack_toggle``, ``ack_rdata`` and ``ack_err`` are also cleared only by the
two resets together. The response is loaded in one edge and ``ack_toggle`` is
set equal to the request toggle in the next, so a core reset that lands
between the two can only let a complete response through.

After a core reset, ``ctrl_regs`` waits four cycles and then takes the port's
``req_toggle`` as both its copy of the request toggle and its ``ack_toggle``,
before it takes any request. That drops an access that was in flight. The
port sees the core reset through two flip-flops, drops its readies at the
next edge and answers a waiting access with SLVERR, all before the core takes
over the toggle, so the port never takes that change for an answer. The port
accepts a new access only when its sampled ``ack_toggle`` equals
``req_toggle``, so after a register port reset it waits for an access still
running in the core. ``mismatch_trig`` samples ``log_nonempty``, which the
core reset clears, through two flip-flops.

The memories have no reset. Their wrappers reset only the enable registers,
and keep address and data registers without a reset, so a reset that asserts
just after a macro's clock edge cannot move the address inside the macro's
hold time. A write that the macro has already taken stays written, and the
interface page states this for an access interrupted by a core reset.

Transmit path
-------------

Each VC has a generator that runs a list of descriptors. A descriptor covers a
run of frames with one length and pattern, and each generator holds the
current descriptor and one prefetched. The scheduler grants one frame at a
time, and the frame builder, injector and output register carry it to the
pins.

.. list-table:: Transmit pipeline, cycle 0 is the grant
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - scheduler registers the grant and the time base
   * - 1
     - generator sends the SOF and time-stamp words; the frame's record is
       captured here, its payload start state computed in cycle 2, and the
       record write reaches ``record_store`` in cycle 4, a cycle before the
       SOF reaches the pins
   * - 2
     - VC mux register
   * - 3
     - CRC register
   * - 4
     - packing register, EOF filled in with the CRC
   * - 5
     - output register drives ``tx_data`` (injection applied on the way in)

Ahead of cycle 0 the scheduler works in two registered steps. It registers
the set of eligible VCs that tie on profile and priority, and then the
candidate that round robin picks from that set. The hold of each VC is
registered as well, and it counts a frame granted in the same cycle.

The SOF word reaches the pins in cycle 5, two cycles inside the limit of 7.
``tx_ready`` is registered at the port, and a skid buffer at the output takes
the one beat that is already on its way when ``tx_ready`` falls. Each stalled
cycle delays the frame by one cycle, and the bound counts only cycles with
``tx_ready`` high, because a stalled lane block takes no word.

The stream has two word positions per cycle. The scheduler counts the words
it has committed (each frame's ``L + 3`` words from its descriptor, and each
control word) and grants a frame only when its SOF will find at most one word
of earlier frames ahead of it at the packing stage. The stream then never has
an idle word while a VC is eligible, and no frame waits more than one beat
after its grant. The tail of one frame and the head of the next, even of the
same VC, can share a beat.

For full rate on a single VC the generator must have the next frame ready when
the current one ends. The next descriptor is fetched while the current one
runs, and a fetch takes at most 8 cycles (arbitration, the memory's three
cycles and the generator's set-up). A descriptor of at least 16 words (8
cycles at two words per cycle) therefore hides the fetch of the one after it.
A single VC of one-frame descriptors of 4 words, the case that the first
review of this plan worked through, runs at 4 words in 5 cycles (0.8 words per
cycle); the interface page states the bound.

Hold and window
...............

A record is written for every frame at index ``(VC, seq mod 64)``, and is read
when the frame returns. The scheduler holds a VC whose next transmit sequence
number is 48 or more ahead of its checker's expected number ``E``. Records of
``E - 16`` to ``E + 47`` are therefore never rewritten while their frames can
still be classified, which is what the window of 16 behind and 48 ahead needs.

At full rate a VC of minimum frames sends a frame every two cycles, so the 48
frames that the hold allows last 96 cycles. A loop delay up to 82 cycles keeps
full rate, because the transmit pipeline, the checker and the scheduler's hold
decision take the other 14 cycles. Above it the VC sends 48 frames in the loop
delay plus about 14 cycles.

Losses
......

A lost frame must not stop its VC. With the hold at 48 ahead, a loss declared
only when a frame arrives 48 ahead would never be declared, because the hold
stops that frame from being sent. We therefore declare ``E`` lost when a
frame arrives 32 to 47 ahead of it, which the scheduler can always send, and
close each such gap one at a time. A burst of losses at the end of a run
leaves nothing to arrive, so a per-VC time-out (``LOSS_TIMEOUT``) closes every
open number up to the VC's next transmit number, one per cycle.

A frame that fails its CRC is never trusted for its VC or sequence number. It
counts as a CRC error, does not set its window bit, and its number is closed as
lost later. The CRC covers the SOF word's data, so a bit error in the VC or the
sequence number fails the CRC instead of showing up as a reorder, a retry and
a loss.

Receive path
------------

.. list-table:: Receive pipeline, cycle 0 is the port register
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - port register
   * - 1
     - parser: SOF and EOF in either position, VC and sequence from the SOF,
       CRC advanced; record read issued
   * - 2
     - record read in the macro
   * - 3
     - record data at the wrapper's output register
   * - 4 on
     - checker regenerates the payload from the record and compares; the
       payload waits in a shared delay line to line up
   * - EOF
     - window check-and-set in one cycle, with the CRC result

The SOF arrives at least one cycle before its EOF. The checker computes the
distance ``d`` of the frame's number from ``E`` and its window position at the
SOF, so the EOF cycle only sets one bit, counts the received numbers after
``E`` and moves the window. Back-to-back frames of one VC are then accepted.

The record memories serve both paths. Frames are at least two cycles long, so
each bank sees at most one transmit write and one receive read per frame. The
receive read has priority, the transmit write waits in a four-entry queue,
and a read that matches a queued write takes its data from the queue.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - instance
     - users
   * - descriptors
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_desc_ram``
     - generators read, AXI writes and reads
   * - injection table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``u_inject_ram``
     - injector reads, AXI writes and reads
   * - records, VCs 0 to 3
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_record_ram0``
     - transmit writes, receive reads, AXI reads
   * - records, VCs 4 to 7
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_record_ram1``
     - as above
   * - log, data
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_log_data_ram``
     - checkers write, AXI reads
   * - log, information
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``u_log_info_ram``
     - as above
   * - transmit statistics
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_tx_stats_ram``
     - port A reads, port B writes
   * - receive statistics
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``u_rx_stats_ram``
     - as above

The macros' clock-to-output is 5.2 to 5.3 ns at the slow corner, against a
period of 7.27 ns. Every read goes straight from the macro pins into a
flip-flop at the pins, and the data is used in the next cycle. The macros'
data and address hold times are large (1.05 ns and 0.85 ns at the slow corner),
so their clock pins are clocked about 1 ns ahead of their interface
flip-flops. That meets input hold without delay cells and gives the read path
the same nanosecond. ``A_DLY`` is tied high and the write masks are tied
high.

The statistics pipeline reads on port A, adds, and writes on port B, and
forwards in-flight values so that back-to-back events on one counter are
exact. Frequent events are coalesced in narrow accumulators that a fixed sweep
drains, one counter per cycle.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV on cells and
nets.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - ``clk`` period
     - 7.27 ns, less 0.22 ns setup uncertainty
   * - logic between flip-flops
     - about 6.1 ns after clock-to-output, setup and derate
   * - macro read
     - 5.6 ns derated; with the macro clocked 1 ns early, about 2 ns for the
       wire into the capture flip-flop
   * - stream input and output
     - 2.55 ns outside, so about 4.3 ns inside to or from a flip-flop at the
       pins
   * - AXI4-Lite input and output
     - 7.3 ns outside on 14.55 ns, so about 7.0 ns inside
   * - between ``clk`` and ``s_axi_aclk``
     - one ``clk`` period, less 150 ps of pin skew
   * - hold
     - 50 ps uncertainty at both corners, 200 ps between the two clocks

Size
----

The plan estimated about 29,000 cells at eight VCs. ``VC_COUNT`` sets the
number of generators and checkers and moves the count most. The record
memories hold 512 records and the window needs 64 per VC, so the memories
allow at most eight VCs.

The first synthesis of the full RTL (OpenROAD-flow-scripts, Yosys and ABC,
buffers inserted by ABC and tie cells not counted) gave these counts.

.. list-table::
   :header-rows: 1

   * - ``VC_COUNT``
     - logic cells
     - flip-flops
     - standard-cell area
   * - 8
     - 55,100
     - 9,296
     - 0.97 mm2
   * - 6
     - 47,200
     - 8,526
     - 0.84 mm2
   * - 6, after the timing fixes
     - 49,340
     - 9,044
     - 0.86 mm2

Both lie far above the estimate, so we set ``VC_COUNT`` to 6, the count in
the accepted range nearest 30,000, and correct the planned size to about
49,000 cells, the count after the placed-timing fixes. Throughput and
latency are the same at any count. The units
that grew most against the plan are the checkers (about 2,200 cells each
against 1,000: window shifter, payload generator and compare, latency
maximum), the generators (about 1,400 against 800: two descriptors and two
payload words of state), the scheduler (3,900 against 1,700: credits, control
word requests and the 64-slot schedule) and the statistics (about 3,300 and
5,200 against 1,000 each). A statistics counter can take up to three events a
cycle, so each counter that exists needs a 9-bit accumulator to last one
sweep of 66 or 130 counters, and each such accumulator costs about 40 cells.

Scan
----

Scan flip-flops replace the plain ones after synthesis and before placement,
so placed timing includes them. Chains are stitched by location after
placement into eight chains, four entering and leaving on the west edge and
four on the east edge.

RTL freeze
----------

The RTL was frozen at ``843d13a``, whose last change made a restarted VC
fetch its descriptor again. Since then it has changed once, at ``88fa0e3``,
for the five faults of rows P1 to P5 in ``design_review.rst``, and the block
was laid out again from it. From freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names
that reason. CI runs coverage (90% of lines and of branches) and mutants
with the bench from freeze on. Timing closure after freeze is done in the
flow and by ECO on the routed database, not in the RTL.
