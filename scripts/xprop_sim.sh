#!/usr/bin/env bash
# Four-state simulation of the RTL or a netlist: no control output of batara_lct is unknown after reset
#
# Usage: scripts/xprop_sim.sh [--netlist FILE] [ROOT]   (ROOT holds design.json, default: this checkout)
set -euo pipefail

netlist=
if [ "${1:-}" = "--netlist" ]; then
  [ -n "${2:-}" ] || { echo "FAIL xprop: --netlist needs a file"; exit 1; }
  netlist=$(realpath "$2")
  shift 2
fi
root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
work=$(mktemp -d /tmp/xprop_sim.XXXXXX)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "FAIL xprop: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$root/design.json" ] || fail "no design.json in $root"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json"); do
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model"
done
mapfile -t rtl < <(python3 -c 'import json, sys; [print(sys.argv[2] + "/" + f) for f in json.load(open(sys.argv[1]))["files"]]' "$root/design.json" "$root")

# Gate-level run
# The kit's flip-flop models change Q in the same time step as their clock,
# so a flip-flop further down the tree would take the new value. Q gets
# 10 ps of delay in a run-time copy of the models.
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "${models[0]}" >"$work/cells.v"
  grep -q 'buf #(0.01) (Q' "$work/cells.v" || fail "no flip-flop outputs found in ${models[0]}"
  models[0]=$work/cells.v
  rtl=("$netlist")
fi

# Bench
# Both clocks come from one process, so the edges of s_axi_aclk fall in the
# same time step as those of clk, as at the pins. Data inputs are X whenever
# their valid is low, and the receive stream is the transmit stream looped back.
cat >"$work/xprop_tb.sv" <<'EOF'
`timescale 1ns/1ps
module xprop_tb;
  localparam real CLK_HALF = 7.2727 / 2;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 1500;

  logic        clk;
  logic        rst_n;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic [71:0] tx_data;
  logic        tx_valid;
  logic        tx_ready;
  logic [13:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        mismatch_trig;
  logic        rx_ready;
  logic [7:0]  scan_out;

  batara_lct dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .rx_data(tx_valid ? tx_data : 72'bx),
    .rx_valid(tx_valid),
    .rx_ready(rx_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .mismatch_trig(mismatch_trig),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // Unknown control outputs
  int checked;
  int unknown;
  int beats;
  int frames;
  int responses;
  int errors;
  bit checking;

  task automatic expect_known(string name, logic [71:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("unknown %s = %0h at %0t", name, value, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      expect_known("tx_valid", tx_valid);
      expect_known("rx_ready", rx_ready);
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_rresp", s_axi_rresp);
      expect_known("mismatch_trig", mismatch_trig);
      if (tx_valid === 1'b1) begin
        beats++;
        expect_known("tx_data", tx_data);
        if (tx_data[35:32] == 4'b0001 && tx_data[7:0] == 8'hFB) frames++;
        if (tx_data[71:68] == 4'b0001 && tx_data[43:36] == 8'hFB) frames++;
      end
    end
  end

  // Register port
  task automatic axi_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    int wait_cycles;
    @(posedge s_axi_aclk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && wait_cycles < 200);
    #1;
    s_axi_awaddr = 'x;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end while (s_axi_bvalid !== 1'b1 && wait_cycles < 400);
    if (wait_cycles >= 400 || s_axi_bresp !== expected) begin
      errors++;
      $display("write %h: response %b after %0d cycles, expected %b", address, s_axi_bresp, wait_cycles, expected);
    end
    responses++;
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [13:0] address, logic [1:0] expected);
    int wait_cycles;
    @(posedge s_axi_aclk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < 200);
    #1;
    s_axi_araddr = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge s_axi_aclk);
      wait_cycles++;
    end while (s_axi_rvalid !== 1'b1 && wait_cycles < 400);
    if (wait_cycles >= 400 || s_axi_rresp !== expected) begin
      errors++;
      $display("read %h: response %b after %0d cycles, expected %b", address, s_axi_rresp, wait_cycles, expected);
    end
    responses++;
    #1;
    s_axi_rready = 1'b0;
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tx_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;

    // Outputs are judged from the second cycle of reset on
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // VC 0: one run of six counting frames of four payload words, then the end of the list
    axi_write(14'h0800, 32'h0000_1000, 4'hF, 2'b00);
    axi_write(14'h0804, 32'h0100_0604, 4'hF, 2'b00);
    axi_write(14'h0808, 32'h0000_0000, 4'hF, 2'b00);
    axi_write(14'h080C, 32'h0000_0000, 4'hF, 2'b00);
    axi_write(14'h0008, 32'h0000_0007, 4'hF, 2'b00);
    axi_write(14'h0010, 32'h0000_0001, 4'hF, 2'b00);

    // Reads and error responses while the frames run
    axi_read(14'h0000, 2'b00);
    axi_read(14'h000C, 2'b00);
    axi_read(14'h1800, 2'b10);
    axi_write(14'h0810, 32'h0000_0000, 4'h1, 2'b10);
    repeat (300) @(posedge clk);
    axi_read(14'h0060, 2'b00);
    axi_read(14'h3C00, 2'b00);
    axi_read(14'h3000, 2'b00);

    // A second core reset in mid-run
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_read(14'h000C, 2'b00);
    repeat (RUN_CYCLES - checked) @(posedge clk);

    if (frames == 0 || beats == 0 || responses < 13) begin
      $display("FAIL xprop: the run did not reach traffic (%0d beats, %0d frames, %0d responses)", beats, frames, responses);
    end else if (unknown > 0 || errors > 0) begin
      $display("FAIL xprop: %0d unknown control outputs and %0d wrong responses in %0d cycles", unknown, errors, checked);
    end else begin
      $display("PASS xprop: %0d cycles, %0d beats with %0d frame starts, %0d responses, no unknown control output", checked, beats, frames, responses);
    end
    $finish;
  end
endmodule
EOF

# Build and run
cd "$work"
if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o xprop_tb.vvp xprop_tb.sv "${rtl[@]}" "${models[@]}" >build.log 2>&1; then
  grep -v "sorry: ifnone\|sorry: constant selects" build.log | tail -20
  fail "iverilog could not build the bench"
fi
status=0
timeout 600 vvp -n xprop_tb.vvp >run.log 2>&1 || status=$?
grep -v '\$finish called' run.log || true
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^PASS xprop" run.log || fail "see the lines above"
