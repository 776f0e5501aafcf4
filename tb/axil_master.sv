`timescale 1ns/1ps

// AXI4-Lite master of the testbench, with a checker of the slave's outputs
module axil_master
  import batara_tb_pkg::*;
(
  input  logic        clk,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        rst_n,

  output logic [13:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [13:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic        mismatch_trig
);

  localparam int TIMEOUT = 3000;

  // Response delays and the gap between address and data, set by the runner
  int bready_delay;
  int rready_delay;
  int wvalid_delay;

  // Handshake state seen by the checker
  bit write_open;
  bit read_open;
  int accesses;
  longint read_taken_edge;
  longint write_taken_edge;
  longint axi_edges;
  longint core_release_edges;

  initial begin
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    bready_delay = 0;
    rready_delay = 0;
    wvalid_delay = 0;
    write_open = 0;
    read_open = 0;
    accesses = 0;
    read_taken_edge = 0;
    write_taken_edge = 0;
    axi_edges = 0;
    core_release_edges = 0;
  end

  // Tasks drive and sample in the middle of the high phase of s_axi_aclk,
  // a clk falling edge at which no flop of the design samples, so their
  // changes never race the rising edges.
  task automatic step();
    @(posedge s_axi_aclk);
    @(negedge clk);
  endtask

  task automatic drop_all();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Write with both phases offered together (unless wvalid_delay is set)
  task automatic write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp);
    bit aw_take;
    bit w_take;
    int waited;
    int delay;
    waited = 0;
    resp = ABORTED;
    step();
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = (wvalid_delay == 0);
    delay = wvalid_delay;
    while (s_axi_awvalid || s_axi_wvalid || delay > 0) begin
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      step();
      if (!s_axi_aresetn) begin
        drop_all();
        return;
      end
      if (aw_take) s_axi_awvalid = 1'b0;
      if (w_take) s_axi_wvalid = 1'b0;
      if (aw_take || w_take) write_taken_edge = edge_count;
      if (delay > 0) begin
        delay--;
        if (delay == 0) s_axi_wvalid = 1'b1;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("write to 0x%04h not accepted", addr));
        drop_all();
        return;
      end
    end
    delay = bready_delay;
    s_axi_bready = (delay == 0);
    forever begin
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        step();
        s_axi_bready = 1'b0;
        accesses++;
        return;
      end
      step();
      if (!s_axi_aresetn) begin
        drop_all();
        return;
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0) s_axi_bready = 1'b1;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("no write response from 0x%04h", addr));
        drop_all();
        return;
      end
    end
  endtask

  task automatic read(input logic [13:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_take;
    int waited;
    int delay;
    waited = 0;
    resp = ABORTED;
    data = '0;
    step();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    while (s_axi_arvalid) begin
      ar_take = s_axi_arready;
      step();
      if (!s_axi_aresetn) begin
        drop_all();
        return;
      end
      if (ar_take) begin
        s_axi_arvalid = 1'b0;
        read_taken_edge = edge_count;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("read of 0x%04h not accepted", addr));
        drop_all();
        return;
      end
    end
    delay = rready_delay;
    s_axi_rready = (delay == 0);
    forever begin
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        step();
        s_axi_rready = 1'b0;
        accesses++;
        return;
      end
      step();
      if (!s_axi_aresetn) begin
        drop_all();
        return;
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0) s_axi_rready = 1'b1;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("no read response from 0x%04h", addr));
        drop_all();
        return;
      end
    end
  endtask

  // A write and a read offered in the same cycle; returns which response came first
  task automatic write_and_read(input logic [13:0] waddr, input logic [31:0] wdata,
                                input logic [13:0] raddr, output logic [31:0] rdata,
                                output bit read_first);
    bit aw_take;
    bit w_take;
    bit ar_take;
    bit b_take;
    bit r_take;
    bit b_done;
    bit r_done;
    int waited;
    b_done = 0;
    r_done = 0;
    waited = 0;
    read_first = 0;
    rdata = '0;
    step();
    s_axi_awaddr = waddr;
    s_axi_wdata = wdata;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = raddr;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(b_done && r_done)) begin
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      ar_take = s_axi_arvalid && s_axi_arready;
      b_take = s_axi_bvalid && s_axi_bready;
      r_take = s_axi_rvalid && s_axi_rready;
      if (b_take) begin
        b_done = 1;
        if (s_axi_bresp != OKAY) fail("write response of a paired access is not OKAY");
      end
      if (r_take) begin
        r_done = 1;
        read_first = !b_done;
        rdata = s_axi_rdata;
        if (s_axi_rresp != OKAY) fail("read response of a paired access is not OKAY");
      end
      step();
      if (aw_take) s_axi_awvalid = 1'b0;
      if (w_take) s_axi_wvalid = 1'b0;
      if (ar_take) s_axi_arvalid = 1'b0;
      if (b_take) s_axi_bready = 1'b0;
      if (r_take) s_axi_rready = 1'b0;
      if (++waited > TIMEOUT) begin
        fail("paired write and read did not both complete");
        drop_all();
        return;
      end
    end
    accesses += 2;
  endtask

  // Checker of the slave outputs
  bit trig_high_phase;
  bit bvalid_held;
  bit rvalid_held;
  logic [1:0] bresp_held;
  logic [1:0] rresp_held;
  logic [31:0] rdata_held;

  // Sampled in the middle of each phase of s_axi_aclk, after the tasks have driven
  always begin
    @(negedge clk);
    #(SAMPLE_NS);
    if (!s_axi_aclk) begin
      if (axi_running && core_running && mismatch_trig !== trig_high_phase)
        fail("mismatch_trig changed on a clk edge between two s_axi_aclk edges");
    end else begin
      check_outputs();
    end
  end

  task automatic check_outputs();
    trig_high_phase = mismatch_trig;
    axi_edges = axi_edges + 1;
    if (!rst_n) core_release_edges = 0;
    else core_release_edges = core_release_edges + 1;

    // At the first edge a reset net derived inside the design may not have moved yet
    if (!s_axi_aresetn && axi_edges > 1) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("bvalid or rvalid not low in register port reset");
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("a ready output not low in register port reset: awready %b wready %b arready %b",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      if (mismatch_trig !== 1'b0)
        fail("mismatch_trig not low in register port reset");
      write_open = 0;
      read_open = 0;
      bvalid_held = 0;
      rvalid_held = 0;
    end else if (axi_running) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, mismatch_trig}))
        fail("unknown value on a register port output");
      if (s_axi_bvalid && $isunknown(s_axi_bresp)) fail("unknown bresp");
      if (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata})) fail("unknown rdata or rresp");

      // No access is taken while the core is in reset or just after
      if ((!rst_n || core_release_edges < 4) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("register port ready while the core is in reset or within 4 cycles of its release");

      // Responses only for accesses that were taken, held until taken
      if (s_axi_bvalid && !write_open) fail("bvalid without an open write");
      if (s_axi_rvalid && !read_open) fail("rvalid without an open read");
      if (bvalid_held && (!s_axi_bvalid || s_axi_bresp != bresp_held)) fail("write response changed before bready");
      if (rvalid_held && (!s_axi_rvalid || s_axi_rresp != rresp_held || s_axi_rdata != rdata_held))
        fail("read response changed before rready");
      bvalid_held = s_axi_bvalid && !s_axi_bready;
      bresp_held = s_axi_bresp;
      rvalid_held = s_axi_rvalid && !s_axi_rready;
      rresp_held = s_axi_rresp;
      rdata_held = s_axi_rdata;

      // One access at a time: a response closes its access before the next one opens
      if (s_axi_bvalid && s_axi_bready) write_open = 0;
      if (s_axi_rvalid && s_axi_rready) read_open = 0;
      if ((s_axi_awvalid && s_axi_awready || s_axi_arvalid && s_axi_arready) && (write_open || read_open))
        fail("an access was taken while another was open");
      if (s_axi_awvalid && s_axi_awready && s_axi_arvalid && s_axi_arready)
        fail("a write and a read were taken in the same cycle");
      if (s_axi_awvalid && s_axi_awready) write_open = 1;
      if (s_axi_arvalid && s_axi_arready) read_open = 1;
    end
  endtask

endmodule
