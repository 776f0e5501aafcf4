Tests
=====

The RTL of ``batara_lct`` is checked by one self-checking top-level
testbench, ``batara_lct_tb``, written from the interface page and the plan.
The bench drives both clocks and resets, the register port and the two
streams, and it judges only what it sees at the ports. Each run loads one
case from ``tests/cases/``, which ``model/make_cases.py`` writes from the
reference model (``model/batara_model.py``): a script of register accesses
and checks, the frames of every VC, the link's actions on returned frames,
the injection table and the counters, log entries and numbers that the model
expects.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - unit
     - what it does
   * - ``batara_lct_tb``
     - clocks, resets, ``test_mode``, the script runner, and the register
       map, reset and statistics sequences
   * - ``axil_master``
     - AXI4-Lite accesses with optional delays on ``wvalid``, ``bready`` and
       ``rready``, and the port's own rules (ready low in and after a core
       reset, responses held until taken, ``mismatch_trig`` timing)
   * - ``tx_monitor``
     - every transmit word against the case's frame table: SOF, time stamp,
       payload, CRC, EOF, injected corruption, grant-to-SOF latency, the
       hold at 48 ahead, scheduler order, and ``tx_ready`` stalls
   * - ``link_partner``
     - returns the transmit stream on ``rx_data`` after the case's loop
       delay, with drops, corrupted or duplicated words, strays, retries,
       held VCs and gaps in ``rx_valid``
   * - ``rx_monitor``
     - a receive reference built from the beats taken at the pins: framing,
       CRC, window and class of every frame, payload compare, the log and
       every receive counter

The bench samples and drives on the falling edge of ``clk``. Each run has a
watchdog in clock edges, set by its case, and the run fails on any
``BENCH FAIL`` line. Once per run the first statistics, register and log
check is also compared with the model, and later checks compare the design
with the bench's own references.

Bench runs
----------

``design.json`` names twelve runs, all of them on the 6-VC RTL. The table
gives what each run drives and which row of ``design_review.rst`` it covers.

