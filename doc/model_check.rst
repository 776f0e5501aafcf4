Model checking of the receive window
====================================

Three parts of Batara-LCT share one sequence-number space per VC: the
scheduler's hold, the record memory and the checker's window. Between them
they decide which frames are in order, reordered, retried, late or lost, and
which record each frame is compared against. We checked their rules with two
Murphi models in ``model/``, before the RTL of the checker and the record
store was written:

* ``window_messages.m`` is one VC as messages: a transmitter with the hold, a
  lossy link, and a checker with the window table, loss by distance and loss
  by time-out.
* ``checker_pipeline.m`` is one VC and its record bank cycle by cycle: grant,
  record write, write queue, macro wrapper, parser, payload delay line and the
  window check-and-set.

``make -C model`` runs both with rumur and fails on any error, on a run that
is cut at the time limit, and on a counterexample that is no longer found (see
Running the models). It is not part of CI.

Sizes
-----

The rules depend on the ratios of the window sizes, so we kept the ratios and
scaled the numbers down. The message model divides the window by eight. The
pipeline model divides it by sixteen, because its pipeline state multiplies
every window state, and at the message model's size it did not finish in five
minutes. Both use the smallest number space in which the record of a number
is rewritten while that number can still arrive.

.. list-table::
   :header-rows: 1

   * - quantity
     - specification
     - message model
     - pipeline model
   * - sequence numbers
     - 256
     - 16
     - 8
   * - window behind ``E``
     - 16
     - 2
     - 1
   * - window from ``E`` ahead
     - 48
     - 6
     - 3
   * - records per VC (``seq mod``)
     - 64
     - 8
     - 4
   * - loss declared at ``d`` of
     - 32 to 47
     - 4 to 5
     - 2
   * - hold at ``next - E`` of
     - 48
     - 6
     - 3
   * - frame lifetime, in later frames of the VC
     - 208
     - 10
     - 5
   * - frames on the link
     - any
     - 3
     - any (abstract)
   * - record write queue
     - 4
     -
     - 4

Against the window, the number space is half as large as at full size (16
where the ratio would give 32). That only moves the point at which a very old frame aliases,
and both models keep frames out of that range with a lifetime: a frame is gone
once its VC has sent ``SEQ_SPACE - WINDOW_AHEAD`` later frames (208 at full
size). A frame that returns later than that reads as a newer number. This is
an assumption about the device under test, and the specification should state
it.

Both models store each state with ``E`` turned to 0 and every number, record
entry and window bit turned by the same amount. The rules treat all numbers
alike, so this only removes copies of the same state.

The message model
-----------------

The transmitter sends the next number whenever the VC is not held and writes
its record at the same time. The link holds up to three frames. In any order
it delivers a frame, drops it, duplicates it, or corrupts it so that its CRC
fails. Once per run it also delivers a good frame with any number at all,
which stands for a faulty device under test or a start word made by a symbol
error whose CRC happens to match. The loss timer may expire in any state with
an open number, which covers every ``LOSS_TIMEOUT``, including one shorter
than the loop. The sweep then declares one number lost per step, and any
checked end word stops it.

The checker evaluates every row of the class table of the receive window for
each frame. A frame that matches no row, or two rows, is an error, as is any
action that the frame's number does not allow. Observers follow each number
from its send to the end of its lifetime.

.. list-table::
   :header-rows: 1

   * - property
     - checked as
   * - ownership
     - when a record is rewritten, no copy of the old number on the link can be
       classed anything but a window error
   * - data
     - every sent frame that the window classes finds its own record, and a
       stale record is always the next use of the entry
   * - order
     - a number is accepted (in order or reordered) at most once and only while
       open, retries and late frames match an accepted or a lost number, a
       number is never accepted after it was declared lost, ``E`` passes only
       closed numbers and never passes the transmit number, and every number
       is closed by the end of its lifetime
   * - deadlock
     - from every state the VC can be released from the hold, and ``E`` can
       reach the transmit number, with no state left without a move

The second configuration turns the time-out off, allows one lost or corrupted
frame per run and no made-up frame, and checks the same properties. It shows
that the distance rule alone frees a VC from a single fault.

The pipeline model
------------------

One rule is one clock cycle, and every register of the path is in the state.
The cycles are those of the plan, counted from the grant on the transmit side
and from the parser on the receive side.

