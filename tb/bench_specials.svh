// Special sequences of the testbench top: register map, AXI order, resets, scheduler checks

// Start of every run: the time base against the bench's count, and statistics cleared
task automatic bench_start();
  logic [31:0] first;
  logic [31:0] second;
  logic [31:0] time_before;
  logic [31:0] time_after;
  longint issued;
  for (int i = 0; i < 256; i++) begin
    descriptor_written[i] = 0;
    descriptor_shadow[i] = 0;
  end
  for (int v = 0; v < 8; v++) shadow_qos[v] = 0;
  time_before = time_base_now();
  axi_read(A_TIME_NOW, first);
  time_after = time_base_now();
  if ($signed(first - time_before) < 0 || $signed(time_after - first) < 0)
    fail($sformatf("TIME_NOW %0d outside the bench's time %0d to %0d", first, time_before, time_after));
  u_axi.step();
  issued = edge_count;
  axi_read(A_TIME_NOW, first);
  wait_cycles(1000);
  u_axi.step();
  issued = edge_count - issued;
  axi_read(A_TIME_NOW, second);
  if (second - first != 32'(issued)) fail($sformatf("TIME_NOW advanced %0d in %0d cycles", second - first, issued));
  axi_write(A_CTRL, 32'h100);
  wait_status(3, 0, 200, "statistics clear at the start");
  read_expect(A_STATUS, 32'h2, '1, "STATUS after reset");
endtask

task automatic register_map();
  logic [13:0] unmapped [0:6];
  unmapped = '{14'h02C, 14'h0A0, 14'h0FC, 14'h200, 14'h7FC, 14'h1400, 14'h17FC};
  read_expect(A_ID, 32'h424C5401, '1, "ID");
  read_expect(A_ID + 14'd3, 32'h424C5401, '1, "ID, low address bits");
  read_expect(A_CONFIG, 32'(VC_COUNT), '1, "CONFIG");
  read_expect(A_CTRL, 0, '1, "CTRL reset value");
  read_expect(A_VC_ENABLE, 0, '1, "VC_ENABLE reset value");
  read_expect(A_VC_DONE, 0, '1, "VC_DONE reset value");
  read_expect(A_VC_HELD, 0, '1, "VC_HELD reset value");
  read_expect(A_SLOT_CYCLES, 0, '1, "SLOT_CYCLES reset value");
  read_expect(A_LOSS_TIMEOUT, 1024, '1, "LOSS_TIMEOUT reset value");
  read_expect(A_FCT_INTERVAL, 0, '1, "FCT_INTERVAL reset value");
  read_expect(A_INJECT_CTRL, 0, '1, "INJECT_CTRL reset value");
  read_expect(A_INJECT_STATUS, 0, '1, "INJECT_STATUS reset value");
  read_expect(A_LOG_COUNT, 0, '1, "LOG_COUNT reset value");
  read_expect(A_LOG_DROPPED, 0, '1, "LOG_DROPPED reset value");
  for (int v = 0; v < 8; v++) begin
    read_expect(A_VC_QOS + 14'(4 * v), 0, '1, "VC_QOS reset value");
    read_expect(A_VC_SEQ + 14'(4 * v), 0, '1, "VC_SEQ reset value");
    read_expect(A_VC_LATENCY + 14'(4 * v), 0, '1, "VC_LATENCY reset value");
  end
  for (int n = 0; n < 64; n++) read_expect(A_SCHEDULE + 14'(4 * n), 0, '1, "SCHEDULE reset value");
  for (int i = 0; i < 7; i++) begin
    axi_write(unmapped[i], 32'hFFFFFFFF);
    read_expect(unmapped[i], 0, '1, "unmapped address");
  end

  // Fields and masks
  axi_write(A_CTRL, 32'hFFFFFCFF);
  read_expect(A_CTRL, 32'h7, '1, "CTRL fields");
  axi_write(A_CTRL, 0);
  axi_write(A_VC_ENABLE, 32'hFFFFFF00);
  read_expect(A_VC_ENABLE, 0, '1, "VC_ENABLE above the VCs");
  axi_write(A_VC_ENABLE, 32'hFFFFFFFF);
  read_expect(A_VC_ENABLE, {24'd0, VC_MASK}, '1, "VC_ENABLE bits of the VCs");
  axi_write(A_VC_ENABLE, 0);
  axi_write(A_SLOT_CYCLES, 32'hFFFFFFFF);
  read_expect(A_SLOT_CYCLES, 32'hFFFF, '1, "SLOT_CYCLES field");
  axi_write(A_SLOT_CYCLES, 32'h00A50000 | 32'h3C5A, 4'b0010);
  read_expect(A_SLOT_CYCLES, 32'h3CFF, '1, "SLOT_CYCLES byte strobe");
  axi_write(A_SLOT_CYCLES + 14'd3, 32'h0000_1234);
  read_expect(A_SLOT_CYCLES, 32'h1234, '1, "SLOT_CYCLES through an unaligned address");
  axi_write(A_SLOT_CYCLES, 0);
  axi_write(A_LOSS_TIMEOUT, 32'hFFFFABCD);
  read_expect(A_LOSS_TIMEOUT, 32'hABCD, '1, "LOSS_TIMEOUT field");
  axi_write(A_LOSS_TIMEOUT, 32'h00001234, 4'b0001);
  read_expect(A_LOSS_TIMEOUT, 32'hAB34, '1, "LOSS_TIMEOUT byte strobe");
  axi_write(A_FCT_INTERVAL, 32'hFFFFFF5A);
  read_expect(A_FCT_INTERVAL, 32'h5A, '1, "FCT_INTERVAL field");
  axi_write(A_FCT_INTERVAL, 32'hA5, 4'b0000);
  read_expect(A_FCT_INTERVAL, 32'h5A, '1, "FCT_INTERVAL with no strobe");
  axi_write(A_FCT_INTERVAL, 0);
  axi_write(A_INJECT_CTRL, 32'hFFFFFE7E);
  read_expect(A_INJECT_CTRL, 32'h7E, '1, "INJECT_CTRL fields");
  read_expect(A_INJECT_STATUS, 0, '1, "INJECT_STATUS without a start");
  axi_write(A_INJECT_CTRL, 0);
  // VC positions beyond VC_COUNT are unmapped
  for (int v = 0; v < 8; v++) begin
    axi_write(A_VC_QOS + 14'(4 * v), 32'hFFFFFFFF);
    read_expect(A_VC_QOS + 14'(4 * v), v < VC_COUNT ? 32'h00FFFF07 : 0, '1, "VC_QOS fields");
    axi_write(A_VC_QOS + 14'(4 * v), 32'h00010203 * (v + 1));
    read_expect(A_VC_QOS + 14'(4 * v), v < VC_COUNT ? (32'h00010203 * (v + 1)) & 32'h00FFFF07 : 0, '1, "VC_QOS value");
  end
  // Byte strobes of VC_QOS
  axi_write(A_VC_QOS + 14'(4 * (VC_COUNT - 1)), 32'h00FFFF07);
  axi_write(A_VC_QOS + 14'(4 * (VC_COUNT - 1)), 32'h00000000, 4'b0001);
  read_expect(A_VC_QOS + 14'(4 * (VC_COUNT - 1)), 32'h00FFFF00, '1, "VC_QOS priority byte");
  axi_write(A_VC_QOS + 14'(4 * (VC_COUNT - 1)), 32'hFF000000, 4'b1010);
  read_expect(A_VC_QOS + 14'(4 * (VC_COUNT - 1)), 32'h00FF0000, '1, "VC_QOS rate byte");
  axi_write(A_VC_QOS + 14'(4 * (VC_COUNT - 1)), 32'h00000005, 4'b0101);
  read_expect(A_VC_QOS + 14'(4 * (VC_COUNT - 1)), 32'h00000005, '1, "VC_QOS limit byte");
  for (int n = 0; n < 64; n++) axi_write(A_SCHEDULE + 14'(4 * n), {24'hFFFFFF, 8'(n * 37 + 5)});
  for (int n = 0; n < 64; n++)
    read_expect(A_SCHEDULE + 14'(4 * n), {24'd0, 8'(n * 37 + 5) & VC_MASK}, '1, "SCHEDULE entry");
  for (int n = 0; n < 64; n++) axi_write(A_SCHEDULE + 14'(4 * n), 0);
  for (int v = 0; v < 8; v++) axi_write(A_VC_QOS + 14'(4 * v), 0);

  // Read-only registers ignore writes
  axi_write(A_ID, 0);
  read_expect(A_ID, 32'h424C5401, '1, "ID after a write");
  axi_write(A_VC_SEQ, 32'hFFFF);
  read_expect(A_VC_SEQ, 0, '1, "VC_SEQ after a write");
  axi_write(A_LOG_COUNT, 32'h55);
  read_expect(A_LOG_COUNT, 0, '1, "LOG_COUNT after a write");
  axi_write(A_STATUS, 32'h1F);
  read_expect(A_STATUS, 32'h2, '1, "STATUS after a write");
  read_expect(A_LOSS_TIMEOUT, 32'hAB34, '1, "LOSS_TIMEOUT after the other writes");
endtask

// Reads and writes offered together are taken in turn
task automatic axi_order();
  logic [31:0] data;
  bit read_first;
  axi_write(A_SLOT_CYCLES, 32'h11);
  u_axi.write_and_read(A_SLOT_CYCLES, 32'h22, A_SLOT_CYCLES, data, read_first);
  if (!read_first || data != 32'h11) fail($sformatf("after a write, a paired read came %s with %0h", read_first ? "first" : "second", data));
  axi_read(A_ID, data);
  u_axi.write_and_read(A_SLOT_CYCLES, 32'h33, A_SLOT_CYCLES, data, read_first);
  if (read_first || data != 32'h33) fail($sformatf("after a read, a paired read came %s with %0h", read_first ? "first" : "second", data));
  axi_write(A_SLOT_CYCLES, 0);
  read_expect(A_SLOT_CYCLES, 0, '1, "SLOT_CYCLES after the paired accesses");
endtask

task automatic backpressure();
  u_axi.bready_delay = 5;
  u_axi.rready_delay = 7;
  u_axi.wvalid_delay = 3;
  axi_write(A_LOSS_TIMEOUT, 32'h55);
  read_expect(A_LOSS_TIMEOUT, 32'h55, '1, "LOSS_TIMEOUT with slow responses");
  axi_write(A_INJECT_TABLE + 14'd1020, 32'h0000AA00);
  read_expect(A_INJECT_TABLE + 14'd1020, 32'h0000AA00, '1, "injection entry with slow responses");
  u_axi.bready_delay = 0;
  u_axi.rready_delay = 0;
  u_axi.wvalid_delay = 0;
  axi_write(A_LOSS_TIMEOUT, 32'd1024);
endtask

// Core reset alone in mid-traffic, after an odd or even number of accesses.
// The last access writes INJECT_CTRL, which a replay would show.
task automatic core_reset_alone(input bit odd);
  logic [31:0] data;
  if ((u_axi.accesses % 2) != (odd ? 0 : 1)) axi_read(A_ID, data);
  axi_write(A_INJECT_CTRL, 32'h5A);
  if ((u_axi.accesses % 2) != int'(odd)) fail("bench access parity");
  @(posedge clk);
  #(period_ns / 3.0);
  rst_n = 1'b0;
  note_core_reset();
  repeat (6) @(posedge clk);
  @(negedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b1;
  axi_read(A_INJECT_CTRL, data);
  if (data != 0) fail($sformatf("INJECT_CTRL reads %0h after a core reset: an access was replayed", data));
  post_core_reset_values();
endtask

task automatic post_core_reset_values();
  logic [31:0] data;
  read_expect(A_CTRL, 0, '1, "CTRL after a core reset");
  read_expect(A_VC_ENABLE, 0, '1, "VC_ENABLE after a core reset");
  read_expect(A_LOSS_TIMEOUT, 1024, '1, "LOSS_TIMEOUT after a core reset");
  read_expect(A_FCT_INTERVAL, 0, '1, "FCT_INTERVAL after a core reset");
  read_expect(A_LOG_COUNT, 0, '1, "LOG_COUNT after a core reset");
  read_expect(A_INJECT_STATUS, 0, '1, "INJECT_STATUS after a core reset");
  for (int v = 0; v < 8; v++) read_expect(A_VC_SEQ + 14'(4 * v), 0, '1, "VC_SEQ after a core reset");
  axi_read(A_TIME_NOW, data);
  if (data > 300) fail($sformatf("TIME_NOW is %0d shortly after a core reset", data));
  wait_status(3, 0, 200, "statistics clear after a core reset");
  for (int v = 0; v < 8; v += 3) begin
    read_expect(A_TX_STATS + 14'(4 * (16 * v + TX_FRAMES)), 0, '1, "frames sent after a core reset");
    read_expect(A_RX_STATS + 14'(4 * (16 * v + RX_IN_ORDER)), 0, '1, "frames received after a core reset");
  end
endtask

// A core reset while a memory write and then a register read are in flight
task automatic core_reset_in_flight();
  logic [1:0] resp;
  logic [31:0] data;
  logic [63:0] value;
  axi_write(A_DESCRIPTORS + 14'(8 * 249), 32'h24924924);
  axi_write(A_DESCRIPTORS + 14'(8 * 249) + 14'd4, 32'h249);
  axi_write(A_DESCRIPTORS + 14'(8 * 250), 32'hAAAA0000);
  axi_write(A_DESCRIPTORS + 14'(8 * 250) + 14'd4, 32'hAAAA);
  axi_write(A_DESCRIPTORS + 14'(8 * 251), 32'h25125125);
  axi_write(A_DESCRIPTORS + 14'(8 * 251) + 14'd4, 32'h251);
  axi_write(A_DESCRIPTORS + 14'(8 * 250), 32'hBBBB0000);
  fork
    u_axi.write(A_DESCRIPTORS + 14'(8 * 250) + 14'd4, 32'hBBBB, 4'hF, resp);
    begin
      while (!u_axi.write_open) @(posedge s_axi_aclk);
      #(period_ns / 3.0);
      rst_n = 1'b0;
      note_core_reset();
    end
  join
  if (resp != SLVERR) fail($sformatf("memory write in flight at a core reset answered %0d, SLVERR expected", resp));
  repeat (6) @(posedge clk);
  @(negedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b1;
  read_entry(A_DESCRIPTORS + 14'(8 * 250), value);
  if (value != 64'h0000AAAA_AAAA0000 && value != 64'h0000BBBB_BBBB0000)
    fail($sformatf("descriptor 250 is %016h after an interrupted write", value));
  read_entry(A_DESCRIPTORS + 14'(8 * 249), value);
  if (value != 64'h00000249_24924924) fail($sformatf("descriptor 249 changed to %016h by an interrupted write", value));
  read_entry(A_DESCRIPTORS + 14'(8 * 251), value);
  if (value != 64'h00000251_25125125) fail($sformatf("descriptor 251 changed to %016h by an interrupted write", value));
  descriptor_written[250] = 0;

  // A register read in flight
  wait_cycles(40);
  fork
    u_axi.read(A_LOSS_TIMEOUT, data, resp);
    begin
      while (!u_axi.read_open) @(posedge s_axi_aclk);
      #(period_ns / 3.0);
      rst_n = 1'b0;
      note_core_reset();
    end
  join
  if (resp != SLVERR) fail($sformatf("read in flight at a core reset answered %0d, SLVERR expected", resp));
  repeat (6) @(posedge clk);
  @(negedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b1;
  post_core_reset_values();
endtask

// Memories keep their contents through core resets
task automatic descriptors_kept();
  logic [63:0] value;
  logic [31:0] data;
  for (int i = 0; i < 256; i++) begin
    if (!descriptor_written[i]) continue;
    read_entry(A_DESCRIPTORS + 14'(8 * i), value);
    if (value != descriptor_shadow[i]) fail($sformatf("descriptor %0d is %016h after core resets, %016h written", i, value, descriptor_shadow[i]));
  end
  for (int i = 0; i < 256; i++) begin
    if (inject_table[i] == 0) continue;
    read_expect(A_INJECT_TABLE + 14'(4 * i), inject_table[i], '1, "injection entry after core resets");
  end
endtask

// Register port reset alone in mid-traffic, with an injector start that the
// core has completed, or that the port took just before the reset. Either
// runs to its end in the core, and its response is dropped.
task automatic axi_reset_alone(input int vc, input int entry, input bit started);
  logic [1:0] resp;
  logic [31:0] data;
  bit aw_seen;
  bit w_seen;
  aw_seen = 0;
  w_seen = 0;
  if (started) u_axi.bready_delay = 100000;
  fork
    u_axi.write(A_INJECT_CTRL, 32'h100 | 32'(entry), 4'hF, resp);
    begin
      if (started) begin
        while (!s_axi_bvalid) @(posedge s_axi_aclk);
      end else begin
        while (!(aw_seen && w_seen)) begin
          @(negedge clk);
          if (s_axi_aclk && s_axi_awvalid && s_axi_awready) aw_seen = 1;
          if (s_axi_aclk && s_axi_wvalid && s_axi_wready) w_seen = 1;
        end
        @(posedge s_axi_aclk);
      end
      #(period_ns / 4.0);
      s_axi_aresetn = 1'b0;
    end
  join
  u_axi.bready_delay = 0;
  if (resp != ABORTED) fail("a write response came through a register port reset");
  u_tx.inject_start(entry);
  repeat (5) @(posedge s_axi_aclk);
  @(negedge s_axi_aclk);
  #(period_ns / 4.0);
  s_axi_aresetn = 1'b1;
  read_expect(A_INJECT_STATUS, {23'd0, u_tx.inject_running, 8'(u_tx.inject_entry)}, '1,
              started ? "INJECT_STATUS after a completed start" : "INJECT_STATUS after a start taken before the reset");
  read_expect(A_CTRL, shadow_ctrl, '1, "CTRL after a register port reset");
  read_expect(A_VC_ENABLE, {24'd0, shadow_vc_enable}, '1, "VC_ENABLE after a register port reset");
  read_expect(A_FCT_INTERVAL, {24'd0, shadow_fct_interval}, '1, "FCT_INTERVAL after a register port reset");
endtask

// Register port reset alone during a memory read. The core completes the read
// and drops its response, and the first access after the reset is served
// normally. A log read waits while the log takes an entry every cycle, so the
// first access can reach the core before the interrupted read is answered.
task automatic axi_reset_during_read(input int delay, input logic [13:0] addr);
  logic [1:0] resp;
  logic [31:0] data;
  fork
    u_axi.read(addr, data, resp);
    begin
      while (!u_axi.read_open) @(posedge s_axi_aclk);
      repeat (delay) @(posedge s_axi_aclk);
      #(period_ns / 4.0);
      s_axi_aresetn = 1'b0;
    end
  join
  if (resp != ABORTED) fail("a read response came through a register port reset");
  repeat (3) @(posedge s_axi_aclk);
  @(negedge s_axi_aclk);
  #(period_ns / 4.0);
  s_axi_aresetn = 1'b1;
  read_expect(A_CTRL, shadow_ctrl, '1, "CTRL, first access after a register port reset in a memory read");
  read_expect(A_VC_ENABLE, {24'd0, shadow_vc_enable}, '1, "VC_ENABLE after a register port reset in a memory read");
endtask

// Transmission off while the beats holding end words are kept waiting on the
// pins: STATUS must not show it stopped while a frame word is still to go.
task automatic stop_with_held_end();
  logic [31:0] data;
  int seen;
  int checked;
  longint last;
  checked = 0;
  u_tx.stall_at_eof = 1;
  axi_write(A_CTRL, shadow_ctrl & ~32'h1);
  seen = u_tx.eof_stalls;
  last = edge_count;
  while (edge_count - last < 100) begin
    @(posedge clk);
    if (u_tx.eof_stalls != seen) begin
      seen = u_tx.eof_stalls;
      axi_read(A_STATUS, data);
      if (u_tx.eof_stall_left == 0) fail("bench: the end word was taken before STATUS was read");
      if (data[1]) fail("STATUS shows transmission stopped while an end word waits on tx_data");
      checked++;
      last = edge_count;
    end
  end
  u_tx.stall_at_eof = 0;
  $display("transmission off: STATUS read during %0d end words held on the pins", checked);
  if (checked == 0) fail("no frame ended after transmission was disabled");
  wait_status(1, 1, 400, "transmission stopped");
endtask

// Statistics clear during traffic. Whatever was counted before the clear was
// issued must be gone, and whatever happened after STATUS.stats_busy fell must
// be counted. Events in between may be lost. The bench keeps counting through
// the clear and checks the design's counters between the two bounds later.
longint live_before_tx [0:7][0:3];
longint live_before_rx [0:255];
longint live_after_tx [0:7][0:3];
longint live_after_rx [0:255];

function automatic longint tx_count(input int v, input int n);
  case (n)
    TX_FRAMES: return u_tx.frames_sent[v];
    TX_WORDS: return u_tx.words_sent[v];
    TX_ACK: return u_tx.ack_sent[v];
    default: return u_tx.fct_sent[v];
  endcase
endfunction

task automatic stats_clear_live();
  logic [1:0] resp;
  for (int v = 0; v < 8; v++) for (int n = 0; n < 4; n++) live_before_tx[v][n] = tx_count(v, n);
  for (int i = 0; i < 256; i++) live_before_rx[i] = u_rx.counts[i];
  // The receive side counts a few cycles after the pins
  wait_cycles(16);
  u_axi.write(A_CTRL, shadow_ctrl | 32'h100, 4'hF, resp);
  if (resp != OKAY) fail("statistics clear during traffic not answered OKAY");
  for (int v = 0; v < 8; v++) u_rx.latency_max[v] = 0;
  stats_clear_edge = edge_count;
  wait_status(3, 0, 200, "statistics clear during traffic");
  // Transmit words are counted before they reach the pins
  wait_cycles(16);
  for (int v = 0; v < 8; v++) for (int n = 0; n < 4; n++) live_after_tx[v][n] = tx_count(v, n);
  for (int i = 0; i < 256; i++) live_after_rx[i] = u_rx.counts[i];
endtask

task automatic check_bounds(input logic [13:0] addr, input longint low, input longint high, input string what);
  logic [31:0] data;
  axi_read(addr, data);
  if (longint'(data) < low || longint'(data) > high)
    fail($sformatf("%s after a statistics clear during traffic: %0d, expected %0d to %0d", what, data, low, high));
endtask

task automatic stats_bounds();
  wait_cycles(320);
  for (int v = 0; v < VC_COUNT; v++) begin
    for (int n = 0; n < 4; n++)
      check_bounds(A_TX_STATS + 14'(4 * (16 * v + n)), tx_count(v, n) - live_after_tx[v][n],
                   tx_count(v, n) - live_before_tx[v][n], $sformatf("VC %0d transmit counter %0d", v, n));
    for (int n = 0; n < 12; n++)
      check_bounds(A_RX_STATS + 14'(4 * (16 * v + n)), u_rx.counts[16 * v + n] - live_after_rx[16 * v + n],
                   u_rx.counts[16 * v + n] - live_before_rx[16 * v + n], $sformatf("VC %0d receive counter %0d", v, n));
  end
endtask

// Age of a counter that moves every cycle: idle words sent, read at many phases of the sweep
task automatic stats_age();
  logic [31:0] data;
  longint issued;
  int age;
  int oldest;
  oldest = 0;
  for (int i = 0; i < 48; i++) begin
    wait_cycles((i * 29) % 61);
    axi_read(A_TX_STATS + 14'(4 * TX_IDLE), data);
    issued = u_axi.read_taken_edge;
    age = -1;
    for (int back = 0; back < 1000 && issued - back > 0; back++) begin
      if (moving_count(0, issued - back) <= longint'(data)) begin
        age = back;
        break;
      end
    end
    if (age < 0 || age > oldest) oldest = age < 0 ? 1000 : age;
  end
  $display("statistics age: idle words sent read up to %0d cycles old when the read was taken", oldest);
  if (oldest > 300) fail($sformatf("a statistics read returned the count of %0d cycles before the read was taken, at most 300 expected", oldest));
endtask

// Core reset with test_mode high, which bypasses the reset synchronizers.
// The core then leaves reset two clk cycles earlier than through the two
// synchronizer stages, so the time base reads two cycles further on for the
// same read. A functional core reset afterwards brings the offset back.
function automatic int time_offset(input logic [31:0] value);
  return int'(value - time_base_now()) + int'(edge_count - u_axi.read_taken_edge);
endfunction

task automatic core_reset_pulse();
  @(posedge clk);
  #(period_ns / 3.0);
  rst_n = 1'b0;
  note_core_reset();
  repeat (4) @(posedge clk);
  @(negedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b1;
endtask

task automatic read_time_offset(output int offset);
  logic [31:0] value;
  int first;
  offset = 0;
  for (int i = 0; i < 4; i++) begin
    wait_cycles(3 + i);
    axi_read(A_TIME_NOW, value);
    if (i == 0) first = time_offset(value);
    else if (time_offset(value) != first)
      fail($sformatf("TIME_NOW offset from the bench's time moved from %0d to %0d between reads", first, time_offset(value)));
  end
  offset = first;
endtask

task automatic test_mode_reset();
  int functional;
  int bypassed;
  int again;
  read_time_offset(functional);

  @(negedge clk);
  test_mode = 1'b1;
  wait_cycles(4);
  core_reset_pulse();
  post_core_reset_values();
  read_time_offset(bypassed);
  if (bypassed != functional + 2)
    fail($sformatf("core reset with test_mode high: time base %0d cycles ahead of the functional reset's, 2 expected",
                   bypassed - functional));

  @(negedge clk);
  test_mode = 1'b0;
  wait_cycles(4);
  core_reset_pulse();
  post_core_reset_values();
  read_time_offset(again);
  if (again != functional)
    fail($sformatf("functional core reset after test_mode: time base offset %0d, %0d before", again, functional));
  $display("test_mode core reset: time base offset %0d functional, %0d with the synchronizers bypassed", functional, bypassed);
endtask

task automatic special(input int id, input logic [31:0] data);
  logic [31:0] value;
  case (id)
    SPECIAL_REGISTER_MAP: register_map();
    SPECIAL_AXI_ORDER: axi_order();
    SPECIAL_CORE_RESET_ODD: core_reset_alone(1);
    SPECIAL_CORE_RESET_EVEN: core_reset_alone(0);
    SPECIAL_CORE_RESET_INFLIGHT: core_reset_in_flight();
    SPECIAL_CORE_RESET_DESCRIPTORS: descriptors_kept();
    SPECIAL_AXI_RESET: axi_reset_alone(int'(data[15:8]), int'(data[7:0]), data[16]);
    SPECIAL_AXI_RESET_READ: axi_reset_during_read(int'(data[15:0]), data[29:16]);
    SPECIAL_STOP_HELD: stop_with_held_end();
    SPECIAL_STATS_CLEAR_LIVE: stats_clear_live();
    SPECIAL_STATS_BOUNDS: stats_bounds();
    SPECIAL_BACKPRESSURE: backpressure();
    SPECIAL_STATS_AGE: stats_age();
    SPECIAL_TEST_MODE_RESET: test_mode_reset();
    SPECIAL_MEET_CALIBRATE: meet_calibrate();
    SPECIAL_MEET_COUNTERS: meet_counters();
    SPECIAL_MEET_ENABLE: meet_enable();
    SPECIAL_MEET_RECORD: meet_record();
    SPECIAL_MEET_DESCRIPTOR: meet_descriptor();
    SPECIAL_MEET_INJECT: meet_inject(data[0]);
    SPECIAL_MEET_LOG: meet_log();
    SPECIAL_MEET_STATS: meet_stats();
    SPECIAL_STALL_PATTERN: begin
      u_tx.stall_period = int'(data[15:0]);
      u_tx.stall_burst = int'(data[31:16]);
    end
    SPECIAL_TIME_NOW: begin
      axi_read(A_TIME_NOW, value);
      if ($signed(time_base_now() - value) < 0 || time_base_now() - value > 40)
        fail($sformatf("TIME_NOW %0d, bench time %0d", value, time_base_now()));
    end
    SPECIAL_TRIGGER: begin
      wait_cycles(30);
      if (mismatch_trig !== (data == 2)) fail($sformatf("mismatch_trig is %b at check %0d", mismatch_trig, data));
    end
    SPECIAL_PRIORITY_CHECK: begin
      if (data != 0) begin
        u_tx.order_start();
        u_tx.priority_on = 1;
      end else begin
        u_tx.priority_on = 0;
        $display("priority check: %0d frames of VC 1, %0d of VC 0", u_tx.priority_high_frames, u_tx.priority_low_frames);
        if (u_tx.priority_low_frames > 1 || u_tx.priority_high_frames < 50)
          fail($sformatf("VC 0 sent %0d frames while VC 1 of higher priority sent %0d", u_tx.priority_low_frames,
                         u_tx.priority_high_frames));
      end
    end
    SPECIAL_SLOT_CHECK: begin
      if (data != 0) begin
        u_tx.order_start();
        u_tx.slot_on = 1;
      end else begin
        u_tx.slot_on = 0;
        $display("slot check: %0d frames of VC 4, %0d of VC 5, viable phases %08h", u_tx.slot_frames[4],
                 u_tx.slot_frames[5], u_tx.slot_viable);
        if (u_tx.slot_viable == 0 || u_tx.slot_frames[4] < 10 || u_tx.slot_frames[5] < 10)
          fail("VCs 4 and 5 were not granted in alternate schedule slots");
      end
    end
    SPECIAL_ALTERNATION: begin
      if (data != 0) begin
        u_tx.order_start();
        u_tx.alternation_on = 1;
      end else begin
        u_tx.alternation_on = 0;
        if (u_tx.alternation_frames < 100) fail($sformatf("only %0d frames while two VCs alternate", u_tx.alternation_frames));
      end
    end
    default: fail($sformatf("unknown special sequence %0d", id));
  endcase
endtask