.. list-table::
   :header-rows: 1
   :widths: 14 62 12

   * - run
     - what it exercises
     - review
   * - ``test=workload``
     - All six VCs at once with 4- to 258-word frames, ACK and FCT words and
       a 40-cycle loop. Measures ``tx_words_per_cycle``,
       ``rx_words_per_cycle`` and ``grant_to_tx_cycles`` over 10,200 cycles,
       and gives the activity for power.
     - R2, R4
   * - ``test=registers``
     - Register map, reset values, masks and byte strobes, unmapped
       addresses, paired reads and writes, slow handshakes, descriptor
       read-back, SLVERR for partial memory strobes, read-only windows and a
       record read during traffic, STATUS while an end word waits on the
       pins, and the age of statistics reads.
     - R5
   * - ``test=single_vc``
     - One VC with descriptors exactly at the 16-word bound (2.000 words per
       cycle) and one below it (the stated shortfall). VC 3 enabled again
       continues its numbers. A time-out sweep on VC 3 with ``E`` above 128,
       and VC 4 stopped and enabled again at eight phases of its descriptor
       fetches.
     - R1, R7
   * - ``test=alternate``
     - 5-word frames on two VCs taking turns at full rate, and a VC whose
       time-out counter runs to 65535 while the time base crosses 65536.
     - R2, R7
   * - ``test=stall``
     - ``tx_ready`` low one cycle in eleven, then three in thirteen, with
       ``rx_valid`` gaps. The grant-to-SOF bound is checked on every frame,
       and a 255-word frame comes back with a repeated word and a good CRC.
     - R9
   * - ``test=long_loop``
     - A loop delay above 96 cycles. No false mismatch and the held rate,
       retries 16 and 17 behind, a stale and a late retry, a length of 0 and
       a PRBS seed of 0.
     - R3
   * - ``test=losses``
     - Dropped frames, a dropped EOF, a stray word, a corrupted sequence
       byte, CRC errors, and a duplicated and a dropped payload word in
       frames with a good CRC.
     - R7
   * - ``test=log``
     - A dropped word in three 255-word frames fills and freezes the log.
       Logged plus ``LOG_DROPPED`` equals the mismatching words,
       ``mismatch_trig`` follows the log and a log clear, and a register port
       reset hits a log read.
     - R8, R6
   * - ``test=inject``
     - Every injection kind, the last table entries and the stop after entry
       255, and loop latencies near 2\ :sup:`32`. Then twelve restarts of
       the injector while it works through a table on a busy VC, and three
       entries in a row that hit three back-to-back frames of one VC.
     - R7
   * - ``test=qos``
     - Priority, a reserved-bandwidth share of 0.25 words per cycle, schedule
       slots, VCs idle for longer than ``LOSS_TIMEOUT``, two time-out sweeps
       with every frame dropped, and a statistics clear during traffic.
     - R7
   * - ``test=resets``
     - Each reset alone in mid-traffic after odd and even numbers of
       accesses, accesses in flight at a core reset, memories kept, the
       first access after each reset, and a core reset with ``test_mode``
       high.
     - R6
   * - ``test=meet``
     - Every case of "Where requests meet" on the interface page, each made to
       meet in the cycle that it names (see below).
     -
   * - ``test=sweep_restart``
     - VC 4 held at 48 frames with none returned. The time-out closes 0 to
       47 only, and the later frames, each returned 150 cycles after it is
       sent, are all in order (48 lost, no late frame).
     - P1
   * - ``test=timeout_zero``
     - ``LOSS_TIMEOUT`` written 400 and then 0 after 0 to 100 cycles, on two
       VCs with 47 open numbers and one with none. Nothing is declared lost.
     - P2
   * - ``test=inject_row``
     - Rows of CRC entries on VC 3 hit consecutive frames (0, 1, 2 and 5,
       and 0, 1, 2, 3 and 5) on 4-, 5-, 6- and 9-word frames.
     - P3
   * - ``test=core_reset_port``
     - ``rst_n`` falls 4.0 to 14.3 ns into the ready cycle of a write and of a
       read. The outputs change only at ``s_axi_aclk`` edges, a master that
       sees them 6 ns late gets a response for every access it counts as
       taken, and the port serves the next access.
     - P4
   * - ``test=timeout_idle_words``
     - VC 0 has no open number when it gets the SOF, stamp and 250 payload
       words of a frame that never ends. It then sends four frames, which
       return about 110 cycles after their grants with ``LOSS_TIMEOUT`` at
       200. All eight frames of the run must be in order, with none lost or
       late, and the framing count must match the bench's.
     - R7
   * - ``test=stats_clear_stopped``
     - VC 4 sends a run of 12 frames and stops. ``stats_clear`` is written 0
       to 60 cycles after its last word on the pins, in steps of 4, which
       spreads it over the transmit sweep's 50-cycle round. Frames and words
       sent by VC 4 must read 0 once ``STATUS.stats_busy`` falls.
     -
   * - ``test=core_reset_edges``
     - A write and a read of ``LOSS_TIMEOUT`` across core resets of 1, 2, 3,
       6 and 8 ``s_axi_aclk`` edges, with the fall and the rise of ``rst_n``
       each at four phases of the ``s_axi_aclk`` cycle. Edges are counted
       from each change of ``rst_n``. An access first seen at edge 1 or 2
       after the fall gets its ready at that edge, is taken at the next and
       is answered with SLVERR, and a write leaves the reset value. One
       first seen from edge 3 on gets its ready at edge 6 after the rise, is
       taken at edge 7 and is served. All readies are low from edge 3 after
       the fall to edge 5 after the rise.
     - R6

The VC restarts in ``test=single_vc`` came from a fault in which a restart,
a descriptor request and its grant met in one cycle, so the generator took
its fifth descriptor as the first. The run now stops and enables VC 4 at
eight offsets of 7 to 28 cycles and checks that each restart begins with
descriptor 0. Its time-out sweep drops 20 frames of VC 3 from number 150 on
and checks that the sweep closes every open number up to the transmit number
taken when it starts, and not sooner than ``LOSS_TIMEOUT`` allows.

The injector restarts in ``test=inject`` start the injector at entry 100,
where 40 entries target VC 0 with a payload word beyond its frames, so they
change nothing at the pins. Each restart at entry 20 is written 20 to 53
cycles after the write that enables VC 0, so it meets the injector's table
reads at a different phase each time. It
must corrupt the first three frames of VC 1 (entries 20 to 22) and stop at
entry 23. The core reset with ``test_mode`` high must leave the time base two
cycles further on than a functional reset does, because the two
synchronizer stages are bypassed. A functional reset afterwards must bring
the offset back.