.. list-table::
   :header-rows: 1

   * - cycle
     - transmit
     - receive
   * - 0
     - grant register, decided in the cycle before from ``vc_tx_seq`` and
       ``vc_expected``; the generator's number counts the frame at the end of
       the cycle
     - port register (left out, a pure delay)
   * - 1
     - start word and record write request, into the queue at the end of the
       cycle
     - parser finds the start word, the record read is requested
   * - 2
     -
     - wrapper input register
   * - 3
     -
     - macro output
   * - 4
     -
     - read data register, start word leaves the delay line, the checker takes
       the record; end words leave the delay line three cycles after the
       parser and are checked and set in that cycle

The tables are the window bits, ``E``, the sweep state, the record memory, the
four-entry write queue, the three wrapper registers, the delay line and the
checker's frame register. The only stalls and bypasses are the ones the plan
states: the receive read has priority, the transmit write waits in the queue,
and a read that matches a queued write, or the write presented in the same
cycle, takes its data from there. A write that finds the queue full is an
error.

The scheduler grants this VC, another VC of the same bank, or nobody, at most
every other cycle, which is the spacing of four-word frames. The other VCs
only supply reads and writes of other entries. The receive stream is chosen
per beat: end word, start word, both, or neither, in either word position,
with frames of four words or more. A legal stream starts frames only between
frames. A malformed one also puts start words of other VCs inside any frame,
in every beat, and start words of this VC inside frames of other VCs. The
link is abstract. Any number sent in the last five frames, from two behind
``E`` upwards, may start a frame in any beat, from the cycle after its record
write is presented. That is earlier than the real loop allows (the record write
is presented at least six cycles before the frame can be parsed), so the model
also covers reads that meet their own write in the queue. We assume that a
frame ends before its VC has sent five later frames.

Besides the properties of the message model, the pipeline model checks that
every read returns the newest record of its entry as of its request, that
read data arrives exactly with its start word at the checker, that an end word
finds an open frame, and that no read is dropped on a legal stream.

Results
-------

Runs of ``make -C model`` with rumur 2025.02.02 on four threads.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
     - result
   * - ``window_messages``
     - time-out at any time, faults without limit, one made-up frame
     - 1,366,197
     - 14,676,937
     - 81 s
     - no error
   * - ``window_messages_no_timeout``
     - no time-out, one fault
     - 9,158
     - 38,759
     - 0 s
     - no error
   * - ``checker_pipeline``
     - legal stream, time-out
     - 1,274,840
     - 14,308,684
     - 125 s
     - no error
   * - ``checker_pipeline_malformed``
     - malformed stream, no time-out, numbers from one behind ``E``, no
       progress check
     - 6,293,026
     - 90,017,077
     - 189 s
     - no error

On a legal stream the write queue never holds more than one write, and the
queue never fills. On a malformed stream it fills within a few frames, and
start words of this VC then lose their record read (both were checked with
extra invariants that fail as expected).

What the models leave out
-------------------------

* One VC. Other VCs appear only as traffic on the record bank and the
  streams. VCs share no window state, so their rules do not interact.
* Payload words, CRC arithmetic, lengths, the mismatch log, statistics,
  acknowledge and flow-control words. A frame is its number, its CRC result
  and, in the pipeline, its start and end beats.
* Frames of more than four words are covered only as longer gaps between
  start and end words, and time is not counted, so ``LOSS_TIMEOUT`` takes
  every value, including values shorter than the loop. Frames of fewer than
  four words are not modelled.
* Frames older than the lifetime, which alias (see Sizes).
* Resets and the register port, apart from the enable of a VC.
* The malformed-stream run has no time-out, no liveness check and no frames
  from two behind ``E``, to stay within five minutes. The legal-stream run
  covers those on the same pipeline.
* The full-size window, which only the ratios stand for.

Findings
--------

The models as they stand check the rules with the changes below, and every
change has a run that puts the rule back as first written and must find the
counterexample.

**Time-out sweep chases new frames** (``sweep_to_live_transmit_number``).
The sweep declared lost every open number up to the live transmit number.
Trace: frame 0 is sent, the timer expires, frame 1 is sent, the sweep declares
0 lost and then 1, which was sent after the expiry and is still on the link.
At full size a VC held with 48 lost frames times out, the sweep releases the
hold at its first step, and the scheduler sends a frame every other cycle
while the sweep declares one number per cycle. The sweep overtakes them, so
about 48 frames that the device under test returns are counted as lost and
then as late. Change: the checker takes the VC's transmit number when the
timer expires and declares lost the open numbers from ``E`` up to, not
including, that number.

