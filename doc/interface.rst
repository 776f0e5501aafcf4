Batara-LCT interface
====================

Batara-LCT sends framed traffic on ``VC_COUNT`` virtual channels (VCs) on its
transmit stream and checks the frames that come back on its receive stream.
This page gives everything that is visible at the ports and over the
AXI4-Lite register port. ``VC_COUNT`` is 6 in this implementation (the
register map leaves room for 8).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - register port clock, ``clk`` divided by two, rising edges aligned
   * - ``s_axi_aresetn``
     - in
     - 1
     -
     - register port reset, active low, asynchronous assertion
   * - ``tx_data``
     - out
     - 72
     - ``clk``
     - transmit beat, two words
   * - ``tx_valid``
     - out
     - 1
     - ``clk``
     - beat on ``tx_data`` is valid
   * - ``tx_ready``
     - in
     - 1
     - ``clk``
     - lane block takes the beat
   * - ``rx_data``
     - in
     - 72
     - ``clk``
     - receive beat, two words
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - beat on ``rx_data`` is valid
   * - ``rx_ready``
     - out
     - 1
     - ``clk``
     - receive beat is taken
   * - ``s_axi_*``
     - 
     - 
     - ``s_axi_aclk``
     - AXI4-Lite slave, 14-bit byte address, 32-bit data
   * - ``mismatch_trig``
     - out
     - 1
     - ``s_axi_aclk``
     - high while the mismatch log holds an entry
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan modes, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, opens every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     -
     - eight scan chains

A beat transfers on a rising edge of ``clk`` where valid and ready are both
high. ``tx_valid`` is high from the second cycle after the core reset has
ended and never depends on ``tx_ready``. A beat that is not taken stays on ``tx_data``
unchanged. ``rx_ready`` is high from the second cycle after the core reset
has ended.
Both are low while the core is in reset. The block never stalls the receive
stream, so every beat offered with ``rx_valid`` high is taken.

Words and beats
---------------

A word is 36 bits: 32 data bits and four K flags, one per byte. Bits 35:0 of a
beat are the first word (word 0) and bits 71:36 the second (word 1). Within a
word, bits 31:0 are data bytes 0 to 3 (byte 0 in bits 7:0) and bits 35:32 are
the K flags of bytes 0 to 3. A data word has K flags ``0000``. A control word
has K flags ``0001``: byte 0 is a K code, and bytes 1 to 3 are data.

.. list-table::
   :header-rows: 1

   * - word
     - byte 0 (K)
     - byte 1
     - byte 2
     - byte 3
   * - idle
     - ``0xBC`` (K28.5)
     - 0
     - 0
     - 0
   * - start of frame (SOF)
     - ``0xFB`` (K27.7)
     - VC
     - sequence number
     - 0
   * - end of frame (EOF)
     - ``0xFD`` (K29.7)
     - CRC bits 7:0
     - CRC bits 15:8
     - 0
   * - acknowledge (ACK)
     - ``0xF7`` (K23.7)
     - VC
     - sequence number acknowledged
     - 0
   * - flow control (FCT)
     - ``0x7C`` (K28.3)
     - VC
     - frames granted
     - 0

The table gives the words as they are sent. The receiver knows a control
word by its K flags and byte 0 alone. It does not check bytes 1 to 3 of an
idle word, byte 2 of an ACK or FCT word, or byte 3 of any control word. Byte 3
of a SOF word is covered by the CRC.

A word is counted for throughput if it is a frame word or a control word (ACK
or FCT). Idle words are not counted.

Frames
------

A frame is a SOF word, a time-stamp word, ``L`` payload words (1 to 255) and an
EOF word, so ``L + 3`` words in all. The words of a frame are sent in
consecutive word positions, and a frame can begin in either word of a beat. The
time-stamp word is a data word holding the low 32 bits of the time base in the
cycle in which the scheduler granted the frame. The time base counts ``clk``
cycles from the end of the core reset, which is the second rising edge of
``clk`` after ``rst_n`` rises, starting at 0.

