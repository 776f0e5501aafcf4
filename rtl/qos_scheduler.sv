// QoS scheduler of the transmit path.
// It grants a frame, up to two control words, or a control word and then a
// frame, only in a cycle where at most one word committed earlier is still
// waiting to be placed. The new item's first word then always goes into the
// next beat, so the stream never idles while anything is eligible and every
// start word reaches the pins five cycles after its grant. A frame grant
// leaves at least two words waiting, so the cycle after it never grants, and
// we use that cycle to work out the next frame candidate from settled state.
module qos_scheduler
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

  input  logic                   rx_accept_valid,
  input  logic [VC_BITS-1:0]     rx_accept_vc,
  input  logic [7:0]             rx_accept_seq,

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

  output logic [VC_COUNT-1:0]    held
);

  localparam int CREDIT_BITS = 15;
  localparam logic signed [CREDIT_BITS-1:0] CREDIT_FLOOR = {1'b1, {(CREDIT_BITS-1){1'b0}}};

  // Schedule slot
  logic [15:0]         slot_timer;
  logic [5:0]          slot;
  logic [VC_COUNT-1:0] allowed;
  logic [63:0]         slot_column [VC_COUNT];

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      for (int n = 0; n < 64; n++) begin
        slot_column[v][n] = cfg_schedule[VC_COUNT*n + v];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer <= 16'd0;
      slot <= 6'd0;
      allowed <= '0;
    end else begin
      if (cfg_slot_cycles == 16'd0) begin
        slot_timer <= 16'd0;
        slot <= 6'd0;
        allowed <= '1;
      end else begin
        if (slot_timer + 16'd1 >= cfg_slot_cycles) begin
          slot_timer <= 16'd0;
          slot <= slot + 6'd1;
        end else begin
          slot_timer <= slot_timer + 16'd1;
        end
        for (int v = 0; v < VC_COUNT; v++) begin
          logic hit;
          hit = 1'b0;
          for (int n = 0; n < 64; n++) begin
            hit = hit | (slot_column[v][n] & (slot == 6'(n)));
          end
          allowed[v] <= hit;
        end
      end
    end
  end

  // Words queued ahead of the next grant, with the two decoded flags that the
  // grant decision needs kept in flip-flops beside the count
  logic [8:0] queued;
  logic [8:0] queued_next;
  logic       queued_zero;
  logic       queued_one;
  logic       queued_low;

  assign queued_one = queued_low & ~queued_zero;

  // Candidates
  logic [VC_COUNT-1:0] cand_onehot;
  logic [VC_BITS-1:0]  cand_vc;
  logic [7:0]          cand_length;
  logic [7:0]          cand_seq;
  logic                cand_pattern;

  // Control word candidates: requests 0 to VC_COUNT-1 are acknowledges and
  // the rest flow-control words, the lowest index first
  localparam int REQUESTS = 2 * VC_COUNT;

  logic                first_valid;
  logic [REQUESTS-1:0] first_onehot;
  logic                second_valid;
  logic [REQUESTS-1:0] second_onehot;

  // Grant decision. Control words go first: two of them when nothing is
  // queued, or one ahead of a frame, or one alone behind the queued word.
  // The decisions are worked out for a moving pipeline (the *_ok terms), and
  // advance only gates them at the end. armed is the candidate's one-hot code
  // when the queue and the control words let it go, registered from the
  // next-cycle values, so a grant is one AND gate of advance, the live
  // enables and flip-flops.
  logic [VC_COUNT-1:0] armed;
  logic                first_ok;
  logic                second_ok;
  logic                frame_ok;
  logic                first_go;
  logic                second_go;
  logic                frame_go;
  logic [8:0]          queued_moved;
  logic                zero_next;
  logic                low_next;

  assign first_ok = queued_low & first_valid;
  assign second_ok = first_ok & queued_zero & second_valid;
  assign frame_ok = cfg_tx_enable & |(armed & cfg_vc_enable);
  assign first_go = advance & first_ok;
  assign second_go = advance & second_ok;
  assign frame_go = advance & frame_ok;
  assign frame_grant = armed & cfg_vc_enable & {VC_COUNT{advance & cfg_tx_enable}};

  always_comb begin
    if (frame_ok) begin
      queued_moved = {1'b0, cand_length} + ((queued_one | first_ok) ? 9'd2 : 9'd1);
    end else if (queued_low) begin
      queued_moved = 9'd0;
    end else begin
      queued_moved = queued - 9'd2;
    end
    queued_next = advance ? queued_moved : queued;
    zero_next = advance ? (queued_moved == 9'd0) : queued_zero;
    low_next = advance ? (queued_moved[8:1] == 8'd0) : queued_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 9'd0;
      queued_zero <= 1'b1;
      queued_low <= 1'b1;
    end else begin
      queued <= queued_next;
      queued_zero <= zero_next;
      queued_low <= low_next;
    end
  end

  // Acknowledge and flow-control requests, worked out both for a moving
  // pipeline (this cycle's control grants sent) and for a stalled one. The
  // FCT counter keeps a flag for reaching FCT_INTERVAL, registered from the
  // configuration, so a new interval takes effect one cycle after it is
  // written. fct_on follows the live value, so that nothing is counted or
  // asked for once the interval is 0.
  logic [REQUESTS-1:0] sent;
  logic [VC_COUNT-1:0] ack_pending;
  logic [7:0]          ack_seq [VC_COUNT];
  logic [7:0]          fct_count [VC_COUNT];
  logic [1:0]          fct_pending [VC_COUNT];
  logic [VC_COUNT-1:0] fct_full;
  logic                fct_on;
  logic [VC_COUNT-1:0] ack_moved;
  logic [VC_COUNT-1:0] ack_held;
  logic [1:0]          fct_moved [VC_COUNT];
  logic [1:0]          fct_held [VC_COUNT];
  logic [REQUESTS-1:0] requests_moved;
  logic [REQUESTS-1:0] requests_held;
  logic [7:0]          fct_last;

  assign fct_on = cfg_fct_interval != 8'd0;
  assign fct_last = cfg_fct_interval - 8'd1;
  assign sent = (first_onehot & {REQUESTS{first_ok}}) | (second_onehot & {REQUESTS{second_ok}});

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      logic accept;
      logic fct_due;
      accept = rx_accept_valid && (rx_accept_vc == VC_BITS'(v));
      fct_due = accept && fct_on && fct_full[v];

      ack_held[v] = (accept && cfg_ack_enable) || ack_pending[v];
      ack_moved[v] = (accept && cfg_ack_enable) || (ack_pending[v] && !sent[v]);

      fct_held[v] = fct_pending[v];
      if (fct_due && fct_pending[v] != 2'd3) begin
        fct_held[v] = fct_pending[v] + 2'd1;
      end
      fct_moved[v] = fct_pending[v];
      if (fct_due && !sent[VC_COUNT + v] && fct_pending[v] != 2'd3) begin
        fct_moved[v] = fct_pending[v] + 2'd1;
      end else if (!fct_due && sent[VC_COUNT + v]) begin
        fct_moved[v] = fct_pending[v] - 2'd1;
      end

      requests_held[v] = ack_held[v];
      requests_held[VC_COUNT + v] = (fct_held[v] != 2'd0);
      requests_moved[v] = ack_moved[v];
      requests_moved[VC_COUNT + v] = (fct_moved[v] != 2'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pending <= '0;
      fct_full <= '0;
      for (int v = 0; v < VC_COUNT; v++) begin
        ack_seq[v] <= 8'd0;
        fct_count[v] <= 8'd0;
        fct_pending[v] <= 2'd0;
      end
    end else begin
      ack_pending <= advance ? ack_moved : ack_held;
      for (int v = 0; v < VC_COUNT; v++) begin
        logic       accept;
        logic [7:0] count;
        accept = rx_accept_valid && (rx_accept_vc == VC_BITS'(v));
        count = fct_count[v];
        if (accept && fct_on) begin
          count = fct_full[v] ? 8'd0 : fct_count[v] + 8'd1;
        end
        fct_pending[v] <= advance ? fct_moved[v] : fct_held[v];
        fct_count[v] <= count;
        fct_full[v] <= (count >= fct_last);
        if (accept && cfg_ack_enable) begin
          ack_seq[v] <= rx_accept_seq;
        end
      end
    end
  end

  // The candidates come from the requests as they stand after this cycle's
  // grants, so they are never stale and control words can go back to back.
  function automatic logic [REQUESTS-1:0] lowest(input logic [REQUESTS-1:0] requests);
    logic [REQUESTS-1:0] one;
    logic                seen;
    seen = 1'b0;
    for (int i = 0; i < REQUESTS; i++) begin
      one[i] = requests[i] & ~seen;
      seen = seen | requests[i];
    end
    return one;
  endfunction

  logic [REQUESTS-1:0] first_moved;
  logic [REQUESTS-1:0] first_held;
  logic [REQUESTS-1:0] rest_moved;
  logic [REQUESTS-1:0] rest_held;
  logic                first_next;
  logic                second_next;

  assign first_moved = lowest(requests_moved);
  assign first_held = lowest(requests_held);
  assign rest_moved = requests_moved & ~first_moved;
  assign rest_held = requests_held & ~first_held;
  assign first_next = advance ? (requests_moved != '0) : (requests_held != '0);
  assign second_next = advance ? (rest_moved != '0) : (rest_held != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_onehot <= '0;
      second_valid <= 1'b0;
      second_onehot <= '0;
    end else begin
      first_valid <= first_next;
      first_onehot <= advance ? first_moved : first_held;
      second_valid <= second_next;
      second_onehot <= advance ? lowest(rest_moved) : lowest(rest_held);
    end
  end

  // Reserved-bandwidth credits. One turn a cycle visits VCs 0 to 7 in order,
  // so each VC grows by eight cycles' worth of rate and the credit counts in
  // 1/32 words with no rounding. Turns of VC numbers from VC_COUNT on do
  // nothing. A grant's words come off in the next cycle, or one cycle later
  // when that VC has its turn, and in-profile follows a cycle after that, so
  // the order is judged on credits up to three cycles old. The floor keeps a
  // VC that is granted without credit from wrapping round to a large credit.
  //
  // Both updates start from registered copies, so no credit multiplexer sits
  // in front of the adders. turn_value is the turn's credit, read one cycle
  // ahead with the debit of that cycle forwarded, and debit_base is the
  // granted VC's credit, read at the grant with that cycle's writes forwarded
  // and kept up to date while the debit waits for the turn to pass.
  logic signed [CREDIT_BITS-1:0] credit [VC_COUNT];
  logic [VC_COUNT-1:0]           in_profile;
  logic [VC_BITS-1:0]            turn;
  logic [VC_BITS-1:0]            turn_next;
  logic [7:0]                    turn_rate;
  logic [7:0]                    turn_limit;
  logic signed [CREDIT_BITS-1:0] turn_cap;
  logic signed [CREDIT_BITS-1:0] turn_value;
  logic signed [CREDIT_BITS-1:0] turn_credit;
  logic                          debit_valid;
  logic                          debit_apply;
  logic [VC_BITS-1:0]            debit_vc;
  logic [8:0]                    debit_words;
  logic signed [CREDIT_BITS-1:0] debit_base;
  logic signed [CREDIT_BITS-1:0] debit_credit;
  logic signed [CREDIT_BITS-1:0] next_turn_value;
  logic signed [CREDIT_BITS-1:0] cand_credit;
  logic [7:0]                    next_rate;
  logic [7:0]                    next_limit;

  assign turn_next = turn + VC_BITS'(1);
  assign debit_apply = debit_valid & (debit_vc != turn);

  always_comb begin
    logic signed [CREDIT_BITS:0] spent;
    if (turn_value > turn_cap) begin
      turn_credit = $signed({2'd0, turn_limit, 5'd0});
    end else begin
      turn_credit = turn_value + $signed({7'd0, turn_rate});
    end
    spent = (CREDIT_BITS+1)'(debit_base) - $signed({2'd0, debit_words, 5'd0});
    debit_credit = (spent < (CREDIT_BITS+1)'(CREDIT_FLOOR)) ? CREDIT_FLOOR : CREDIT_BITS'(spent);
  end

  always_comb begin
    next_turn_value = '0;
    cand_credit = '0;
    next_rate = 8'd0;
    next_limit = 8'd0;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (turn_next == VC_BITS'(v)) begin
        next_turn_value = (debit_apply && debit_vc == VC_BITS'(v)) ? debit_credit : credit[v];
        next_rate = cfg_rate[8*v +: 8];
        next_limit = cfg_limit[8*v +: 8];
      end
      if (cand_onehot[v]) begin
        if (turn == VC_BITS'(v)) begin
          cand_credit = turn_credit;
        end else if (debit_apply && debit_vc == VC_BITS'(v)) begin
          cand_credit = debit_credit;
        end else begin
          cand_credit = credit[v];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      turn_rate <= 8'd0;
      turn_limit <= 8'd0;
      turn_cap <= '0;
      turn_value <= '0;
      debit_valid <= 1'b0;
      debit_vc <= '0;
      debit_words <= 9'd0;
      debit_base <= '0;
    end else begin
      turn <= turn_next;
      turn_rate <= next_rate;
      turn_limit <= next_limit;
      turn_cap <= $signed({2'd0, next_limit, 5'd0}) - $signed({7'd0, next_rate});
      turn_value <= next_turn_value;
      if (frame_go) begin
        debit_valid <= 1'b1;
        debit_vc <= cand_vc;
        debit_words <= {1'b0, cand_length} + 9'd3;
        debit_base <= cand_credit;
      end else if (debit_apply) begin
        debit_valid <= 1'b0;
      end else if (debit_valid) begin
        debit_base <= turn_credit;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_profile <= '0;
      for (int v = 0; v < VC_COUNT; v++) begin
        credit[v] <= '0;
      end
    end else begin
      for (int v = 0; v < VC_COUNT; v++) begin
        if (turn == VC_BITS'(v)) begin
          credit[v] <= turn_credit;
        end else if (debit_apply && debit_vc == VC_BITS'(v)) begin
          credit[v] <= debit_credit;
        end
        in_profile[v] <= (credit[v] > 0);
      end
    end
  end

  // Window hold, including this cycle's grant
  logic [VC_COUNT-1:0] near_hold;
  logic [VC_COUNT-1:0] far_ahead;

  always_comb begin
    for (int v = 0; v < VC_COUNT; v++) begin
      logic [7:0] ahead;
      ahead = vc_seq[8*v +: 8] - vc_expected[8*v +: 8];
      near_hold[v] = (ahead >= 8'd47);
      far_ahead[v] = (ahead >= 8'd48);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= (frame_grant & near_hold) | (~frame_grant & far_ahead);
    end
  end

  // Frame candidate in two steps. The set of VCs that tie on {in profile,
  // priority} is found first and registered, and round robin picks among
  // them in the next cycle. The set is worked out both with and without the
  // current candidate, and the second is used when this cycle's grant can
  // make the candidate ineligible (its last frame with nothing fetched
  // ahead, or its window one frame from the hold), so the set never offers a
  // VC that a fresh look would refuse. Both sets are registered and the
  // choice between them is made after the flip-flops, so the window compare
  // does not reach the set's registers.
  logic [VC_COUNT-1:0] eligible;
  logic [VC_COUNT-1:0] top_all;
  logic [VC_COUNT-1:0] top_others;
  logic [VC_COUNT-1:0] top_all_q;
  logic [VC_COUNT-1:0] top_others_q;
  logic                spent_q;
  logic [VC_COUNT-1:0] top_q;
  logic                cand_spent;
  logic [VC_COUNT-1:0] above_last;
  logic [VC_COUNT-1:0] top_above;
  logic [VC_COUNT-1:0] pick;

  function automatic logic [VC_COUNT-1:0] top_of(input logic [VC_COUNT-1:0] ready);
    logic [VC_COUNT-1:0] group;
    logic [7:0]          present;
    logic [7:0]          higher;
    logic [VC_COUNT-1:0] top;
    group = ((ready & in_profile) != '0) ? (ready & in_profile) : ready;
    present = 8'd0;
    for (int p = 0; p < 8; p++) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        present[p] = present[p] | (group[v] & (cfg_priority[3*v +: 3] == 3'(p)));
      end
    end
    higher = 8'd0;
    for (int p = 0; p < 8; p++) begin
      for (int q = p + 1; q < 8; q++) begin
        higher[p] = higher[p] | present[q];
      end
    end
    for (int v = 0; v < VC_COUNT; v++) begin
      logic blocked;
      blocked = 1'b0;
      for (int p = 0; p < 8; p++) begin
        blocked = blocked | (higher[p] & (cfg_priority[3*v +: 3] == 3'(p)));
      end
      top[v] = group[v] & ~blocked;
    end
    return top;
  endfunction

  // The enables come from across the die, so the candidate choice uses them
  // a cycle late. A grant still checks the live enables.
  logic [VC_COUNT-1:0] enable_q;
  logic                tx_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      tx_enable_q <= 1'b0;
    end else begin
      enable_q <= cfg_vc_enable;
      tx_enable_q <= cfg_tx_enable;
    end
  end

  assign eligible = frame_ready & allowed & ~held & enable_q & {VC_COUNT{tx_enable_q}};
  assign top_all = top_of(eligible);
  assign top_others = top_of(eligible & ~cand_onehot);
  assign cand_spent = |(cand_onehot & (last_frame | near_hold));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_all_q <= '0;
      top_others_q <= '0;
      spent_q <= 1'b0;
    end else begin
      top_all_q <= top_all;
      top_others_q <= top_others;
      spent_q <= frame_go & cand_spent;
    end
  end

  assign top_q = spent_q ? top_others_q : top_all_q;

  assign top_above = top_q & above_last;

  always_comb begin
    logic [VC_COUNT-1:0] field;
    logic                seen;
    field = (top_above != '0) ? top_above : top_q;
    seen = 1'b0;
    for (int v = 0; v < VC_COUNT; v++) begin
      pick[v] = field[v] & ~seen;
      seen = seen | field[v];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_onehot <= '0;
      armed <= '0;
      cand_vc <= '0;
      cand_length <= 8'd0;
      cand_seq <= 8'd0;
      cand_pattern <= 1'b0;
    end else begin
      logic [VC_BITS-1:0] vc;
      logic [7:0]         length;
      logic [7:0]         seq;
      logic               pattern;
      vc = '0;
      length = 8'd0;
      seq = 8'd0;
      pattern = 1'b0;
      for (int v = 0; v < VC_COUNT; v++) begin
        if (pick[v]) begin
          vc = vc | VC_BITS'(v);
          length = length | frame_length[8*v +: 8];
          seq = seq | vc_seq[8*v +: 8];
          pattern = pattern | frame_pattern[v];
        end
      end
      cand_onehot <= pick;
      armed <= pick & {VC_COUNT{low_next & (zero_next ? ~second_next : ~first_next)}};
      cand_vc <= vc;
      cand_length <= length;
      cand_seq <= seq;
      cand_pattern <= pattern;
    end
  end

  // Round robin starts above the last granted VC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (frame_go) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        above_last[v] <= (VC_BITS'(v) > cand_vc);
      end
    end
  end

  // Control word fields
  function automatic logic [VC_BITS+8:0] ctrl_fields(input logic [REQUESTS-1:0] onehot);
    logic               fct;
    logic [VC_BITS-1:0] vc;
    logic [7:0]         value;
    fct = |onehot[REQUESTS-1:VC_COUNT];
    vc = '0;
    value = 8'd0;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (onehot[v] || onehot[VC_COUNT + v]) begin
        vc = vc | VC_BITS'(v);
      end
      if (onehot[v]) begin
        value = value | ack_seq[v];
      end
    end
    if (fct) begin
      value = cfg_fct_interval;
    end
    return {fct, vc, value};
  endfunction

  // Grant register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_frame <= 1'b0;
      grant_vc <= '0;
      grant_length <= 8'd0;
      grant_seq <= 8'd0;
      grant_pattern <= 1'b0;
      grant_time <= 32'd0;
      grant_ctrl <= 1'b0;
      grant_ctrl_fct <= 1'b0;
      grant_ctrl_vc <= '0;
      grant_ctrl_value <= 8'd0;
      grant_ctrl2 <= 1'b0;
      grant_ctrl2_fct <= 1'b0;
      grant_ctrl2_vc <= '0;
      grant_ctrl2_value <= 8'd0;
    end else if (advance) begin
      grant_frame <= frame_go;
      grant_ctrl <= first_go;
      grant_ctrl2 <= second_go;
      if (frame_go) begin
        grant_vc <= cand_vc;
        grant_length <= cand_length;
        grant_seq <= cand_seq;
        grant_pattern <= cand_pattern;
        grant_time <= time_now;
      end
      if (first_go) begin
        {grant_ctrl_fct, grant_ctrl_vc, grant_ctrl_value} <= ctrl_fields(first_onehot);
      end
      if (second_go) begin
        {grant_ctrl2_fct, grant_ctrl2_vc, grant_ctrl2_value} <= ctrl_fields(second_onehot);
      end
    end
  end

endmodule