**A frame with a number not yet sent is accepted** (``unsent_number_accepted``).
The class table accepts any new number up to 47 ahead, sent or not. Trace:
with nothing outstanding (``E`` equal to the transmit number) a good frame
carrying ``E`` arrives and is classed in order, so ``E`` passes the transmit
number. At full size ``(next - E) mod 256`` is then 255, the VC is held for
good, and the time-out sees 255 open numbers. A made-up number further ahead
is classed reordered, and the real frame later counts as a retry. Change:
a frame with ``d`` at or beyond ``next - E`` (``next`` being the VC's next
transmit number) is a window error, declares no loss and sets no bit, so in
order needs ``d = 0 < next - E`` and reordered ``1 <= d < min(48, next - E)``.

**Enabling a VC again restarts its number but not E**
(``numbering_restarts_at_enable``). The transmit number is 0 when the VC is
enabled, and nothing is said about the checker. Trace: a run ends with ``E``
equal to the transmit number at 7 (at full size any number from 1 to 208), the
VC is enabled again with its number at 0, and ``(0 - E) mod 256`` is at least
48, so the VC is held for good. From 209 to 255 it is not held, and the new
frames are classed against the old window. Change: the transmit number and
the checker's ``E`` and window are cleared only by the core reset, and
enabling a VC continues its numbering. If the number must restart at 0, the
enable must also clear ``E``, the window bits and the loss timer of that VC,
and then frames of the earlier run still in the loop are misclassified, which
the specification must say.

**Loss only at the hold stops a VC** (``loss_only_at_hold``). With loss
declared at the hold distance and no time-out, the trace sends six frames,
delivers the last five and drops the first. The VC is held, no frame can reach
the loss distance and the model deadlocks. This is the known risk of loss at
48. With loss at 32 to 47 one lost or corrupted frame never stops the VC
(``window_messages_no_timeout``).

**Without the time-out two faults can stop a VC**
(``two_faults_without_timeout``). Trace: frames 0 to 5 are sent, frame 1 is
dropped, frame 5 arrives and declares 0 lost while 0 is still on the link, 0
arrives late, frame 6 is dropped. ``E`` is 1, the VC is held, and the only
frames that could close 1 (5 and 6) are used up or lost. In the model the
loss band holds two frames. At full size it holds sixteen, and a burst that
loses ``E`` and the sixteen frames 32 to 47 ahead of it is one such case (by
reasoning, not run at full size). This is why the time-out exists. Change:
the specification should say that with ``LOSS_TIMEOUT`` at 0 such a burst
leaves the VC held for good.

**A registered hold lets one frame too many through** (``registered_hold``).
The hold must use ``vc_tx_seq`` of the cycle in which the grant is decided. In
the model the generator counts the frame at the end of the grant cycle, so the
next decision, two cycles after the last, already sees it. Trace with the hold
flag registered: the VC is granted every other cycle and nothing returns, the
decision for the fourth frame sees the count from before the third, and the
fourth frame is sent with ``next - E`` at 4 against a hold of 3. At full size
frame ``E + 48`` rewrites the record of ``E - 16`` while a retry of ``E - 16``
is still classed retried, so it counts as a stale record instead of being
compared. The hold has no cycle of slack. The RTL must compute the hold from
the current flops in the decision cycle, or count frames granted but not yet
numbered.

**Forwarding is needed** (``no_forwarding``). Without it a read that meets
its own write in the queue returns the older record, and the frame counts as
a stale record. On a legal stream with the real loop this cannot happen,
because the queue holds one write at most and drains long before the frame
returns. On a malformed stream it can.

**A malformed stream overflows the write queue** (``read_always_wins``). The
receive read always wins the bank, and a start word in every beat (for
example payload words turned into start words by symbol injection) leaves no
cycle for writes. Trace: other VCs' start words arrive in every beat from the
fourth cycle on, the scheduler grants VCs of the bank every other cycle, and
the fifth record write finds four writes queued. Change: when the queue is
full, the oldest queued write takes the bank, the start word of that cycle
gets no record read, and its frame is counted as a stale record and not
compared. ``checker_pipeline_malformed`` checks this rule. It never acts on a
legal stream (``checker_pipeline`` fails if it does).

