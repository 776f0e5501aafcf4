Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second pass covered the window and
loss rules, the CRC coverage, the reset of each clock domain and the skew
between the clock pins. Each row gives the failing case, its severity, the
fix in the plan or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - VC 3 alone sends 4-word frames, one descriptor each. The next
       descriptor arrives 4 to 5 cycles after the grant, so the VC sends 4
       words every 5 cycles (0.8 words per cycle).
     - serious
     - A descriptor covers a run of frames and each generator holds one
       prefetched descriptor. Full rate holds when each descriptor lasts at
       least 8 cycles, which the interface page states.
     - bench ``test=single_vc``: one VC at the bound gives 2.000 words per
       cycle, and one below it shows the stated shortfall.
   * - R2
     - 5-word frames on VCs 1 and 2 alternating. A grant rule based on
       packer room leaves idle words (1.54 words per cycle) or delays a SOF to
       8 cycles after its grant.
     - serious
     - The scheduler counts committed words and grants when the new SOF finds
       at most one word ahead of it at the packing stage.
     - bench ``test=workload``: 4-, 5-, 6- and 8-word frames with control
       words, ``tx_words_per_cycle`` 2.000 and ``grant_to_tx_cycles`` at
       most 7; bench ``test=alternate``.
   * - R3
     - VC 0 alone at full rate with a loop delay over 128 cycles. Frame
       ``n + 64`` rewrites record ``n`` before frame ``n`` returns. A retry
       60 behind is checked against the wrong record at any loop delay.
     - serious
     - Window of 16 behind and 48 ahead, the scheduler holds a VC 48 ahead of
       its checker, and the checker compares the record's sequence number
       with the frame's.
     - bench ``test=long_loop``: loop delay above 96 cycles, no false
       mismatch, the stated rate, and retries at 16 and 17 behind.
   * - R4
     - The record as first planned needs 81 bits against 64.
     - moderate
     - The time stamp travels in the frame, and the record holds 49 bits.
     - Record layout in the interface page; the bench takes latency from the
       time-stamp word.
   * - R5
     - One VC at full rate keeps a record bank busy every cycle, so an AXI
       record read never finishes or starves the write queue.
     - moderate
     - AXI reads records only while transmission is stopped, SLVERR
       otherwise.
     - bench ``test=registers``: a record read during traffic gives SLVERR,
       one while stopped returns the record.
   * - R6
     - After an odd number of accesses, ``s_axi_aresetn`` alone clears the
       request toggle and the core sees a new request. ``rst_n`` alone makes
       the core replay the last access.
     - serious
     - Each end of the handshake is cleared only while both resets are
       asserted. After a core reset the core takes the port's request toggle
       as seen before it acts, and the port answers the access in flight with
       SLVERR (row P4).
     - bench ``test=resets``: each reset alone in mid-traffic, after odd and
       even numbers of accesses, and an access in the first cycle after each
       reset ends.
   * - R7
     - The injector corrupts frame 20 of VC 1 and the device drops it. Frames
       21 to 83 are classed as reordered, later ones as errors, and after the
       wrap as retries.
     - serious
     - A gap is declared lost when a frame arrives 32 to 47 ahead of it, or
       by the per-VC time-out, and the expected number moves past it.
     - bench ``test=losses``: dropped frames, the checker recovers and the
       lost count equals the frames dropped.
   * - R8
     - A 255-word frame missing word 3 mismatches two words a beat for 126
       cycles, and a log written once a cycle loses half of them uncounted.
     - serious
     - One entry per cycle for the first mismatching word of a beat, a flag
       for a second, every word not logged counted, and the log freezes when
       full.
     - bench ``test=log``: logged plus dropped equals the mismatching words,
       and the log holds the first entries in order.
   * - R9
     - A grant with ``tx_ready`` low in cycles 3 and 4 puts the SOF at the
       pins in cycle 8.
     - moderate
     - The bound counts cycles with ``tx_ready`` high, and the injector is
       merged into the output register (SOF at the pins in cycle 5).
     - bench ``test=stall``: ``tx_ready`` low one cycle in eleven, the bound
       checked on every frame.
   * - R10
     - Rails every 3.78 um against reserved Metal5 tracks every 1.68 um: one
       rail in four lies on a reserved track and only rails midway between
       two can take a TopVia1.
     - serious
     - No via stack puts metal on a reserved track. Rails reach their TopVia1
       through short Metal5 landing shapes or a short Metal2 offset.
     - check_power_grid and the rules report on the floorplan database in CI,
       and again on the routed database.
   * - R11
     - Channel A at 70 um holds the statistics pipelines, four macros'
       wrappers, tie and hold cells: 88% before the tree and repair.
     - serious
     - The statistics pipelines move to the centre column, and channel widths
       are set from their contents at no more than 60% density.
     - Density and congestion maps of the channels at placement and global
       route, in ``runs/``. Runs 08 and 09 traced the last global-route
       overflows to channel B's inner mouth, and the macros now stand one
       halo off the core's side edges so that each channel has two exits
       (run 09d, no overflow). On the routed database some wrapper
       registers stand on the far side of their macro, and their read data
       detour round it (``u_desc_ram``'s ``A_DOUT[37]``: 208 um apart, 955 um
       routed, 200 fF against 64). The ECO buffers such pins (run 11), and
       the wrappers are not yet held in their channels. Run 12 fenced whole
       wrappers, which channel B east cannot hold; run 13 gives the SRAM
       clock leaves a straight wire each along their channels.
   * - R12
     - Macro data hold 1.05 ns and address hold 0.85 ns at the slow corner
       need about two delay cells per input, about a thousand cells.
     - moderate
     - The macros are clocked about 1 ns ahead of their interface flip-flops,
       and the masks are tied high.
     - Hold at both corners in the sign-off run, with the count of hold
       buffers at the macro pins in the run record. Run 07 clocks the SRAM
       pins at 0.95 to 1.04 ns against the core registers' mean of 1.99 ns
       (slow corner), and hold repair after the tree falls from 458 to 201
       buffers. In run 10 the SRAM pins sit at 0.94 to 1.03 ns against a
       1.98 ns mean, with 209 hold buffers after the tree and 31 more in the
       ECO, and sign-off of the routed ECO database meets hold at the slow,
       typical and fast corners in both modes. Run 11's two ECO rounds add
       33 and 11 hold buffers, and sign-off reads 0.04 ns of hold slack.
       Run 14's four rounds add 33, 8, 1 and 0, and its whole sign-off
       reads 0.018 ns of hold slack (SIGNOFF PASS).
   * - R13
     - With the flow's core margin the core comes to 54% utilization, and
       the macros leave about 8 um at the sides. Metal5 tracks at 0.48 um.
     - minor
     - Utilization is taken on the synthesized netlist with scan flip-flops
       and the real core margin, halos are at least 20 um, and Metal5 tracks
       are made at 0.42 um.
     - The floorplan check in CI.
   * - S1
     - Frame 0 of VC 0 fails its CRC, frames 1 to 47 arrive as reordered, and
       the hold at 48 ahead stops the frame that would declare the loss. The
       VC never sends again.
     - serious
     - Loss is declared at 32 to 47 ahead, which the scheduler can always
       send, and a per-VC time-out closes losses that no later frame
       follows.
     - bench ``test=losses``; both Murphi models (deadlock).
   * - S2
     - The CRC covered only data words, so a bit error in the SOF's sequence
       number passed the CRC and gave a reorder, a retry and a loss.
     - serious
     - The CRC covers the SOF word's data bits, in the frame builder, the
       parser and the model.
     - bench ``test=inject``: a symbol injection on the SOF's sequence byte
       gives a CRC error.
   * - S3
     - An AXI reset could create an access in the running core, if the core
       saw the cleared request toggle for an edge before its own end was
       cleared.
     - serious
     - A register port reset no longer changes the request registers, so
       the core never sees a toggle that the port did not send (row P5).
     - bench ``test=resets``, and ``scripts/reset_skew_sim.sh``, which clears
       the two synchronizers of ``s_axi_aresetn`` 2.5 ns apart.
   * - S4
     - The skew between the ``clk`` and ``s_axi_aclk`` pins was not in the
       hold budget, so a crossing closed at zero slack fails at the chip.
     - moderate
     - Integration keeps the pin skew within 150 ps, and the constraints add
       it to the uncertainty between the two clocks in both directions.
     - Sign-off timing of the crossings with the added uncertainty.
   * - S5
     - A core reset just after a macro's clock edge cleared the wrapper's
       address register inside the macro's hold time, so another entry could
       be written.
     - serious
     - The wrappers reset only the enables, never the address and data
       registers. A memory write answered with SLVERR leaves the old or the
       new word.
     - bench ``test=resets``: a core reset during descriptor writes leaves
       every other entry unchanged. The hold window itself is not visible in
       zero-delay simulation.

