// Control and status registers, the schedule table and the register port's
// path to the memories. A change of req_toggle is taken in one edge, with a
// copy of the request, and the access is carried out from the access state in
// a later one. A memory access is a one-cycle request to the memory's owner,
// and ack_toggle follows req_toggle once its ack or err has come.
module ctrl_regs
  import batara_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   axi_rst_n_core,

  input  logic                   req_toggle,
  input  logic                   req_write,
  input  logic [13:0]            req_addr,
  input  logic [31:0]            req_wdata,
  input  logic [3:0]             req_wstrb,
  output logic                   ack_toggle,
  output logic [31:0]            ack_rdata,
  output logic                   ack_err,

  output logic                   cfg_tx_enable,
  output logic                   cfg_rx_enable,
  output logic                   cfg_ack_enable,
  output logic [VC_COUNT-1:0]    cfg_vc_enable,
  output logic [15:0]            cfg_slot_cycles,
  output logic [64*VC_COUNT-1:0] cfg_schedule,
  output logic [3*VC_COUNT-1:0]  cfg_priority,
  output logic [8*VC_COUNT-1:0]  cfg_rate,
  output logic [8*VC_COUNT-1:0]  cfg_limit,
  output logic [15:0]            cfg_loss_timeout,
  output logic [7:0]             cfg_fct_interval,
  output logic                   inject_start,
  output logic [7:0]             inject_first,
  output logic                   stats_clear,
  output logic                   log_clear,

  input  logic [31:0]            time_now,
  input  logic                   st_tx_busy,
  input  logic                   st_tx_stopped,
  input  logic [VC_COUNT-1:0]    st_vc_done,
  input  logic [VC_COUNT-1:0]    st_vc_held,
  input  logic                   st_inject_running,
  input  logic [7:0]             st_inject_entry,
  input  logic [8:0]             st_log_count,
  input  logic                   st_log_frozen,
  input  logic [31:0]            st_log_dropped,
  input  logic                   st_stats_busy,
  input  logic [8*VC_COUNT-1:0]  vc_tx_seq,
  input  logic [8*VC_COUNT-1:0]  vc_expected,
  input  logic [32*VC_COUNT-1:0] vc_latency_max,

  output logic                   mem_we,
  output logic [7:0]             mem_addr,
  output logic [63:0]            mem_wdata,

  output logic                   desc_req,
  input  logic                   desc_ack,
  input  logic                   desc_err,
  input  logic [63:0]            desc_rdata,
  output logic                   inject_req,
  input  logic                   inject_ack,
  input  logic                   inject_err,
  input  logic [31:0]            inject_rdata,
  output logic                   record0_req,
  input  logic                   record0_ack,
  input  logic                   record0_err,
  input  logic [63:0]            record0_rdata,
  output logic                   record1_req,
  input  logic                   record1_ack,
  input  logic                   record1_err,
  input  logic [63:0]            record1_rdata,
  output logic                   log_data_req,
  input  logic                   log_data_ack,
  input  logic                   log_data_err,
  input  logic [63:0]            log_data_rdata,
  output logic                   log_info_req,
  input  logic                   log_info_ack,
  input  logic                   log_info_err,
  input  logic [63:0]            log_info_rdata,
  output logic                   tx_stats_req,
  input  logic                   tx_stats_ack,
  input  logic                   tx_stats_err,
  input  logic [31:0]            tx_stats_rdata,
  output logic                   rx_stats_req,
  input  logic                   rx_stats_ack,
  input  logic                   rx_stats_err,
  input  logic [31:0]            rx_stats_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h424C5401;
  localparam logic [15:0] LOSS_TIMEOUT_RESET = 16'd1024;

  // Word offsets in the register page
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CONFIG = 6'h01;
  localparam logic [5:0] REG_CTRL = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_VC_ENABLE = 6'h04;
  localparam logic [5:0] REG_VC_DONE = 6'h05;
  localparam logic [5:0] REG_VC_HELD = 6'h06;
  localparam logic [5:0] REG_SLOT_CYCLES = 6'h07;
  localparam logic [5:0] REG_TIME_NOW = 6'h08;
  localparam logic [5:0] REG_LOSS_TIMEOUT = 6'h09;
  localparam logic [5:0] REG_FCT_INTERVAL = 6'h0A;
  localparam logic [5:0] REG_INJECT_CTRL = 6'h0C;
  localparam logic [5:0] REG_INJECT_STATUS = 6'h0D;
  localparam logic [5:0] REG_LOG_COUNT = 6'h0E;
  localparam logic [5:0] REG_LOG_DROPPED = 6'h0F;
  localparam logic [5:0] REG_VC_QOS = 6'h10;
  localparam logic [5:0] REG_VC_SEQ = 6'h18;
  localparam logic [5:0] REG_VC_LATENCY = 6'h20;

  // Memories in the order of the one-hot target
  localparam int MEM_DESC = 0;
  localparam int MEM_INJECT = 1;
  localparam int MEM_RECORD0 = 2;
  localparam int MEM_RECORD1 = 3;
  localparam int MEM_LOG_DATA = 4;
  localparam int MEM_LOG_INFO = 5;
  localparam int MEM_TX_STATS = 6;
  localparam int MEM_RX_STATS = 7;

  localparam logic [7:0] WIDE = 8'b0011_1101;
  localparam logic [7:0] WRITABLE = 8'b1100_0011;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXEC,
    ACCESS_FINISH,
    ACCESS_WAIT
  } access_state_t;

  logic          link_rst_n;
  logic [3:0]    linked;
  access_state_t access_state;
  logic          req_seen;
  logic          mem_busy;
  logic [31:0]   staging;

  // The register port samples ack_toggle and the response, so a core reset
  // leaves them and only the two resets together clear them. ack_toggle
  // follows req_seen one cycle after the response is loaded, so a core reset
  // that lands between the two can change ack_toggle only to answer a
  // response that was complete. The port keeps its end of the handshake
  // through a core reset, and in the fourth cycle after the reset ends
  // req_seen and ack_toggle take its req_toggle. That drops an access that
  // was in flight, which the port has by then answered with SLVERR.
  assign link_rst_n = core_rst_n | axi_rst_n_core;

  // Request copy
  // The request is copied and its target decoded in the edge that first sees
  // its toggle. Everything that acts on it starts from these registers a cycle
  // later, so the paths from the register port's flip-flops end here. Word
  // and memory selects are kept one-hot, because each reaches wide muxes.
  logic          take_request;
  logic [7:0]    target;
  logic [10:2]   request_addr;
  logic [31:0]   request_wdata;
  logic [3:0]    request_wstrb;
  logic          request_write;
  logic          request_full;
  logic          in_regs;
  logic          in_schedule;
  logic [7:0]    read_low;
  logic [7:0]    read_high;
  logic [7:0]    word_group;
  logic [7:0]    word_index;

  assign take_request = linked[3] && access_state == ACCESS_IDLE && req_toggle != req_seen;

  assign target[MEM_DESC] = req_addr[13:11] == 3'b001;
  assign target[MEM_INJECT] = req_addr[13:10] == 4'b0100;
  assign target[MEM_RECORD0] = req_addr[13:11] == 3'b011;
  assign target[MEM_RECORD1] = req_addr[13:11] == 3'b100;
  assign target[MEM_LOG_DATA] = req_addr[13:11] == 3'b101;
  assign target[MEM_LOG_INFO] = req_addr[13:11] == 3'b110;
  assign target[MEM_TX_STATS] = req_addr[13:10] == 4'b1110;
  assign target[MEM_RX_STATS] = req_addr[13:10] == 4'b1111;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_addr <= '0;
      request_wdata <= 32'd0;
      request_wstrb <= 4'd0;
      request_write <= 1'b0;
      request_full <= 1'b0;
      in_regs <= 1'b0;
      in_schedule <= 1'b0;
      read_low <= 8'd0;
      read_high <= 8'd0;
      word_group <= 8'd0;
      word_index <= 8'd0;
    end else if (take_request) begin
      request_addr <= req_addr[10:2];
      request_wdata <= req_wdata;
      request_wstrb <= req_wstrb;
      request_write <= req_write;
      request_full <= req_wstrb == 4'b1111;
      in_regs <= req_addr[13:8] == 6'd0;
      in_schedule <= req_addr[13:8] == 6'd1;
      read_low <= target & ~(WIDE & {8{req_addr[2]}});
      read_high <= target & WIDE & {8{req_addr[2]}};
      word_group <= 8'd1 << req_addr[7:5];
      word_index <= 8'd1 << req_addr[4:2];
    end
  end

  // Address decode
  logic [63:0] word_sel;
  logic [7:0]  in_mem;
  logic [7:0]  entry64;
  logic [7:0]  entry32;
  logic        is_mem;
  logic        is_wide;
  logic        is_writable;
  logic        high_half;

  always_comb begin
    for (int w = 0; w < 64; w++) begin
      word_sel[w] = word_group[w / 8] && word_index[w % 8];
    end
  end

  assign in_mem = read_low | read_high;
  assign entry64 = request_addr[10:3];
  assign entry32 = request_addr[9:2];
  assign high_half = request_addr[2];

  assign is_mem = |in_mem;
  assign is_wide = |(in_mem & WIDE);

  // Statistics writes go to their owner, which refuses them. Record and log
  // writes are refused here, so that no low half is staged for them.
  assign is_writable = |(in_mem & WRITABLE);

  // Actions of the execute cycle
  logic exec;
  logic exec_go;
  logic reg_write;
  logic mem_refused;
  logic stage_low;
  logic stage_desc;
  logic mem_start;

  assign exec = access_state == ACCESS_EXEC;
  assign exec_go = exec && !mem_busy;
  assign reg_write = exec_go && request_write && (in_regs || in_schedule);
  assign mem_refused = request_write && is_mem && (!request_full || !is_writable);
  assign stage_low = request_write && is_wide && !high_half;
  assign stage_desc = request_write && request_full && read_low[MEM_DESC];
  assign mem_start = exec_go && is_mem && !mem_refused && !stage_low;

  // Byte lanes of a register write
  logic [31:0] write_mask;

  assign write_mask = {{8{request_wstrb[3]}}, {8{request_wstrb[2]}}, {8{request_wstrb[1]}}, {8{request_wstrb[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // Memory answers, selected by the address of the waiting access
  logic        mem_ack;
  logic        mem_err;
  logic [31:0] mem_rdata;

  assign mem_ack = desc_ack | inject_ack | record0_ack | record1_ack |
                   log_data_ack | log_info_ack | tx_stats_ack | rx_stats_ack;
  assign mem_err = desc_err | inject_err | record0_err | record1_err |
                   log_data_err | log_info_err | tx_stats_err | rx_stats_err;

  always_comb begin
    mem_rdata = 32'd0;
    mem_rdata = mem_rdata | (read_low[MEM_DESC] ? desc_rdata[31:0] : 32'd0);
    mem_rdata = mem_rdata | (read_high[MEM_DESC] ? desc_rdata[63:32] : 32'd0);
    mem_rdata = mem_rdata | (read_low[MEM_INJECT] ? inject_rdata : 32'd0);
    mem_rdata = mem_rdata | (read_low[MEM_RECORD0] ? record0_rdata[31:0] : 32'd0);
    mem_rdata = mem_rdata | (read_high[MEM_RECORD0] ? record0_rdata[63:32] : 32'd0);
    mem_rdata = mem_rdata | (read_low[MEM_RECORD1] ? record1_rdata[31:0] : 32'd0);
    mem_rdata = mem_rdata | (read_high[MEM_RECORD1] ? record1_rdata[63:32] : 32'd0);
    mem_rdata = mem_rdata | (read_low[MEM_LOG_DATA] ? log_data_rdata[31:0] : 32'd0);
    mem_rdata = mem_rdata | (read_high[MEM_LOG_DATA] ? log_data_rdata[63:32] : 32'd0);
    mem_rdata = mem_rdata | (read_low[MEM_LOG_INFO] ? log_info_rdata[31:0] : 32'd0);
    mem_rdata = mem_rdata | (read_high[MEM_LOG_INFO] ? log_info_rdata[63:32] : 32'd0);
    mem_rdata = mem_rdata | (read_low[MEM_TX_STATS] ? tx_stats_rdata : 32'd0);
    mem_rdata = mem_rdata | (read_low[MEM_RX_STATS] ? rx_stats_rdata : 32'd0);
  end

  // Register read, in two steps
  // The execute cycle registers the value of each group of registers and
  // the finish cycle merges them, because the sources lie all over the block.
  logic [31:0]         scalar_value;
  logic [31:0]         vc_value;
  logic [VC_COUNT-1:0] schedule_value;
  logic [31:0]         scalar_read;
  logic [31:0]         vc_read;
  logic [VC_COUNT-1:0] schedule_read;

  always_comb begin
    scalar_value = 32'd0;
    scalar_value = scalar_value | (word_sel[REG_ID] ? ID_VALUE : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_CONFIG] ? 32'(VC_COUNT) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_CTRL] ? {29'd0, cfg_ack_enable, cfg_rx_enable, cfg_tx_enable} : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_STATUS] ? {27'd0, st_inject_running, st_stats_busy, st_log_frozen,
                                                            st_tx_stopped, st_tx_busy} : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_VC_ENABLE] ? 32'(cfg_vc_enable) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_VC_DONE] ? 32'(st_vc_done) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_VC_HELD] ? 32'(st_vc_held) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_SLOT_CYCLES] ? 32'(cfg_slot_cycles) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_TIME_NOW] ? time_now : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_LOSS_TIMEOUT] ? 32'(cfg_loss_timeout) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_FCT_INTERVAL] ? 32'(cfg_fct_interval) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_INJECT_CTRL] ? 32'(inject_first) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_INJECT_STATUS] ? {23'd0, st_inject_running, st_inject_entry} : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_LOG_COUNT] ? 32'(st_log_count) : 32'd0);
    scalar_value = scalar_value | (word_sel[REG_LOG_DROPPED] ? st_log_dropped : 32'd0);
  end

  always_comb begin
    vc_value = 32'd0;
    for (int v = 0; v < VC_COUNT; v++) begin
      if (word_sel[REG_VC_QOS + 6'(v)]) begin
        vc_value = vc_value | {8'd0, cfg_limit[8*v +: 8], cfg_rate[8*v +: 8], 5'd0, cfg_priority[3*v +: 3]};
      end
      if (word_sel[REG_VC_SEQ + 6'(v)]) begin
        vc_value = vc_value | {16'd0, vc_expected[8*v +: 8], vc_tx_seq[8*v +: 8]};
      end
      if (word_sel[REG_VC_LATENCY + 6'(v)]) begin
        vc_value = vc_value | vc_latency_max[32*v +: 32];
      end
    end
  end

  always_comb begin
    schedule_value = '0;
    for (int n = 0; n < 64; n++) begin
      schedule_value = schedule_value | (word_sel[n] ? cfg_schedule[VC_COUNT*n +: VC_COUNT] : '0);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scalar_read <= 32'd0;
      vc_read <= 32'd0;
      schedule_read <= '0;
    end else if (exec) begin
      scalar_read <= in_regs ? scalar_value : 32'd0;
      vc_read <= in_regs ? vc_value : 32'd0;
      schedule_read <= in_schedule ? schedule_value : '0;
    end
  end

  // Handshake and access state
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      linked <= 4'b0000;
      access_state <= ACCESS_IDLE;
      req_seen <= 1'b0;
    end else begin
      linked <= {linked[2:0], 1'b1};
      if (!linked[3]) begin
        req_seen <= req_toggle;
      end else if (take_request) begin
        req_seen <= req_toggle;
        access_state <= ACCESS_EXEC;
      end else if (exec) begin
        if (mem_start) begin
          access_state <= ACCESS_WAIT;
        end else if (exec_go) begin
          access_state <= ACCESS_FINISH;
        end
      end else if (access_state == ACCESS_FINISH || mem_ack || mem_err) begin
        access_state <= ACCESS_IDLE;
      end
    end
  end

  // Response toggle and data
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_toggle <= 1'b0;
      ack_rdata <= 32'd0;
      ack_err <= 1'b0;
    end else begin
      if (linked[3] && access_state == ACCESS_IDLE) begin
        ack_toggle <= req_seen;
      end
      if (access_state == ACCESS_FINISH) begin
        ack_rdata <= scalar_read | vc_read | 32'(schedule_read);
        ack_err <= mem_refused;
      end else if (access_state == ACCESS_WAIT && (mem_ack || mem_err)) begin
        ack_rdata <= mem_rdata;
        ack_err <= mem_err;
      end
    end
  end

  // A new access waits for the answer of the last memory access, so an
  // owner never has two
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_busy <= 1'b0;
    end else if (mem_start) begin
      mem_busy <= 1'b1;
    end else if (mem_ack || mem_err) begin
      mem_busy <= 1'b0;
    end
  end

  // The bus is loaded every cycle and owners take it only with their request
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
      mem_wdata <= 64'd0;
    end else begin
      mem_we <= request_write;
      mem_addr <= is_wide ? entry64 : entry32;
      mem_wdata <= {request_wdata, in_mem[MEM_DESC] ? staging : request_wdata};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_req <= 1'b0;
      inject_req <= 1'b0;
      record0_req <= 1'b0;
      record1_req <= 1'b0;
      log_data_req <= 1'b0;
      log_info_req <= 1'b0;
      tx_stats_req <= 1'b0;
      rx_stats_req <= 1'b0;
    end else begin
      desc_req <= mem_start && in_mem[MEM_DESC];
      inject_req <= mem_start && in_mem[MEM_INJECT];
      record0_req <= mem_start && in_mem[MEM_RECORD0];
      record1_req <= mem_start && in_mem[MEM_RECORD1];
      log_data_req <= mem_start && in_mem[MEM_LOG_DATA];
      log_info_req <= mem_start && in_mem[MEM_LOG_INFO];
      tx_stats_req <= mem_start && in_mem[MEM_TX_STATS];
      rx_stats_req <= mem_start && in_mem[MEM_RX_STATS];
    end
  end

  // Low half of a descriptor write
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staging <= 32'd0;
    end else if (exec_go && stage_desc) begin
      staging <= request_wdata;
    end
  end

  // Configuration registers
  logic write_ctrl;
  logic write_inject_ctrl;

  assign write_ctrl = reg_write && in_regs && word_sel[REG_CTRL];
  assign write_inject_ctrl = reg_write && in_regs && word_sel[REG_INJECT_CTRL];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_tx_enable <= 1'b0;
      cfg_rx_enable <= 1'b0;
      cfg_ack_enable <= 1'b0;
      cfg_vc_enable <= '0;
      cfg_slot_cycles <= 16'd0;
      cfg_loss_timeout <= LOSS_TIMEOUT_RESET;
      cfg_fct_interval <= 8'd0;
      inject_first <= 8'd0;
    end else if (reg_write && in_regs) begin
      if (word_sel[REG_CTRL] && request_wstrb[0]) begin
        cfg_tx_enable <= request_wdata[0];
        cfg_rx_enable <= request_wdata[1];
        cfg_ack_enable <= request_wdata[2];
      end
      if (word_sel[REG_VC_ENABLE]) begin
        cfg_vc_enable <= VC_COUNT'(merge(32'(cfg_vc_enable), request_wdata, write_mask));
      end
      if (word_sel[REG_SLOT_CYCLES]) begin
        cfg_slot_cycles <= 16'(merge(32'(cfg_slot_cycles), request_wdata, write_mask));
      end
      if (word_sel[REG_LOSS_TIMEOUT]) begin
        cfg_loss_timeout <= 16'(merge(32'(cfg_loss_timeout), request_wdata, write_mask));
      end
      if (word_sel[REG_FCT_INTERVAL] && request_wstrb[0]) begin
        cfg_fct_interval <= request_wdata[7:0];
      end
      if (word_sel[REG_INJECT_CTRL] && request_wstrb[0]) begin
        inject_first <= request_wdata[7:0];
      end
    end
  end

  // Pulses
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stats_clear <= 1'b0;
      log_clear <= 1'b0;
      inject_start <= 1'b0;
    end else begin
      stats_clear <= write_ctrl && request_wstrb[1] && request_wdata[8];
      log_clear <= write_ctrl && request_wstrb[1] && request_wdata[9];
      inject_start <= write_inject_ctrl && request_wstrb[1] && request_wdata[8];
    end
  end

  // Per-VC service parameters
  for (genvar v = 0; v < VC_COUNT; v++) begin : g_qos
    logic write_qos;

    assign write_qos = reg_write && in_regs && word_sel[REG_VC_QOS + 6'(v)];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_priority[3*v +: 3] <= 3'd0;
        cfg_rate[8*v +: 8] <= 8'd0;
        cfg_limit[8*v +: 8] <= 8'd0;
      end else if (write_qos) begin
        if (request_wstrb[0]) begin
          cfg_priority[3*v +: 3] <= request_wdata[2:0];
        end
        if (request_wstrb[1]) begin
          cfg_rate[8*v +: 8] <= request_wdata[15:8];
        end
        if (request_wstrb[2]) begin
          cfg_limit[8*v +: 8] <= request_wdata[23:16];
        end
      end
    end
  end

  // Schedule table
  for (genvar n = 0; n < 64; n++) begin : g_slot
    logic write_slot;

    assign write_slot = reg_write && in_schedule && word_sel[n];

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_schedule[VC_COUNT*n +: VC_COUNT] <= '0;
      end else if (write_slot && request_wstrb[0]) begin
        cfg_schedule[VC_COUNT*n +: VC_COUNT] <= request_wdata[VC_COUNT-1:0];
      end
    end
  end

endmodule
