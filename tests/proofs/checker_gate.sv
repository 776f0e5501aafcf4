// Checker of one VC behind its clock gate, against the same checker clocked in every cycle

// The latch gate passes the edge when GATE or SCE was high in the low phase
// before it, so the gated checker is modelled as one with a clock enable
// (gate_open, added by scripts/mutant_proofs.sh).
module checker_gold
  import batara_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  input  logic        next_start,
  input  logic [7:0]  next_seq,
  input  logic        start,
  input  logic [1:0]  payload,
  input  logic [71:0] beat_data,
  input  logic        next_close,
  input  logic        close,
  input  logic        close_good,
  input  logic        close_bad,
  output logic [7:0]  expected,
  output logic        busy,
  output logic        in_order,
  output logic        reordered,
  output logic        retried,
  output logic        lost,
  output logic        crc_error,
  output logic        window_error,
  output logic        stale,
  output logic        length_error,
  output logic [7:0]  differs,
  output logic [1:0]  checked,
  output logic [1:0]  beyond,
  output logic [31:0] expected_first,
  output logic [31:0] expected_second,
  output logic        plus_one,
  output logic        accept,
  output logic [7:0]  accept_seq
);
  // As rx_path drives the gate
  logic checker_enable;
  logic gate_open;

  assign checker_enable = busy || next_start || next_close || close || record_load
                          || start || payload != 2'b00;
  assign gate_open = checker_enable || scan_en;

  vc_checker_gated u_checker (.*);

  // What rx_parser guarantees at a checker's inputs
  logic next_close_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_close_q <= 1'b0;
    end else begin
      next_close_q <= next_close;
    end
  end

  always_comb begin
    assume (!close_good || close);
    assume (!close_bad || close);
    assume (!close || next_close_q);
  end
endmodule

// The mutant: the checker's clock always open
module checker_gate
  import batara_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  input  logic        next_start,
  input  logic [7:0]  next_seq,
  input  logic        start,
  input  logic [1:0]  payload,
  input  logic [71:0] beat_data,
  input  logic        next_close,
  input  logic        close,
  input  logic        close_good,
  input  logic        close_bad,
  output logic [7:0]  expected,
  output logic        busy,
  output logic        in_order,
  output logic        reordered,
  output logic        retried,
  output logic        lost,
  output logic        crc_error,
  output logic        window_error,
  output logic        stale,
  output logic        length_error,
  output logic [7:0]  differs,
  output logic [1:0]  checked,
  output logic [1:0]  beyond,
  output logic [31:0] expected_first,
  output logic [31:0] expected_second,
  output logic        plus_one,
  output logic        accept,
  output logic [7:0]  accept_seq
);
  vc_checker u_checker (.*);
endmodule