The CRC is CRC-16/CCITT (polynomial ``0x1021``, initial value ``0xFFFF``, no
final inversion, no reflection). It covers the 32 data bits of the SOF word,
the time-stamp word and every payload word, in that order, each word taken most
significant bit first. The K flags are not covered. The VC and sequence number
are in the SOF word, so an error in either of them fails the CRC.

Payloads
........

A payload is PRBS-31 or a counting sequence, and each frame starts from its own
32-bit seed.

* Counting: payload word ``i`` is ``seed + i`` (modulo 2\ :sup:`32`).
* PRBS-31: the generator is the Fibonacci register of ``x^31 + x^28 + 1``. With
  state ``s[30:0]`` the next bit is ``s[30] ^ s[27]``, and the state shifts left
  with the new bit entering at bit 0. Each payload word takes 32 new bits, the
  first one in bit 31 of the word. The frame's seed gives the start state (seed
  bits 30:0). A seed of zero in bits 30:0 is replaced by ``0x7FFFFFFF``.

Within a descriptor's run of frames the payload continues from frame to frame.
The seed of the next frame is the PRBS state after the last payload word of the
previous frame, or the last counting value plus one.

Transmit operation
------------------

Each VC runs a list of up to 32 descriptors from the descriptor memory. A VC
starts at its descriptor 0 when its bit in ``VC_ENABLE`` rises while
``CTRL.tx_enable`` is 1, and it stops at the first descriptor with a frame count
of zero. After descriptor 31 a list goes on at descriptor 0. When
``CTRL.tx_enable`` is set again, each enabled VC goes on where it stopped.