The last seven runs form an extra bench of the same top in
``signoff/batara_lct.toml``, since the bench has its twelve runs. They build
their frames and loop actions in the bench instead of reading a case.
``scripts/reset_skew_sim.sh`` builds the same bench with ``RESET_SKEW`` and
runs ``test=port_reset_exec`` (row P5). It forces the input of one of the two
synchronizers of ``s_axi_aresetn`` to follow the pin 2.5 ns late, in both
orders, so it reaches inside the design and stays out of the sign-off bench.
It sweeps the reset's fall over a descriptor high-half, an injection entry and
a ``SLOT_CYCLES`` write, and checks that each target holds its old or its new
value and that the next access is served.

``test=core_reset_edges`` drives the register port from its pins and samples
it 0.3 ns before every ``s_axi_aclk`` edge. Its 320 accesses take 175 us of
simulated time and 0.33 s to run. The master's own checker rejects any ready
while ``rst_n`` is low, which the interface page allows at edges 1 and 2, so
the test shows that checker a high ``rst_n`` and checks the readies itself.
The monitors see ``rst_n`` only at ``clk`` falls. A one-edge reset from late
in one cycle to early in the next holds none of them, so the test restarts
their count of core cycles at each rise.

Each case runs at all 16 phases and gives the edges of the table below on
the present RTL. After a one-edge reset, an access raised just after the
rise is first seen at edge 2 after the fall and is answered with SLVERR, as
the interface page gives for every access first seen at edge 2. An access
that a master offers in the cycle that begins at the first edge after the
rise is first seen at edge 3 and is served (the last row). That is the
first access after the reset in the sense of R6.

.. list-table::
   :header-rows: 1

   * - first seen (edge after the fall)
     - reset (edges)
     - ready rises at
     - taken at
     - response
   * - 1
     - 1, 8
     - edge 1
     - edge 2
     - SLVERR, ``LOSS_TIMEOUT`` reads 1024 after a write
   * - 2
     - 2, 8
     - edge 2
     - edge 3
     - SLVERR, ``LOSS_TIMEOUT`` reads 1024 after a write
   * - 2, raised just after the rise
     - 1
     - edge 2 (1 after the rise)
     - edge 3 (2 after the rise)
     - SLVERR, ``LOSS_TIMEOUT`` reads 1024 after a write
   * - 3, 7 or 8
     - 2, 3, 6, 8
     - edge 6 after the rise
     - edge 7 after the rise
     - OKAY, a read returns 1024 and a write is carried out
   * - 3, offered in the cycle from the first edge after the rise
     - 1
     - edge 6 after the rise
     - edge 7 after the rise
     - OKAY, a read returns 1024 and a write is carried out

With the readies dropped one edge late (``core_ready`` in ``axil_port.sv``
taken from the third ``core_up`` stage alone, on a copy of the RTL), the run
failed with 9 failures in the four cases first seen at edge 3, after resets
of 1, 2, 3 and 8 edges, for the write and the read. Each such access got its
ready at edge 3 and was taken at edge 4 with SLVERR (``awready wready high
after edge 3``).

Requests that meet
------------------

