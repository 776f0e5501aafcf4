// End-word controls of rx_parser that the checker proof assumes
module parser_controls
  import batara_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rx_enable,
  input  logic        stats_clear,
  input  logic [31:0] time_now,
  input  logic [71:0] rx_data,
  input  logic        rx_valid
);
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

  // A checker's end word follows its next_close by one cycle
  logic [VC_COUNT-1:0] next_close_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_close_q <= '0;
    end else begin
      next_close_q <= vc_next_close;
    end
  end

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      assert (!vc_good[v] || vc_close[v]);
      assert (!vc_bad[v] || vc_close[v]);
      assert (!vc_close[v] || next_close_q[v]);
    end
  end
endmodule