Decisions
---------

We had to fix these points to write the models. The specification should
state them.

* "A frame that arrives with 32 <= d <= 47 (before it is set)" is read as a
  frame classed reordered. A retry at that distance declares no loss.
* The numbers before 0 count as declared lost after the reset, so a frame 1
  to 16 behind is late, never unclassified.
* A frame that fails its CRC moves nothing, but its end word stops the sweep
  and restarts the loss timer like any checked end word. A frame of fewer than
  four words is not checked, but its end word stops the sweep and restarts the
  loss timer like any end word. A frame ended by a start word stops nothing.
* An end word of the VC and a sweep step in the same cycle: the end word is
  checked and the sweep stops.
* When ``E`` moves, the window bit of every number that leaves the window
  behind is cleared in the same cycle, because that bit serves the number 64
  ahead.
* The sweep goes on while a frame of the VC is between its start and end
  word, so that frame may end as late. Stopping the sweep at a start word
  would avoid that, and we left it as written.
* Any end word of the VC restarts the loss timer, including retries and
  window errors. A device that keeps returning old frames therefore delays
  the time-out. The models do not check fairness, so this is noted and not
  checked.
* The record write is presented with the start word in cycle 1, and the
  generator's number counts the frame at the end of cycle 0.

Bench tests
-----------

Each counterexample becomes a test of the self-checking testbench, with the
loop modelled by the bench.

.. list-table::
   :header-rows: 1

   * - run
     - bench test
   * - ``sweep_to_live_transmit_number``
     - VC 0 sends minimum frames with a loop delay of 200 cycles and
       ``LOSS_TIMEOUT`` 64. The loop drops 48 frames in a row, so the VC is
       held, times out and resumes. Expected: exactly 48 frames declared lost,
       no late frame, every later frame in order.
   * - ``unsent_number_accepted``
     - With VC 2 idle (``VC_SEQ`` shows ``E`` equal to the transmit number),
       the loop inserts a good frame of VC 2 carrying that number, and then one
       carrying that number plus 10. Expected: two window errors, ``E``
       unchanged, and the next frames of VC 2 sent and classed in order.
   * - ``numbering_restarts_at_enable``
     - VC 1 sends 100 frames and stops, and is enabled again. Expected: it
       sends again at once, every frame in order, ``VC_HELD`` low, no loss.
   * - ``loss_only_at_hold``
     - With ``LOSS_TIMEOUT`` 0 the loop drops frame 20 of VC 1 at full rate. Expected: one frame lost, the VC never held for
       longer than the loop delay, all later frames in order.
   * - ``two_faults_without_timeout``
     - With ``LOSS_TIMEOUT`` 0 the loop drops frame ``E`` and frames 32 to 47
       ahead of it. Expected: the VC stays held, as specified. The same run
       with ``LOSS_TIMEOUT`` 1024 resumes with 17 frames lost.
   * - ``registered_hold``
     - One VC of minimum frames with a loop delay of 120 cycles, so it is held.
       The loop returns a retry of ``E - 16`` right after each release of the
       hold. Expected: every such retry classed retried and compared, no stale
       record, and an assertion that ``vc_tx_seq - vc_expected`` never exceeds
       48.
   * - ``no_forwarding``
     - A malformed stream fills the queue while VCs 0 to 3 return their frames
       with the shortest loop. Expected: every frame with a record read
       compares clean.
   * - ``read_always_wins``
     - VCs 0 to 3 send minimum frames at full rate while injection entries of
       kind 2 turn one payload word of each of 256 frames into a start word.
       Expected: no record write lost (every frame after the burst compares
       clean), frames without a record read counted as stale records.

Running the models
------------------

``make -C model`` builds every run in ``build/model`` (``BUILD``), each with
four threads (``THREADS``) and a limit of 300 s (``TIME_LIMIT``). A run
copies its model, sets the constants listed for it in ``model/Makefile``, and
fails if a constant is missing. A pass needs rumur's "No error found", at
least 1,000 states and no time-out. A counterexample run must stop with an
error whose text names the expected property. The whole set took 7 minutes on
a shared machine.
