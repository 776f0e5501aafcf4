`timescale 1ns/1ps

// Loopback link partner: returns the transmit stream on the receive pins after a delay,
// with the case's drops, corruption, duplicates, retries, reordering and held VCs
module link_partner
  import batara_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [71:0] rx_data,
  output logic        rx_valid,
  input  logic        rx_ready
);

  localparam int NO_ALIGN = 2;

  typedef struct packed {
    logic [35:0] data;
    longint      ready;
    logic [1:0]  align;
    logic        open;
  } out_word_t;

  typedef struct packed {
    logic [2:0]  vc;
    int          trigger;
    logic [35:0] data;
    logic [1:0]  align;
    logic        open;
  } later_word_t;

  // Actions of the case
  logic [63:0] actions [0:255];
  int action_count;
  int delay;
  int gap;
  logic [7:0] hold_vc;
  logic [7:0] drop_vc;

  // One frame replaced by other words, set at run time
  int replace_vc;
  int replace_index;
  logic [35:0] replacement [$];

  out_word_t queue [$];
  later_word_t later [$];
  logic [35:0] held_words [0:7][$];

  // Frame being collected
  logic [35:0] frame [$];
  bit collecting;
  bit frame_direct;
  int frame_vc;
  int frame_index;

  logic [71:0] beat;
  bit beat_valid;

  function automatic bit has_actions(input int vc, input int index);
    if (vc == replace_vc && index == replace_index) return 1;
    for (int i = 0; i < action_count; i++) begin
      if (int'(actions[i][50:48]) == vc && int'(actions[i][47:32]) == index) return 1;
    end
    return 0;
  endfunction

  task automatic load(input int count, input int loop_delay, input int rx_gap);
    action_count = count;
    delay = loop_delay;
    gap = rx_gap;
    hold_vc = '0;
    for (int i = 0; i < count; i++) begin
      if (actions[i][63:56] == 8'(LOOP_HOLD_VC)) hold_vc[actions[i][50:48]] = 1'b1;
    end
  endtask

  task automatic flush();
    queue.delete();
    later.delete();
    for (int v = 0; v < 8; v++) held_words[v].delete();
    frame.delete();
    collecting = 0;
    beat_valid = 0;
  endtask

  initial begin
    action_count = 0;
    delay = 0;
    gap = 0;
    hold_vc = '0;
    drop_vc = '0;
    replace_vc = -1;
    replace_index = -1;
    beat = '0;
    rx_valid = 1'b0;
    rx_data = '0;
    flush();
  end

  task automatic send(input logic [35:0] w, input int align, input bit open);
    out_word_t item;
    item.data = w;
    item.ready = edge_count + longint'(delay);
    item.align = 2'(align);
    item.open = open;
    queue.push_back(item);
  endtask

  // A frame's words; every word but the last leaves the frame open
  task automatic send_frame(ref logic [35:0] words [$], input int align);
    for (int i = 0; i < words.size(); i++) send(words[i], i == 0 ? align : NO_ALIGN, i + 1 < words.size());
  endtask

  task automatic defer(input int vc, input int trigger, ref logic [35:0] words [$], input int align);
    later_word_t item;
    for (int i = 0; i < words.size(); i++) begin
      item.vc = 3'(vc);
      item.trigger = trigger;
      item.data = words[i];
      item.align = 2'(i == 0 ? align : NO_ALIGN);
      item.open = i + 1 < words.size();
      later.push_back(item);
    end
  endtask

  // Deferred copies whose trigger frame has just passed
  task automatic release_later(input int vc, input int trigger);
    later_word_t kept [$];
    foreach (later[i]) begin
      if (int'(later[i].vc) == vc && later[i].trigger == trigger) send(later[i].data, int'(later[i].align), later[i].open);
      else kept.push_back(later[i]);
    end
    later = kept;
  endtask

  task automatic frame_done();
    logic [63:0] a;
    int align;
    int held_for;
    int position;
    bit keep;
    logic [15:0] crc;
    logic [35:0] strays [$];
    keep = 1;
    align = NO_ALIGN;
    held_for = -1;
    for (int i = 0; i < action_count; i++) begin
      a = actions[i];
      if (int'(a[50:48]) != frame_vc || int'(a[47:32]) != frame_index) continue;
      position = int'(a[31:16]);
      case (int'(a[63:56]))
        LOOP_DROP_FRAME: keep = 0;
        LOOP_DROP_WORD: frame.delete(position == LAST_WORD ? frame.size() - 1 : position);
        LOOP_XOR_LOW: frame[position] = frame[position] ^ 36'(a[15:0]);
        LOOP_XOR_MID: frame[position] = frame[position] ^ (36'(a[15:0]) << 8);
        LOOP_XOR_HIGH: frame[position] = frame[position] ^ (36'(a[15:0]) << 16);
        LOOP_DUP_WORD: frame.insert(position, frame[position]);
        LOOP_ALIGN: align = position;
        LOOP_STRAY: strays.push_back(data_word(32'(a[15:0])));
        LOOP_RETRY: defer(frame_vc, position == AT_END ? -1 : frame_index + position, frame, align);
        LOOP_HOLD: held_for = position;
        LOOP_RECRC: begin
          crc = 16'hFFFF;
          for (int k = 0; k + 1 < frame.size(); k++) crc = crc16_word(crc, frame[k][31:0]);
          frame[frame.size() - 1] = control_word(K_EOF, crc[7:0], crc[15:8]);
        end
        default: ;
      endcase
    end
    if (frame_vc == replace_vc && frame_index == replace_index) begin
      send_frame(replacement, NO_ALIGN);
      replace_vc = -1;
      keep = 0;
    end
    if (held_for >= 0) defer(frame_vc, frame_index + held_for, frame, align);
    else if (keep) send_frame(frame, align);
    foreach (strays[i]) send(strays[i], NO_ALIGN, 0);
    release_later(frame_vc, frame_index);
    if (list_finite(frame_vc) && frame_index == frames_total(frame_vc) - 1) release_later(frame_vc, -1);
    frame.delete();
  endtask

  task automatic release_vcs(input logic [7:0] mask);
    for (int v = 0; v < 8; v++) begin
      if (mask[v] && hold_vc[v]) begin
        hold_vc[v] = 1'b0;
        foreach (held_words[v][i]) send(held_words[v][i], NO_ALIGN, 1);
        held_words[v].delete();
      end
    end
  endtask

  // Words from the transmit checker, taken between the falling edges at which it samples
  always @(posedge clk) begin
    tx_word_t item;
    if (!rst_n) begin
      tx_words.delete();
      flush();
    end
    while (tx_words.size() > 0) begin
      item = tx_words.pop_front();
      if (!item.frame) begin
        send(item.data, NO_ALIGN, 0);
        continue;
      end
      if (hold_vc[item.vc]) begin
        held_words[item.vc].push_back(item.data);
        continue;
      end
      if (drop_vc[item.vc]) continue;
      if (item.first) begin
        frame_vc = int'(item.vc);
        frame_index = int'(item.index);
        frame_direct = !has_actions(frame_vc, frame_index);
        collecting = 1;
      end
      if (!collecting) continue;
      if (frame_direct) begin
        send(item.data, NO_ALIGN, !item.last);
        if (item.last) begin
          collecting = 0;
          release_later(frame_vc, frame_index);
          if (list_finite(frame_vc) && frame_index == frames_total(frame_vc) - 1) release_later(frame_vc, -1);
        end
      end else begin
        frame.push_back(item.data);
        if (item.last) begin
          collecting = 0;
          frame_done();
        end
      end
    end
  end

  // Beats: two ready words, or one that does not leave a frame open
  function automatic bit word_ready(input int i);
    return i < queue.size() && queue[i].ready <= edge_count;
  endfunction

  task automatic form_beat();
    logic [35:0] words [2];
    int slot;
    slot = 0;
    beat_valid = 0;
    if (gap > 0 && (edge_count + 1) % gap == 0) return;
    if (!word_ready(0)) return;
    if (queue[0].open && !word_ready(1)) return;
    while (slot < 2 && word_ready(0)) begin
      if (queue[0].align != NO_ALIGN && int'(queue[0].align) != slot) begin
        words[slot] = IDLE_WORD;
      end else begin
        words[slot] = queue.pop_front().data;
      end
      slot++;
    end
    if (slot == 1) words[1] = IDLE_WORD;
    beat = {words[1], words[0]};
    beat_valid = 1;
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      rx_valid = 1'b0;
      rx_data = {8'($urandom), $urandom, $urandom};
      beat_valid = 0;
    end else begin
      if (!(rx_valid && !rx_ready)) form_beat();
      rx_valid = beat_valid;
      rx_data = beat_valid ? beat : {8'($urandom), $urandom, $urandom};
    end
  end

endmodule
