// AXI4-Lite slave on s_axi_aclk that passes one access at a time to ctrl_regs.
// An idle port samples the valid signals and raises the ready of the access it
// takes in the next cycle, so every AXI output comes from a flip-flop and a
// write's address and data always transfer together. The access is handed over
// by inverting req_toggle, and it is answered when ack_toggle equals req_toggle
// again. Every flip-flop here that drives an output or holds the port's state
// is cleared only by the port's own reset. A core reset reaches them through
// the core_up stages, which drop the readies and answer a waiting access with
// SLVERR.
module axil_port (
  input  logic        s_axi_aclk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n_axi,

  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req_toggle,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err,

  input  logic        log_nonempty,
  output logic        mismatch_trig
);

  logic        link_rst_n;
  logic [2:0]  core_up;
  logic        ack_sampled;
  logic        core_ready;
  logic        write_ready;
  logic        read_ready;
  logic        waiting;
  logic        bvalid;
  logic        rvalid;
  logic        resp_err;
  logic [31:0] rdata;
  logic        last_write;
  logic        outstanding;
  logic        idle;
  logic        write_offered;
  logic        read_offered;
  logic        take_read;
  logic        take_write;
  logic        write_accepted;
  logic        read_accepted;
  logic        trig_sample;

  // Core reset hold
  // core_rst_n_axi falls at any time, so it is sampled through two stages
  // before any decision uses it. The third stage holds the ready outputs low
  // for the specified cycles after the core reset ends.
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      core_up <= 3'b000;
    end else begin
      core_up <= {core_up[1:0], core_rst_n_axi};
    end
  end

  assign core_ready = core_up[1] && core_up[2];

  // Response toggle, compared after a register of its own so that the
  // response data has had a cycle to settle when the answer is given
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ack_sampled <= 1'b0;
    end else begin
      ack_sampled <= ack_toggle;
    end
  end

  assign outstanding = req_toggle != ack_sampled;

  // Arbitration, read first after a write and write first after a read
  assign idle = !write_ready && !read_ready && !waiting && !bvalid && !rvalid && !outstanding;
  assign write_offered = s_axi_awvalid && s_axi_wvalid;
  assign read_offered = s_axi_arvalid;
  assign take_read = read_offered && (last_write || !write_offered);
  assign take_write = write_offered && !take_read;

  assign write_accepted = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accepted = read_ready && s_axi_arvalid;

  // Ready outputs, dropped on the edge after core_ready falls. An access
  // taken on that edge is answered with SLVERR.
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else if (!core_ready) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else if (idle) begin
      write_ready <= take_write;
      read_ready <= take_read;
    end else begin
      if (write_accepted) begin
        write_ready <= 1'b0;
      end
      if (read_accepted) begin
        read_ready <= 1'b0;
      end
    end
  end

  // Request registers
  // The core samples these, so they change only on an accepted access. A
  // register port reset leaves them, and an access already handed over runs
  // to its end in the core. Only the two resets together clear them.
  assign link_rst_n = axi_rst_n | core_rst_n_axi;

  always_ff @(posedge s_axi_aclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 14'd0;
      req_wdata <= 32'd0;
      req_wstrb <= 4'd0;
    end else if (write_accepted) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b1;
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end else if (read_accepted) begin
      req_toggle <= !req_toggle;
      req_write <= 1'b0;
      req_addr <= s_axi_araddr;
    end
  end

  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      last_write <= 1'b0;
    end else if (write_accepted) begin
      last_write <= 1'b1;
    end else if (read_accepted) begin
      last_write <= 1'b0;
    end
  end

  // Response, SLVERR if the core goes into reset
  // The data and error flag are copied in every waiting cycle and kept when
  // the response is given, so they were taken in the edge that took the new
  // ack_toggle.
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      waiting <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      resp_err <= 1'b0;
      rdata <= 32'd0;
    end else begin
      if (write_accepted || read_accepted) begin
        waiting <= 1'b1;
      end else if (waiting && (!core_ready || !outstanding)) begin
        waiting <= 1'b0;
        bvalid <= req_write;
        rvalid <= !req_write;
        resp_err <= !core_ready || resp_err;
      end else if (waiting) begin
        resp_err <= ack_err;
        rdata <= ack_rdata;
      end
      if (bvalid && s_axi_bready) begin
        bvalid <= 1'b0;
      end
      if (rvalid && s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = {resp_err, 1'b0};
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = {resp_err, 1'b0};
  assign s_axi_rdata = rdata;

  // Trigger output
  // A core reset clears log_nonempty at any time, so it passes two stages.
  always_ff @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      trig_sample <= 1'b0;
      mismatch_trig <= 1'b0;
    end else begin
      trig_sample <= log_nonempty;
      mismatch_trig <= trig_sample;
    end
  end

endmodule
