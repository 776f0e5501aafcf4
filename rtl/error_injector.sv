// Error injector and transmit output stage.
// The current injection entry and the two after it are read ahead, with up to
// two table reads in flight, so a new entry takes over in the beat after the
// last one found its frame even when frames of four words follow each other. The target word
// is found one stage early and corrupted on the way into the output register.
// tx_ready goes into one flip-flop and nothing else. The whole pipeline moves
// on that registered ready, and the pins show the output register after a
// taken beat or the held copy of the refused beat.
module error_injector
  import batara_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inject_start,
  input  logic [7:0]  inject_first,
  output logic        running,
  output logic [7:0]  entry_index,

  output logic        ram_en,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  input  logic        mem_we,
  input  logic [7:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  input  logic        req,
  output logic        ack,
  output logic        err,
  output logic [31:0] rdata,

  input  logic [71:0] check_beat,
  input  logic [1:0]  check_sof,
  input  logic [1:0]  check_eof,
  input  logic [1:0]  check_data,
  input  logic [71:0] beat,
  input  logic        beat_frame,
  output logic        advance,
  output logic        stalled,
  output logic [3:0]  hit_kinds,
  output logic        out_busy,

  output logic [71:0] tx_data,
  output logic        tx_valid,
  input  logic        tx_ready
);

  localparam logic [1:0] KIND_STOP = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_SYMBOL = 2'd2;
  localparam logic [1:0] KIND_CRC = 2'd3;

  // Current and next entries. The current entry keeps its target's word
  // count from the start word (cur_start) and two flags on it, and cur_live
  // is registered, so the search below starts from flip-flops.
  logic               cur_valid;
  logic               cur_live;
  logic [1:0]         cur_kind;
  logic [VC_BITS-1:0] cur_vc;
  logic [7:0]         cur_pass;
  logic [8:0]         cur_start;
  logic               cur_start_zero;
  logic               cur_start_one;
  logic [7:0]         cur_mask;
  logic [7:0]         pass_count;
  logic               pass_match;

  logic               next_valid;
  logic [28:0]        next_entry;
  logic               later_valid;
  logic [28:0]        later_entry;

  logic               fetch_stop;
  logic [7:0]         fetch_index;
  logic               fetch_issue;

  // Table reads return three cycles after the request. A start marks the
  // table reads in flight as stale.
  logic [2:0] read_valid;
  logic [2:0] read_axi;
  logic [2:0] read_stale;
  logic [2:0] read_fetch;
  logic       write_done;
  logic       arrival;
  logic [2:0] held;

  assign read_fetch = read_valid & ~read_axi & ~read_stale;
  assign arrival = read_fetch[2];

  // Entries held or on their way: three at most
  assign held = {2'd0, cur_valid} + {2'd0, next_valid} + {2'd0, later_valid}
                + {2'd0, read_fetch[0]} + {2'd0, read_fetch[1]} + {2'd0, read_fetch[2]};
  assign fetch_issue = running & ~fetch_stop & (held < 3'd3);

  // Target search, one position after the other. The words left to the
  // target come with flags for zero and one left, and a beat has two
  // positions, so the second position needs no compare of its own.
  logic               job_active;
  logic [1:0]         job_kind;
  logic [8:0]         job_left;
  logic               job_zero;
  logic               job_one;
  logic [7:0]         job_mask;

  logic               found;
  logic               passed;
  logic               next_job_active;
  logic [1:0]         next_job_kind;
  logic [8:0]         next_job_left;
  logic [7:0]         next_job_mask;
  logic [1:0]         hit [2];
  logic [7:0]         hit_mask [2];

  always_comb begin
    logic       zero;
    logic       one;
    logic       restart;
    logic [1:0] taken;
    found = 1'b0;
    passed = 1'b0;
    next_job_active = job_active;
    next_job_kind = job_kind;
    next_job_mask = job_mask;
    zero = job_zero;
    one = job_one;
    restart = 1'b0;
    taken = 2'd0;
    for (int p = 0; p < 2; p++) begin
      logic [VC_BITS-1:0] word_vc;
      logic               sof;
      logic               eof;
      word_vc = check_beat[36*p + 8 +: VC_BITS];
      sof = check_sof[p];
      eof = check_eof[p];
      hit[p] = KIND_STOP;
      hit_mask[p] = next_job_mask;

      if (sof) begin
        next_job_active = 1'b0;
        if (cur_live && word_vc == cur_vc) begin
          if (pass_match) begin
            found = 1'b1;
            next_job_active = 1'b1;
            next_job_kind = cur_kind;
            next_job_mask = cur_mask;
            restart = 1'b1;
            taken = 2'd0;
            zero = cur_start_zero;
            one = cur_start_one;
            hit_mask[p] = cur_mask;
          end else begin
            passed = 1'b1;
          end
        end
      end

      if (next_job_active && (check_data[p] || sof || eof)) begin
        if (next_job_kind == KIND_CRC) begin
          if (eof) begin
            hit[p] = KIND_CRC;
          end
        end else if (zero) begin
          if (next_job_kind == KIND_SYMBOL || !eof) begin
            hit[p] = next_job_kind;
          end
          next_job_active = 1'b0;
        end
        taken = taken + 2'd1;
        zero = one;
        if (eof) begin
          next_job_active = 1'b0;
        end
      end
    end
    next_job_left = (restart ? cur_start : job_left) - {7'd0, taken};
  end

  // Entry bookkeeping
  function automatic logic [8:0] start_of(input logic [1:0] kind, input logic [7:0] word);
    return (kind == KIND_PAYLOAD) ? {1'b0, word} + 9'd2 : {1'b0, word};
  endfunction

  logic       consumed;
  logic [8:0] ram_start;
  logic [8:0] queued_start;
  logic       running_next;
  logic       cur_valid_next;
  logic [1:0] cur_kind_next;

  assign consumed = advance & found;
  assign ram_start = start_of(ram_rdata[1:0], ram_rdata[23:16]);
  assign queued_start = next_valid ? start_of(next_entry[1:0], next_entry[20:13]) : ram_start;

  always_comb begin
    running_next = running;
    cur_valid_next = cur_valid;
    cur_kind_next = cur_kind;
    if (inject_start) begin
      running_next = 1'b1;
      cur_valid_next = 1'b0;
    end else begin
      if (cur_valid && cur_kind == KIND_STOP) begin
        running_next = 1'b0;
      end
      if (consumed) begin
        if (entry_index == 8'd255) begin
          running_next = 1'b0;
        end
        cur_valid_next = next_valid | arrival;
        cur_kind_next = next_valid ? next_entry[1:0] : ram_rdata[1:0];
      end else if (arrival && !cur_valid) begin
        cur_valid_next = 1'b1;
        cur_kind_next = ram_rdata[1:0];
      end
    end
  end

  // Frames passed before the target, with their compare kept in a flip-flop.
  // Each way the count can change has its compare worked out beside it, so
  // the late selects only pick one.
  logic [7:0] pass_count_next;
  logic [7:0] cur_pass_next;
  logic       pass_match_next;
  logic [7:0] queued_pass;
  logic [7:0] pass_count_up;

  assign queued_pass = next_valid ? next_entry[12:5] : ram_rdata[15:8];
  assign pass_count_up = pass_count + 8'd1;

  always_comb begin
    pass_count_next = pass_count;
    cur_pass_next = cur_pass;
    pass_match_next = pass_match;
    if (inject_start) begin
      pass_count_next = 8'd0;
      pass_match_next = (cur_pass == 8'd0);
    end else if (consumed) begin
      pass_count_next = 8'd0;
      cur_pass_next = queued_pass;
      pass_match_next = (queued_pass == 8'd0);
    end else if (arrival && !cur_valid) begin
      pass_count_next = 8'd0;
      cur_pass_next = ram_rdata[15:8];
      pass_match_next = (ram_rdata[15:8] == 8'd0);
    end else if (advance && passed) begin
      pass_count_next = pass_count_up;
      pass_match_next = (pass_count_up == cur_pass);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cur_valid <= 1'b0;
      cur_kind <= KIND_STOP;
      cur_live <= 1'b0;
      pass_count <= 8'd0;
      cur_pass <= 8'd0;
      pass_match <= 1'b1;
    end else begin
      running <= running_next;
      cur_valid <= cur_valid_next;
      cur_kind <= cur_kind_next;
      cur_live <= running_next & cur_valid_next & (cur_kind_next != KIND_STOP);
      pass_count <= pass_count_next;
      cur_pass <= cur_pass_next;
      pass_match <= pass_match_next;
    end
  end

  // Read-ahead queue. A start empties it, a consumed entry moves it up by one,
  // and a returning read fills its first free place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= 8'd0;
      cur_vc <= '0;
      cur_start <= 9'd0;
      cur_start_zero <= 1'b1;
      cur_start_one <= 1'b0;
      cur_mask <= 8'd0;
      next_valid <= 1'b0;
      next_entry <= 29'd0;
      later_valid <= 1'b0;
      later_entry <= 29'd0;
    end else if (inject_start) begin
      entry_index <= inject_first;
      next_valid <= 1'b0;
      later_valid <= 1'b0;
    end else if (consumed) begin
      entry_index <= entry_index + 8'd1;
      {cur_mask, cur_vc} <= next_valid ? {next_entry[28:21], next_entry[4:2]} : {ram_rdata[31:24], ram_rdata[4:2]};
      cur_start <= queued_start;
      cur_start_zero <= (queued_start == 9'd0);
      cur_start_one <= (queued_start == 9'd1);
      if (later_valid) begin
        next_entry <= later_entry;
      end else begin
        next_entry <= {ram_rdata[31:8], ram_rdata[4:0]};
      end
      next_valid <= later_valid | (next_valid & arrival);
      later_valid <= later_valid & arrival;
      later_entry <= {ram_rdata[31:8], ram_rdata[4:0]};
    end else if (arrival && !cur_valid) begin
      {cur_mask, cur_vc} <= {ram_rdata[31:24], ram_rdata[4:2]};
      cur_start <= ram_start;
      cur_start_zero <= (ram_start == 9'd0);
      cur_start_one <= (ram_start == 9'd1);
    end else if (arrival && !next_valid) begin
      next_valid <= 1'b1;
      next_entry <= {ram_rdata[31:8], ram_rdata[4:0]};
    end else if (arrival) begin
      later_valid <= 1'b1;
      later_entry <= {ram_rdata[31:8], ram_rdata[4:0]};
    end
  end

  // Table reads for the queue, one a cycle, with the address counted at the
  // request. A stop entry or the last entry ends them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stop <= 1'b1;
      fetch_index <= 8'd0;
    end else if (inject_start) begin
      fetch_stop <= 1'b0;
      fetch_index <= inject_first;
    end else begin
      if (fetch_issue) begin
        fetch_index <= fetch_index + 8'd1;
      end
      if ((fetch_issue && fetch_index == 8'd255) || (arrival && ram_rdata[1:0] == KIND_STOP)) begin
        fetch_stop <= 1'b1;
      end
    end
  end

  // Table port, register-port accesses in free cycles
  logic        axi_pending;
  logic        axi_we;
  logic [7:0]  axi_addr;
  logic [31:0] axi_wdata;
  logic        axi_issue;

  assign axi_issue = axi_pending & ~fetch_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_pending <= 1'b0;
      axi_we <= 1'b0;
      axi_addr <= 8'd0;
      axi_wdata <= 32'd0;
    end else if (req) begin
      axi_pending <= 1'b1;
      axi_we <= mem_we;
      axi_addr <= mem_addr;
      axi_wdata <= mem_wdata;
    end else if (axi_issue) begin
      axi_pending <= 1'b0;
    end
  end

  assign ram_en = fetch_issue | axi_pending;
  assign ram_we = ~fetch_issue & axi_we;
  assign ram_addr = fetch_issue ? fetch_index : axi_addr;
  assign ram_wdata = axi_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_axi <= 3'd0;
      read_stale <= 3'd0;
      write_done <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], fetch_issue | (axi_issue & ~axi_we)};
      read_axi <= {read_axi[1:0], ~fetch_issue};
      read_stale <= {read_stale[1:0] | {2{inject_start}}, inject_start};
      write_done <= axi_issue & axi_we;
    end
  end

  assign ack = write_done | (read_valid[2] & read_axi[2]);
  assign err = 1'b0;
  assign rdata = ram_rdata;

  // Job state and the decision for the next beat
  logic [1:0] hit_kind_q [2];
  logic [7:0] hit_mask_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_kind <= KIND_STOP;
      job_left <= 9'd0;
      job_zero <= 1'b1;
      job_one <= 1'b0;
      job_mask <= 8'd0;
      hit_kind_q[0] <= KIND_STOP;
      hit_kind_q[1] <= KIND_STOP;
      hit_mask_q[0] <= 8'd0;
      hit_mask_q[1] <= 8'd0;
    end else if (advance) begin
      job_active <= next_job_active;
      job_kind <= next_job_kind;
      job_left <= next_job_left;
      job_zero <= (next_job_left == 9'd0);
      job_one <= (next_job_left == 9'd1);
      job_mask <= next_job_mask;
      hit_kind_q[0] <= hit[0];
      hit_kind_q[1] <= hit[1];
      hit_mask_q[0] <= hit_mask[0];
      hit_mask_q[1] <= hit_mask[1];
    end
  end

  assign hit_kinds = {hit_kind_q[1], hit_kind_q[0]};

  // Corruption on the way into the output register
  logic [71:0] new_beat;

  always_comb begin
    new_beat = beat;
    for (int p = 0; p < 2; p++) begin
      case (hit_kind_q[p])
        KIND_PAYLOAD: new_beat[36*p +: 8] = beat[36*p +: 8] ^ hit_mask_q[p];
        KIND_SYMBOL: begin
          new_beat[36*p +: 8] = beat[36*p +: 8] ^ hit_mask_q[p];
          new_beat[36*p + 32] = ~beat[36*p + 32];
        end
        KIND_CRC: new_beat[36*p + 8 +: 8] = beat[36*p + 8 +: 8] ^ hit_mask_q[p];
        default: new_beat[36*p +: 36] = beat[36*p +: 36];
      endcase
    end
  end

  // Output stage. The output register takes a new beat in every cycle after
  // one was taken, and the held register keeps the beat on the pins, so the
  // pins show the held copy when the last beat was refused. A refused beat
  // stops the pipeline one cycle later. The pipeline moves on advance, which
  // is ready_q ANDed with tx_valid. tx_valid is low only in the first cycle
  // after reset, when ready_q is low too, so advance equals ready_q, but the
  // gate keeps the pipeline's large fan-out off the net that steers the pin
  // multiplexer.
  logic        ready_q;
  logic        valid_q;
  logic [71:0] out_data;
  logic        out_frame;
  logic [71:0] held_data;
  logic        held_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      tx_valid <= 1'b0;
      out_data <= {WORD_IDLE, WORD_IDLE};
      out_frame <= 1'b0;
      held_data <= {WORD_IDLE, WORD_IDLE};
      held_frame <= 1'b0;
    end else begin
      ready_q <= tx_ready;
      valid_q <= tx_valid;
      tx_valid <= 1'b1;
      if (advance) begin
        out_data <= new_beat;
        out_frame <= beat_frame;
        held_data <= out_data;
        held_frame <= out_frame;
      end
    end
  end

  assign advance = ready_q & tx_valid;

  // Cycles with tx_valid high and tx_ready low, for the statistics
  assign stalled = valid_q & ~ready_q;
  assign tx_data = ready_q ? out_data : held_data;
  assign out_busy = out_frame | (~ready_q & held_frame);

endmodule
