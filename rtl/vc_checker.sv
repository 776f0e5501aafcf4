// Receive checker of one VC. The window is a shift register relative to the
// expected number E, with bit 16 at E, 16 numbers behind it and 47 ahead.
// The class of the open frame and the shift that moves E past the received
// run are worked out in every cycle before its end word, so the end word
// only sets a bit and shifts. The payload is regenerated from the record,
// with the generator state aligned to word 0 of the beat.
module vc_checker
  import batara_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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

  // Count of trailing ones, as a tree of blocks that double at each level:
  // a block's count is its low half's, or half its size plus its high
  // half's when the low half is all ones
  function automatic logic [5:0] trailing_ones(input logic [63:0] v);
    logic [63:0] all_ones;
    logic [5:0]  count [64];
    all_ones = v;
    for (int i = 0; i < 64; i++) begin
      count[i] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int b = 0; b < (32 >> level); b++) begin
        count[b] = all_ones[2*b] ? 6'(1 << level) | count[2*b+1] : count[2*b];
        all_ones[b] = all_ones[2*b] & all_ones[2*b+1];
      end
    end
    return count[0];
  endfunction

  // Class of the open frame, one cycle old. A number at or beyond the next
  // transmit number has not been sent, so it is a window error and E never
  // passes it.
  logic [63:0] window_q;
  logic        in_order_q;
  logic        reorder_q;
  logic        loss_q;
  logic        retry_q;
  logic [5:0]  position_q;

  logic [5:0]  position;
  logic [7:0]  outstanding_count;
  logic        ahead;
  logic        far;
  logic        behind;
  logic        seen;
  logic        unsent;

  // E is also kept negated, and the distance of the open frame from E is
  // kept in flip-flops: it is set one beat before the frame's start word and
  // follows every move of E, so the window lookup starts from registers.
  logic [7:0]  minus_expected_q;
  logic [7:0]  seq_q;
  logic [7:0]  distance_q;

  assign position = distance_q[5:0] + 6'd16;
  assign outstanding_count = tx_seq + minus_expected_q;
  assign ahead = distance_q >= 8'd1 && distance_q < 8'(WINDOW_AHEAD);
  assign far = distance_q >= 8'(LOSS_DISTANCE) && distance_q < 8'(WINDOW_AHEAD);
  assign behind = distance_q >= 8'(256 - WINDOW_BEHIND);
  assign unsent = distance_q >= outstanding_count;

  // Window bit of the open frame
  logic [15:0] seen_low;
  logic [3:0]  seen_mid;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      seen_low[g] = window_q[4*g + int'(position[1:0])];
    end
    for (int h = 0; h < 4; h++) begin
      seen_mid[h] = seen_low[4*h + int'(position[3:2])];
    end
  end

  assign seen = seen_mid[position[5:4]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_order_q <= 1'b0;
      reorder_q <= 1'b0;
      loss_q <= 1'b0;
      retry_q <= 1'b0;
      position_q <= 6'd0;
    end else begin
      in_order_q <= distance_q == 8'd0 && !unsent;
      reorder_q <= ahead && !seen && !unsent;
      loss_q <= far && !seen && !unsent;
      retry_q <= (ahead || behind) && seen;
      position_q <= position;
    end
  end

  // Shift that moves E past itself and the received run above it, one
  // cycle old. Before an end word it takes the frame's own bit as set when
  // the frame is 32 to 47 ahead, because only such a frame moves E by
  // declaring a loss, and then the bit can extend the run. That bit lies in
  // the top 16, whose count is at most 16, so 32 is added by a leading one.
  // The shift is valid because the window never changes in the cycle
  // before an end word or a sweep step.
  logic [5:0]  shift_q;
  logic [5:0]  plain_count;
  logic [5:0]  top_count;
  logic [15:0] claim_bit;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      claim_bit[j] = far && position[3:0] == 4'(j);
    end
  end

  assign plain_count = trailing_ones({16'd0, window_q[63:17], 1'b1});
  assign top_count = trailing_ones({48'd0, window_q[63:48] | claim_bit});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 6'd1;
    end else if (next_close && &window_q[47:17]) begin
      shift_q <= {1'b1, top_count[4:0]};
    end else begin
      shift_q <= plain_count;
    end
  end

  // Classes at the end word
  logic accepted;
  logic loss_by_distance;
  logic sweep;

  assign accepted = close_good && (in_order_q || reorder_q);
  assign loss_by_distance = close_good && loss_q;

  assign in_order = close_good && in_order_q;
  assign reordered = close_good && reorder_q;
  assign retried = close_good && retry_q;
  assign window_error = close_good && !in_order_q && !reorder_q && !retry_q;
  assign crc_error = close_bad;
  assign lost = loss_by_distance || sweep;
  assign accept = accepted;
  assign accept_seq = seq_q;

  // Window update: set, then shift past E and the received run. The shift
  // comes from a flip-flop, so the window and E are shifted before the end
  // word's result arrives, and that result only picks and sets at the end.
  logic [63:0] shifted;
  logic [5:0]  set_position;
  logic [63:0] set_plain;
  logic [63:0] set_shifted;
  logic        advance;
  logic        moved_q;

  assign set_position = position_q - shift_q;

  // A frame starting in the next beat takes its distance from the present E
  logic [7:0]  distance_base;

  assign distance_base = next_start ? next_seq + minus_expected_q : distance_q;

  // Widest step first
  always_comb begin
    shifted = window_q;
    for (int b = 5; b >= 0; b--) begin
      if (shift_q[b]) begin
        shifted = shifted >> (1 << b);
      end
    end
  end

  // A set bit shifted below the window is dropped
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      set_plain[i] = position_q == 6'(i);
      set_shifted[i] = position_q >= shift_q && set_position == 6'(i);
    end
  end

  assign advance = (close_good && in_order_q) || loss_by_distance || sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 64'd0;
      expected <= 8'd0;
      minus_expected_q <= 8'd0;
      seq_q <= 8'd0;
      distance_q <= 8'd0;
      moved_q <= 1'b0;
    end else begin
      if (advance) begin
        window_q <= shifted | (accepted ? set_shifted : 64'd0);
        expected <= expected + 8'(shift_q);
        minus_expected_q <= minus_expected_q - 8'(shift_q);
        distance_q <= distance_base - 8'(shift_q);
      end else begin
        window_q <= window_q | (accepted ? set_plain : 64'd0);
        distance_q <= distance_base;
      end
      if (next_start) begin
        seq_q <= next_seq;
      end
      moved_q <= accepted || advance;
    end
  end

  // Loss time-out. The quiet count restarts at every end word of the VC,
  // when a sweep starts or ends, and while no number is open, and counts the
  // other cycles. Restarting it at the end of a sweep matters because the
  // numbers sent during the sweep are still open, and a count left at the
  // time-out would start another sweep at once with the live transmit
  // number as its limit. Once the count reaches LOSS_TIMEOUT, the sweep takes
  // the next transmit number as its limit and declares lost one open number
  // at a time. A step waits for a cycle in which the window has not just
  // moved, so that the shift and the count of open numbers it uses are
  // current, and it is held off around the VC's start and end words, so
  // that the class above is never stale.
  logic        outstanding;
  logic        waiting_q;
  logic [15:0] quiet_q;
  logic        sweeping_q;
  logic [7:0]  limit_q;
  logic [7:0]  left_count;
  logic        left;
  logic        left_q;
  logic        start_sweep;
  logic        end_sweep;

  assign outstanding = outstanding_count != 8'd0 && !outstanding_count[7];
  assign left_count = (sweeping_q ? limit_q : tx_seq) + minus_expected_q;
  assign left = left_count != 8'd0 && !left_count[7];

  assign start_sweep = timeout_on && !sweeping_q && waiting_q && quiet_q >= loss_timeout;
  assign end_sweep = sweeping_q && (close || !timeout_on || !left);
  assign sweep = timeout_on && sweeping_q && left_q && !moved_q && !start && !next_close && !close;
  assign busy = outstanding || waiting_q || sweeping_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      quiet_q <= 16'd0;
      sweeping_q <= 1'b0;
      limit_q <= 8'd0;
      left_q <= 1'b0;
    end else begin
      waiting_q <= outstanding;
      if (close || !waiting_q || start_sweep || end_sweep) begin
        quiet_q <= 16'd0;
      end else if (quiet_q != 16'hFFFF) begin
        quiet_q <= quiet_q + 16'd1;
      end

      if (close || !timeout_on) begin
        sweeping_q <= 1'b0;
      end else if (start_sweep) begin
        sweeping_q <= 1'b1;
        limit_q <= tx_seq;
      end else if (!left) begin
        sweeping_q <= 1'b0;
      end

      left_q <= left;
    end
  end

  // x + 1, each bit flipped when every bit below it is one
  function automatic logic [31:0] increment(input logic [31:0] x);
    logic [31:0] sum;
    for (int i = 0; i < 32; i++) begin
      sum[i] = x[i] ^ (i == 0 ? 1'b1 : &(x | ~((32'd1 << i) - 32'd1)));
    end
    return sum;
  endfunction

  // Payload generator, state for word 0 of the beat. A payload that starts
  // in word 1 loads the start state itself and marks it odd, so its first
  // beat checks word 1 against the word of that state and steps one word.
  logic [31:0] state_q;
  logic        counting_q;
  logic        odd_q;
  logic        zero_q;
  logic        stale_q;
  logic [7:0]  remaining_q;
  logic        overrun_q;

  logic        mine;
  logic [31:0] word0_expected;
  logic [31:0] word1_prbs;
  logic [31:0] second_prbs;
  logic        beyond0;
  logic        beyond1;
  logic [1:0]  words_here;
  logic [7:0]  remaining_after;
  logic        overrun_after;

  // PRBS-31 is linear, so the words and the states one and two words on are
  // XOR trees over constant masks, which keeps them shallow
  function automatic logic [32*31-1:0] prbs_word_masks(input int skip);
    logic [32*31-1:0] masks;
    logic [30:0] unit;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 31; i++) begin
      unit = 31'(1) << i;
      for (int k = 0; k < skip; k++) begin
        unit = prbs31_advance(unit);
      end
      column = prbs31_word(unit);
      for (int j = 0; j < 32; j++) begin
        masks[31*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31*31-1:0] prbs_next_masks(input int words);
    logic [31*31-1:0] masks;
    logic [30:0] column;
    masks = '0;
    for (int i = 0; i < 31; i++) begin
      column = 31'(1) << i;
      for (int k = 0; k < words; k++) begin
        column = prbs31_advance(column);
      end
      for (int j = 0; j < 31; j++) begin
        masks[31*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [32*31-1:0] WORD0_MASKS = prbs_word_masks(0);
  localparam logic [32*31-1:0] WORD1_MASKS = prbs_word_masks(1);
  localparam logic [31*31-1:0] NEXT_ONE_MASKS = prbs_next_masks(1);
  localparam logic [31*31-1:0] NEXT_TWO_MASKS = prbs_next_masks(2);

  logic [30:0] prbs_state;
  logic [31:0] word0_prbs;
  logic [30:0] next_one_prbs;
  logic [30:0] next_two_prbs;
  logic [31:0] next_one_count;
  logic [31:0] next_two_count;

  // A PRBS-31 seed of zero is loaded as it is, flagged, and taken as all
  // ones here, which keeps the wide replacement off the record broadcast
  assign prbs_state = state_q[30:0] | {31{zero_q}};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      word0_prbs[j] = ^(prbs_state & WORD0_MASKS[31*j +: 31]);
      word1_prbs[j] = ^(prbs_state & WORD1_MASKS[31*j +: 31]);
    end
    for (int j = 0; j < 31; j++) begin
      next_one_prbs[j] = ^(prbs_state & NEXT_ONE_MASKS[31*j +: 31]);
      next_two_prbs[j] = ^(prbs_state & NEXT_TWO_MASKS[31*j +: 31]);
    end
  end

  // x + 2 is the upper 31 bits incremented
  logic [31:0] upper_count;

  assign next_one_count = increment(state_q);
  assign upper_count = increment({1'b0, state_q[31:1]});
  assign next_two_count = {upper_count[30:0], state_q[0]};

  assign mine = payload != 2'b00;
  assign word0_expected = counting_q ? state_q : word0_prbs;
  assign second_prbs = odd_q ? word0_prbs : word1_prbs;

  // The compare is reduced to one bit per byte here, and the path
  // registers those bits before it finishes the reduction, because the
  // beat reaches every checker across the receive band
  logic [31:0] second_count;
  logic [35:0] difference0;
  logic [35:0] difference1;

  assign second_count = odd_q ? state_q : next_one_count;
  assign difference0 = {beat_data[35:32], beat_data[31:0] ^ word0_expected};
  assign difference1 = {beat_data[71:68], beat_data[67:36] ^ (counting_q ? second_count : second_prbs)};

  // The K flags go with the top byte
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      differs[k] = difference0[8*k +: 8] != 8'd0;
      differs[4 + k] = difference1[8*k +: 8] != 8'd0;
    end
    differs[3] = difference0[35:24] != 12'd0;
    differs[7] = difference1[35:24] != 12'd0;
  end

  assign beyond0 = remaining_q == 8'd0;
  assign beyond1 = payload[0] ? remaining_q <= 8'd1 : remaining_q == 8'd0;

  assign checked[0] = payload[0] && !stale_q;
  assign checked[1] = payload[1] && !stale_q;
  assign beyond[0] = checked[0] && beyond0;
  assign beyond[1] = checked[1] && beyond1;

  assign words_here = 2'(payload[0]) + 2'(payload[1]);
  assign remaining_after = remaining_q > 8'(words_here) ? remaining_q - 8'(words_here) : 8'd0;
  assign overrun_after = overrun_q || (payload[0] && beyond0) || (payload[1] && beyond1);

  assign stale = close_good && stale_q;
  assign length_error = close_good && !stale_q && (remaining_after != 8'd0 || overrun_after);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 32'd0;
      counting_q <= 1'b0;
      odd_q <= 1'b0;
      zero_q <= 1'b0;
      stale_q <= 1'b1;
      remaining_q <= 8'd0;
      overrun_q <= 1'b0;
    end else if (record_load) begin
      state_q <= record_state;
      counting_q <= record_counting;
      odd_q <= record_odd;
      zero_q <= record_zero;
      stale_q <= record_stale;
      remaining_q <= record_length;
      overrun_q <= 1'b0;
    end else if (mine) begin
      if (counting_q) begin
        state_q <= odd_q ? next_one_count : next_two_count;
      end else begin
        state_q <= {1'b0, odd_q ? next_one_prbs : next_two_prbs};
      end
      odd_q <= 1'b0;
      zero_q <= 1'b0;
      remaining_q <= remaining_after;
      overrun_q <= overrun_after;
    end
  end

  // Log data, zero unless this VC owns the beat
  assign expected_first = mine ? word0_expected : 32'd0;
  assign expected_second = mine ? (counting_q ? state_q : second_prbs) : 32'd0;
  assign plus_one = mine && counting_q && !odd_q;

endmodule
