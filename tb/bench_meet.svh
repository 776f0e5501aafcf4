// Requests that meet on one address or resource, placed on the cycle that the interface page names

// Both clocks come from one source, so a register access is carried out a
// fixed number of clk cycles after its handshake on the register port. A
// TIME_NOW read shows that number, and every test below places its register
// writes with it, because the bench may not look inside the design.
int access_offset = -1000;

function automatic logic [31:0] time_at(input longint at_edge);
  return time_base_now() - 32'(edge_count - at_edge);
endfunction

function automatic logic [31:0] write_cycle();
  return time_at(u_axi.write_taken_edge) + 32'(access_offset);
endfunction

function automatic logic [31:0] read_cycle();
  return time_at(u_axi.read_taken_edge) + 32'(access_offset);
endfunction

// Pin history: time stamps by VC and sequence number from the transmit pins,
// the bench's log and word counts by time, and the receive beats of a run
logic [31:0] meet_stamp [0:7][0:255];
longint meet_log_history [0:1023];
longint meet_dropped_history [0:1023];
longint meet_words_history [0:1023];
bit meet_sof_armed = 0;
logic [35:0] meet_sof_word;
logic [31:0] meet_sof_time;
bit meet_beats_on = 0;
longint meet_beat_edges [$];
logic [71:0] meet_beat_data [$];
bit meet_after_sof = 0;
logic [2:0] meet_sof_vc;
logic [7:0] meet_sof_seq;

always begin
  logic [31:0] now;
  logic [35:0] word;
  @(negedge clk);
  #(2 * SAMPLE_NS);
  now = time_base_now();
  if (core_running && tx_valid && tx_ready) begin
    for (int w = 0; w < 2; w++) begin
      word = tx_data[36 * w +: 36];
      if (meet_after_sof) meet_stamp[meet_sof_vc][meet_sof_seq] = word[31:0];
      meet_after_sof = is_control(word, K_SOF) && word[15:11] == 0;
      meet_sof_vc = word[10:8];
      meet_sof_seq = word[23:16];
    end
  end
  if (core_running && rx_valid && rx_ready) begin
    if (meet_sof_armed && (rx_data[35:0] == meet_sof_word || rx_data[71:36] == meet_sof_word)) begin
      meet_sof_time = now;
      meet_sof_armed = 0;
    end
    if (meet_beats_on) begin
      meet_beat_edges.push_back(edge_count);
      meet_beat_data.push_back(rx_data);
    end
  end
  meet_log_history[now % 1024] = u_rx.log_count;
  meet_dropped_history[now % 1024] = u_rx.log_dropped;
  meet_words_history[now % 1024] = u_rx.counts[16 * 4 + RX_WORDS];
end

task automatic meet_calibrate();
  logic [31:0] value;
  int offset;
  for (int i = 0; i < 6; i++) begin
    wait_cycles(i);
    axi_read(A_TIME_NOW, value);
    offset = int'(value - time_at(u_axi.read_taken_edge));
    if (i == 0) access_offset = offset;
    else if (offset != access_offset)
      fail($sformatf("TIME_NOW read %0d cycles after its handshake, %0d before", offset, access_offset));
  end
  $display("meet: register accesses are carried out %0d cycles after the bench's handshake edge", access_offset);
endtask