The bench may not look inside the design, so ``test=meet`` places each
meeting from the ports. It first reads ``TIME_NOW`` at several phases to find
the fixed number of cycles between a register port handshake and the cycle in
which the core carries the access out (2 cycles after the bench's handshake
edge). The transmit side is timed by the time stamps on ``tx_data`` and the
receive side by the beats taken on ``rx_data``, with the pipeline cycles of the
plan. Every test checks that its meeting took place in the cycle that the case
names, so none can pass without it.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - case
     - how the meeting is made and checked
     - result (``test=meet``)
   * - AXI write of a descriptor in the cycle of its fetch
     - Descriptor 2 of VC 1 is rewritten at 22 points around its fetch,
       one-cycle steps (a stalled ``tx_ready`` cycle gives the odd ones). Each
       run of frames must follow the old or the new descriptor whole, the old
       one from some cycle on, and the last new and first old write must be
       one cycle apart.
     - pass, new up to 2 cycles before the grant of frame 11, old from 1
       cycle before
   * - record read over AXI during traffic, writes to read-only windows
     - covered in ``test=registers``
     - pass
   * - transmit record write and receive record read of one entry
     - Frame s + 52 of VC 0 is replaced on the link by a copy of frame s, whose
       record read meets the record write of frame s + 64. The loop delay is
       set per trial so that the read falls 2 cycles before to 2 cycles after
       the write. A new record shows as a stale record.
     - pass, old at -2 and -1, new at 0, +1 and +2
   * - two events on one counter in one cycle and in back-to-back cycles
     - Ten beats on ten consecutive cycles carry ACK, FCT, stray and idle
       words: two events of one counter in one beat, and again 1, 2 and 3
       cycles later.
     - pass, exact counts
   * - the log when full
     - covered in ``test=log``
     - pass
   * - a log entry in the cycle of ``log_clear``
     - The clear is written while a frame with a dropped word gives an entry
       every cycle. The entries kept must be exactly the later beats, from
       entry 0, and ``LOG_DROPPED`` must hold only their flagged words.
     - pass, 41 beats gone, first kept entry compared in the clear's cycle
   * - an event in the cycle that ``stats_clear`` is carried out
     - The clear is written during a 258-word frame, two counted words a
       cycle. The count afterwards must be the words after one cut, not later
       than the response.
     - pass, cut 2 cycles before the clear's cycle
   * - write to ``VC_ENABLE`` or ``CTRL`` mid-frame
     - VC 2 sends back-to-back frames, a grant every two cycles, and is turned
       off by each register four times, two of them after one stalled cycle.
       No grant may follow the write's cycle, and the trials must include a
       grant in that cycle and one due in the next.
     - pass, last grant in the write's cycle or one before
   * - read of ``LOG_COUNT`` and ``LOG_DROPPED`` as they change
     - Twelve reads while the log takes an entry every cycle. Each must show
       the bench's count of one fixed cycle before it (8 cycles, from the
       beat at the pins).
     - pass, 5 and 4 reads in a cycle of change
   * - write to the injection entry in use
     - Entry 0 is rewritten while it counts frames of VC 3. The old entry must
       act, and the new one after the next start.
     - pass

The reads of ``STATUS``, ``VC_LATENCY`` and ``VC_SEQ`` in a cycle of change
are not run, and neither is an injection table write in the cycle of the
injector's own read of that entry.

Coverage and mutants
--------------------

The figures below come from run 14's whole sign-off (``signoff run
signoff/batara_lct.toml -j 10 --record``), with ``test=meet`` among the
runs.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - bench
     - 12 runs pass (16 items)
   * - lines
     - 100%, 2,047 of 2,047 (bar 90%)
   * - branches
     - 99.7%, 693 of 695 (bar 90%)
   * - mutants, all modules
     - 27 of 30 caught (bar 26)
   * - mutants, control logic
     - 20 of 20 caught (bar 14)

Two branches are not reached, and no bench run can reach them:

* ``mismatch_log.sv`` line 188, ``LOG_DROPPED`` saturating. It needs
  2\ :sup:`32` - 1 unlogged words, at least 2\ :sup:`31` cycles (15.6 s at
  137.5 MHz), far beyond the 40 s that all runs may take together.
* ``vc_generator.sv`` line 99, a descriptor read that returns after a
  restart. A fetch is in flight for two cycles after its grant, so the VC's
  bit in ``VC_ENABLE`` would have to fall and rise again within one ``clk``
  cycle. Two register writes are at least two ``s_axi_aclk`` cycles apart.

Both need an exclusion with its reason in ``signoff/batara_lct.toml``, which
it does not hold yet. The coverage check also fails while
``signoff/pending`` still lists ``batara_lct:coverage`` as not measured.

Three mutants survive, the same three in run 11's whole sign-off. The
command's own proof gives up on each within its time limit, so they count as
survivors. We prove each of them equivalent with our own script, which reads
the RTL, applies the mutant as an RTL edit and runs SymbiYosys::

    scripts/mutant_proofs.sh               # every proof must end in PASS
    scripts/mutant_proofs.sh --bad WORK    # every proof on its bad input must end in FAIL