Floorplan review of the SRAM interface regions
----------------------------------------------

The third attempt at the SRAM net target (run 23) changed the macro
arrangement. Each macro's interface flip-flops were held in a region in
front of its pins, and the channels were sized for them, which took
channel B from 62.66 to 70.22 um and moved row 4 7.56 um south. While the
run went on, the floorplan had a review of its own by the method above, on
run 23's floorplan and placed databases. The change did not land, because
its timing does not close (``runs/23_sram_regions_channel_b.rst``), so the
arrangement above still stands. Findings F2 and F3 hold for it too.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The floorplan counted each channel side at 60% over its whole length,
       while the regions pack at 70% over the macro's pin span and keep two
       free rows. They agreed on channel B only by chance. Channel B west
       by the first rule needs 4 rows (6,760 um2), but the injection table's
       region needs 5 rows over its 410 um pin span plus 2, and with 4 rows
       its region would reach into the column and not be made.
     - moderate
     - In the attempt, ``floorplan.py`` read each macro's pin span and took,
       for each side, the larger of the two counts: the contents at 60%, or
       each region at 70% over its pin span plus two tie rows. It handed
       the density and tie rows to ``sram_regions.tcl``. Not in the flow.
     - Run 24's floorplan: channel B 7 rows by both counts, channel A 12
       (13 whole rows), the same macro places as run 23.
   * - F2
     - The plan puts the injector's prefetch and the log write port in
       channel B. The log write port alone has 335 flip-flops (22,489 um2
       after scan and padding), which would need about 14 more rows, and
       placement spreads it over the datapath, the column and channel A
       (run 23's placed database).
     - moderate
     - None. Channel B holds the wrappers' interface registers, which is
       what the macros' timing and the SRAM net target need. The write
       port takes the results of the eight checkers spread along the band,
       so in channel B it would carry more nets round ``u_record_ram1`` than
       the 64 write-data nets that cross there now.
     - The SRAM net check (``make check-sram_nets``) and timing of the
       write paths at sign-off.
   * - F3
     - The 49 record write-data flip-flops are still shared by both record
       macros and join no region. They stand in the column, 120 to 330 um
       from ``u_record_ram0`` and 364 to 577 um from ``u_record_ram1``.
     - minor
     - None. Keeping them apart needs per-bank write data in
       ``record_store`` or a keep on the used bits only, about 3,100 um2.
       Their nets reach both macros, so each stays near its half-perimeter.
     - ``make check-sram_nets``: 1 of them over the target on run 21's
       database (``u_record_ram1`` ``A_DIN[4]``, behind a repair buffer).
   * - F4
     - The attempt's commit changed the sizing rule and the channel figures
       but not the documents, and had no run record.
     - minor
     - The record of run 23 gives the rule and its figures. The floorplan
       document keeps the arrangement in the flow and lists the attempt.
     - ``runs/23_sram_regions_channel_b.rst``, ``doc/floorplan.rst``.

The review also recomputed the rows of each channel side from the
floorplan's cell data, the free rows' density at placement (29 to 47%), the
tracks across channel B and the crossings beside ``u_record_ram1`` at
placement (73 of about 85 at the east edge, 166 of about 187 at the column
end), the power grid's vias on the lowered record macros (272 VDD and 204
VSS cuts each, as on the unmoved macros) and the new row logic. It did not
check the tree, hold repair, routing after the tree, timing or IR drop.

