// Receive path: framing and CRC, the record store, one checker per VC behind
// its own clock gate, and the mismatch log. A checker's clock runs while a
// beat, end word or record of its VC is at its inputs, in the cycle before
// a start or end word, and while frames of its VC are outstanding.
module rx_path
  import batara_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          cfg_rx_enable,
  input  logic [15:0]                                   cfg_loss_timeout,
  input  logic                                          log_clear,
  input  logic                                          stats_clear,
  input  logic [31:0]                                   time_now,
  input  logic                                          tx_stopped,

  input  logic [71:0]                                   rx_data,
  input  logic                                          rx_valid,
  output logic                                          rx_ready,

  input  logic [8*VC_COUNT-1:0]                         vc_tx_seq,
  output logic [8*VC_COUNT-1:0]                         vc_expected,
  output logic                                          rx_accept_valid,
  output logic [VC_BITS-1:0]                            rx_accept_vc,
  output logic [7:0]                                    rx_accept_seq,
  input  logic                                          rec_wr_valid,
  input  logic [VC_BITS-1:0]                            rec_wr_vc,
  input  logic [63:0]                                   rec_wr_data,

  output logic [32*VC_COUNT-1:0]                        vc_latency_max,
  output logic [8:0]                                    st_log_count,
  output logic                                          st_log_frozen,
  output logic [31:0]                                   st_log_dropped,
  output logic                                          log_nonempty,
  output logic [VC_COUNT*STAT_PER_VC*STAT_INC_BITS-1:0] rx_vc_inc,
  output logic [2*STAT_INC_BITS-1:0]                    rx_global_inc,

  output logic                                          record0_ram_en,
  output logic                                          record0_ram_we,
  output logic [7:0]                                    record0_ram_addr,
  output logic [63:0]                                   record0_ram_wdata,
  input  logic [63:0]                                   record0_ram_rdata,
  output logic                                          record1_ram_en,
  output logic                                          record1_ram_we,
  output logic [7:0]                                    record1_ram_addr,
  output logic [63:0]                                   record1_ram_wdata,
  input  logic [63:0]                                   record1_ram_rdata,
  output logic                                          log_data_ram_en,
  output logic                                          log_data_ram_we,
  output logic [7:0]                                    log_data_ram_addr,
  output logic [63:0]                                   log_data_ram_wdata,
  input  logic [63:0]                                   log_data_ram_rdata,
  output logic                                          log_info_ram_en,
  output logic                                          log_info_ram_we,
  output logic [7:0]                                    log_info_ram_addr,
  output logic [63:0]                                   log_info_ram_wdata,
  input  logic [63:0]                                   log_info_ram_rdata,

  input  logic                                          mem_we,
  input  logic [7:0]                                    mem_addr,
  input  logic [63:0]                                   mem_wdata,
  input  logic                                          record0_req,
  output logic                                          record0_ack,
  output logic                                          record0_err,
  output logic [63:0]                                   record0_rdata,
  input  logic                                          record1_req,
  output logic                                          record1_ack,
  output logic                                          record1_err,
  output logic [63:0]                                   record1_rdata,
  input  logic                                          log_data_req,
  output logic                                          log_data_ack,
  output logic                                          log_data_err,
  output logic [63:0]                                   log_data_rdata,
  input  logic                                          log_info_req,
  output logic                                          log_info_ack,
  output logic                                          log_info_err,
  output logic [63:0]                                   log_info_rdata
);

  // Framing
  logic                  read_valid;
  logic [VC_BITS-1:0]    read_vc;
  logic [7:0]            read_seq;
  logic                  read_second;
  logic [VC_COUNT-1:0]   vc_next_close;
  logic [VC_COUNT-1:0]   vc_next_start;
  logic [7:0]            next_seq;
  logic [VC_COUNT-1:0]   vc_start;
  logic [2*VC_COUNT-1:0] vc_payload;
  logic [VC_COUNT-1:0]   vc_close;
  logic [VC_COUNT-1:0]   vc_good;
  logic [VC_COUNT-1:0]   vc_bad;
  logic [71:0]           beat_data;
  logic [1:0]            payload_valid;
  logic [7:0]            payload_index;
  logic [VC_BITS-1:0]    frame_vc;
  logic [7:0]            frame_seq;
  logic [VC_BITS-1:0]    close_vc;
  logic [2*VC_COUNT-1:0] words_inc;
  logic [2*VC_COUNT-1:0] ack_inc;
  logic [2*VC_COUNT-1:0] fct_inc;

  rx_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rx_enable(cfg_rx_enable),
    .stats_clear(stats_clear),
    .time_now(time_now),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .read_valid(read_valid),
    .read_vc(read_vc),
    .read_seq(read_seq),
    .read_second(read_second),
    .vc_latency_max(vc_latency_max),
    .vc_next_close(vc_next_close),
    .vc_next_start(vc_next_start),
    .next_seq(next_seq),
    .vc_start(vc_start),
    .vc_payload(vc_payload),
    .vc_close(vc_close),
    .vc_good(vc_good),
    .vc_bad(vc_bad),
    .beat_data(beat_data),
    .payload_valid(payload_valid),
    .payload_index(payload_index),
    .frame_vc(frame_vc),
    .frame_seq(frame_seq),
    .close_vc(close_vc),
    .words_inc(words_inc),
    .ack_inc(ack_inc),
    .fct_inc(fct_inc),
    .framing_inc(rx_global_inc[1:0]),
    .idle_inc(rx_global_inc[3:2])
  );

  // Records
  logic [VC_COUNT-1:0] record_load;
  logic [31:0]         record_state;
  logic [7:0]          record_length;
  logic                record_counting;
  logic                record_odd;
  logic                record_zero;
  logic                record_stale;

  record_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(read_valid),
    .read_vc(read_vc),
    .read_seq(read_seq),
    .read_second(read_second),
    .write_valid(rec_wr_valid),
    .write_vc(rec_wr_vc),
    .write_data(rec_wr_data),
    .record_load(record_load),
    .record_state(record_state),
    .record_length(record_length),
    .record_counting(record_counting),
    .record_odd(record_odd),
    .record_zero(record_zero),
    .record_stale(record_stale),
    .ram0_en(record0_ram_en),
    .ram0_we(record0_ram_we),
    .ram0_addr(record0_ram_addr),
    .ram0_wdata(record0_ram_wdata),
    .ram0_rdata(record0_ram_rdata),
    .ram1_en(record1_ram_en),
    .ram1_we(record1_ram_we),
    .ram1_addr(record1_ram_addr),
    .ram1_wdata(record1_ram_wdata),
    .ram1_rdata(record1_ram_rdata),
    .tx_stopped(tx_stopped),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .bank0_req(record0_req),
    .bank0_ack(record0_ack),
    .bank0_err(record0_err),
    .bank0_rdata(record0_rdata),
    .bank1_req(record1_req),
    .bank1_ack(record1_ack),
    .bank1_err(record1_err),
    .bank1_rdata(record1_rdata)
  );

  // Checkers
  logic                timeout_on;
  logic [VC_COUNT-1:0] checker_enable;
  logic [VC_COUNT-1:0] checker_clk;
  logic [VC_COUNT-1:0] busy;
  logic [VC_COUNT-1:0] in_order;
  logic [VC_COUNT-1:0] reordered;
  logic [VC_COUNT-1:0] retried;
  logic [VC_COUNT-1:0] lost;
  logic [VC_COUNT-1:0] crc_error;
  logic [VC_COUNT-1:0] window_error;
  logic [VC_COUNT-1:0] stale;
  logic [VC_COUNT-1:0] length_error;
  logic [7:0]          differs [VC_COUNT];
  logic [1:0]          checked [VC_COUNT];
  logic [1:0]          beyond [VC_COUNT];
  logic [31:0]         expected_first [VC_COUNT];
  logic [31:0]         expected_second [VC_COUNT];
  logic [VC_COUNT-1:0] plus_one;
  logic [VC_COUNT-1:0] accept;
  logic [7:0]          accept_seq [VC_COUNT];

  // Taken from the live value, so that the checkers never see a time-out of 0
  // with the time-out still on
  assign timeout_on = cfg_loss_timeout != 16'd0;

  for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
    assign checker_enable[v] = busy[v] || vc_next_start[v] || vc_next_close[v] || vc_close[v] || record_load[v]
                               || vc_start[v] || vc_payload[2*v +: 2] != 2'b00;

    clock_gate u_gate (
      .clk(clk),
      .enable(checker_enable[v]),
      .scan_en(scan_en),
      .gated_clk(checker_clk[v])
    );

    vc_checker u_checker (
      .clk(checker_clk[v]),
      .rst_n(rst_n),
      .loss_timeout(cfg_loss_timeout),
      .timeout_on(timeout_on),
      .tx_seq(vc_tx_seq[8*v +: 8]),
      .record_load(record_load[v]),
      .record_state(record_state),
      .record_length(record_length),
      .record_counting(record_counting),
      .record_odd(record_odd),
      .record_zero(record_zero),
      .record_stale(record_stale),
      .next_start(vc_next_start[v]),
      .next_seq(next_seq),
      .start(vc_start[v]),
      .payload(vc_payload[2*v +: 2]),
      .beat_data(beat_data),
        .next_close(vc_next_close[v]),
      .close(vc_close[v]),
      .close_good(vc_good[v]),
      .close_bad(vc_bad[v]),
      .expected(vc_expected[8*v +: 8]),
      .busy(busy[v]),
      .in_order(in_order[v]),
      .reordered(reordered[v]),
      .retried(retried[v]),
      .lost(lost[v]),
      .crc_error(crc_error[v]),
      .window_error(window_error[v]),
      .stale(stale[v]),
      .length_error(length_error[v]),
      .differs(differs[v]),
      .checked(checked[v]),
      .beyond(beyond[v]),
      .expected_first(expected_first[v]),
      .expected_second(expected_second[v]),
      .plus_one(plus_one[v]),
      .accept(accept[v]),
      .accept_seq(accept_seq[v])
    );
  end

  // Payload compare, finished one cycle on from the checkers' byte results
  logic [7:0] differs_q [VC_COUNT];
  logic [1:0] checked_q [VC_COUNT];
  logic [1:0] beyond_q [VC_COUNT];
  logic [1:0] mismatch [VC_COUNT];
  logic [2*VC_COUNT-1:0] mismatch_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        differs_q[v] <= 8'd0;
        checked_q[v] <= 2'b00;
        beyond_q[v] <= 2'b00;
      end
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        differs_q[v] <= differs[v];
        checked_q[v] <= checked[v];
        beyond_q[v] <= beyond[v];
      end
    end
  end

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      for (int i = 0; i < 2; i++) begin
        mismatch[v][i] = beyond_q[v][i] || (checked_q[v][i] && differs_q[v][4*i +: 4] != 4'd0);
      end
      mismatch_all[2*v +: 2] = mismatch[v];
    end
  end

  // One VC owns the payload of a beat and one frame ends per beat, so the
  // checkers' outputs are merged by OR
  logic [31:0] any_expected_first;
  logic [31:0] any_expected_second;
  logic [7:0]  any_accept_seq;

  always_comb begin
    any_expected_first = 32'd0;
    any_expected_second = 32'd0;
    any_accept_seq = 8'd0;
    for (int v = 0; v < VC_COUNT; v++) begin
      any_expected_first = any_expected_first | expected_first[v];
      any_expected_second = any_expected_second | expected_second[v];
      any_accept_seq = any_accept_seq | (accept[v] ? accept_seq[v] : 8'd0);
    end
  end

  // Acknowledge requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_accept_valid <= 1'b0;
      rx_accept_vc <= '0;
      rx_accept_seq <= 8'd0;
    end else begin
      rx_accept_valid <= accept != '0;
      rx_accept_vc <= close_vc;
      rx_accept_seq <= any_accept_seq;
    end
  end

  // Statistics, counters 0 to 8 from the checkers and 9 to 11 from framing.
  // Mismatching words are counted one cycle after the other events.
  localparam int CHECKER_INC_BITS = 9 * STAT_INC_BITS;

  logic [CHECKER_INC_BITS-1:0] checker_inc [VC_COUNT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        checker_inc[v] <= '0;
      end
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        checker_inc[v][1:0] <= 2'(in_order[v]);
        checker_inc[v][3:2] <= 2'(reordered[v]);
        checker_inc[v][5:4] <= 2'(retried[v]);
        checker_inc[v][7:6] <= 2'(lost[v]);
        checker_inc[v][9:8] <= 2'(crc_error[v]);
        checker_inc[v][11:10] <= 2'(window_error[v]);
        checker_inc[v][13:12] <= 2'(stale[v]);
        checker_inc[v][15:14] <= 2'(mismatch[v][0]) + 2'(mismatch[v][1]);
        checker_inc[v][17:16] <= 2'(length_error[v]);
      end
    end
  end

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      rx_vc_inc[STAT_PER_VC*STAT_INC_BITS*v +: STAT_PER_VC*STAT_INC_BITS] =
        {8'd0, fct_inc[2*v +: 2], ack_inc[2*v +: 2], words_inc[2*v +: 2], checker_inc[v]};
    end
  end

  // Log
  mismatch_log u_log (
    .clk(clk),
    .rst_n(rst_n),
    .log_clear(log_clear),
    .time_now(time_now),
    .mismatch(mismatch_all),
    .expected_first(any_expected_first),
    .expected_second(any_expected_second),
    .plus_one(plus_one != '0),
    .beat_data(beat_data),
    .word0_payload(payload_valid[0]),
    .payload_index(payload_index),
    .frame_vc(frame_vc),
    .frame_seq(frame_seq),
    .entries(st_log_count),
    .frozen(st_log_frozen),
    .dropped(st_log_dropped),
    .nonempty(log_nonempty),
    .data_ram_en(log_data_ram_en),
    .data_ram_we(log_data_ram_we),
    .data_ram_addr(log_data_ram_addr),
    .data_ram_wdata(log_data_ram_wdata),
    .data_ram_rdata(log_data_ram_rdata),
    .info_ram_en(log_info_ram_en),
    .info_ram_we(log_info_ram_we),
    .info_ram_addr(log_info_ram_addr),
    .info_ram_wdata(log_info_ram_wdata),
    .info_ram_rdata(log_info_ram_rdata),
    .mem_we(mem_we),
    .mem_addr(mem_addr),
    .data_req(log_data_req),
    .data_ack(log_data_ack),
    .data_err(log_data_err),
    .data_rdata(log_data_rdata),
    .info_req(log_info_req),
    .info_ack(log_info_ack),
    .info_err(log_info_err),
    .info_rdata(log_info_rdata)
  );

endmodule