A proof pairs the original and the mutated copy with ``equiv_make``, so
every net that the source names in both copies gets an assertion that the
two are equal, and only the nets listed below are left unpaired. Both copies
start from the reset state and share every input. Asynchronous resets are
taken once a clock cycle, and the proofs are unbounded (k-induction or PDR).

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - mutant
     - what is proven
     - engine
     - nets left unpaired
   * - 0, ``stats_counter.sv`` line 77, ``u_rx_stats``
     - ``stats_counter`` with 12 counters a VC, mutant against original:
       every output and every other named net equal in every cycle.
       Position 9 is also selected in the cycle after a global address, but
       the group select then holds the global group only, which has no
       position 9, so no accumulator is taken and the extra value never
       reaches ``selected``.
     - k-induction, depth 4
     - ``position1``, ``position_value``, ``group_value``
   * - 16, ``clock_gate.sv`` line 9, VC 2 checker
     - ``vc_checker`` behind its gate against the same checker clocked in
       every cycle: every output equal in every cycle. The latch gate is
       modelled as a clock enable (``GATE`` or ``SCE`` at the rising edge)
       with the enable that ``rx_path`` gives it. The checker's other inputs
       are free, except that ``close_good`` and ``close_bad`` come only with
       ``close``, and ``close`` only in the cycle after ``next_close``.
     - PDR
     - the time-out count, ``left_q``, ``moved_q``, the shift and the class
       of the open frame, which a closed gate leaves stale and which are
       reloaded before they are read
   * - 16, lemma
     - ``rx_parser`` with free inputs gives every checker the order of end-word
       controls that the line above assumes.
     - k-induction, depth 10
     - none (a property)
   * - 3, ``rx_path.sv`` line 323
     - ``rx_path`` with the mutant and free inputs: ``rx_accept_valid`` is 0
       after every clock edge that comes while the core is in reset, because
       the checkers' accept outputs are 0 then.
     - k-induction, depth 2
     - none (a property)
   * - 3, reader
     - Two ``qos_scheduler`` copies from a core reset, seeing different ACK
       requests at the first clock edge after it, with ``CTRL.ack_enable``
       at 0: every output and register equal from then on.
     - k-induction, depth 4
     - the three request inputs
   * - 100, ``vc_checker.sv`` line 242, VC 0 checker
     - ``rx_parser`` with free inputs feeding the VC 0 checker behind its
       gate, mutant against original, each gate with the enable that
       ``rx_path`` gives it: every other named net equal in every cycle, and
       so is the number as ``rx_path`` reads it (``accept_seq`` with
       ``accept``, else 0). The gate is open in the cycle before a good end
       word, so the mutant then loads the number of the end word's beat,
       which the parser takes from the frame's own SOF.
     - PDR
     - ``seq_q`` and ``accept_seq``

For mutant 3 the proof leans on three facts that we read from the RTL and
did not prove. ``rx_accept_valid`` has one reader, ``u_tx.u_scheduler``. A
core reset that holds no clock edge is possible only with ``test_mode`` high,
because otherwise ``reset_sync`` releases it at a clock edge. ``CTRL.ack_enable``
is cleared by the core reset alone (``core_rst_n``, whatever
``s_axi_aresetn`` does) and changes only at a clock edge, so it is still 0 at
the first edge after any core reset. ``FCT_INTERVAL`` is cleared with it,
and the scheduler's ``fct_on`` follows it, so the scheduler proof takes both
at 0 at that edge. With the register equal after every edge in reset, the
mutant can differ only at that first edge, and the scheduler then ignores
the request.

For mutant 100 the proof leans on one fact that the script checks in the
RTL text: ``rx_path`` reads ``accept_seq`` only through its mux on
``accept``. The checker's inputs that do not come from the parser (transmit
number, record, time-out) are free.

Each proof was also run once on a change that does alter the design
(``tests/cases/proof_*_bad.sed``), and each ended in FAIL with a
counterexample from reset:

.. list-table::
   :header-rows: 1

   * - proof
     - bad input
     - result
   * - ``stats_position``
     - position 9 also selected for every VC counter
     - FAIL, accumulator 9 of VC 0 taken one cycle after reset
   * - ``checker_gate``
     - gate closed in the cycle before an end word
     - FAIL, ``in_order`` and ``window_error`` differ
   * - ``parser_controls``
     - ``vc_close`` taken one stage early
     - FAIL at step 5
   * - ``accept_in_reset``
     - ``rx_accept_valid`` held once set
     - FAIL at step 1
   * - ``scheduler_first_cycle``
     - ACK requests taken whatever ``CTRL.ack_enable`` holds
     - FAIL, the control-word requests differ
   * - ``checker_sequence``
     - ``seq_q`` loaded at the end word, so an accept names the frame before
     - FAIL at step 19, the number as ``rx_path`` reads it differs