// Two events of one counter in one cycle and in cycles 1, 2 and 3 apart,
// from words that the link sends outside frames
task automatic meet_counters();
  logic [35:0] ack;
  logic [35:0] fct;
  logic [35:0] stray;
  logic [71:0] beats [0:9];
  logic [13:0] addr [0:3];
  longint delta [0:3];
  logic [31:0] earlier [0:3];
  logic [31:0] later [0:3];
  ack = control_word(K_ACK, 8'd1, 8'd7);
  fct = control_word(K_FCT, 8'd1, 8'd3);
  stray = data_word(32'h0000_5A5A);
  beats[0] = {ack, ack};
  beats[1] = {fct, ack};
  beats[2] = {fct, fct};
  beats[3] = {stray, stray};
  beats[4] = {ack, stray};
  beats[5] = {IDLE_WORD, IDLE_WORD};
  beats[6] = {IDLE_WORD, ack};
  beats[7] = {IDLE_WORD, IDLE_WORD};
  beats[8] = {IDLE_WORD, IDLE_WORD};
  beats[9] = {stray, fct};
  addr[0] = A_RX_STATS + 14'(4 * (16 + RX_ACK));
  addr[1] = A_RX_STATS + 14'(4 * (16 + RX_FCT));
  addr[2] = A_RX_STATS + 14'(4 * RX_FRAMING);
  addr[3] = A_RX_STATS + 14'(4 * RX_IDLE);
  delta = '{5, 4, 4, 7};

  wait_quiet(40);
  wait_cycles(320);
  for (int i = 0; i < 4; i++) axi_read(addr[i], earlier[i]);
  meet_beat_edges.delete();
  meet_beat_data.delete();
  meet_beats_on = 1;
  for (int b = 0; b < 10; b++) begin
    u_partner.send(beats[b][35:0], 2, 1);
    u_partner.send(beats[b][71:36], 2, 0);
  end
  wait_cycles(u_partner.delay + 40);
  meet_beats_on = 0;

  // The beats must have been taken on ten consecutive cycles
  if (meet_beat_edges.size() != 10) fail($sformatf("meet counters: %0d beats taken, 10 sent", meet_beat_edges.size()));
  else begin
    for (int b = 0; b < 10; b++) begin
      if (meet_beat_data[b] != beats[b]) fail($sformatf("meet counters: beat %0d taken as %018h", b, meet_beat_data[b]));
      if (meet_beat_edges[b] != meet_beat_edges[0] + b) fail($sformatf("meet counters: beat %0d not on the next cycle", b));
    end
  end
  wait_cycles(320);
  for (int i = 0; i < 4; i++) begin
    axi_read(addr[i], later[i]);
    if (longint'(later[i] - earlier[i]) != delta[i])
      fail($sformatf("meet counters: counter at 0x%04h rose by %0d, %0d events", addr[i], later[i] - earlier[i], delta[i]));
  end
  $display("meet counters: ACK %0d, FCT %0d, framing %0d, idle %0d events counted", later[0] - earlier[0],
           later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3]);
endtask

// A write to VC_ENABLE or CTRL that turns VC 2 off while its frames go back to
// back, one grant every two cycles. The last grant may come in the write's own
// cycle and never after it. The trials with one stalled cycle move the grants
// by one, so both a grant in the write's cycle and one due in the next are met.
task automatic meet_enable();
  int met [0:1][0:1];
  logic [31:0] written;
  logic [31:0] last;
  int distance;
  for (int kind = 0; kind < 2; kind++) begin
    met[kind][0] = 0;
    met[kind][1] = 0;
    for (int trial = 0; trial < 4; trial++) begin
      axi_write(A_VC_ENABLE, 32'h4);
      wait_cycles(60 + 4 * (trial / 2));
      if (trial % 2) begin
        @(negedge clk);
        u_tx.stall_force = 1;
        @(negedge clk);
        u_tx.stall_force = 0;
        wait_cycles(12);
      end
      if (kind == 0) axi_write(A_VC_ENABLE, 0);
      else axi_write(A_CTRL, shadow_ctrl & ~32'h1);
      written = write_cycle();
      wait_quiet(60);
      last = time_at(u_tx.last_grant_edge[2]);
      distance = int'(written - last);
      $display("meet %s: write carried out in cycle %0d, last grant of VC 2 in cycle %0d", kind ? "CTRL" : "VC_ENABLE",
               written, last);
      if (distance < 0)
        fail($sformatf("meet %s: VC 2 granted %0d cycles after the write that stops it was carried out",
                       kind ? "CTRL" : "VC_ENABLE", -distance));
      else if (distance <= 1) met[kind][distance]++;
      if (u_tx.in_frame) fail("meet: a frame was left open on the transmit pins");
      if (kind == 1) begin
        axi_write(A_VC_ENABLE, 0);
        axi_write(A_CTRL, shadow_ctrl | 32'h1);
      end
    end
    if (met[kind][0] == 0 || met[kind][1] == 0)
      fail($sformatf("meet %s: the write did not meet both a grant in its own cycle (%0d trials) and one due in the next (%0d)",
                     kind ? "CTRL" : "VC_ENABLE", met[kind][0], met[kind][1]));
  end
endtask

// A transmit record write and the record read of a retried frame at one
// entry. Frame s + 52 of VC 0 is replaced on the link by a copy of frame s,
// which reads entry s mod 64 at its SOF, while frame s + 64 writes it. The
// plan gives the cycles: the write reaches the record store in cycle 4 after
// the grant, and the read is issued in cycle 1 after the port register, so
// two cycles after the beat is on rx_data. A read that gets the new record
// finds sequence number s + 64 and counts the frame as a stale record.
task automatic meet_record();
  int base;
  int delay;
  int offset;
  int targets [0:6];
  int seen [-3:3];
  logic [7:0] first;
  logic [7:0] rewriting;
  logic [31:0] grant;
  logic [31:0] stale_before;
  logic [31:0] stale_after;
  logic [31:0] window_before;
  logic [31:0] window_after;
  logic [35:0] sof;
  logic [35:0] payload;
  logic [35:0] stamp;
  logic [15:0] crc;
  bit newer;
  targets = '{-1, 0, 1, -2, 2, 0, -1};
  for (int o = -3; o <= 3; o++) seen[o] = 0;
  delay = 12;
  for (int trial = 0; trial < 8; trial++) begin
    wait_quiet(40);
    wait_cycles(320);
    axi_read(A_RX_STATS + 14'(4 * RX_STALE), stale_before);
    axi_read(A_RX_STATS + 14'(4 * RX_WINDOW), window_before);
    base = u_tx.next_index[0];
    first = 8'(base + 2);
    rewriting = 8'(base + 66);
    u_partner.delay = delay;
    axi_write(A_VC_ENABLE, 0);
    axi_write(A_VC_ENABLE, 32'h1);
    while (u_tx.next_index[0] < base + 4) @(posedge clk);

    // The copy of frame s, with its own time stamp and a good CRC
    sof = control_word(K_SOF, 8'd0, first);
    stamp = data_word(meet_stamp[0][first]);
    payload = data_word(frame_of(0, 2)[95:64]);
    crc = crc16_word(crc16_word(crc16_word(16'hFFFF, sof[31:0]), stamp[31:0]), payload[31:0]);
    u_partner.replacement.delete();
    u_partner.replacement.push_back(sof);
    u_partner.replacement.push_back(stamp);
    u_partner.replacement.push_back(payload);
    u_partner.replacement.push_back(control_word(K_EOF, crc[7:0], crc[15:8]));
    u_partner.replace_vc = 0;
    u_partner.replace_index = base + 54;
    while (u_tx.next_index[0] < base + 44) @(posedge clk);
    meet_sof_word = sof;
    meet_sof_armed = 1;
    wait_quiet(60);
    if (meet_sof_armed) begin
      fail("meet record: the copy of the retried frame never reached rx_data");
      meet_sof_armed = 0;
      continue;
    end
    grant = meet_stamp[0][rewriting];
    offset = int'((meet_sof_time + 2) - (grant + 4));
    wait_cycles(320);
    axi_read(A_RX_STATS + 14'(4 * RX_STALE), stale_after);
    axi_read(A_RX_STATS + 14'(4 * RX_WINDOW), window_after);
    newer = stale_after - stale_before == 1;
    $display("meet record: read %0d cycles after the write of sequence %0d (beat at %0d, grant at %0d): %s record",
             offset, rewriting, meet_sof_time, grant, newer ? "new" : "old");
    if (window_after - window_before != 1)
      fail($sformatf("meet record: %0d window errors for the retried copy, 1 expected", window_after - window_before));
    if (stale_after - stale_before > 1) fail("meet record: more than one stale record in one trial");
    if (offset >= 0 && !newer)
      fail($sformatf("meet record: a read %0d cycles after the record write of the same entry returned the old record", offset));
    if (offset < 0 && newer)
      fail($sformatf("meet record: a read %0d cycles before the record write of the same entry returned the new record", -offset));
    if (offset >= -3 && offset <= 3) seen[offset]++;
    if (trial < 7) delay = delay + targets[trial] - offset;
    if (delay < 0 || delay > 60) begin
      fail($sformatf("meet record: a loop delay of %0d cycles would be needed", delay));
      break;
    end
  end
  u_partner.delay = params[P_LOOP_DELAY];
  if (seen[0] == 0 || seen[-1] == 0 || seen[1] == 0)
    fail($sformatf("meet record: reads at -1, 0 and +1 cycles from the write needed, %0d, %0d and %0d made",
                   seen[-1], seen[0], seen[1]));
endtask

// Descriptor 2 of VC 1 is rewritten at one-cycle steps around its fetch,
// which the generator makes while descriptor 1 runs. Each run of frames must
// follow the old or the new descriptor whole, the old one from some cycle on,
// and the steps must cross that cycle one cycle apart. The write is placed
// against the grant of the last frame of descriptor 0 (list position 11).
// Its low half is staged before the VC is enabled, so the high half alone
// moves the entry.
task automatic meet_descriptor();
  logic [63:0] old_value;
  logic [63:0] new_value;
  logic [63:0] value;
  logic [127:0] saved [0:5];
  logic [127:0] entry;
  logic [63:0] step;
  pattern_t pattern;
  logic [13:0] addr;
  logic [31:0] enabled;
  logic [31:0] written;
  logic [7:0] last_of_first;
  int relative [$];
  bit taken [$];
  int newest_new;
  int oldest_old;
  int base;
  int trials;
  old_value = {6'd0, 1'b0, 1'b1, 16'd6, 8'd1, 32'h11200000};
  new_value = {6'd0, 1'b0, 1'b0, 16'd6, 8'd1, 32'h5EED1234};
  addr = A_DESCRIPTORS + 14'(8 * (32 + 2));
  for (int i = 0; i < 6; i++) saved[i] = frames[FRAMES_PER_VC + 18 + i];
  pattern = pattern_start(1'b0, new_value[31:0]);
  for (int i = 0; i < 6; i++) begin
    entry = '0;
    entry[31:0] = pattern.value;
    entry[39:32] = 8'd1;
    step = pattern_step(pattern);
    pattern.value = step[63:32];
    entry[95:64] = step[31:0];
    entry[127:96] = pattern.value;
    u_tx.alternate[i] = entry;
  end

  trials = 0;
  for (int w = 8; w <= 28; w += 2) begin
    for (int stall = 0; stall < 2; stall++) begin
      wait_quiet(40);
      axi_write(A_VC_ENABLE, 0);
      axi_write(addr, old_value[31:0]);
      axi_write(addr + 14'd4, old_value[63:32]);
      for (int i = 0; i < 6; i++) frames[FRAMES_PER_VC + 18 + i] = saved[i];
      u_tx.alternate_vc = 1;
      u_tx.alternate_first = 18;
      u_tx.alternate_count = 6;
      u_tx.alternate_taken = 0;
      u_tx.alternate_decided = 0;
      base = u_tx.next_index[1];
      last_of_first = 8'(base + 11);

      axi_write(addr, new_value[31:0]);
      axi_write(A_VC_ENABLE, 32'h2);
      enabled = write_cycle();
      if (stall) begin
        while ($signed(time_base_now() - (enabled + 12)) < 0) @(negedge clk);
        u_tx.stall_force = 1;
        @(negedge clk);
        u_tx.stall_force = 0;
      end
      while ($signed(time_base_now() - (enabled + 4 + w)) < 0) @(posedge clk);
      axi_write(addr + 14'd4, new_value[63:32]);
      written = write_cycle();
      wait_quiet(40);
      trials++;
      relative.push_back(int'(written - meet_stamp[1][last_of_first]));
      taken.push_back(u_tx.alternate_taken != 0);
      if (u_tx.alternate_decided != 1) fail("meet descriptor: the frames of descriptor 2 were not seen");
      read_entry(addr, value);
      if (value != new_value) fail($sformatf("meet descriptor: descriptor 2 reads %016h after the write", value));
      $display("meet descriptor: write %0d cycles after the grant of frame 11, the generator took the %s descriptor (enable in cycle %0d, write in %0d)",
               relative[$], taken[$] ? "new" : "old", enabled, written);
      u_tx.alternate_vc = -1;
    end
  end
  axi_write(A_VC_ENABLE, 0);

  newest_new = -1000;
  oldest_old = 1000;
  foreach (relative[i]) begin
    if (taken[i] && relative[i] > newest_new) newest_new = relative[i];
    if (!taken[i] && relative[i] < oldest_old) oldest_old = relative[i];
  end
  $display("meet descriptor: new descriptor up to %0d cycles after the grant, old from %0d", newest_new, oldest_old);
  if (newest_new == -1000 || oldest_old == 1000) fail("meet descriptor: the writes did not cross the fetch");
  else if (newest_new >= oldest_old) fail("meet descriptor: the old and new descriptors do not follow the order of the writes");
  else if (oldest_old - newest_new != 1) fail($sformatf("meet descriptor: no write within one cycle of the fetch (%0d to %0d)",
                                                        newest_new, oldest_old));
endtask

// The injection entry in use is rewritten: the injector keeps the entry as it
// read it, and the new value acts from the next start
task automatic meet_inject(input bit again);
  logic [31:0] old_entry;
  logic [31:0] new_entry;
  logic [31:0] data;
  logic [1:0] resp;
  longint injected;
  old_entry = {8'h5A, 8'd0, 8'd20, 3'd0, 3'd3, 2'd1};
  new_entry = {8'hA5, 8'd1, 8'd20, 3'd0, 3'd3, 2'd1};
  injected = u_tx.injected[3][1];
  if (!again) begin
    axi_write(A_INJECT_TABLE, old_entry);
    axi_write(A_INJECT_TABLE + 14'd4, 0);
    axi_write(A_INJECT_CTRL, 32'h100);
    axi_write(A_VC_ENABLE, 32'h8);
    while (u_tx.inject_passed < 5) @(posedge clk);

    // Past the bench's shadow, which keeps the entry that the injector holds
    u_axi.write(A_INJECT_TABLE, new_entry, 4'hF, resp);
    if (resp != OKAY) fail("meet inject: write of the entry in use not answered OKAY");
    if (!u_tx.inject_running || u_tx.inject_entry != 0 || u_tx.inject_passed < 5 || u_tx.inject_passed > 19)
      fail("meet inject: the write did not land while entry 0 was counting frames");
    while (u_tx.inject_running) @(posedge clk);
    if (u_tx.injected[3][1] != injected + 1) fail("meet inject: the entry in use did not act once");
    read_expect(A_INJECT_TABLE, new_entry, '1, "meet inject: entry 0 after the write");
    read_expect(A_INJECT_STATUS, 32'h001, '1, "meet inject: INJECT_STATUS after the entry acted");
  end else begin
    inject_table[0] = new_entry;
    axi_write(A_VC_ENABLE, 0);
    axi_write(A_INJECT_CTRL, 32'h100);
    axi_write(A_VC_ENABLE, 32'h8);
    while (u_tx.inject_running) @(posedge clk);
    if (u_tx.injected[3][1] != injected + 1) fail("meet inject: the rewritten entry did not act after the restart");
  end
endtask

// A log clear while the log takes an entry every cycle (frame 0 of VC 5, with
// a word dropped), then LOG_COUNT and LOG_DROPPED read while they change every
// cycle (frame 1). The bench's own log keeps every entry since the clear that
// the script made before, so the entries that the design keeps are found in
// it by their received word.
task automatic meet_log();
  logic [1:0] resp;
  logic [31:0] cleared;
  logic [31:0] count;
  logic [31:0] dropped;
  logic [31:0] received;
  logic [31:0] stamp;
  logic [31:0] read_at;
  logic [31:0] value;
  longint want;
  longint dropped_lost;
  int first;
  int offset;
  int lag;
  int changed [0:1];
  int beat;
  axi_write(A_VC_ENABLE, 32'h20);
  while (u_rx.log_count < 40) @(posedge clk);
  u_axi.write(A_CTRL, shadow_ctrl | 32'h200, 4'hF, resp);
  cleared = write_cycle();
  if (resp != OKAY) fail("meet log: log clear not answered OKAY");
  wait_quiet(40);

  axi_read(A_LOG_COUNT, count);
  axi_read(A_LOG_DROPPED, dropped);
  axi_read(A_LOG_DATA + 14'd4, received);
  first = -1;
  for (int n = 0; n < u_rx.log_count; n++) if (u_rx.log_entries[n].received == received) first = n;
  if (first < 1) begin
    fail($sformatf("meet log: the first entry after the clear (received %08h) is not a later beat of the bench's log", received));
    return;
  end
  if (u_rx.log_entries[first - 1].stamp != u_rx.log_entries[first].stamp - 1)
    fail("meet log: the beats around the clear were not on consecutive cycles");
  if (count != u_rx.log_count - first)
    fail($sformatf("meet log: LOG_COUNT %0d after the clear, %0d beats from the first entry kept", count, u_rx.log_count - first));
  dropped_lost = 0;
  for (int n = 0; n < first; n++) dropped_lost += u_rx.log_entries[n].both;
  if (longint'(dropped) != u_rx.log_dropped - dropped_lost)
    fail($sformatf("meet log: LOG_DROPPED %0d after the clear, %0d expected", dropped, u_rx.log_dropped - dropped_lost));
  for (int n = 0; n < int'(count); n++) begin
    axi_read(A_LOG_DATA + 14'(8 * n + 4), received);
    axi_read(A_LOG_INFO + 14'(8 * n), stamp);
    if (n == 0) offset = int'(stamp - u_rx.log_entries[first].stamp);
    if (received != u_rx.log_entries[first + n].received || int'(stamp - u_rx.log_entries[first + n].stamp) != offset)
      fail($sformatf("meet log: entry %0d after the clear holds %08h at %0d", n, received, stamp));
  end
  $display("meet log: clear carried out in cycle %0d, first entry kept compared in cycle %0d, %0d beats before it gone",
           cleared, u_rx.log_entries[first].stamp + 32'(offset), first);
  if ($signed(u_rx.log_entries[first - 1].stamp + 32'(offset) - cleared) < -2 ||
      $signed(u_rx.log_entries[first].stamp + 32'(offset) - cleared) > 8)
    fail("meet log: the entries around the clear were not compared within a few cycles of it");

  // Registers read in cycles in which they change. Each LOG_COUNT read must
  // show the bench's count of the beat a fixed number of cycles before it, the
  // same for every read, and each LOG_DROPPED read the count of that same beat.
  axi_write(A_VC_ENABLE, 0);
  axi_write(A_VC_ENABLE, 32'h20);
  while (u_rx.log_count < first + int'(count) + 8) @(posedge clk);
  lag = -1;
  changed[0] = 0;
  changed[1] = 0;
  for (int i = 0; i < 12; i++) begin
    wait_cycles(i % 3);
    axi_read(i % 2 ? A_LOG_DROPPED : A_LOG_COUNT, value);
    read_at = read_cycle();
    if (i == 0) begin
      for (int back = 0; back < 20 && lag < 0; back++)
        if (meet_log_history[(read_at - back) % 1024] - first == longint'(value)) lag = back;
      if (lag < 0) begin
        fail($sformatf("meet log: LOG_COUNT read %0d in cycle %0d, no recent count of the bench", value, read_at));
        break;
      end
    end
    beat = (read_at - 32'(lag)) % 1024;
    if (i % 2) begin
      want = meet_dropped_history[beat] - dropped_lost;
      if (meet_dropped_history[beat] != meet_dropped_history[(beat + 1023) % 1024]) changed[1]++;
    end else begin
      want = meet_log_history[beat] - first;
      if (meet_log_history[beat] != meet_log_history[(beat + 1023) % 1024]) changed[0]++;
    end
    if (want != longint'(value))
      fail($sformatf("meet log: %s read %0d in cycle %0d, the count %0d cycles before is %0d", i % 2 ? "LOG_DROPPED" : "LOG_COUNT",
                     value, read_at, lag, want));
  end
  $display("meet log: reads show the log of the beat %0d cycles before, %0d LOG_COUNT and %0d LOG_DROPPED reads as it changed",
           lag, changed[0], changed[1]);
  if (changed[0] < 3 || changed[1] < 3) fail("meet log: too few reads in cycles in which the registers change");
  wait_quiet(40);
  axi_write(A_VC_ENABLE, 0);
endtask

// A statistics clear during a long frame of VC 4: its words are counted two a
// cycle, so the clear meets an event whatever its cycle. The count after it
// must be the words after one cut, between the cycle in which the clear is
// carried out and its response.
task automatic meet_stats();
  logic [1:0] resp;
  logic [31:0] cleared;
  logic [31:0] answered;
  logic [31:0] value;
  longint total;
  int cut;
  axi_write(A_VC_ENABLE, 32'h10);
  while (u_rx.counts[16 * 4 + RX_WORDS] < 100) @(posedge clk);
  u_axi.write(A_CTRL, shadow_ctrl | 32'h100, 4'hF, resp);
  cleared = write_cycle();
  answered = time_base_now();
  if (resp != OKAY) fail("meet stats: statistics clear not answered OKAY");
  wait_status(3, 0, 200, "meet stats: statistics clear");
  wait_quiet(40);
  wait_cycles(320);
  axi_read(A_RX_STATS + 14'(4 * (16 * 4 + RX_WORDS)), value);
  total = u_rx.counts[16 * 4 + RX_WORDS];
  if (meet_words_history[(cleared - 4) % 1024] == meet_words_history[(cleared + 4) % 1024])
    fail("meet stats: no word was counted around the clear");
  cut = -1000;
  for (int back = -20; back <= 60; back++) begin
    if (total - meet_words_history[(cleared + 32'(back)) % 1024] == longint'(value)) begin
      cut = back;
      break;
    end
  end
  $display("meet stats: clear carried out in cycle %0d, answered by %0d; %0d words counted after it (cut %0d cycles after the clear)",
           cleared, answered, value, cut);
  if (cut == -1000 || $signed(cleared + 32'(cut) - answered) > 0)
    fail($sformatf("meet stats: %0d words of VC 4 counted after a clear during the frame, no single cut gives it", value));
  axi_write(A_VC_ENABLE, 0);
endtask
