Unit interfaces
===============

The top level ``batara_lct`` connects the units below. Port lists are fixed by
``rtl/batara_lct.sv``. All units run on ``clk`` except ``axil_port``, which
runs on ``s_axi_aclk``. ``rst_n`` of a unit is the synchronized core reset
(active low, asynchronous assertion). Flattened per-VC buses put VC ``v`` at
bits ``[W*v +: W]``.

Memory wrappers
---------------

``ram_sp_256x64``, ``ram_sp_256x32`` and ``ram_tp_256x32`` register their
inputs and outputs. A request (``en``, ``we``, ``addr``, ``wdata``) presented
in cycle ``c`` is written or read by the macro at the end of cycle ``c + 1``,
and read data appears on ``rdata`` in cycle ``c + 3`` and stays there until
the next read's data arrives. A read issued one or more cycles after a write to
the same entry returns the new data. The two-port wrapper reads on port A and
writes on port B. The units hold the macros' users in the order of their
priority, so each wrapper sees at most one request per cycle.

Register-port memory requests
-----------------------------

``ctrl_regs`` reaches each memory through its owner. The shared bus
``mem_we``, ``mem_addr[7:0]`` and ``mem_wdata[63:0]`` is valid in the cycle of a
one-cycle pulse on the memory's ``*_req``, and the owner must capture it then,
because the bus may change in the next cycle. The owner answers every request
exactly once, some cycles later, with a one-cycle pulse on ``*_ack`` (with
``*_rdata`` valid in that cycle for a read) or on ``*_err`` for a refused
access. ``ctrl_regs`` sends at most one request at a time and waits for its
answer, so owners need no queue. A 32-bit memory uses ``mem_wdata[31:0]``.
Owners: descriptors and injection table in ``tx_path``, records and log in
``rx_path``, statistics in ``stats_counter``.

Between the transmit and receive paths
--------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``rec_wr_valid``, ``rec_wr_vc``, ``rec_wr_data[63:0]``
     - ``tx_path``
     - one-cycle request to write a frame's record (layout in the interface
       page) at index ``(vc, seq mod 64)``. It comes three cycles after the
       grant's beat, at least one cycle before the frame's SOF reaches
       ``tx_data``, at most one per cycle. ``record_store`` queues it (four entries) behind receive
       reads and forwards queued data to a read of the same entry.
   * - ``vc_tx_seq[8*VC_COUNT-1:0]``
     - ``tx_path``
     - each VC's next transmit sequence number (the number its next frame
       will carry)
   * - ``vc_expected[8*VC_COUNT-1:0]``
     - ``rx_path``
     - each checker's expected number ``E``; the scheduler holds a VC with
       ``vc_tx_seq - vc_expected >= 48`` (modulo 256)
   * - ``rx_accept_valid``, ``rx_accept_vc``, ``rx_accept_seq``
     - ``rx_path``
     - one-cycle pulse for each frame accepted (in order or reordered, good
       CRC), at most one per cycle; the scheduler turns it into ACK and FCT
       requests
   * - ``st_tx_stopped``
     - ``tx_path``
     - ``cfg_tx_enable`` is 0 and no frame word is in the transmit pipeline;
       record reads over AXI are allowed only then

Statistics events
-----------------

``tx_vc_inc`` and ``rx_vc_inc`` carry one 2-bit increment (0 to 3) per counter
per cycle, counter ``n`` of VC ``v`` at bits ``[2 (16 v + n) +: 2]``, with the
counter numbers of the interface page. ``*_global_inc`` carries counters 128
(bits 1:0) and 129 (bits 3:2). ``stats_counter`` adds every increment, so a
source never needs to hold an event back.

Status and configuration
------------------------

``cfg_*`` outputs of ``ctrl_regs`` are the register fields of the interface
page, held in flip-flops. ``inject_start``, ``stats_clear`` and ``log_clear``
are one-cycle pulses. ``st_*`` inputs are flip-flop outputs of their units.
``log_nonempty`` is high while the log holds an entry. ``vc_latency_max`` is
the largest value of ``time_now`` minus the received time-stamp word, taken
when the time-stamp word is parsed, per VC, cleared by ``stats_clear``.

Register-port handshake
-----------------------

``axil_port`` (on ``s_axi_aclk``) takes one AXI access at a time. It loads
``req_write``, ``req_addr``, ``req_wdata`` and ``req_wstrb``, then inverts
``req_toggle`` in the same edge. ``ctrl_regs`` (on ``clk``) acts once on each
change of ``req_toggle`` and copies the request as it takes it. When the
access is complete it loads ``ack_rdata`` and ``ack_err``, and in the next
edge sets ``ack_toggle`` equal to its copy of ``req_toggle``. The port answers
the access once its sampled ``ack_toggle`` equals ``req_toggle``, and takes
no new access before that. All of these are timed as synchronous paths
between the two clocks.

Reset rules for the handshake:

* ``axil_port`` clears the request registers only when ``axi_rst_n`` and
  ``core_rst_n_axi`` are both low. Its AXI state is reset by ``axi_rst_n``.
* ``ctrl_regs`` clears ``ack_toggle``, ``ack_rdata`` and ``ack_err`` only when
  ``core_rst_n`` and ``axi_rst_n_core`` are both low. Its access state and
  configuration are reset by ``core_rst_n``.
* In the fourth cycle after ``core_rst_n`` rises, ``ctrl_regs`` takes
  ``req_toggle`` as its copy and as ``ack_toggle``, and it takes no request
  before then.
* ``axil_port`` takes ``core_rst_n_axi`` as data only through two flip-flops.
  From the edge after they show the reset it holds its ``*ready`` outputs low,
  until the fourth edge after ``core_rst_n_axi`` rises, and it answers a waiting
  access with SLVERR. ``mismatch_trig`` is ``log_nonempty`` through two
  flip-flops.
