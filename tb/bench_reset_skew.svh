// Register port reset with the two synchronizers of s_axi_aresetn cleared at
// different times. It reaches inside the design, so it is built only by
// scripts/reset_skew_sim.sh (RESET_SKEW), not with the sign-off bench.

// Register port reset during a write's execution in the core, with one of
// the two synchronizers of s_axi_aresetn cleared SYNC_SKEW_NS later than the
// other, as their reset nets may land in silicon
localparam real SYNC_SKEW_NS = 2.5;

logic aresetn_late = 1'b1;
int late_side = -1;

always @(s_axi_aresetn) aresetn_late <= #(SYNC_SKEW_NS) s_axi_aresetn;

// The force is repeated with a constant at every change, because Verilator
// 5.046 applies a force whose right-hand side changes with stale values
always @(aresetn_late or late_side) begin
  case (late_side)
    0: begin
      release dut.u_axi_reset.rst_n_in;
      if (aresetn_late) force dut.u_axi_reset_core.rst_n_in = 1'b1;
      else force dut.u_axi_reset_core.rst_n_in = 1'b0;
    end
    1: begin
      release dut.u_axi_reset_core.rst_n_in;
      if (aresetn_late) force dut.u_axi_reset.rst_n_in = 1'b1;
      else force dut.u_axi_reset.rst_n_in = 1'b0;
    end
    default: begin
      release dut.u_axi_reset_core.rst_n_in;
      release dut.u_axi_reset.rst_n_in;
    end
  endcase
end

function automatic logic [13:0] exec_target_addr(input int target);
  case (target)
    0: return A_DESCRIPTORS + 14'(8 * 250) + 14'd4;
    1: return A_INJECT_TABLE + 14'(4 * 200);
    default: return A_SLOT_CYCLES;
  endcase
endfunction

// One trial: the target's old value is in place, the new value is written,
// and s_axi_aresetn falls offset ns after the write's handshake edge. served
// is 0 when the port no longer answered afterwards.
task automatic exec_trial(input int target, input real offset, input string where, output bit served);
  logic [1:0] resp;
  logic [31:0] old_value [2];
  logic [31:0] new_value [2];
  logic [31:0] value [2];
  logic [13:0] addr;
  addr = exec_target_addr(target);
  old_value = target == 0 ? '{32'h0C0C_0A0A, 32'h0000_0B0B} : target == 1 ? '{32'h0000_0000, 32'h1111_6D02} :
                             '{32'h0000_0000, 32'h0000_1111};
  new_value = target == 0 ? '{32'h5C5C_5A5A, 32'h0000_5B5B} : target == 1 ? '{32'h0000_0000, 32'h2222_7102} :
                             '{32'h0000_0000, 32'h0000_2222};
  if (target == 0) axi_write(addr - 14'd4, old_value[0]);
  axi_write(addr, old_value[1]);
  if (target == 0) axi_write(addr - 14'd4, new_value[0]);

  fork
    u_axi.write(addr, new_value[1], 4'hF, resp);
    begin
      forever begin
        @(negedge clk);
        if (s_axi_aclk && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) break;
      end
      @(posedge s_axi_aclk);
      #(offset);
      s_axi_aresetn = 1'b0;
    end
  join
  repeat (5) @(posedge s_axi_aclk);
  @(negedge s_axi_aclk);
  #(period_ns / 4.0);
  s_axi_aresetn = 1'b1;
  repeat (2) @(posedge s_axi_aclk);

  // The first access after the reset reads the target
  value[0] = 0;
  resp = OKAY;
  if (target == 0) u_axi.read(addr - 14'd4, value[0], resp);
  if (resp == OKAY) u_axi.read(addr, value[1], resp);
  served = resp == OKAY;
  if (!served) begin
    fail($sformatf("%s: the register port no longer answers after a register port reset %.2f ns after the write's handshake",
                   where, offset));
    return;
  end
  if (!(value[0] == old_value[0] && value[1] == old_value[1]) && !(value[0] == new_value[0] && value[1] == new_value[1]))
    fail($sformatf("%s: 0x%04h holds %08h_%08h after a register port reset %.2f ns after the write's handshake; old %08h_%08h or new %08h_%08h expected",
                   where, addr, value[1], value[0], offset, old_value[1], old_value[0], new_value[1], new_value[0]));
  read_expect(A_CTRL, shadow_ctrl, '1, $sformatf("%s: CTRL after the register port reset", where));
endtask

task automatic port_reset_exec();
  string sides [2];
  string targets [3];
  string where;
  bit served;
  real offset;
  sides = '{"core-side synchronizer late", "port-side synchronizer late"};
  targets = '{"descriptor high half", "injection entry", "SLOT_CYCLES"};
  for (int side = 0; side < 2; side++) begin
    late_side = side;
    wait_cycles(2);
    for (int target = 0; target < 3; target++) begin
      where = $sformatf("%s, %s", targets[target], sides[side]);
      for (int step = 0; step < 72; step++) begin
        offset = 0.25 + 0.5 * step;
        exec_trial(target, offset, where, served);

        // A port that hangs stays so until a core reset, and its late SLVERR
        // response then waits for a master that has given up, so the
        // register port is reset as well
        if (!served) begin
          core_reset_pulse();
          wait_cycles(20);
          s_axi_aresetn = 1'b0;
          repeat (3) @(posedge s_axi_aclk);
          @(negedge s_axi_aclk);
          #(period_ns / 4.0);
          s_axi_aresetn = 1'b1;
          wait_cycles(20);
          break;
        end
      end
    end
  end
  late_side = -1;
endtask