In the last run the six proofs took 7 min 41 s together, 5 min 35 s of it
the PDR run of ``checker_sequence`` (1 min 57 s in an earlier run) and
1 min 34 s that of ``checker_gate``, and the six bad inputs 1 min 27 s. The
mutants as proven are our RTL reading of the command's netlist edits, which
``tests/cases/proof_stats_position9.sed``,
``tests/cases/proof_accept_noreset.sed`` and
``tests/cases/proof_checker_next_start.sed`` write down. Mutant 16 needs no edit
because the always-open gate is the plain ``vc_checker``.

With each of the three switched on, every register read of all eleven runs
returned the same data as without it, and every run passed.

The sign-off draw on the repaired RTL (``--only lock,design,bench,mutants``)
left three control mutants uncaught, numbered as in its ``mutants.csv``. Two
of them change what the ports show, and each now has a run of the extra
bench that catches it. Each run was seen to fail with its mutant applied by
hand to a copy of the RTL and to pass on the RTL as it is. The third changes
no output, and ``checker_sequence`` above proves it.

.. list-table::
   :header-rows: 1
   :widths: 20 44 16 20

   * - mutant
     - change
     - answer
     - with the mutant
   * - 95, ``stats_counter.sv`` line 215, ``u_tx_stats``
     - A clear does not restart the accumulator of frames sent by VC 4, so
       its events since the last sweep visit survive the clear.
     - ``test=stats_clear_stopped``
     - FAIL, 5 and 6 frames counted after clears written 4 and 12 cycles
       after the last word
   * - 97, ``vc_checker.sv`` line 288, VC 0 checker
     - The time-out count is not restarted while no number is open. The
       words of a frame open the checker's gate, so the count climbs with
       them and a later sweep starts early.
     - ``test=timeout_idle_words``
     - FAIL, the four frames after the unended one declared lost and then
       counted late
   * - 100, ``vc_checker.sv`` line 242, VC 0 checker
     - The frame's number is loaded in every cycle that the gate is open,
       not only before its time-stamp word.
     - proof ``checker_sequence``
     - PASS (equivalent)

With the two runs in the extra bench, the draw catches 95 and 97 and 100
stays a survivor in the command's count: 27 of 30 over all modules and 19 of
20 in control logic, with every run passing without a mutant.

Known weaknesses
----------------

* ``test=stats_clear_stopped`` catches mutant 95 only in the trials whose
  clear lands before the counter's next sweep visit, 2 of its 16. A change of
  the sweep order can move those trials.
* Mutant 100 stays a survivor in the command's count, like the three above.
* The three survivors above stay in the command's count until it can decide
  them. Our proofs of them are not part of the sign-off.
* ``LOG_DROPPED`` saturation and the restart of a VC with a descriptor read
  in flight are not simulated.
* The bench sets the injector's start at the write response, not at the
  cycle in which the core takes it, so frames around a restart are judged
  only with entries that change nothing at the pins.
* ``test_mode`` is raised only around one core reset with no traffic. The
  register port reset with ``test_mode`` high is not run.
* Counters that move every cycle (idle words, stalled cycles) are checked
  within the 300-cycle age that the interface page allows, not exactly.
* Only the first check of each run is compared with the model. Later checks
  compare the design with the bench's references, which share the bench's
  reading of the interface page.
* The runs were made on the RTL only. The netlist runs (gatesim) wait for a
  final netlist.
* ``test=core_reset_edges`` uses ``LOSS_TIMEOUT`` alone, with resets of 1,
  2, 3, 6 and 8 edges and four phases each for the fall and the rise. An
  access first seen at edges 2 to 5 after the rise is not run. The time to a
  SLVERR answer is not checked, because the interface page gives none.

Scan and test simulations
-------------------------

