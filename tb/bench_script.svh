// Script runner and throughput measurement of the testbench top

task automatic measure(input int kind, input int id, input int cycles);
  real tx_rate;
  real rx_rate;
  real share;
  int waited;
  u_tx.measure_start();
  u_rx.measure_words = 0;
  u_rx.measure_cycles = 0;
  u_rx.measure_length = cycles;
  u_rx.measure_on = 0;
  u_rx.measure_armed = 1;
  u_tx.measure_on = 1;
  while (u_tx.measure_cycles < cycles) @(posedge clk);
  u_tx.measure_on = 0;
  waited = 0;
  while ((u_rx.measure_on || u_rx.measure_armed) && waited < 2000) begin
    @(posedge clk);
    waited++;
  end
  u_rx.measure_armed = 0;
  u_rx.measure_on = 0;
  tx_rate = real'(u_tx.measure_words) / real'(u_tx.measure_cycles);
  rx_rate = u_rx.measure_cycles == 0 ? 0.0 : real'(u_rx.measure_words) / real'(u_rx.measure_cycles);
  $display("measurement %0d: transmit %0d words in %0d ready cycles (%.3f per cycle, %0d idle), receive %0d words in %0d cycles (%.3f)",
           id, u_tx.measure_words, u_tx.measure_cycles, tx_rate, u_tx.measure_idle, u_rx.measure_words,
           u_rx.measure_cycles, rx_rate);
  if (id == 0 && test_name == "workload") begin
    $display("FIGURE tx_words_per_cycle %.3f", tx_rate);
    $display("FIGURE rx_words_per_cycle %.3f", rx_rate);
  end
  case (kind)
    MEASURE_FULL: begin
      if (u_tx.measure_words != 2 * u_tx.measure_cycles)
        fail($sformatf("measurement %0d: %.4f words per cycle on the transmit pins, 2 expected", id, tx_rate));
      if (params[P_RX_GAP] == 0 && u_rx.measure_words != 2 * u_rx.measure_cycles)
        fail($sformatf("measurement %0d: %.4f words per cycle on the receive pins, 2 expected", id, rx_rate));
    end
    MEASURE_SHORTFALL: begin
      if (tx_rate > 1.9 || tx_rate < 0.5)
        fail($sformatf("measurement %0d: %.3f words per cycle below the descriptor bound, a shortfall expected", id, tx_rate));
    end
    MEASURE_LONG_LOOP: begin
      if (tx_rate > 1.9 || tx_rate < 0.5)
        fail($sformatf("measurement %0d: %.3f words per cycle with the window hold, 0.5 to 1.9 expected", id, tx_rate));
    end
    MEASURE_SHARE: begin
      share = real'(u_tx.measure_vc_words[2]) / real'(u_tx.measure_cycles);
      $display("measurement %0d: VC 2 in profile takes %.3f words per cycle", id, share);
      if (u_tx.measure_words != 2 * u_tx.measure_cycles)
        fail($sformatf("measurement %0d: %.4f words per cycle, 2 expected", id, tx_rate));
      if (share < 0.24 || share > 0.28)
        fail($sformatf("measurement %0d: VC 2 took %.3f words per cycle, its reserved 0.25 expected", id, share));
    end
    default: fail($sformatf("unknown measurement kind %0d", kind));
  endcase
endtask

task automatic run_script();
  logic [63:0] op;
  int code;
  logic [23:0] arg;
  logic [31:0] data;
  logic [31:0] value;
  for (int pc = 0; pc < 4096; pc++) begin
    op = script[pc];
    code = int'(op[63:56]);
    arg = op[55:32];
    data = op[31:0];
    case (code)
      OP_WRITE: axi_write(arg[13:0], data);
      OP_READ_EXPECT: read_expect(arg[13:0], data, '1, $sformatf("script line %0d", pc + 2));
      OP_READ: axi_read(arg[13:0], value);
      OP_WAIT: wait_cycles(int'(data));
      OP_QUIET: wait_quiet(int'(data));
      OP_EVENT: begin
        if (arg == 24'(EVENT_RELEASE_VC)) u_partner.release_vcs(data[7:0]);
        else if (arg == 24'(EVENT_DROP_VC)) u_partner.drop_vc = data[7:0];
        else fail($sformatf("unknown event %0d", arg));
      end
      OP_WAIT_FRAMES: while (u_tx.next_index[arg[2:0]] < int'(data)) @(posedge clk);
      OP_CLOSE_LOSSES: close_losses(int'(data), arg[0], arg[1]);
      OP_INJECT_START: axi_write(A_INJECT_CTRL, 32'h100 | {24'd0, data[7:0]});
      OP_CHECK_STATS: check_stats(arg[0], arg[1]);
      OP_CHECK_LOG: check_log(arg[0]);
      OP_CHECK_REGS: check_regs(arg[0]);
      OP_STATS_CLEAR: begin
        axi_write(A_CTRL, shadow_ctrl | 32'h100);
        wait_status(3, 0, 200, "statistics clear");
      end
      OP_LOG_CLEAR: axi_write(A_CTRL, shadow_ctrl | 32'h200);
      OP_READ_SLVERR: axi_read(arg[13:0], value, SLVERR);
      OP_WRITE_SLVERR: axi_write(arg[13:0], data, arg[19:16], SLVERR);
      OP_RECORD_CHECK: record_check(int'(arg[15:8]), int'(arg[7:0]));
      OP_MEASURE: measure(int'(arg[15:8]), int'(arg[7:0]), int'(data));
      OP_READ_MASKED: read_expect(arg[13:0], {16'd0, data[15:0]}, {16'd0, data[31:16]}, $sformatf("script line %0d", pc + 2));
      OP_READ_NONZERO: begin
        axi_read(arg[13:0], value);
        if (value == 0) fail($sformatf("script line %0d: 0x%04h reads 0", pc + 2, arg[13:0]));
      end
      OP_WAIT_STOPPED: wait_status(1, 1, 400, "transmission stopped");
      OP_WAIT_TIME: while ($signed(time_base_now() - data) < 0) @(posedge clk);
      OP_WAIT_SEQ: while (8'(u_tx.next_index[arg[2:0]] - data[7:0]) >= 8'd16) @(posedge clk);
      OP_SPECIAL: special(int'(arg), data);
      OP_FINISH, OP_END: return;
      default: fail($sformatf("unknown script operation %02h", code));
    endcase
  end
endtask
