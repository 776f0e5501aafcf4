// Two schedulers that see different acknowledge requests in the first cycle after a core reset

// The copy with the unmutated request
module scheduler_gold
  import batara_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   cfg_tx_enable,
  input  logic                   cfg_ack_enable,
  input  logic [VC_COUNT-1:0]    cfg_vc_enable,
  input  logic [15:0]            cfg_slot_cycles,
  input  logic [64*VC_COUNT-1:0] cfg_schedule,
  input  logic [3*VC_COUNT-1:0]  cfg_priority,
  input  logic [8*VC_COUNT-1:0]  cfg_rate,
  input  logic [8*VC_COUNT-1:0]  cfg_limit,
  input  logic [7:0]             cfg_fct_interval,
  input  logic [31:0]            time_now,
  input  logic [VC_COUNT-1:0]    frame_ready,
  input  logic [VC_COUNT-1:0]    last_frame,
  input  logic [8*VC_COUNT-1:0]  frame_length,
  input  logic [VC_COUNT-1:0]    frame_pattern,
  input  logic [8*VC_COUNT-1:0]  vc_seq,
  input  logic [8*VC_COUNT-1:0]  vc_expected,
  output logic [VC_COUNT-1:0]    frame_grant,
  output logic                   grant_frame,
  output logic [VC_BITS-1:0]     grant_vc,
  output logic [7:0]             grant_length,
  output logic [7:0]             grant_seq,
  output logic                   grant_pattern,
  output logic [31:0]            grant_time,
  output logic                   grant_ctrl,
  output logic                   grant_ctrl_fct,
  output logic [VC_BITS-1:0]     grant_ctrl_vc,
  output logic [7:0]             grant_ctrl_value,
  output logic                   grant_ctrl2,
  output logic                   grant_ctrl2_fct,
  output logic [VC_BITS-1:0]     grant_ctrl2_vc,
  output logic [7:0]             grant_ctrl2_value,
  output logic [VC_COUNT-1:0]    held,
  input  logic                   first_valid_a,
  input  logic [VC_BITS-1:0]     first_vc_a,
  input  logic [7:0]             first_seq_a,
  input  logic                   first_valid_b,
  input  logic [VC_BITS-1:0]     first_vc_b,
  input  logic [7:0]             first_seq_b
);
  qos_scheduler u_scheduler (
    .rx_accept_valid(first_valid_a),
    .rx_accept_vc(first_vc_a),
    .rx_accept_seq(first_seq_a),
    .*
  );

  // Cycle 0 is a core reset and cycle 1 ends at the first clock edge after
  // it. CTRL.ack_enable and FCT_INTERVAL are still at their reset values at
  // that edge. Only in cycle 1 may the two copies see different requests.
  logic [1:0] phase = 2'd0;

  always_ff @(posedge clk) begin
    if (phase != 2'd2) begin
      phase <= phase + 2'd1;
    end
  end

  always_comb begin
    if (phase == 2'd0) begin
      assume (!rst_n);
    end
    if (phase == 2'd1) begin
      assume (rst_n);
      assume (!cfg_ack_enable);
      assume (cfg_fct_interval == 8'd0);
    end else begin
      assume (first_valid_a == first_valid_b);
      assume (first_vc_a == first_vc_b);
      assume (first_seq_a == first_seq_b);
    end
  end
endmodule

// The other copy, with the mutant's request
module scheduler_gate
  import batara_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   cfg_tx_enable,
  input  logic                   cfg_ack_enable,
  input  logic [VC_COUNT-1:0]    cfg_vc_enable,
  input  logic [15:0]            cfg_slot_cycles,
  input  logic [64*VC_COUNT-1:0] cfg_schedule,
  input  logic [3*VC_COUNT-1:0]  cfg_priority,
  input  logic [8*VC_COUNT-1:0]  cfg_rate,
  input  logic [8*VC_COUNT-1:0]  cfg_limit,
  input  logic [7:0]             cfg_fct_interval,
  input  logic [31:0]            time_now,
  input  logic [VC_COUNT-1:0]    frame_ready,
  input  logic [VC_COUNT-1:0]    last_frame,
  input  logic [8*VC_COUNT-1:0]  frame_length,
  input  logic [VC_COUNT-1:0]    frame_pattern,
  input  logic [8*VC_COUNT-1:0]  vc_seq,
  input  logic [8*VC_COUNT-1:0]  vc_expected,
  output logic [VC_COUNT-1:0]    frame_grant,
  output logic                   grant_frame,
  output logic [VC_BITS-1:0]     grant_vc,
  output logic [7:0]             grant_length,
  output logic [7:0]             grant_seq,
  output logic                   grant_pattern,
  output logic [31:0]            grant_time,
  output logic                   grant_ctrl,
  output logic                   grant_ctrl_fct,
  output logic [VC_BITS-1:0]     grant_ctrl_vc,
  output logic [7:0]             grant_ctrl_value,
  output logic                   grant_ctrl2,
  output logic                   grant_ctrl2_fct,
  output logic [VC_BITS-1:0]     grant_ctrl2_vc,
  output logic [7:0]             grant_ctrl2_value,
  output logic [VC_COUNT-1:0]    held,
  input  logic                   first_valid_a,
  input  logic [VC_BITS-1:0]     first_vc_a,
  input  logic [7:0]             first_seq_a,
  input  logic                   first_valid_b,
  input  logic [VC_BITS-1:0]     first_vc_b,
  input  logic [7:0]             first_seq_b
);
  qos_scheduler u_scheduler (
    .rx_accept_valid(first_valid_b),
    .rx_accept_vc(first_vc_b),
    .rx_accept_seq(first_seq_b),
    .*
  );
endmodule