Every flip-flop of ``batara_lct`` is a scan flip-flop (``sg13g2_sdfrbpq_1``)
on one of eight chains. In shift mode the tester holds ``test_mode`` and
``scan_en`` at 1 and drives ``clk`` and ``s_axi_aclk`` in phase at 25 MHz.
``test_mode`` bypasses the reset synchronizers, and ``scan_en`` selects each
flip-flop's scan input (SCD) and opens every clock gate.

Scan chains
...........

The flow swaps the flip-flops for their scan twins at the floorplan
(``flow/scripts/scan_replace.tcl``) and stitches the chains after global
placement (``flow/scripts/scan_stitch.tcl``, run as ``POST_GLOBAL_PLACE_TCL``),
when every cell has a place. The stitching script finds the flip-flops, their
clocks, the synchronizers and the scan pins by query.

.. list-table::
   :header-rows: 1

   * - chains
     - inputs
     - outputs
     - edge
     - flip-flops
   * - 0 to 3
     - ``scan_in[3:0]``
     - ``scan_out[3:0]``
     - west
     - the western half, by count
   * - 4 to 7
     - ``scan_in[7:4]``
     - ``scan_out[7:4]``
     - east
     - the eastern half, by count

Each half is cut into four bands of equal count by height, and the bands go
to the chains in the order of their pins along the edge. A chain runs out
along one half of its band and back along the other, snaking through 20 um
columns, so that it starts and ends near its pins. Every chain holds the
total divided by eight, give or take one, so the chains are balanced far
inside the 2% limit. The script also does the following:

* It connects every flip-flop's scan enable (SCE) to the buffered
  ``scan_en`` net that the clock gates use.
* A chain's flip-flops on its smaller clock are moved together into one
  block, at the middle of where they lie, so a chain changes clock as few
  times as possible. A flip-flop's clock is traced back through buffers and
  clock gates to its port, so one behind a clock gate counts as ``clk``.
* A lockup latch goes wherever a chain changes between ``clk`` and
  ``s_axi_aclk``.
* The first stage of each reset synchronizer is stitched just ahead of its
  own second stage. Its output then feeds only that flip-flop, and no chain
  can end on it. A first stage is found as a flip-flop with a constant D that
  is reset straight from a reset port.
* The RTL drives ``scan_out`` low through tie cells. The ties are removed,
  and each chain's last flip-flop drives its port through a buffer, which
  keeps the port's load off the functional net.

The lockup latch is ``sg13g2_dllrq_1`` with ``RESET_B`` tied high by its own
``sg13g2_tiehi``. It is clocked (``GATE_N``) from the clock net of the last
flip-flop before the change and is transparent while that clock is low. A bit
launched at a rising edge therefore passes the latch half a cycle later, and
the first flip-flop on the other clock takes it at the next rising edge,
whichever clock arrives first, for up to half a shift period (20 ns) of
skew. The library's only latches with an active-low enable, ``dllr_1`` and
``dllrq_1``, both have a reset, and ``dllrq_1`` is the one with a single
output. A latch with an active-high enable (``dlhq_1``) would need an
inverter on the clock. The latches are named ``scan_lockup_*``.

The scan flip-flops have six signal pins, so they carry one site of padding
on each side from global placement on, and stitching does not change that.
The latches, ties and buffers that stitching adds have fewer than six signal
pins and get no padding. They are put midway between their neighbours and
legalized with everything else at detailed placement.

Chain report
~~~~~~~~~~~~

The script writes ``scan_chains.rpt`` to the flow's reports folder. It gives
each chain's half, pins, length, lockup latches, an estimate of its wire
(Manhattan length through the flip-flops before legalization) and its
flip-flops by clock. Then come the spread of the lengths, the x at which the
halves split, the number of scan enables connected and ties removed, every
lockup latch with the flip-flops and clocks on either side, every
synchronizer first stage with its place and the second stage after it, and
the last flip-flop of each chain. The script stops with an error on a
flip-flop without a scan twin, a clock that comes from no clock port or on a
falling edge, a chain that would end on a synchronizer's first stage, or a
spread over 2%.

On the global placement of the present RTL, stitched and legalized in a
separate OpenROAD session, the report showed:

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - lockup latches
     - ``s_axi_aclk`` flip-flops
     - wire (mm)
   * - 0, 1, 2
     - 1,162 each
     - 0
     - 0
     - 31.9, 23.5, 23.4
   * - 3
     - 1,162
     - 2
     - 39
     - 23.1
   * - 4, 5, 6
     - 1,162 each
     - 0
     - 0
     - 25.4, 21.0, 25.6
   * - 7
     - 1,162
     - 2
     - 58
     - 25.7