Faults found at the ports after layout
--------------------------------------

These were found by driving the ports of release 1.3 against the interface
page and by reading the reset crossings. Each was mended at its cause in the
RTL, and each has a test that fails on release 1.3 and passes on the mended
design. The extra bench (``[[extra_bench]]`` in ``signoff/batara_lct.toml``)
runs the first four directed tests.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - VC 4 is held at 48 open numbers and times out. The sweep releases the
       hold, and when it reaches 48 a new sweep starts at once at the live
       transmit number. 82 numbers are declared lost and 34 frames returned
       150 cycles after sending are counted late.
     - serious
     - The quiet count also restarts when a sweep starts or ends.
     - ``test=sweep_restart``: exactly 48 lost, no late frame.
   * - P2
     - ``LOSS_TIMEOUT`` is written 400 and then 0 with the count far below 400.
       For one cycle the checker saw a time-out of 0 with the time-out on,
       and every VC with an open number declared ``E`` lost.
     - serious
     - The time-out is on exactly while the live ``LOSS_TIMEOUT`` is nonzero,
       and a sweep step needs it. The FCT count follows the live
       ``FCT_INTERVAL`` in the same way.
     - ``test=timeout_zero``: six delays, two VCs with open numbers and one
       without. Nothing is declared lost.
   * - P3
     - Injection entries with 0 frames to pass in a row hit frames 0, 1, 3
       and 7 of back-to-back 4-word frames instead of 0, 1, 2 and 5. The next
       entry was read only when the one read ahead became current.
     - serious
     - Two entries are read ahead, with two table reads in flight.
     - ``test=inject_row``: 4-, 5-, 6- and 9-word frames.
   * - P4
     - ``rst_n`` falls a few ns before the edge that ends a ready cycle. The
       readies were cleared in mid-cycle, so a master that sees them late
       counts a transfer that the port's own state does not, and waits for a
       response for ever.
     - serious
     - The readies and the port's end of the handshake are dropped
       synchronously from the two ``core_up`` stages. The core's response
       toggle and data are cleared only by both resets, and the toggle
       follows the response by a cycle. ``mismatch_trig`` passes two stages.
     - ``test=core_reset_port``: outputs change only at ``s_axi_aclk`` edges,
       and every access that a master seeing the outputs 6 ns late counts
       is answered.
   * - P5
     - ``s_axi_aresetn`` falls in the execute cycle of a descriptor
       high-half write, and the two synchronizers' clears land on either
       side of a ``clk`` edge. The write commits cleared data, or the memory
       request state is left busy.
     - serious
     - The request registers are cleared only by both resets, the core
       copies data and strobes when it takes a request, and its access state
       is reset by ``core_rst_n`` alone. An accepted access runs to its end.
     - ``scripts/reset_skew_sim.sh`` (``make check-reset_skew``, and CI):
       one synchronizer cleared 2.5 ns late, in both orders, across
       descriptor, injection entry and ``SLOT_CYCLES`` writes. The hang was
       not reproduced in RTL simulation before the repair.
