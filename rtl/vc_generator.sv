// Pattern generator of one VC.
// The generator walks its VC's descriptor list, holding the running descriptor
// and one fetched ahead in two slots, and keeps the next two payload words in
// word0 and word1. The frame builder takes 0, 1 or 2 of them per cycle
// (consume). A grant of the first frame of a descriptor loads the run's start
// into word1 at the end of the grant cycle, because the payload of the VC's
// previous frame is fully taken by then, and the next cycle shifts the first
// two words out of it.
module vc_generator
  import batara_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        enable,

  output logic        fetch_req,
  output logic [4:0]  fetch_index,
  input  logic        fetch_grant,
  input  logic        fetch_valid,
  input  logic [63:0] fetch_data,
  output logic        busy,

  input  logic        grant,
  input  logic [1:0]  consume,

  output logic        frame_ready,
  output logic        last_frame,
  output logic [7:0]  frame_length,
  output logic        frame_pattern,
  output logic [7:0]  seq,
  output logic [31:0] word0,
  output logic [31:0] word1,
  output logic        done
);

  logic        started;
  logic        fetch_pending;
  logic        ended;
  logic        stale;

  // Descriptor slots. The running descriptor is in slot run_slot and the one
  // fetched ahead in the other, so the end of a run flips one flip-flop and
  // copies nothing. Each slot keeps its run's start (the seed for counting,
  // the PRBS start state otherwise) and its own remaining count, with flags
  // for a fresh run and for its last frame.
  logic        run_slot;
  logic [31:0] slot_start [2];
  logic [7:0]  slot_length [2];
  logic [15:0] slot_count [2];
  logic        slot_pattern [2];
  logic        slot_fresh [2];
  logic        slot_last [2];

  logic        cur_valid;
  logic        next_valid;
  logic [31:0] cur_start;
  logic [15:0] cur_count;
  logic        cur_pattern;
  logic        cur_fresh;
  logic        cur_last;

  assign cur_start = run_slot ? slot_start[1] : slot_start[0];
  assign cur_count = run_slot ? slot_count[1] : slot_count[0];
  assign cur_pattern = run_slot ? slot_pattern[1] : slot_pattern[0];
  assign cur_fresh = run_slot ? slot_fresh[1] : slot_fresh[0];
  assign cur_last = run_slot ? slot_last[1] : slot_last[0];

  // Descriptor arrival
  logic [15:0] data_count;
  logic [7:0]  data_length;
  logic        arrival;
  logic        cur_end;

  assign data_count = fetch_data[DESC_COUNT_LSB +: 16];
  assign data_length = (fetch_data[DESC_LENGTH_LSB +: 8] == 8'd0) ? 8'd1 : fetch_data[DESC_LENGTH_LSB +: 8];
  assign arrival = fetch_valid & ~stale & (data_count != 16'd0);
  assign cur_end = grant & cur_last;

  assign fetch_req = started & enable & ~start & ~ended & ~fetch_pending & ~next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      ended <= 1'b0;
      stale <= 1'b0;
      fetch_pending <= 1'b0;
      fetch_index <= 5'd0;
    end else if (start) begin
      started <= 1'b1;
      ended <= 1'b0;
      stale <= fetch_pending & ~fetch_valid;
      fetch_pending <= fetch_pending & ~fetch_valid;
      fetch_index <= 5'd0;
    end else if (fetch_valid) begin
      fetch_pending <= 1'b0;
      stale <= 1'b0;
      if (!stale) begin
        ended <= (data_count == 16'd0);
        fetch_index <= fetch_data[DESC_WRAP_BIT] ? 5'd0 : fetch_index + 5'd1;
      end
    end else if (fetch_grant) begin
      fetch_pending <= 1'b1;
    end
  end

  // Running and prefetched descriptors. A fetch is outstanding only while
  // the other slot is free, so every returning fetch is written there, and
  // the valid bits say whether it held a descriptor. The slots switch at the
  // end of a run, and when a descriptor arrives with nothing running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_slot <= 1'b0;
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (cur_end || (arrival && !cur_valid && !start)) begin
        run_slot <= ~run_slot;
      end
      if (start) begin
        cur_valid <= 1'b0;
        next_valid <= 1'b0;
      end else if (cur_end) begin
        cur_valid <= next_valid | arrival;
        next_valid <= 1'b0;
      end else if (arrival) begin
        cur_valid <= 1'b1;
        next_valid <= cur_valid;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_start[i] <= 32'd0;
        slot_length[i] <= 8'd0;
        slot_count[i] <= 16'd0;
        slot_pattern[i] <= 1'b0;
        slot_fresh[i] <= 1'b0;
        slot_last[i] <= 1'b0;
      end else if (fetch_valid && run_slot != 1'(i)) begin
        slot_start[i] <= fetch_data[DESC_PATTERN_BIT] ? fetch_data[31:0] : {1'b0, prbs31_seed(fetch_data[31:0])};
        slot_length[i] <= data_length;
        slot_count[i] <= data_count;
        slot_pattern[i] <= fetch_data[DESC_PATTERN_BIT];
        slot_fresh[i] <= 1'b1;
        slot_last[i] <= (data_count == 16'd1);
      end else if (grant && run_slot == 1'(i)) begin
        slot_count[i] <= cur_count - 16'd1;
        slot_fresh[i] <= 1'b0;
        slot_last[i] <= (cur_count == 16'd2);
      end
    end
  end

  // Sequence number
  // A restart keeps the number running, because the checker's expected
  // number keeps its value and a return to 0 would hold the VC.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq <= 8'd0;
    end else if (grant) begin
      seq <= seq + 8'd1;
    end
  end

  // Payload words. A load puts the run's start in word1, and the fix in the
  // next cycle shifts
  // the first words out of it as a take of one (counting) or two (PRBS)
  // would. Only word1 waits for the grant that way. The builder takes
  // nothing of the VC in the fix cycle, because it is placing the grant's
  // start word.
  logic        load;
  logic        fix;
  logic        stream_pattern;
  logic        shift_one;
  logic        shift_two;
  logic [31:0] prbs_first;
  logic [31:0] prbs_second;
  logic [30:0] count_upper;
  logic [31:0] count_plus1;
  logic [31:0] count_plus2;

  assign load = grant & cur_fresh;
  assign shift_one = fix ? stream_pattern : (consume == 2'd1);
  assign shift_two = fix ? ~stream_pattern : (consume == 2'd2);

  assign prbs_first = prbs31_word(word1[30:0]);
  assign prbs_second = prbs31_word(prbs31_advance(word1[30:0]));

  assign count_upper = word1[31:1] + 31'd1;
  assign count_plus1 = word1[0] ? {count_upper, 1'b0} : {word1[31:1], 1'b1};
  assign count_plus2 = {count_upper, word1[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_pattern <= 1'b0;
      fix <= 1'b0;
      word0 <= 32'd0;
      word1 <= 32'd0;
    end else if (load) begin
      stream_pattern <= cur_pattern;
      fix <= 1'b1;
      word1 <= cur_start;
    end else begin
      fix <= 1'b0;
      if (shift_one) begin
        word0 <= word1;
        word1 <= stream_pattern ? count_plus1 : prbs_first;
      end else if (shift_two) begin
        word0 <= stream_pattern ? count_plus1 : prbs_first;
        word1 <= stream_pattern ? count_plus2 : prbs_second;
      end
    end
  end

  assign busy = fetch_pending | fix;
  assign frame_ready = cur_valid;
  assign last_frame = cur_last & ~next_valid;
  assign frame_length = run_slot ? slot_length[1] : slot_length[0];
  assign frame_pattern = cur_pattern;
  assign done = started & ended & ~cur_valid & ~next_valid;

endmodule
