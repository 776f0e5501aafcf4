`timescale 1ns/1ps

// Top-level testbench of Batara-LCT: runs one case script from tests/cases
module batara_lct_tb;
  import batara_tb_pkg::*;

  // Clocks: s_axi_aclk is clk divided by two, rising edges aligned
  real period_ns;
  logic clk;
  logic s_axi_aclk;
  logic rst_n;
  logic s_axi_aresetn;

  initial begin
    period_ns = 7.2727;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Design
  logic [71:0] tx_data;
  logic        tx_valid;
  logic        tx_ready;
  logic [71:0] rx_data;
  logic        rx_valid;
  logic        rx_ready;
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
  logic        test_mode;
  logic [7:0]  scan_out;

  batara_lct dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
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
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Bench units
  axil_master u_axi (
    .clk(clk),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .rst_n(rst_n),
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
    .mismatch_trig(mismatch_trig)
  );

  tx_monitor u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready)
  );

  link_partner u_partner (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready)
  );

  rx_monitor u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .mismatch_trig(mismatch_trig),
    .s_axi_aresetn(s_axi_aresetn)
  );

  // Case files
  logic [63:0]  script [0:4095];
  logic [32:0]  expect_values [0:521];
  logic [127:0] model_log [0:255];
  logic [31:0]  param_words [0:31];
  logic [31:0]  inject_words [0:255];

  // Cycle counts, with the time base position of the core
  int axi_release_edges;

  // The bench samples and drives the design on the falling edge of clk, so
  // gated clocks inside the design never race the bench's own processes.
  always @(negedge clk) begin
    edge_count <= edge_count + 1;
    core_edges <= rst_n ? core_edges + 1 : 0;
    core_running <= rst_n && core_edges >= 3;
    if (params[P_WATCHDOG] != 0 && edge_count > longint'(params[P_WATCHDOG]) && !finished) begin
      fail($sformatf("watchdog: the run did not finish within %0d cycles", params[P_WATCHDOG]));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  always @(negedge clk) begin
    if (s_axi_aclk) axi_release_edges <= s_axi_aresetn ? axi_release_edges + 1 : 0;
    if (s_axi_aclk) axi_running <= s_axi_aresetn && axi_release_edges >= 2;
  end

  `include "bench_access.svh"
  `include "bench_ops.svh"
  `include "bench_script.svh"
  `include "bench_meet.svh"
  `include "bench_specials.svh"
  `include "bench_directed.svh"
`ifdef RESET_SKEW
  `include "bench_reset_skew.svh"
`endif

  task automatic load_case();
    string folder;
    folder = "tests/cases/";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      $finish;
    end
    for (int i = 0; i < 4096; i++) script[i] = {8'(OP_FINISH), 56'd0};
    for (int i = 0; i < 8 * FRAMES_PER_VC; i++) frames[i] = '0;
    for (int i = 0; i < 256; i++) u_partner.actions[i] = '0;
    if (directed_test(test_name)) begin
      directed_setup();
      return;
    end
    $readmemh({folder, test_name, ".script.hex"}, script);
    $readmemh({folder, test_name, ".frames.hex"}, frames);
    $readmemh({folder, test_name, ".loop.hex"}, u_partner.actions);
    $readmemh({folder, test_name, ".expect.hex"}, expect_values);
    $readmemh({folder, test_name, ".log.hex"}, model_log);
    $readmemh({folder, test_name, ".params.hex"}, param_words);
    $readmemh({folder, test_name, ".inject.hex"}, inject_words);
    for (int i = 0; i < 32; i++) params[i] = int'(param_words[i]);
    if (params[P_WATCHDOG] == 0) fail("case parameters did not load");
    if (params[P_VC_COUNT] != VC_COUNT)
      fail($sformatf("case written for %0d VCs, the design has %0d: run model/make_cases.py", params[P_VC_COUNT], VC_COUNT));
  endtask

  initial begin
    errors = 0;
    finished = 0;
    edge_count = 0;
    core_edges = 0;
    core_running = 0;
    axi_running = 0;
    axi_release_edges = 0;
    shadow_ctrl = 0;
    shadow_vc_enable = 0;
    shadow_fct_interval = 0;
    for (int i = 0; i < 256; i++) inject_table[i] = 0;
    for (int v = 0; v < 8; v++) begin
      accepted_count[v] = 0;
      expected_seq[v] = 0;
      vc_active[v] = 0;
      vc_stop_time[v] = 0;
      for (int s = 0; s < 64; s++) record_index[v][s] = -1;
    end
    for (int i = 0; i < 32; i++) params[i] = 0;
    tx_words.delete();

    // Both resets fall before the first clock edge, so their asynchronous assertion acts on every flop
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    test_mode = 1'b0;
    #(period_ns / 8.0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    load_case();
    void'($urandom(params[P_SEED]));
    u_tx.stall_period = params[P_STALL_PERIOD];
    u_partner.load(params[P_LOOP_ENTRIES], params[P_LOOP_DELAY], params[P_RX_GAP]);

    // Both resets from time zero, released between clock edges
    repeat (12) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) @(posedge s_axi_aclk);

    bench_start();
    if (directed_test(test_name)) run_directed();
    else run_script();

    finished = 1;
    repeat (20) @(posedge clk);
    if (test_name == "workload")
      $display("FIGURE grant_to_tx_cycles %0d.000", u_tx.grant_max);
    $display("frames checked on the transmit pins: %0d, grant to start word %0d..%0d cycles",
             u_tx.frames_checked, u_tx.grant_min, u_tx.grant_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
