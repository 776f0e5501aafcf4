// Directed tests of the testbench top: loss time-out, injection order, resets at the register port,
// statistics clear

function automatic bit directed_test(input string name);
`ifdef RESET_SKEW
  if (name == "port_reset_exec") return 1;
`endif
  return name == "sweep_restart" || name == "timeout_zero" || name == "inject_row" || name == "core_reset_port" ||
         name == "timeout_idle_words" || name == "stats_clear_stopped" || name == "core_reset_edges";
endfunction

// Frame table of a VC that runs one descriptor from its first frame
task automatic fill_frames(input int vc, input logic [31:0] seed, input int length, input int count, input bit counting);
  pattern_t pattern;
  logic [63:0] step;
  logic [63:0] record;
  logic [31:0] last;
  logic [31:0] frame_seed;
  frame_seed = seed;
  for (int k = 0; k < count; k++) begin
    pattern = pattern_start(counting, frame_seed);
    for (int w = 0; w < length; w++) begin
      step = pattern_step(pattern);
      pattern.value = step[63:32];
      last = step[31:0];
    end
    record = {15'd0, counting, 8'(k), 8'(length), frame_seed};
    frames[vc * FRAMES_PER_VC + k] = {pattern.value, last, record};
    frame_seed = pattern.value;
  end
  params[P_FRAMES + vc] = count;
  params[P_FINITE] = params[P_FINITE] | (1 << vc);
endtask

task automatic drop_frames(input int vc, input int first, input int last);
  for (int index = first; index <= last; index++) begin
    u_partner.actions[params[P_LOOP_ENTRIES]] = {8'(LOOP_DROP_FRAME), 5'd0, 3'(vc), 16'(index), 32'd0};
    params[P_LOOP_ENTRIES]++;
  end
endtask

// Parameters and loop actions in place of a case's files
task automatic directed_setup();
  params[P_WATCHDOG] = 400000;
  params[P_VC_COUNT] = VC_COUNT;
  params[P_SEED] = 1;
  case (test_name)
    "sweep_restart": begin
      params[P_LOOP_DELAY] = 150;
      fill_frames(4, 32'h4000_0000, 1, 3000, 1);
      drop_frames(4, 0, 47);
    end
    "timeout_zero": begin
      params[P_LOOP_DELAY] = 250;
      fill_frames(0, 32'h1000_0000, 1, 48, 1);
      fill_frames(1, 32'h1100_0000, 1, 48, 1);
      fill_frames(2, 32'h1200_0000, 1, 1, 1);
      drop_frames(0, 1, 47);
      drop_frames(1, 1, 47);
    end
    "inject_row": params[P_LOOP_DELAY] = 40;
    "timeout_idle_words": begin
      params[P_LOOP_DELAY] = 100;
      fill_frames(0, 32'h1000_0000, 1, 4, 1);
    end
    "stats_clear_stopped": begin
      params[P_LOOP_DELAY] = 40;
      fill_frames(4, 32'h4400_0000, 2, 12, 1);
    end
    default: ;
  endcase
endtask

task automatic write_descriptor(input int vc, input int index, input logic [31:0] seed, input int length, input int count,
                                input bit counting);
  logic [13:0] addr;
  addr = A_DESCRIPTORS + 14'(8 * (32 * vc + index));
  axi_write(addr, seed);
  axi_write(addr + 14'd4, {7'd0, counting, 16'(count), 8'(length)});
endtask

task automatic read_counter(input logic [13:0] base, input int vc, input int n, output logic [31:0] value);
  axi_read(base + 14'(4 * (16 * vc + n)), value);
endtask

function automatic string number_list(ref int values [$]);
  string text;
  text = "";
  foreach (values[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
  return text;
endfunction

// A time-out sweep ends at the transmit number that it took when it started.
// VC 4 is held at 48 with nothing returned, the time-out closes 0 to 47, and
// from frame 48 on every frame returns 150 cycles after it was sent.
task automatic sweep_restart();
  logic [31:0] data;
  int waited;
  int closed;
  bit ahead;
  write_descriptor(4, 0, 32'h4000_0000, 1, 3000, 1);
  write_descriptor(4, 1, 0, 0, 0, 0);
  axi_write(A_LOSS_TIMEOUT, 400);
  axi_write(A_CTRL, 32'h7);
  axi_write(A_VC_ENABLE, 32'h10);

  // Held at 48 ahead of E 0
  waited = 0;
  while (u_tx.next_index[4] < 48 && waited < 2000) begin
    @(posedge clk);
    waited++;
  end
  wait_cycles(100);
  read_expect(A_VC_SEQ + 14'd16, 32'h0030, '1, "VC_SEQ[4] while held before the time-out");
  read_expect(A_VC_HELD, 32'h10, '1, "VC_HELD before the time-out");

  // The bench's window closes the 48 numbers ahead of the sweep, because the
  // sweep's first step releases the hold before a register read can see it
  closed = u_rx.time_out_closes(4, 8'd48);

  // Sweep start
  waited = 0;
  do begin
    axi_read(A_VC_SEQ + 14'd16, data);
    waited++;
  end while (data[15:8] == 0 && waited < 200);
  if (data[15:8] == 0) begin
    fail("VC 4: no time-out sweep within 2000 cycles of LOSS_TIMEOUT 400");
    return;
  end

  // E never passes a number that has neither returned nor been closed by the first sweep
  ahead = 0;
  for (int i = 0; i < 150 && !ahead; i++) begin
    axi_read(A_VC_SEQ + 14'd16, data);
    if (signed_distance(data[15:8], expected_seq[4]) > 0) begin
      fail($sformatf("VC_SEQ[4] reads next %0d with E %0d, but only %0d numbers were open at the time-out and the frames returned reach E %0d",
                     data[7:0], data[15:8], closed, expected_seq[4]));
      ahead = 1;
    end
  end

  axi_write(A_VC_ENABLE, 0);
  wait_quiet(400);
  wait_cycles(320);
  read_counter(A_RX_STATS, 4, RX_LOST, data);
  if (data != 48) fail($sformatf("VC 4: %0d numbers declared lost, 48 expected (frames 0 to 47)", data));
  read_counter(A_RX_STATS, 4, RX_WINDOW, data);
  if (data != 0) fail($sformatf("VC 4: %0d frames counted late or outside the window, 0 expected", data));
  read_counter(A_RX_STATS, 4, RX_IN_ORDER, data);
  if (data != 32'(u_tx.next_index[4] - 48))
    fail($sformatf("VC 4: %0d frames in order, %0d expected (every frame after 47)", data, u_tx.next_index[4] - 48));
  read_counter(A_RX_STATS, 4, RX_REORDERED, data);
  if (data != 0) fail($sformatf("VC 4: %0d frames reordered, 0 expected", data));
  read_expect(A_VC_SEQ + 14'd16, {16'd0, 8'(u_tx.next_index[4]), 8'(u_tx.next_index[4])}, '1, "VC_SEQ[4] at the end");
  $display("sweep_restart: %0d frames of VC 4 sent, 48 closed by the time-out", u_tx.next_index[4]);
endtask

// LOSS_TIMEOUT written to 400 and then to 0 while the count is far below 400.
// VCs 0 and 1 have E 1 with 47 numbers open, VC 2 has none open.
task automatic timeout_zero();
  int delays [6];
  logic [31:0] data;
  logic [31:0] expected [3];
  longint quiet;
  int waited;
  delays = '{0, 20, 40, 60, 80, 100};
  expected = '{32'h0130, 32'h0130, 32'h0101};
  write_descriptor(0, 0, 32'h1000_0000, 1, 48, 1);
  write_descriptor(0, 1, 0, 0, 0, 0);
  write_descriptor(1, 0, 32'h1100_0000, 1, 48, 1);
  write_descriptor(1, 1, 0, 0, 0, 0);
  write_descriptor(2, 0, 32'h1200_0000, 1, 1, 1);
  write_descriptor(2, 1, 0, 0, 0, 0);
  foreach (delays[trial]) begin
    if (trial > 0) core_reset_pulse();
    axi_write(A_LOSS_TIMEOUT, 0);
    axi_write(A_CTRL, 32'h7);
    axi_write(A_VC_ENABLE, 32'h7);

    // Frame 0 of each VC back in order after all frames are sent, the rest of VCs 0 and 1 dropped
    waited = 0;
    while (!(u_tx.list_position[0] == 48 && u_tx.list_position[1] == 48 && u_tx.list_position[2] == 1 &&
             expected_seq[0] == 1 && expected_seq[1] == 1 && expected_seq[2] == 1) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    do begin
      axi_read(A_VC_SEQ, data);
      waited++;
    end while (data != expected[0] && waited < 50);
    for (int v = 0; v < 3; v++) read_expect(A_VC_SEQ + 14'(4 * v), expected[v], '1, $sformatf("VC_SEQ[%0d] before LOSS_TIMEOUT is written", v));

    axi_write(A_LOSS_TIMEOUT, 400);
    wait_cycles(delays[trial]);
    axi_write(A_LOSS_TIMEOUT, 0);
    quiet = edge_count - (u_rx.last_eof_edge[0] < u_rx.last_eof_edge[1] ? u_rx.last_eof_edge[0] : u_rx.last_eof_edge[1]);
    if (quiet > 300) fail($sformatf("bench: LOSS_TIMEOUT went back to 0 %0d cycles after the last end word", quiet));
    $display("timeout_zero: LOSS_TIMEOUT 400 for %0d cycles, back to 0 %0d cycles after the last end word", delays[trial],
             quiet);

    wait_cycles(40);
    for (int v = 0; v < 3; v++) begin
      axi_read(A_VC_SEQ + 14'(4 * v), data);
      if (data != expected[v])
        fail($sformatf("VC %0d: E moved from %0d to %0d (next %0d) when LOSS_TIMEOUT went from 400 to 0 after %0d cycles",
                       v, expected[v][15:8], data[15:8], data[7:0], delays[trial]));
    end
    wait_cycles(320);
    for (int v = 0; v < 3; v++) begin
      read_counter(A_RX_STATS, v, RX_LOST, data);
      if (data != 0)
        fail($sformatf("VC %0d: %0d numbers declared lost with LOSS_TIMEOUT written 400 and then 0 after %0d cycles", v, data,
                       delays[trial]));
    end
    axi_write(A_VC_ENABLE, 0);
  end
endtask

// Injection entries in a row hit consecutive frames: an entry's count of
// passed frames starts after the previous entry's target
task automatic inject_row();
  int first [4];
  int lengths [4];
  int zeros [4];
  int last_passes [4];
  int hits_expected [$];
  int entry;
  logic [31:0] data;
  first = '{10, 40, 70, 100};
  lengths = '{1, 2, 3, 6};
  zeros = '{3, 4, 4, 4};
  last_passes = '{2, 1, 1, 1};
  axi_write(A_LOSS_TIMEOUT, 0);
  axi_write(A_CTRL, 32'h7);
  u_tx.crc_hit_vc = 3;
  foreach (first[trial]) begin
    fill_frames(3, 32'h3000_0000 + 32'(trial << 20), lengths[trial], 60, 1);
    write_descriptor(3, 0, 32'h3000_0000 + 32'(trial << 20), lengths[trial], 60, 1);
    write_descriptor(3, 1, 0, 0, 0, 0);
    entry = first[trial];
    hits_expected.delete();
    for (int k = 0; k < zeros[trial]; k++) begin
      axi_write(A_INJECT_TABLE + 14'(4 * entry), {8'h5A, 8'd0, 8'd0, 3'd0, 3'd3, 2'd3});
      hits_expected.push_back(k);
      entry++;
    end
    axi_write(A_INJECT_TABLE + 14'(4 * entry), {8'hA5, 8'd0, 8'(last_passes[trial]), 3'd0, 3'd3, 2'd3});
    hits_expected.push_back(zeros[trial] + last_passes[trial]);
    entry++;
    axi_write(A_INJECT_TABLE + 14'(4 * entry), 0);

    u_tx.crc_hits.delete();
    axi_write(A_INJECT_CTRL, 32'h100 | 32'(first[trial]));
    axi_write(A_VC_ENABLE, 32'h08);
    wait_quiet(200);
    axi_write(A_VC_ENABLE, 0);
    if (u_tx.crc_hits != hits_expected)
      fail($sformatf("%0d-word frames, entries from %0d: CRC corrupted in frames %s, expected %s", lengths[trial] + 3,
                     first[trial], number_list(u_tx.crc_hits), number_list(hits_expected)));
    read_expect(A_INJECT_STATUS, 32'(entry), '1, "INJECT_STATUS at the stop entry");
  end
  wait_cycles(320);
  read_counter(A_TX_STATS, 3, TX_INJECT_CRC, data);
  if (data != 19) fail($sformatf("VC 3: %0d CRC injections counted, 19 expected", data));
  read_counter(A_RX_STATS, 3, RX_CRC, data);
  if (data != 19) fail($sformatf("VC 3: %0d CRC errors received, 19 expected", data));
endtask

// The time-out counter stays at 0 while a VC has no open number, also in
// cycles in which its checker takes words. VC 0 sends 4 frames, then gets
// the SOF, stamp and 250 payload words of a frame that never ends while
// nothing is open, and then sends 4 more. Every frame returns about 110
// cycles after its grant, well inside LOSS_TIMEOUT 200, so none is lost.
task automatic timeout_idle_words();
  logic [35:0] words [$];
  logic [31:0] data;
  int waited;
  axi_write(A_LOSS_TIMEOUT, 200);
  axi_write(A_CTRL, 32'h7);
  write_descriptor(0, 0, 32'h1000_0000, 1, 4, 1);
  write_descriptor(0, 1, 0, 0, 0, 0);
  for (int run = 0; run < 2; run++) begin
    if (run == 1) begin
      // Sequence number 64 reads record entry 0, which holds frame 0, so no word is compared
      words.delete();
      words.push_back(control_word(K_SOF, 8'd0, 8'd64));
      words.push_back(data_word(time_base_now()));
      for (int i = 0; i < 250; i++) words.push_back(data_word(32'h0F0F_0000 + 32'(i)));
      foreach (words[i]) u_partner.send(words[i], 2, i + 1 < words.size());
      waited = 0;
      while (u_partner.queue.size() > 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(20);
      axi_read(A_VC_SEQ, data);
      if (data != 32'h0404) fail($sformatf("VC_SEQ[0] reads %04h after the unended frame, 0404 expected", data));
    end
    axi_write(A_VC_ENABLE, 32'h1);
    wait_quiet(100);
    axi_write(A_VC_ENABLE, 0);
  end

  wait_cycles(320);
  read_counter(A_RX_STATS, 0, RX_IN_ORDER, data);
  if (data != 8) fail($sformatf("VC 0: %0d frames in order, 8 expected", data));
  read_counter(A_RX_STATS, 0, RX_LOST, data);
  if (data != 0) fail($sformatf("VC 0: %0d numbers declared lost, 0 expected", data));
  read_counter(A_RX_STATS, 0, RX_WINDOW, data);
  if (data != 0) fail($sformatf("VC 0: %0d frames counted late or outside the window, 0 expected", data));
  check_counter(A_RX_STATS + 14'(4 * RX_FRAMING), u_rx.counts[RX_FRAMING], "framing errors");
  read_expect(A_VC_SEQ, 32'h0808, '1, "VC_SEQ[0] at the end");
endtask

// A statistics clear written after a VC has stopped drops every event of its
// run, at any phase of the sweep. VC 4 sends a run of 12 frames, and the
// clear follows its last word on the pins by 0 to 60 cycles.
task automatic stats_clear_stopped();
  logic [31:0] frames;
  logic [31:0] words;
  int waited;
  axi_write(A_LOSS_TIMEOUT, 0);
  axi_write(A_CTRL, 32'h3);
  write_descriptor(4, 0, 32'h4400_0000, 2, 12, 1);
  write_descriptor(4, 1, 0, 0, 0, 0);
  for (int delay = 0; delay <= 60; delay += 4) begin
    axi_write(A_VC_ENABLE, 32'h10);
    waited = 0;
    while (!(u_tx.list_position[4] == 12 && edge_count - u_tx.last_counted_edge > 2) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 2000) begin
      fail("VC 4 did not send its 12 frames within 2000 cycles");
      return;
    end
    wait_cycles(delay);
    axi_write(A_CTRL, 32'h103);
    wait_status(3, 0, 200, "statistics clear after VC 4 stopped");
    read_counter(A_TX_STATS, 4, TX_FRAMES, frames);
    read_counter(A_TX_STATS, 4, TX_WORDS, words);
    if (frames != 0 || words != 0)
      fail($sformatf("VC 4: %0d frames and %0d words counted after a clear written %0d cycles after its last word",
                     frames, words, delay));
    axi_write(A_VC_ENABLE, 0);
    wait_quiet(60);
  end
endtask

// Register port outputs change only at rising edges of s_axi_aclk, or while
// s_axi_aresetn is low
bit edge_only_on = 0;
int edge_only_misses = 0;
realtime axi_edge_time = 0;

always @(posedge s_axi_aclk) axi_edge_time = $realtime;

always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_bresp or s_axi_rvalid or s_axi_rresp or
         s_axi_rdata or mismatch_trig) begin
  if (edge_only_on && s_axi_aresetn === 1'b1 && $realtime != axi_edge_time) begin
    edge_only_misses++;
    if (edge_only_misses <= 3)
      fail($sformatf("register port output changed %.3f ns after an s_axi_aclk edge (awready %b wready %b arready %b bvalid %b rvalid %b mismatch_trig %b, rst_n %b)",
                     $realtime - axi_edge_time, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                     mismatch_trig, rst_n));
  end
end

// The slave's outputs as the chip's master sees them, late by the interconnect
localparam real READY_VIEW_NS = 6.0;
localparam int RESPONSE_BOUND = 100;

logic awready_seen = 0;
logic wready_seen = 0;
logic arready_seen = 0;
logic bvalid_seen = 0;
logic rvalid_seen = 0;
logic [1:0] bresp_seen = 0;
logic [1:0] rresp_seen = 0;
logic [31:0] rdata_seen = 0;

always @(s_axi_awready) awready_seen <= #(READY_VIEW_NS) s_axi_awready;
always @(s_axi_wready) wready_seen <= #(READY_VIEW_NS) s_axi_wready;
always @(s_axi_arready) arready_seen <= #(READY_VIEW_NS) s_axi_arready;
always @(s_axi_bvalid) bvalid_seen <= #(READY_VIEW_NS) s_axi_bvalid;
always @(s_axi_rvalid) rvalid_seen <= #(READY_VIEW_NS) s_axi_rvalid;
always @(s_axi_bresp) bresp_seen <= #(READY_VIEW_NS) s_axi_bresp;
always @(s_axi_rresp) rresp_seen <= #(READY_VIEW_NS) s_axi_rresp;
always @(s_axi_rdata) rdata_seen <= #(READY_VIEW_NS) s_axi_rdata;

// One access by the late-view master, with rst_n falling offset ns after the
// edge at which the port raised its ready. The master decides at each edge
// from what it sees then, as the chip's master will.
task automatic late_view_access(input bit write, input real offset, output bit taken, output bit in_reset,
                                output bit answered, output logic [1:0] resp, output logic [31:0] data);
  bit ready_edge;
  int waited;
  taken = 0;
  in_reset = 0;
  answered = 0;
  resp = ABORTED;
  data = 0;
  u_axi.step();
  if (write) begin
    u_axi.s_axi_awaddr = A_SLOT_CYCLES;
    u_axi.s_axi_wdata = 32'h0000_5A5A;
    u_axi.s_axi_wstrb = 4'hF;
    u_axi.s_axi_awvalid = 1'b1;
    u_axi.s_axi_wvalid = 1'b1;
  end else begin
    u_axi.s_axi_araddr = A_ID;
    u_axi.s_axi_arvalid = 1'b1;
  end
  fork
    begin
      ready_edge = 0;
      for (int i = 0; i < 50 && !ready_edge; i++) begin
        @(posedge s_axi_aclk);
        #(0.2);
        ready_edge = write ? s_axi_awready === 1'b1 : s_axi_arready === 1'b1;
      end
      if (!ready_edge) fail("late-view master: the port did not raise its ready");
      #(offset - 0.2);
      rst_n = 1'b0;
      note_core_reset();
      repeat (6) @(posedge clk);
      @(negedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
    end
    begin
      waited = 0;
      while (!taken && waited < 4 * RESPONSE_BOUND) begin
        @(posedge s_axi_aclk);
        taken = write ? awready_seen && wready_seen : arready_seen;
        in_reset = !rst_n;
        waited++;
      end
      @(negedge clk);
      u_axi.drop_all();
      if (taken) begin
        if (write) u_axi.s_axi_bready = 1'b1;
        else u_axi.s_axi_rready = 1'b1;
        waited = 0;
        while (!answered && waited < RESPONSE_BOUND) begin
          @(posedge s_axi_aclk);
          answered = write ? bvalid_seen : rvalid_seen;
          resp = write ? bresp_seen : rresp_seen;
          data = rdata_seen;
          waited++;
        end
        @(negedge clk);
        u_axi.drop_all();
      end
    end
  join
  repeat (4) u_axi.step();
  u_axi.write_open = 0;
  u_axi.read_open = 0;
endtask

// Core reset falling across the ready cycle of a write and of a read
task automatic core_reset_port();
  bit taken;
  bit in_reset;
  bit answered;
  logic [1:0] resp;
  logic [31:0] data;
  real offset;
  string access;
  string lost_list [2];
  int lost_count [2];
  edge_only_on = 1;
  for (int kind = 0; kind < 2; kind++) begin
    access = kind == 0 ? "write" : "read";
    lost_list[kind] = "";
    lost_count[kind] = 0;
    for (int step = 0; step <= 21; step++) begin
      offset = step == 21 ? 14.3 : 4.0 + 0.5 * step;
      late_view_access(kind == 0, offset, taken, in_reset, answered, resp, data);
      if (taken && !answered) begin
        lost_count[kind]++;
        lost_list[kind] = {lost_list[kind], $sformatf(" %.1f", offset)};
      end else if (!taken) begin
        fail($sformatf("%s with rst_n falling %.1f ns after the ready edge: not taken within %0d cycles",
                       access, offset, 4 * RESPONSE_BOUND));
      end else if (in_reset && resp != SLVERR) begin
        fail($sformatf("%s taken in a core reset that fell %.1f ns after the ready edge: response %0d, SLVERR expected",
                       access, offset, resp));
      end else if (!in_reset && resp != OKAY) begin
        fail($sformatf("%s taken after a core reset that fell %.1f ns after the ready edge: response %0d, OKAY expected",
                       access, offset, resp));
      end else if (kind == 1 && !in_reset && data != 32'h424C5401) begin
        fail($sformatf("read of ID after a core reset %.1f ns into its ready cycle returned %08h", offset, data));
      end

      // The port serves the next access
      read_expect(A_ID, 32'h424C5401, '1, $sformatf("ID after a core reset %.1f ns into a ready cycle", offset));
    end
    if (lost_count[kind] > 0)
      fail($sformatf("%s counted as transferred by a master that sees the ready %.1f ns late, with no response within %0d cycles, for rst_n falling at%s ns after the ready edge",
                     access, READY_VIEW_NS, RESPONSE_BOUND, lost_list[kind]));
  end
  edge_only_on = 0;
  if (edge_only_misses > 0)
    fail($sformatf("register port outputs changed between s_axi_aclk edges %0d times", edge_only_misses));
endtask

// Register port edges around a core reset
localparam logic [31:0] EDGE_PRESET = 32'h0000_0123;
localparam logic [31:0] EDGE_DATA = 32'h0000_5A5A;
localparam logic [31:0] LOSS_TIMEOUT_RESET = 32'd1024;
localparam int EDGE_LIMIT = 100;

function automatic string edge_label(input int number, input int rise_edge);
  if (number >= rise_edge) return $sformatf("%0d (%0d after the rise)", number, number - rise_edge + 1);
  return $sformatf("%0d", number);
endfunction

function automatic string edge_outcome(input int ready_edge, input int taken_edge, input int answer_edge,
                                       input logic [1:0] resp, input bit show_data, input logic [31:0] data,
                                       input string extra, input logic [31:0] after, input int rise_edge);
  string text;
  if (ready_edge < 0) text = "ready never rose";
  else text = {"ready rose at edge ", edge_label(ready_edge, rise_edge)};
  if (taken_edge < 0) text = {text, ", not taken"};
  else text = {text, ", taken at edge ", edge_label(taken_edge, rise_edge)};
  if (answer_edge < 0) text = {text, ", no response"};
  else if (resp == OKAY) text = {text, ", OKAY"};
  else if (resp == SLVERR) text = {text, ", SLVERR"};
  else text = {text, $sformatf(", response %b", resp)};
  if (show_data) text = {text, $sformatf(", data %0d", data)};
  return {text, extra, $sformatf(", LOSS_TIMEOUT %0d afterwards", after)};
endfunction

// One access of LOSS_TIMEOUT across a core reset. Edge 0 is the s_axi_aclk
// edge before rst_n falls, rst_n is low at edges 1 to span, and the port
// first sees the access at edge seen. Inputs and outputs are sampled 0.3 ns
// before each edge, so a ready sampled before edge n was raised at edge n - 1.
task automatic reset_edge_access(input bit write, input int seen, input int span, input real fall_at, input real rise_at,
                                 input real axi_period, output string outcome, output string expected);
  bit low_at [0:EDGE_LIMIT];
  bit awready_at [0:EDGE_LIMIT];
  bit wready_at [0:EDGE_LIMIT];
  bit arready_at [0:EDGE_LIMIT];
  realtime last_edge;
  int count;
  int rise_edge;
  int ready_edge;
  int other_edge;
  int taken_edge;
  int data_taken_edge;
  int answer_edge;
  int window_edge;
  bit take_address;
  bit take_data;
  bit take_answer;
  logic [1:0] resp;
  logic [31:0] data;
  logic [31:0] after;
  string extra;
  string names;

  axi_write(A_LOSS_TIMEOUT, EDGE_PRESET);
  u_axi.step();
  taken_edge = -1;
  data_taken_edge = -1;
  answer_edge = -1;
  take_address = 0;
  take_data = 0;
  take_answer = 0;
  resp = ABORTED;
  data = 0;
  for (int n = 0; n <= EDGE_LIMIT; n++) begin
    low_at[n] = 0;
    awready_at[n] = 0;
    wready_at[n] = 0;
    arready_at[n] = 0;
  end

  @(posedge s_axi_aclk);
  last_edge = $realtime;
  count = 0;
  fork
    begin
      #(fall_at);
      rst_n = 1'b0;
      note_core_reset();
      repeat (span) @(posedge s_axi_aclk);
      #(rise_at);
      rst_n = 1'b1;

      // The monitors see rst_n only at clk falls, and a pulse from late in
      // one cycle to early in the next holds none, so their count of core
      // cycles since the reset restarts here.
      core_edges = 0;
    end
    begin
      while (count < EDGE_LIMIT && (answer_edge < 0 || count < span + 10)) begin
        count++;

        // Drive for edge count: the access just after the rise in the cycle that follows it, else at the clk fall
        if (count == seen && seen == span + 1) begin
          wait (rst_n === 1'b1);
          #(0.4);
        end else begin
          @(negedge clk);
        end
        if (take_address) u_axi.s_axi_awvalid = 1'b0;
        if (take_data) u_axi.s_axi_wvalid = 1'b0;
        if (take_address && !write) u_axi.s_axi_arvalid = 1'b0;
        if (take_answer) begin
          u_axi.s_axi_bready = 1'b0;
          u_axi.s_axi_rready = 1'b0;
        end
        take_address = 0;
        take_data = 0;
        take_answer = 0;
        if (count == seen) begin
          if (write) begin
            u_axi.s_axi_awaddr = A_LOSS_TIMEOUT;
            u_axi.s_axi_wdata = EDGE_DATA;
            u_axi.s_axi_wstrb = 4'hF;
            u_axi.s_axi_awvalid = 1'b1;
            u_axi.s_axi_wvalid = 1'b1;
            u_axi.s_axi_bready = 1'b1;
          end else begin
            u_axi.s_axi_araddr = A_LOSS_TIMEOUT;
            u_axi.s_axi_arvalid = 1'b1;
            u_axi.s_axi_rready = 1'b1;
          end
        end

        // Sample what edge count sees
        #(last_edge + axi_period - 0.3 - $realtime);
        low_at[count] = !rst_n;
        awready_at[count] = s_axi_awready === 1'b1;
        wready_at[count] = s_axi_wready === 1'b1;
        arready_at[count] = s_axi_arready === 1'b1;
        if (write) begin
          take_address = u_axi.s_axi_awvalid && awready_at[count];
          take_data = u_axi.s_axi_wvalid && wready_at[count];
          if (take_data && data_taken_edge < 0) data_taken_edge = count;
          take_answer = u_axi.s_axi_bready && s_axi_bvalid === 1'b1;
          if (take_answer) resp = s_axi_bresp;
        end else begin
          take_address = u_axi.s_axi_arvalid && arready_at[count];
          take_answer = u_axi.s_axi_rready && s_axi_rvalid === 1'b1;
          if (take_answer) begin
            resp = s_axi_rresp;
            data = s_axi_rdata;
          end
        end
        if (take_address && taken_edge < 0) taken_edge = count;
        if (take_answer && answer_edge < 0) answer_edge = count;
        @(posedge s_axi_aclk);
        last_edge = $realtime;
      end
      @(negedge clk);
      u_axi.drop_all();
    end
  join

  // An access that was never answered must not block the next one
  u_axi.write_open = 0;
  u_axi.read_open = 0;
  repeat (2) u_axi.step();
  axi_read(A_LOSS_TIMEOUT, after);

  rise_edge = span + 1;
  for (int n = 1; n <= rise_edge; n++)
    if (low_at[n] != (n <= span)) fail($sformatf("bench: rst_n is %0d at edge %0d of a %0d-edge core reset", !low_at[n], n, span));

  // Edges after which the access's readies were first high
  ready_edge = -1;
  other_edge = -1;
  for (int n = count - 1; n >= 0; n--) begin
    if (write ? awready_at[n + 1] : arready_at[n + 1]) ready_edge = n;
    if (write && wready_at[n + 1]) other_edge = n;
  end
  extra = "";
  if (write && other_edge != ready_edge) begin
    if (other_edge < 0) extra = ", wready never rose";
    else extra = {", wready rose at edge ", edge_label(other_edge, rise_edge)};
  end
  if (write && data_taken_edge != taken_edge) begin
    if (data_taken_edge < 0) extra = {extra, ", data not taken"};
    else extra = {extra, ", data taken at edge ", edge_label(data_taken_edge, rise_edge)};
  end

  // Every ready low from edge 3 after the fall to edge 5 after the rise
  window_edge = -1;
  for (int n = rise_edge + 4; n >= 3; n--) if (awready_at[n + 1] || wready_at[n + 1] || arready_at[n + 1]) window_edge = n;
  if (window_edge >= 0) begin
    names = "";
    if (awready_at[window_edge + 1]) names = {names, " awready"};
    if (wready_at[window_edge + 1]) names = {names, " wready"};
    if (arready_at[window_edge + 1]) names = {names, " arready"};
    extra = {extra, ",", names, " high after edge ", edge_label(window_edge, rise_edge)};
  end

  outcome = edge_outcome(ready_edge, taken_edge, answer_edge, resp, !write && answer_edge >= 0 && resp == OKAY, data, extra,
                         after, rise_edge);
  if (seen <= 2)
    expected = edge_outcome(seen, seen + 1, 0, SLVERR, 0, 0, "", LOSS_TIMEOUT_RESET, rise_edge);
  else
    expected = edge_outcome(span + 6, span + 7, 0, OKAY, !write, LOSS_TIMEOUT_RESET, "",
                            write ? EDGE_DATA : LOSS_TIMEOUT_RESET, rise_edge);
endtask

// Core reset alone at the register port, counted in s_axi_aclk edges after
// each change of rst_n. Accesses first seen at edge 1 or 2 after the fall are
// taken at the next edge and answered SLVERR, even where rst_n has risen
// before edge 2. Later ones get their ready at edge 6 after the rise and are
// served at edge 7. Each case runs at 16 phases of the fall and the rise.
task automatic core_reset_edges();
  real phases [4];
  int seen_list [11];
  int span_list [11];
  real axi_period;
  realtime first_edge;
  string access;
  string outcome;
  string expected;
  string wanted;
  string phase;
  int outcomes [string];
  string failed [string];
  phases = '{0.05, 0.35, 0.55, 0.90};
  seen_list = '{1, 1, 2, 2, 3, 3, 8, 2, 3, 7, 3};
  span_list = '{1, 8, 2, 8, 3, 8, 8, 1, 2, 6, 1};

  @(posedge s_axi_aclk);
  first_edge = $realtime;
  @(posedge s_axi_aclk);
  axi_period = $realtime - first_edge;

  // The master's own checker rejects any ready while rst_n is low, but the
  // port may raise one at the first two edges of a core reset. It is shown a
  // high rst_n here, and this test checks the readies at every edge itself.
  force u_axi.rst_n = 1'b1;
  edge_only_on = 1;
  for (int kind = 0; kind < 2; kind++) begin
    access = kind == 0 ? "write" : "read";
    foreach (seen_list[c]) begin
      outcomes.delete();
      failed.delete();
      wanted = "";
      foreach (phases[f]) begin
        foreach (phases[r]) begin
          reset_edge_access(kind == 0, seen_list[c], span_list[c], phases[f] * axi_period, phases[r] * axi_period, axi_period,
                            outcome, expected);
          wanted = expected;
          phase = $sformatf(" %.2f/%.2f", phases[f] * axi_period, phases[r] * axi_period);
          if (outcomes.exists(outcome)) outcomes[outcome]++;
          else outcomes[outcome] = 1;
          if (outcome != expected) begin
            if (failed.exists(outcome)) failed[outcome] = {failed[outcome], phase};
            else failed[outcome] = phase;
          end
        end
      end
      foreach (outcomes[text])
        $display("core_reset_edges: %s first seen at edge %0d after the fall of a %0d-edge core reset: %s (%0d of 16 phases)", access,
                 seen_list[c], span_list[c], text, outcomes[text]);
      foreach (failed[text])
        fail($sformatf("%s first seen at edge %0d after the fall of a %0d-edge core reset: %s; expected %s; with rst_n falling/rising at%s ns after an s_axi_aclk edge",
                       access, seen_list[c], span_list[c], text, wanted, failed[text]));
    end
  end
  edge_only_on = 0;
  release u_axi.rst_n;
  if (edge_only_misses > 0)
    fail($sformatf("register port outputs changed between s_axi_aclk edges %0d times", edge_only_misses));
endtask

task automatic run_directed();
  case (test_name)
    "sweep_restart": sweep_restart();
    "timeout_zero": timeout_zero();
    "inject_row": inject_row();
    "core_reset_port": core_reset_port();
    "timeout_idle_words": timeout_idle_words();
    "stats_clear_stopped": stats_clear_stopped();
    "core_reset_edges": core_reset_edges();
`ifdef RESET_SKEW
    "port_reset_exec": port_reset_exec();
`endif
    default: fail($sformatf("no directed test %s", test_name));
  endcase
endtask