.. list-table:: Descriptor (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - seed of the run's first frame
   * - 39:32
     - payload length ``L`` of every frame of the run, 1 to 255 (0 is taken as 1)
   * - 55:40
     - frame count of the run; 0 ends the list
   * - 56
     - pattern: 0 PRBS-31, 1 counting
   * - 57
     - wrap: the next descriptor is the VC's descriptor 0
   * - 63:58
     - reserved, write 0

.. list-table:: Record (64 bits, one per frame sent)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - seed of the frame's payload: its first word when counting, and its
       PRBS-31 start state otherwise (bit 31 0, a zero state as
       ``0x7FFFFFFF``)
   * - 39:32
     - payload length ``L``
   * - 47:40
     - sequence number
   * - 48
     - pattern: 0 PRBS-31, 1 counting
   * - 63:49
     - 0

Each VC keeps an 8-bit transmit sequence number, which is 0 after the core
reset and counts up by one for each frame. A VC that is enabled again
continues from its last number, because its checker's expected number keeps
its value. For every frame sent, the
transmitter writes a record of it to the record memory before the frame can
return.

Scheduler
.........

The scheduler grants one frame at a time. A VC is eligible when it is enabled,
has a frame ready, is allowed by the current schedule slot and is not held.

* Hold: a VC is held while its next transmit sequence number is 48 or more
  ahead of its checker's expected number (modulo 256). This keeps every record
  that a returning frame can still need.
* Schedule: ``SLOT_CYCLES`` gives the length of a schedule slot in cycles. The
  slot number counts 0 to 63 and wraps, and a VC is allowed in slot ``n`` when
  its bit in ``SCHEDULE[n]`` is set. With ``SLOT_CYCLES`` at 0 every VC is
  allowed in every cycle, and slot 0 begins in the cycle in which a nonzero
  value takes effect. A grant follows the mask of the slot that was current
  three cycles before it, whatever ``SLOT_CYCLES`` is. With slots of 4
  cycles, for example, a slot's mask applies to grants from its fourth cycle
  to the third cycle of the next slot.
* Reserved bandwidth: each VC has a credit that grows by ``rate`` / 256 words
  per cycle on average (in steps every 8 cycles) up to ``limit`` words, and
  falls by a frame's word count at its grant, to no less than -512 words. A VC
  with a positive credit is in profile, judged on a credit up to 3 cycles
  old.
* Order: pending control words first, ACK before FCT and the lowest VC first,
  with at most one FCT of a VC in a beat. Then eligible VCs in profile, then
  the other eligible VCs. Within each group the larger priority value wins,
  and VCs of equal priority take turns in round robin.

The scheduler picks its candidates from ``VC_ENABLE`` and
``CTRL.tx_enable`` as they were one cycle earlier, and a grant also checks
their present values. ``FCT_INTERVAL`` takes effect one cycle after it is
written. An injection entry that names a VC of ``VC_COUNT`` or more never
matches, and the injector waits on it until it is restarted.

Control words go between frames, up to two in one beat, and are sent
whether ``CTRL.tx_enable`` is 1 or not. The receive side asks for an ACK for every
frame that it accepts (in order or reordered, with a good CRC) while
``CTRL.ack_enable`` is 1, carrying that frame's sequence number. Several
requests for one VC before the ACK is sent give one ACK with the latest
number.

Each VC counts its accepted frames since its last FCT request. The accepted
frame that brings the count to ``FCT_INTERVAL`` or beyond asks for an FCT.
The count goes on across a change of ``FCT_INTERVAL``, and nothing is counted
while it is 0. An FCT carries ``FCT_INTERVAL`` as it stands when the FCT is
granted, and FCTs are asked for whatever ``CTRL.ack_enable`` is. Up to three
FCTs per VC can wait, and a fourth request is dropped.

The stream has no idle word while any VC is eligible, because a frame is
granted when at most one word of earlier frames is still ahead of its SOF word
at the packing stage. Idle words fill the stream when nothing is eligible.

Latency and throughput
......................

A frame's SOF word reaches ``tx_data`` at most 7 cycles after its grant,
counting only cycles with ``tx_ready`` high, and 5 cycles when ``tx_ready`` is
always high. The time stamp in the frame is the grant cycle, so this can be
checked from the pins.

The transmit stream carries 2.000 counted words per cycle in which
``tx_ready`` is high while frames are ready on any mix of VCs, provided that
every descriptor lasts at least 8 cycles of the stream, that is, its frame
count times ``L + 3`` is at least 16 words. A shorter descriptor leaves the
VC's generator waiting for its next descriptor and may leave idle words when
that VC is the only eligible one.

A single VC of minimum frames is held at 48 frames ahead of its checker, and
48 frames of 4 words take 96 cycles. It keeps full rate while the loop delay
from its EOF on ``tx_data`` to the same EOF on ``rx_data`` is at most 82
cycles. Above that it sends 48 frames in the loop delay plus about 14 cycles
(about 0.33 frames per cycle at a loop delay of 133 cycles).

Receive operation
-----------------

The receiver finds SOF and EOF words in either word of a beat. A frame is the
words from a SOF word to the next EOF word, and a frame of four words or more
is checked at its EOF. Words outside a frame that are not idle, ACK or FCT
words, and a SOF inside a frame, are framing errors. A SOF inside a frame ends
the open frame without a check and starts a new one. A frame of fewer than
four words that an EOF ends is a framing error and is not checked. While
``CTRL.rx_enable`` is 0, beats are taken and discarded, and the framing state
is held.

A SOF, ACK or FCT word that names a VC of ``VC_COUNT`` or more is a framing
error. After such a SOF the words up to the next EOF or SOF are discarded, and
a SOF that ends the discard is a further framing error and starts its frame.
A discarded frame that an EOF ends within four words is a framing error as
well, besides the error of its SOF. A frame that a SOF ends counts only the
error of that SOF. After such an ACK or FCT word nothing is discarded.

Each VC's checker keeps an expected number ``E``, the lowest sequence number
not yet received or declared lost, and a window of 64 numbers from ``E - 16``
to ``E + 47``. Every checked frame gets exactly one class at its EOF, with
``d = (seq - E) mod 256`` taken from -128 to 127:

.. list-table::
   :header-rows: 1

   * - class
     - condition
     - window bit set
   * - CRC error
     - CRC does not match
     - no
   * - in order
     - ``d = 0``
     - yes
   * - reordered
     - ``1 <= d <= 47`` and not received before
     - yes
   * - retried
     - ``-16 <= d <= 47`` and received before
     - unchanged
   * - late
     - ``-16 <= d <= -1`` and declared lost before
     - no
   * - window error
     - ``d < -16`` or ``d > 47``, or the number has not been sent yet
     - no

When ``E`` is received, ``E`` moves past every number that has been received.

A number that has not been sent yet is one at or beyond the VC's next
transmit sequence number, so ``E`` never passes the transmit side. The class
of a frame whose number is granted within 10 cycles after its EOF is taken on
``rx_data`` is free.

A frame that fails its CRC is counted as a CRC error, and never as stale or
as a length error. Its number stays open and is later declared lost. A number is declared lost in two ways:

* Distance: a frame that arrives with ``32 <= d <= 47`` (before it is set)
  declares ``E`` lost, and ``E`` then moves past every received number. One
  loss is closed for each such frame.
* Time-out: each VC has a time-out counter. It restarts at every EOF of the
  VC, whatever the frame's length or CRC, when a sweep starts or ends, and in
  every cycle in which the VC has no open number, that is, no number that has
  been sent but has neither returned nor been declared lost. It counts up in
  all other cycles. When it reaches ``LOSS_TIMEOUT``, a sweep starts, and the
  checker declares lost every open number from ``E`` up to the VC's next
  transmit sequence number as it was at that moment, one number every two to
  four cycles. An arriving EOF of the VC ends the sweep. If an EOF and a
  sweep step fall in the same cycle, the EOF goes first.

A write of ``LOSS_TIMEOUT`` does not restart the counter, and a count at or
above the new value starts the sweep at once. ``LOSS_TIMEOUT`` at 0 disables
the time-out, and writing 0 ends a sweep under way and declares nothing lost.
The counter runs while ``CTRL.rx_enable`` is 0.

So a single lost frame is closed once frame ``E + 32`` arrives, which the
scheduler can always send, and a burst of losses at the end of a run is closed
by the time-out. With the time-out disabled a VC can stay held for good after
a burst (for example ``E`` and the frames 32 to 47 ahead of it all lost).

Only a frame that is classed reordered declares a loss by distance, and a
frame that fails its CRC moves nothing. After the core reset every number
behind ``E`` counts as declared lost. The window assumes that the device under
test never delivers a frame more than 208 frames of its VC after it was sent
(256 less the 48 ahead), beyond which a sequence number would be taken for a
newer one.

Payload check
.............

At the SOF word the checker reads the record at ``(VC, seq mod 64)``. If the
record's sequence number differs from the frame's, the frame is counted as a
stale record and its payload is not compared. Otherwise the checker
regenerates the payload from the record's seed and pattern and compares each
received payload word (data and K flags) with the expected word. Frame words
are counted (receive counter 9) and payload words compared as they arrive,
also in frames that are not checked at their end. A frame whose payload
length differs from the record's length is counted as a length error. Words
beyond the record's length are counted as mismatching, and for such a word
the expected word continues the record's pattern. A CRC error frame's payload
is compared like any other, but stale records and length errors are counted
only for frames with a good CRC. If the transmit side's
record write queue is full when a SOF arrives, the write takes the memory
and that frame is counted as a stale record. The queue holds four writes,
and traffic within the stated rules does not fill it.

Mismatch log
............

The log takes at most one entry per cycle. An entry holds the first
mismatching payload word of a beat, and a flag when the beat's other payload
word mismatched too. The log holds 256 entries and freezes when full. Every
mismatching word that is not logged, the flagged second words and all words
after the log froze, is counted in ``LOG_DROPPED``. So the number of
mismatching words equals the entries plus ``LOG_DROPPED`` plus nothing else.
``CTRL.log_clear`` empties the log and clears ``LOG_DROPPED``, and an entry
arriving in the cycle of the clear is lost.

.. list-table:: Log entry, data word (entry ``n`` at ``LOG_DATA[n]``)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - expected data
   * - 63:32
     - received data

.. list-table:: Log entry, information word (``LOG_INFO[n]``)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - time base at the comparison
   * - 35:32
     - received K flags
   * - 39:36
     - VC
   * - 47:40
     - sequence number
   * - 55:48
     - payload word index (0 for the first payload word, 255 from word 255 on)
   * - 56
     - the beat's other payload word mismatched as well
   * - 63:57
     - 0

``mismatch_trig`` is high while the log holds at least one entry. It changes
on ``s_axi_aclk`` and follows a new entry within 6 ``clk`` cycles.

Error injection
...............

The injector works through entries of the injection table, starting at
``INJECT_CTRL.first`` when ``INJECT_CTRL.start`` is written with 1, and it stops
at an entry whose kind is 0 or after entry 255.

.. list-table:: Injection entry (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind: 0 stop, 1 payload (frame), 2 symbol, 3 CRC
   * - 4:2
     - VC
   * - 7:5
     - 0
   * - 15:8
     - frames of that VC to pass before the target frame
   * - 23:16
     - word: payload word index (kind 1) or frame word index (kind 2)
   * - 31:24
     - XOR mask, applied to data byte 0 of the chosen word (kind 3: byte 1 of
       the EOF word, CRC bits 7:0)

Kind 1 corrupts payload word ``word`` of the target frame (nothing if the frame
is shorter). Kind 2 corrupts word ``word`` of the frame counting from the SOF
word as 0, and also inverts that word's K flag 0, so a SOF or EOF word stops
being one. Kind 3 corrupts byte 1 of the EOF word (CRC bits 7:0) and does not
use the word field. The CRC is computed before corruption, so kinds 1 and 3
both give a CRC error at the receiver unless the mask is 0. Frames pass the
injector in their transmit order. An entry counts the frames of its VC from
the one after the previous entry's target, and the first entry from the
start.

Statistics
----------

Each statistics memory holds 256 counters of 32 bits that wrap. Counter ``n``
of VC ``v`` is at index ``16 v + n``. Counters count every event, including
events of one counter in one cycle or in back-to-back cycles. A read returns
the count as of at most 300 cycles before the cycle in which the core takes
its address. ``CTRL.stats_clear`` sets every counter to 0. Events before the
write of ``CTRL.stats_clear`` is taken are dropped, and every event after its
response is counted. ``STATUS.stats_busy`` is high until every counter has
been rewritten (at most 140 cycles), and a read meanwhile returns the count
since the clear. The same clear runs after every core reset and counts every
event from the first cycle after it. Counters that no event drives read 0.

.. list-table:: Transmit statistics
   :header-rows: 1

   * - n
     - counts
   * - 0
     - frames sent
   * - 1
     - frame words sent
   * - 2
     - ACK words sent
   * - 3
     - FCT words sent
   * - 4
     - payload injections
   * - 5
     - symbol injections
   * - 6
     - CRC injections
   * - 7
     - cycles held by the window while the VC is enabled, ``CTRL.tx_enable``
       is 1 and it has a frame ready

Counters 4 to 6 count the entries applied to a frame, including those with a
mask of 0. An entry whose word lies beyond its frame is not counted. Transmit
index 128 counts idle words sent and 129 the cycles with ``tx_valid`` high and
``tx_ready`` low. Transmit words are counted as they enter the output
register, so a count can run up to two beats ahead of the pins. ACK and FCT
words count for the VC they name.

.. list-table:: Receive statistics
   :header-rows: 1

   * - n
     - counts
   * - 0
     - frames in order
   * - 1
     - frames reordered
   * - 2
     - frames retried
   * - 3
     - frames declared lost
   * - 4
     - CRC errors
   * - 5
     - window errors and late frames
   * - 6
     - stale records
   * - 7
     - mismatching payload words
   * - 8
     - length errors
   * - 9
     - frame words received
   * - 10
     - ACK words received
   * - 11
     - FCT words received

Receive index 128 counts framing errors and 129 idle words received.

Register port
-------------

The AXI4-Lite port serves one access at a time, and takes the next access
only after the response of the last one has been taken. A write is taken when
both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and ``s_axi_awready`` and
``s_axi_wready`` rise together in the next cycle. Reads and writes that are
offered together are taken in turn, the read first after a write and the
write first after a read or a reset. Addresses are
byte addresses and must be aligned to 4 bytes, and the low two address bits
are ignored. ``s_axi_wstrb`` selects bytes for registers. A memory write with
a strobe other than ``1111`` is answered with SLVERR and has no effect.
Unmapped addresses read 0 and answer OKAY, and writes to them are ignored.

.. list-table:: Address map
   :header-rows: 1

   * - range
     - content
   * - ``0x0000`` to ``0x00FF``
     - control and status registers
   * - ``0x0100`` to ``0x01FF``
     - ``SCHEDULE[0..63]``
   * - ``0x0800`` to ``0x0FFF``
     - descriptor memory, VC ``v`` descriptor ``i`` at entry ``32 v + i``
   * - ``0x1000`` to ``0x13FF``
     - injection table
   * - ``0x1800`` to ``0x1FFF``
     - records, VCs 0 to 3, entry ``64 (v mod 4) + (seq mod 64)``
   * - ``0x2000`` to ``0x27FF``
     - records, VCs 4 to 7
   * - ``0x2800`` to ``0x2FFF``
     - ``LOG_DATA``
   * - ``0x3000`` to ``0x37FF``
     - ``LOG_INFO``
   * - ``0x3800`` to ``0x3BFF``
     - transmit statistics
   * - ``0x3C00`` to ``0x3FFF``
     - receive statistics

A 64-bit entry takes two words, the low half at the lower address. A write to
the low half is held in a staging register, and a write to the high half
writes both halves to the memory. Each read of either half reads the memory.
There is one staging register, used by the descriptor memory. A core reset
clears it to 0, and a register-port reset keeps it.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x424C5401``
   * - ``0x004``
     - ``CONFIG``
     - RO
     - 3:0 ``VC_COUNT``
   * - ``0x008``
     - ``CTRL``
     - RW
     - 0 ``tx_enable``, 1 ``rx_enable``, 2 ``ack_enable``; 8 ``stats_clear`` and 9 ``log_clear`` read 0 and act when written with 1
   * - ``0x00C``
     - ``STATUS``
     - RO
     - 0 transmit busy (a frame word is in the transmit pipeline, or ``CTRL.tx_enable`` is 1 and an enabled VC's list has not ended), 1 transmit stopped, 2 log frozen, 3 ``stats_busy``, 4 injector running
   * - ``0x010``
     - ``VC_ENABLE``
     - RW
     - one bit per VC
   * - ``0x014``
     - ``VC_DONE``
     - RO
     - one bit per VC, its descriptor list has ended
   * - ``0x018``
     - ``VC_HELD``
     - RO
     - one bit per VC, held by the window
   * - ``0x01C``
     - ``SLOT_CYCLES``
     - RW
     - 15:0
   * - ``0x020``
     - ``TIME_NOW``
     - RO
     - time base
   * - ``0x024``
     - ``LOSS_TIMEOUT``
     - RW
     - 15:0, reset value 1024
   * - ``0x028``
     - ``FCT_INTERVAL``
     - RW
     - 7:0
   * - ``0x030``
     - ``INJECT_CTRL``
     - RW
     - 7:0 ``first``; 8 ``start`` reads 0 and starts the injector when written with 1
   * - ``0x034``
     - ``INJECT_STATUS``
     - RO
     - 7:0 current entry, 8 running
   * - ``0x038``
     - ``LOG_COUNT``
     - RO
     - 8:0 entries in the log
   * - ``0x03C``
     - ``LOG_DROPPED``
     - RO
     - mismatching words not logged, saturating
   * - ``0x040 + 4 v``
     - ``VC_QOS[v]``
     - RW
     - 2:0 priority, 15:8 ``rate``, 23:16 ``limit``
   * - ``0x060 + 4 v``
     - ``VC_SEQ[v]``
     - RO
     - 7:0 next transmit sequence number, 15:8 expected number ``E``
   * - ``0x080 + 4 v``
     - ``VC_LATENCY[v]``
     - RO
     - largest loop latency seen: the time base two cycles after the time-stamp word is taken on ``rx_data``, less the time stamp; cleared by ``stats_clear``

Register fields not listed read 0. Every RW register resets to 0 unless a reset
value is given.

Transmission is stopped when ``CTRL.tx_enable`` is 0 and the transmit
pipeline holds no frame word. ``STATUS`` bit 1 shows this.

Where requests meet
...................

Both clocks come from one source, so the core carries out a register access
in one cycle, a fixed number of cycles after its handshake on the register
port. A register read returns the value of that cycle (a ``TIME_NOW`` read
shows which one), and a register write takes effect in the next cycle. The
cases below are given in those cycles.

* AXI and hardware on one memory: the hardware access of a cycle goes first
  and the AXI access waits for a free cycle. A descriptor that the generator
  fetches in the cycle of an AXI write to it is the old one, and a run of
  frames always follows one whole descriptor, old or new. The descriptor
  memory and the injection table have a free cycle at least every other
  cycle, the statistics give the AXI port one cycle of their sweep, and the
  log has one whenever no entry is being written.
* Record reads over AXI while transmission is not stopped are answered with
  SLVERR.
* The record, log and statistics windows are read-only. A write to either
  half of their entries is answered with SLVERR.
* A transmit record write and a receive record read of one entry in one cycle:
  the read returns the new record (the write queue forwards it). A read one
  cycle earlier returns the old record. The write reaches the record store in
  cycle 4 after the frame's grant, and the read is issued two cycles after
  its SOF is on ``rx_data``.
* Two events on one counter in one cycle, or in back-to-back cycles: both are
  counted.
* The log when full: it freezes, keeps its first 256 entries, and counts every
  later mismatching word in ``LOG_DROPPED``.
* A log entry in the cycle of ``CTRL.log_clear``: the entry is lost, and its
  flagged second word is not counted. The log then holds exactly the entries
  from the next cycle on, from entry 0.
* An event in the cycle in which ``CTRL.stats_clear`` is carried out: it may be
  dropped or counted, like every event before the write's response. A counter
  afterwards holds exactly the events after one cycle, and never part of the
  events of a cycle.
* An AXI write to ``VC_ENABLE`` or ``CTRL`` while traffic runs takes effect in
  the next cycle. A grant in the write's own cycle goes ahead and one in the
  next cycle does not. A VC whose enable falls stops after its current frame.
* A read of ``LOG_COUNT`` or ``LOG_DROPPED`` in a cycle in which an entry
  arrives returns the count of one fixed cycle before the read, so every read
  sees each entry or none of it. ``STATUS``, ``VC_LATENCY``, ``VC_SEQ`` and
  ``TIME_NOW`` are read the same way.
* An AXI write to the injection entry that the injector holds as current: the
  injector keeps the entry as it read it, and the new value acts from the
  next start at that entry.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asserted asynchronously and released
through two-flop synchronizers in their own clock domain. ``rst_n`` must stay
low across at least one rising edge of ``s_axi_aclk``. Each reset is also
synchronized into the other domain. ``test_mode`` bypasses every synchronizer.
Edges below are rising edges of ``s_axi_aclk``, counted from the reset pin's
change, so the first edge is the first one after it.

* Core reset alone: the transmit and receive streams stop at once, with
  ``tx_valid`` and ``rx_ready`` low, and every register, counter accumulator
  and state of the core returns to its reset value. The memories keep their
  contents. The AXI port stays in service. ``awready``, ``wready`` and
  ``arready`` are low from the third edge after ``rst_n`` falls until the
  sixth edge after it rises. An access that the port first sees at the first
  or second edge has its ready rise there and is taken at the next edge,
  even when ``rst_n`` has risen in between. One that it first sees from the
  third edge on has its ready rise at the sixth edge after the rise and is
  taken at the seventh. A master that offers an access in the cycle that
  begins at the first edge after the rise is therefore served normally. An
  access that the port took up to the third edge and the core had not
  completed when the reset asserted is answered with SLVERR. If its memory
  write had already reached the macro, the entry holds the new word, and
  otherwise the old one. No other entry is changed.
* Register port reset alone: the AXI outputs go idle at once (``bvalid``,
  ``rvalid`` and the readies low) and ``mismatch_trig`` goes low. The core
  keeps its configuration and its traffic. An access that the port took
  before the reset runs to its end in the core with the data that was
  written, and its response is dropped. The readies can rise again from the
  sixth edge after ``s_axi_aresetn`` rises, once that access has ended in the
  core, and the first access after the reset is served normally, whatever
  number of accesses came before.
* Neither reset can make the other side perform an access, and neither replays
  the last access. The port's request registers, and the core's response
  toggle and data, are cleared only while both resets are asserted. After a
  core reset the core takes the port's request toggle as seen before it acts
  on any request, which drops the access that was in flight.