That is 9,296 flip-flops with a spread of 0%, four lockup latches, and all
four synchronizer first stages on chain 7, each followed by its second stage.

Scan shift simulation
.....................

``scripts/scan_shift_sim.py`` shifts a pattern through every chain of a
netlist written from a database::

    python3 scripts/scan_shift_sim.py --odb build/flow/results/ihp-sg13g2/batara_lct/base/6_final.odb
    python3 scripts/scan_shift_sim.py --netlist NETLIST.v --work build/scan_shift

With ``--odb`` it writes the netlist itself with ``write_verilog``. It first
traces each chain from ``scan_in[i]`` through buffers, inverters and lockup
latches to ``scan_out[i]``. A net that reaches no next stage or more than
one, a flip-flop on two chains, a scan flip-flop on none, or a spread over 2%
fails. It then simulates the netlist in Icarus with the kit's cell models and
the SRAM models, with ``test_mode`` and ``scan_en`` at 1 and both clocks at
40 ns. The resets are pulsed and then held released. Each ``scan_in`` gets its
own random sequence for the longest chain plus 300 cycles, and ``scan_out``
is read a quarter period before each rising edge. A chain passes when its
sequence comes out intact, with no unknown bit, after exactly its length in
cycles and at no shorter delay.

The cell models update a flip-flop's Q in the same time step as its clock,
so a flip-flop further down the clock tree can take the new value. In a small
test with four buffers more on one clock than on the other, 11 of 20 bits
came out wrong in Icarus. The script therefore simulates a copy of the models
in which Q and Q_N have 10 ps of delay, while the clock paths stay at zero
delay. Verilator ignores the models' timing checks, which drive their delayed
copies of the inputs. With those copies joined to the pins it still lost
bits, even without a clock tree, so it is not used.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - trial placement, stitched and legalized
     - pass, 8 chains of 1,150 or 1,151 out after exactly their length
   * - the same with a clock tree built
     - pass
   * - present RTL, stitched, repaired and legalized (10,281 repair buffers)
     - pass, 8 chains of 1,162
   * - trial placement with one ``SCD`` tied low (chain 5)
     - fail: ``chain 5: after 500 flip-flops, net ... reaches nothing``
   * - trial placement with one ``SCE`` tied low (chain 3)
     - fail: chain 3's pattern never came out intact

Four-state simulation
.....................

``scripts/xprop_sim.sh`` builds the RTL of ``design.json`` in Icarus, with
the kit's clock gate and SRAM models, and checks that no control output is
unknown after reset::

    scripts/xprop_sim.sh

Both clocks come from one process at 7.27 ns and 14.55 ns, with the rising
edges of ``s_axi_aclk`` on those of ``clk``. The receive stream is the
transmit stream looped back, ``tx_ready`` is high, and every data input is X
while its valid is low. Both resets are held for 8 cycles. The bench then
writes VC 0's descriptors (six counting frames of four payload words, then the
end of the list), enables transmit, receive and acknowledgements, reads
``ID`` and ``STATUS``, reads a record while transmission runs (SLVERR),
writes a descriptor with a partial strobe (SLVERR), waits 300 cycles, reads
``VC_SEQ[0]``, a statistics counter and the log, and resets the core alone in
mid-run. From the second cycle of reset to the 1,500th ``clk`` cycle, every
falling edge of ``clk`` checks ``tx_valid``, ``rx_ready``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``,
``s_axi_bresp``, ``s_axi_rresp``, ``mismatch_trig``, and ``tx_data`` while
``tx_valid`` is high. The run fails on any unknown bit, on a late or wrong
response, and when it saw no frame start or fewer than 13 responses.

Icarus 13 does not build the present RTL: it rejects the continuous
assignment to single elements of the accumulator array in ``stats_counter``
(``acc``), so the check fails. With that assignment written as
``always_comb``, the run passed (1,500 cycles, 1,478 beats, 6 frame starts,
14 responses). With the reset of ``tx_valid`` in ``error_injector`` removed,
it failed with ``tx_valid`` unknown in each reset cycle.
