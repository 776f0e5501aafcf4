`timescale 1ns/1ps

// Transmit stream checker: pins, frames against the case's frame table, injection, scheduler order
module tx_monitor
  import batara_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_ready
);

  localparam int EOF_STALL = 40;

  // Controls from the script runner
  int  stall_period;
  int  stall_burst;
  bit  stall_force;
  bit  stall_at_eof;
  int  eof_stall_left;
  int  eof_stalls;
  bit  measure_on;
  bit  alternation_on;
  bit  priority_on;
  bit  slot_on;

  // Counts since the last statistics clear
  longint frames_sent [0:7];
  longint words_sent [0:7];
  longint ack_sent [0:7];
  longint fct_sent [0:7];
  longint fct_total [0:7];
  longint injected [0:7][1:3];
  longint idle_sent;
  longint stall_cycles;
  longint idle_history [0:1023];
  longint stall_history [0:1023];

  // Per-VC state since the core reset
  int  next_index [0:7];
  int  list_position [0:7];
  int  ack_pointer [0:7];

  // Grant edges of each VC's last frame, and of its last frame sent with nothing open
  longint last_grant_edge [0:7];
  longint idle_grant_edge [0:7];
  bit  frame_found_idle;
  longint last_counted_edge;
  int  grant_max;
  int  grant_min;
  longint frames_checked;

  // Measurement window
  longint measure_cycles;
  longint measure_words;
  longint measure_vc_words [0:7];
  longint measure_idle;

  // Scheduler order checks
  int  previous_vc;
  int  alternation_frames;
  int  priority_low_frames;
  int  priority_high_frames;
  logic [31:0] slot_viable;
  int  slot_frames [4:5];

  // Injector model
  bit  inject_running;
  int  inject_entry;
  int  inject_passed;
  bit  inject_past_end;

  // List positions of the frames whose end word carried a CRC other than the computed one
  int  crc_hit_vc;
  int  crc_hits [$];

  // A run of frames from a descriptor that was rewritten around its fetch.
  // Its first payload word decides which version the generator took, and
  // the frame table then follows that version for the whole run.
  int  alternate_vc;
  int  alternate_first;
  int  alternate_count;
  logic [127:0] alternate [0:31];
  int  alternate_taken;
  int  alternate_decided;

  // Frame being received
  bit  in_frame;
  int  frame_vc;
  int  frame_index;
  int  frame_length;
  int  frame_position;
  logic [15:0] frame_crc;
  pattern_t frame_pattern;
  logic [31:0] frame_last_payload;
  int  corrupt_kind;
  int  corrupt_position;
  logic [7:0] corrupt_mask;
  logic [31:0] sof_first_time;
  logic [31:0] previous_stamp;
  bit  have_stamp;

  // Pin state
  bit  held;
  logic [71:0] held_data;
  logic [31:0] beat_first_time;
  bit  ready_history [0:1023];

  task automatic clear_counts();
    for (int v = 0; v < 8; v++) begin
      frames_sent[v] = 0;
      words_sent[v] = 0;
      ack_sent[v] = 0;
      fct_sent[v] = 0;
      for (int k = 1; k <= 3; k++) injected[v][k] = 0;
    end
    idle_sent = 0;
    stall_cycles = 0;
    for (int i = 0; i < 1024; i++) begin
      idle_history[i] = 0;
      stall_history[i] = 0;
    end
  endtask

  task automatic core_reset();
    for (int v = 0; v < 8; v++) begin
      next_index[v] = 0;
      list_position[v] = 0;
      ack_pointer[v] = -1;
      fct_total[v] = 0;
      last_grant_edge[v] = edge_count;
      idle_grant_edge[v] = edge_count;
    end
    in_frame = 0;
    inject_running = 0;
    inject_entry = 0;
    inject_passed = 0;
    inject_past_end = 0;
    have_stamp = 0;
    held = 0;
    previous_vc = -1;
  endtask

  task automatic measure_start();
    measure_cycles = 0;
    measure_words = 0;
    measure_idle = 0;
    for (int v = 0; v < 8; v++) measure_vc_words[v] = 0;
  endtask

  task automatic order_start();
    alternation_frames = 0;
    priority_low_frames = 0;
    priority_high_frames = 0;
    slot_viable = '1;
    slot_frames[4] = 0;
    slot_frames[5] = 0;
  endtask

  initial begin
    stall_period = 0;
    stall_burst = 1;
    stall_force = 0;
    stall_at_eof = 0;
    eof_stall_left = 0;
    eof_stalls = 0;
    alternate_vc = -1;
    crc_hit_vc = -1;
    alternate_taken = 0;
    alternate_decided = 0;
    measure_on = 0;
    alternation_on = 0;
    priority_on = 0;
    slot_on = 0;
    grant_max = 0;
    grant_min = 1 << 30;
    frames_checked = 0;
    last_counted_edge = 0;
    inject_entry = 0;
    inject_passed = 0;
    inject_past_end = 0;
    beat_first_time = 0;
    held_data = '0;
    tx_ready = 1'b1;
    for (int i = 0; i < 1024; i++) ready_history[i] = 1;
    clear_counts();
    core_reset();
    measure_start();
    order_start();
  end

  // Injector: one table entry is current, and it counts frames of its own VC
  task automatic inject_start(input int first);
    inject_entry = first;
    inject_passed = 0;
    inject_past_end = 0;
    inject_running = inject_table[first][1:0] != 2'd0;
  endtask

  // Called once for each frame in transmit order
  task automatic inject_frame(input int vc, input int length);
    logic [31:0] entry;
    int word_index;
    corrupt_kind = 0;
    corrupt_position = -1;
    corrupt_mask = 0;
    if (!inject_running) return;
    entry = inject_table[inject_entry];
    if (int'(entry[4:2]) != vc) return;
    if (inject_passed < int'(entry[15:8])) begin
      inject_passed++;
      return;
    end
    inject_passed = 0;
    if (inject_entry == 255) begin
      inject_running = 0;
      inject_past_end = 1;
    end
    else begin
      inject_entry++;
      inject_running = inject_table[inject_entry][1:0] != 2'd0;
    end
    corrupt_kind = int'(entry[1:0]);
    corrupt_mask = entry[31:24];
    word_index = int'(entry[23:16]);
    if (corrupt_kind == 1 && word_index < length) corrupt_position = 2 + word_index;
    if (corrupt_kind == 2 && word_index < length + 3) corrupt_position = word_index;
    if (corrupt_kind == 3) corrupt_position = length + 2;

    // An entry whose word lies beyond the frame corrupts nothing and is not counted
    if (corrupt_position >= 0) injected[vc][corrupt_kind]++;
  endtask

  function automatic logic [35:0] corruption_at(input int position);
    if (position != corrupt_position) return '0;
    case (corrupt_kind)
      1: return {28'd0, corrupt_mask};
      2: return {4'b0001, 24'd0, corrupt_mask};
      default: return {20'd0, corrupt_mask, 8'd0};
    endcase
  endfunction

  // Shortest grant-to-pin path, counting only cycles with tx_ready high
  function automatic int grant_latency(input logic [31:0] stamp, input logic [31:0] first_time);
    int cycles;
    cycles = 0;
    for (logic [31:0] t = stamp; t != first_time; t++) begin
      if (ready_history[t[9:0]]) cycles++;
      if (cycles > 900) break;
    end
    return cycles;
  endfunction

  task automatic frame_begin(input int vc, input logic [35:0] seen, input logic [31:0] first_time);
    logic [127:0] entry;
    logic [31:0] sof_data;
    frame_vc = vc;
    frame_index = next_index[vc];
    in_frame = 1;
    frame_position = 1;
    sof_first_time = first_time;
    if (!frame_exists(vc, list_position[vc])) begin
      fail($sformatf("VC %0d sent frame %0d, beyond its list of %0d", vc, list_position[vc], frames_total(vc)));
      frame_length = 1;
      frame_pattern = pattern_start(1, 0);
    end else begin
      entry = frame_of(vc, list_position[vc]);
      frame_length = int'(entry[39:32]);
      frame_pattern = pattern_start(entry[48], entry[31:0]);
      frame_last_payload = entry[95:64];
      record_index[vc][frame_index % 64] = list_position[vc];
      record_seq[vc][frame_index % 64] = 8'(frame_index);
    end
    inject_frame(vc, frame_length);
    frame_found_idle = expected_seq[vc] == 8'(frame_index);
    if (8'(frame_index - expected_seq[vc]) >= 8'd48)
      fail($sformatf("VC %0d sent sequence %0d, 48 or more ahead of its expected number %0d", vc, frame_index & 255,
                     expected_seq[vc]));
    sof_data = control_word(K_SOF, 8'(vc), 8'(frame_index))[31:0];
    if (seen != (control_word(K_SOF, 8'(vc), 8'(frame_index)) ^ corruption_at(0)))
      fail($sformatf("VC %0d frame %0d: start word %09h, expected sequence %0d", vc, frame_index, seen, frame_index & 255));
    frame_crc = crc16_word(16'hFFFF, sof_data);
    if (alternation_on) begin
      if (vc == previous_vc) fail($sformatf("VC %0d granted twice in a row while two VCs alternate", vc));
      alternation_frames++;
    end
    if (priority_on) begin
      if (vc == 0) priority_low_frames++;
      if (vc == 1) priority_high_frames++;
    end
    previous_vc = vc;
  endtask

  task automatic frame_end();
    int vc;
    vc = frame_vc;
    in_frame = 0;
    next_index[vc]++;
    list_position[vc]++;
    frames_sent[vc]++;
    words_sent[vc] += frame_length + 3;
    frames_checked++;
  endtask

  task automatic stamp_seen(input logic [31:0] stamp);
    int latency;
    logic [31:0] now;
    now = time_base_now();
    if (have_stamp && $signed(stamp - previous_stamp) <= 0)
      fail($sformatf("time stamp %0d not after the previous frame's %0d", stamp, previous_stamp));
    if ($signed(now - stamp) < 0 || $signed(now - stamp) > 800)
      fail($sformatf("time stamp %0d not in the recent past of time %0d", stamp, now));
    previous_stamp = stamp;
    have_stamp = 1;
    if (!vc_active[frame_vc] && $signed(stamp - vc_stop_time[frame_vc]) > 0)
      fail($sformatf("VC %0d frame %0d granted at %0d, after the VC or transmission was disabled at %0d", frame_vc,
                     frame_index, stamp, vc_stop_time[frame_vc]));
    last_grant_edge[frame_vc] = edge_count - longint'(now - stamp);
    if (frame_found_idle) idle_grant_edge[frame_vc] = last_grant_edge[frame_vc];
    latency = grant_latency(stamp, sof_first_time);
    if (latency > grant_max) grant_max = latency;
    if (latency < grant_min) grant_min = latency;
    if (latency > 7) fail($sformatf("VC %0d frame %0d: start word %0d cycles after its grant", frame_vc, frame_index, latency));
    if (params[P_EXACT_GRANT] != 0 && latency != 5)
      fail($sformatf("VC %0d frame %0d: start word %0d cycles after its grant, 5 expected", frame_vc, frame_index, latency));
    if (slot_on && (frame_vc == 4 || frame_vc == 5)) begin
      slot_frames[frame_vc]++;
      // A slot's mask applies from the third cycle of the slot
      for (int c = 0; c < 32; c++) begin
        logic [31:0] slot;
        slot = stamp - 32'(c % 16);
        if (slot[3:0] >= 2 && (slot[4] ^ c[4]) != (frame_vc == 5)) slot_viable[c] = 0;
      end
    end
  endtask

  task automatic frame_word(input logic [35:0] seen);
    logic [35:0] corruption;
    logic [35:0] expected;
    logic [31:0] payload;
    corruption = corruption_at(frame_position);
    if (frame_position == 1) begin
      if (seen[35:32] != corruption[35:32]) fail($sformatf("VC %0d frame %0d: time stamp word %09h has K flags", frame_vc, frame_index, seen));
      stamp_seen(seen[31:0] ^ corruption[31:0]);
      frame_crc = crc16_word(frame_crc, seen[31:0] ^ corruption[31:0]);
    end else if (frame_position < frame_length + 2) begin
      if (frame_position == 2 && frame_vc == alternate_vc && list_position[frame_vc] == alternate_first)
        alternate_choose(seen ^ corruption);
      {frame_pattern.value, payload} = pattern_step(frame_pattern);
      expected = data_word(payload) ^ corruption;
      frame_crc = crc16_word(frame_crc, payload);
      if (seen != expected)
        fail($sformatf("VC %0d frame %0d payload word %0d: %09h, expected %09h", frame_vc, frame_index,
                       frame_position - 2, seen, expected));
      if (frame_position == frame_length + 1 && payload != frame_last_payload)
        fail($sformatf("bench payload generator disagrees with the model on VC %0d frame %0d", frame_vc, frame_index));
    end else begin
      if (frame_vc == crc_hit_vc && seen[23:8] != frame_crc) crc_hits.push_back(list_position[frame_vc]);
      expected = control_word(K_EOF, frame_crc[7:0], frame_crc[15:8]) ^ corruption;
      if (seen != expected)
        fail($sformatf("VC %0d frame %0d: end word %09h, expected %09h", frame_vc, frame_index, seen, expected));
    end
    frame_position++;
  endtask

  task automatic alternate_choose(input logic [35:0] seen);
    logic [63:0] step;
    pattern_t other;
    alternate_decided++;
    step = pattern_step(frame_pattern);
    if (seen == data_word(step[31:0])) return;
    other = pattern_start(alternate[0][48], alternate[0][31:0]);
    step = pattern_step(other);
    if (seen != data_word(step[31:0])) return;
    for (int i = 0; i < alternate_count; i++) frames[frame_vc * FRAMES_PER_VC + alternate_first + i] = alternate[i];
    frame_pattern = other;
    frame_last_payload = alternate[0][95:64];
    alternate_taken++;
  endtask

  // Control words carry an accepted sequence number or the flow-control interval
  task automatic control_seen(input logic [35:0] w);
    int vc;
    bit found;
    vc = int'(w[15:8]);
    if (w[31:24] != 0 || vc >= VC_COUNT) begin
      fail($sformatf("malformed control word %09h", w));
      return;
    end
    if (w[7:0] == K_ACK) begin
      ack_sent[vc]++;
      if (!shadow_ctrl[2]) fail($sformatf("ACK %09h sent while ack_enable is 0", w));
      found = 0;
      for (int k = ack_pointer[vc] + 1; k < accepted_count[vc]; k++) begin
        if (accepted_seq[vc][k] == w[23:16]) begin
          ack_pointer[vc] = k;
          found = 1;
          break;
        end
      end
      if (!found) fail($sformatf("ACK for VC %0d sequence %0d, which is not a newer accepted frame", vc, w[23:16]));
    end else begin
      fct_sent[vc]++;
      fct_total[vc]++;
      if (w[23:16] != shadow_fct_interval || shadow_fct_interval == 0)
        fail($sformatf("FCT %09h, interval is %0d", w, shadow_fct_interval));
    end
  endtask

  task automatic word_seen(input logic [35:0] w, input logic [31:0] first_time);
    tx_word_t item;
    int candidate;
    bit counted;
    item.data = w;
    item.frame = 0;
    item.first = 0;
    item.last = 0;
    item.vc = 0;
    item.index = 0;
    counted = 1;
    if (in_frame) begin
      item.frame = 1;
      item.vc = 3'(frame_vc);
      item.index = 16'(frame_index);
      frame_word(w);
      if (frame_position == frame_length + 3) begin
        item.last = 1;
        frame_end();
      end
    end else if (w == IDLE_WORD) begin
      counted = 0;
      idle_sent++;
      if (measure_on) measure_idle++;
    end else if (is_control(w, K_ACK) || is_control(w, K_FCT)) begin
      control_seen(w);
      if (measure_on && int'(w[15:8]) < VC_COUNT) measure_vc_words[w[10:8]]++;
    end else begin
      // A start word, or one that the current injection entry has corrupted
      candidate = -1;
      if (is_control(w, K_SOF) && w[15:8] < VC_COUNT) candidate = int'(w[15:8]);
      else if (inject_running && inject_table[inject_entry][1:0] == 2'd2 && inject_table[inject_entry][23:16] == 0)
        candidate = int'(inject_table[inject_entry][4:2]);
      if (candidate < 0) begin
        fail($sformatf("word %09h outside a frame", w));
        counted = 0;
      end else begin
        item.frame = 1;
        item.first = 1;
        item.vc = 3'(candidate);
        item.index = 16'(next_index[candidate]);
        frame_begin(candidate, w, first_time);
      end
    end
    if (counted) begin
      tx_words.push_back(item);
      last_counted_edge = edge_count;
      if (measure_on) begin
        measure_words++;
        if (item.frame) measure_vc_words[item.vc]++;
      end
    end
  endtask

  // Stall pattern: tx_ready low stall_burst cycles in stall_period
  always begin
    logic [31:0] now;
    @(negedge clk);
    #(SAMPLE_NS);
    now = time_base_now();

    // Stall pattern: tx_ready for the coming rising edge. With stall_at_eof a
    // beat holding an end word is kept waiting on the pins for EOF_STALL cycles.
    if (stall_force) tx_ready = 1'b0;
    else if (eof_stall_left > 0) begin
      tx_ready = 1'b0;
      eof_stall_left--;
    end else if (stall_at_eof && core_running && tx_valid === 1'b1 && !held &&
                 (is_control(tx_data[35:0], K_EOF) || is_control(tx_data[71:36], K_EOF))) begin
      tx_ready = 1'b0;
      eof_stall_left = EOF_STALL - 1;
      eof_stalls++;
    end
    else if (stall_period > 0) tx_ready = (edge_count % stall_period) >= stall_burst;
    else tx_ready = 1'b1;

    ready_history[now[9:0]] = tx_ready;
    idle_history[edge_count % 1024] = idle_sent;
    stall_history[edge_count % 1024] = stall_cycles;
    if (!rst_n) begin
      if (tx_valid !== 1'b0 && edge_count > 1) fail("tx_valid not low in core reset");
      core_reset();
    end else if (core_running) begin
      if (tx_valid !== 1'b1) fail("tx_valid not high after the core reset");
      if ($isunknown(tx_data)) fail("unknown value on tx_data");
      if (held && tx_data !== held_data) fail("tx_data changed while tx_ready was low");
      if (!held) beat_first_time = now;
      if (tx_valid && !tx_ready) stall_cycles++;
      if (measure_on && tx_ready) measure_cycles++;
      if (tx_valid && tx_ready) begin
        word_seen(tx_data[35:0], beat_first_time);
        word_seen(tx_data[71:36], beat_first_time);
      end
      held = tx_valid && !tx_ready;
      held_data = tx_data;
    end
  end

endmodule
