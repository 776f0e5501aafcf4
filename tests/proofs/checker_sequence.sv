// rx_parser with free inputs feeding the checker of VC 0 behind its clock gate

// The gate is modelled as a clock enable, as in checker_gate.sv. Both sides
// of the proof use this harness, each with its own vc_checker_gated.
module checker_sequence
  import batara_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_rx_enable,
  input  logic        stats_clear,
  input  logic [31:0] time_now,
  input  logic [71:0] rx_data,
  input  logic        rx_valid,
  input  logic [15:0] loss_timeout,
  input  logic        timeout_on,
  input  logic [7:0]  tx_seq,
  input  logic        record_load,
  input  logic [31:0] record_state,
  input  logic [7:0]  record_length,
  input  logic        record_counting,
  input  logic        record_odd,
  input  logic        record_zero,
  input  logic        record_stale,
  output logic [7:0]  accept_number
);
  // Parser
  logic                   rx_ready;
  logic                   read_valid;
  logic [VC_BITS-1:0]     read_vc;
  logic [7:0]             read_seq;
  logic                   read_second;
  logic [32*VC_COUNT-1:0] vc_latency_max;
  logic [VC_COUNT-1:0]    vc_next_close;
  logic [VC_COUNT-1:0]    vc_next_start;
  logic [7:0]             next_seq;
  logic [VC_COUNT-1:0]    vc_start;
  logic [2*VC_COUNT-1:0]  vc_payload;
  logic [VC_COUNT-1:0]    vc_close;
  logic [VC_COUNT-1:0]    vc_good;
  logic [VC_COUNT-1:0]    vc_bad;
  logic [71:0]            beat_data;
  logic [1:0]             payload_valid;
  logic [7:0]             payload_index;
  logic [VC_BITS-1:0]     frame_vc;
  logic [7:0]             frame_seq;
  logic [VC_BITS-1:0]     close_vc;
  logic [2*VC_COUNT-1:0]  words_inc;
  logic [2*VC_COUNT-1:0]  ack_inc;
  logic [2*VC_COUNT-1:0]  fct_inc;
  logic [1:0]             framing_inc;
  logic [1:0]             idle_inc;

  rx_parser u_parser (.*);

  // Checker of VC 0
  logic [7:0]  expected;
  logic        busy;
  logic        in_order;
  logic        reordered;
  logic        retried;
  logic        lost;
  logic        crc_error;
  logic        window_error;
  logic        stale;
  logic        length_error;
  logic [7:0]  differs;
  logic [1:0]  checked;
  logic [1:0]  beyond;
  logic [31:0] expected_first;
  logic [31:0] expected_second;
  logic        plus_one;
  logic        accept;
  logic [7:0]  accept_seq;

  // As rx_path drives the gate
  logic checker_enable;
  logic gate_open;

  assign checker_enable = busy || vc_next_start[0] || vc_next_close[0] || vc_close[0] || record_load
                          || vc_start[0] || vc_payload[1:0] != 2'b00;
  assign gate_open = checker_enable || scan_en;

  vc_checker_gated u_checker (
    .clk(clk),
    .gate_open(gate_open),
    .rst_n(rst_n),
    .loss_timeout(loss_timeout),
    .timeout_on(timeout_on),
    .tx_seq(tx_seq),
    .record_load(record_load),
    .record_state(record_state),
    .record_length(record_length),
    .record_counting(record_counting),
    .record_odd(record_odd),
    .record_zero(record_zero),
    .record_stale(record_stale),
    .next_start(vc_next_start[0]),
    .next_seq(next_seq),
    .start(vc_start[0]),
    .payload(vc_payload[1:0]),
    .beat_data(beat_data),
    .next_close(vc_next_close[0]),
    .close(vc_close[0]),
    .close_good(vc_good[0]),
    .close_bad(vc_bad[0]),
    .expected(expected),
    .busy(busy),
    .in_order(in_order),
    .reordered(reordered),
    .retried(retried),
    .lost(lost),
    .crc_error(crc_error),
    .window_error(window_error),
    .stale(stale),
    .length_error(length_error),
    .differs(differs),
    .checked(checked),
    .beyond(beyond),
    .expected_first(expected_first),
    .expected_second(expected_second),
    .plus_one(plus_one),
    .accept(accept),
    .accept_seq(accept_seq)
  );

  // rx_path reads the number only with accept
  assign accept_number = accept ? accept_seq : 8'd0;
endmodule
