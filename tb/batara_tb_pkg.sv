`timescale 1ns/1ps

// Shared state, case file layout and word functions of the Batara-LCT testbench
package batara_tb_pkg;

  // Script operations (model/make_cases.py)
  localparam int OP_END = 'h00;
  localparam int OP_WRITE = 'h01;
  localparam int OP_READ_EXPECT = 'h02;
  localparam int OP_READ = 'h03;
  localparam int OP_WAIT = 'h04;
  localparam int OP_QUIET = 'h05;
  localparam int OP_EVENT = 'h06;
  localparam int OP_WAIT_FRAMES = 'h07;
  localparam int OP_CLOSE_LOSSES = 'h08;
  localparam int OP_INJECT_START = 'h09;
  localparam int OP_CHECK_STATS = 'h0B;
  localparam int OP_CHECK_LOG = 'h0C;
  localparam int OP_CHECK_REGS = 'h0D;
  localparam int OP_STATS_CLEAR = 'h0E;
  localparam int OP_LOG_CLEAR = 'h0F;
  localparam int OP_READ_SLVERR = 'h10;
  localparam int OP_WRITE_SLVERR = 'h11;
  localparam int OP_RECORD_CHECK = 'h12;
  localparam int OP_MEASURE = 'h13;
  localparam int OP_READ_MASKED = 'h14;
  localparam int OP_READ_NONZERO = 'h15;
  localparam int OP_WAIT_STOPPED = 'h16;
  localparam int OP_WAIT_TIME = 'h17;
  localparam int OP_WAIT_SEQ = 'h18;
  localparam int OP_SPECIAL = 'h20;
  localparam int OP_FINISH = 'hFF;

  localparam int EVENT_RELEASE_VC = 1;
  localparam int EVENT_DROP_VC = 2;

  localparam int MEASURE_FULL = 1;
  localparam int MEASURE_SHORTFALL = 2;
  localparam int MEASURE_LONG_LOOP = 3;
  localparam int MEASURE_SHARE = 4;

  localparam int LOOP_DROP_FRAME = 1;
  localparam int LOOP_DROP_WORD = 2;
  localparam int LOOP_XOR_LOW = 3;
  localparam int LOOP_XOR_MID = 4;
  localparam int LOOP_DUP_WORD = 5;
  localparam int LOOP_RETRY = 6;
  localparam int LOOP_HOLD = 7;
  localparam int LOOP_ALIGN = 8;
  localparam int LOOP_HOLD_VC = 9;
  localparam int LOOP_STRAY = 10;
  localparam int LOOP_RECRC = 11;
  localparam int LOOP_XOR_HIGH = 12;
  localparam int AT_END = 'hFFFF;
  localparam int LAST_WORD = 'hFFFF;

  localparam int SPECIAL_REGISTER_MAP = 1;
  localparam int SPECIAL_AXI_ORDER = 2;
  localparam int SPECIAL_CORE_RESET_ODD = 3;
  localparam int SPECIAL_CORE_RESET_EVEN = 4;
  localparam int SPECIAL_CORE_RESET_INFLIGHT = 5;
  localparam int SPECIAL_CORE_RESET_DESCRIPTORS = 6;
  localparam int SPECIAL_AXI_RESET = 7;
  localparam int SPECIAL_PRIORITY_CHECK = 8;
  localparam int SPECIAL_SLOT_CHECK = 9;
  localparam int SPECIAL_ALTERNATION = 10;
  localparam int SPECIAL_TRIGGER = 11;
  localparam int SPECIAL_TIME_NOW = 12;
  localparam int SPECIAL_BACKPRESSURE = 13;
  localparam int SPECIAL_STATS_AGE = 14;
  localparam int SPECIAL_STALL_PATTERN = 15;
  localparam int SPECIAL_AXI_RESET_READ = 16;
  localparam int SPECIAL_STOP_HELD = 17;
  localparam int SPECIAL_STATS_CLEAR_LIVE = 18;
  localparam int SPECIAL_STATS_BOUNDS = 19;
  localparam int SPECIAL_TEST_MODE_RESET = 20;
  localparam int SPECIAL_MEET_CALIBRATE = 21;
  localparam int SPECIAL_MEET_COUNTERS = 22;
  localparam int SPECIAL_MEET_ENABLE = 23;
  localparam int SPECIAL_MEET_RECORD = 24;
  localparam int SPECIAL_MEET_DESCRIPTOR = 25;
  localparam int SPECIAL_MEET_INJECT = 26;
  localparam int SPECIAL_MEET_LOG = 27;
  localparam int SPECIAL_MEET_STATS = 28;

  // Parameter words
  localparam int P_LOOP_DELAY = 0;
  localparam int P_STALL_PERIOD = 1;
  localparam int P_RX_GAP = 2;
  localparam int P_WATCHDOG = 3;
  localparam int P_LOOP_ENTRIES = 4;
  localparam int P_LOG_MODE = 6;
  localparam int P_LOG_ENTRIES = 7;
  localparam int P_FRAMES = 8;
  localparam int P_NO_HOLD = 16;
  localparam int P_EXACT_GRANT = 17;
  localparam int P_DETERMINISTIC = 18;
  localparam int P_SEED = 19;
  localparam int P_FINITE = 20;
  localparam int P_VC_COUNT = 21;

  localparam int LOG_NONE = 0;
  localparam int LOG_ORDERED = 1;
  localparam int LOG_RUNTIME = 2;

  // VCs of the design. Arrays and register loops keep the map's eight VC positions.
  localparam int VC_COUNT = batara_pkg::VC_COUNT;
  localparam logic [7:0] VC_MASK = 8'((1 << VC_COUNT) - 1);

  localparam int FRAMES_PER_VC = 4096;
  localparam int INFINITE = 'hFFFFFFFF;

  // Register map
  localparam int A_ID = 'h000;
  localparam int A_CONFIG = 'h004;
  localparam int A_CTRL = 'h008;
  localparam int A_STATUS = 'h00C;
  localparam int A_VC_ENABLE = 'h010;
  localparam int A_VC_DONE = 'h014;
  localparam int A_VC_HELD = 'h018;
  localparam int A_SLOT_CYCLES = 'h01C;
  localparam int A_TIME_NOW = 'h020;
  localparam int A_LOSS_TIMEOUT = 'h024;
  localparam int A_FCT_INTERVAL = 'h028;
  localparam int A_INJECT_CTRL = 'h030;
  localparam int A_INJECT_STATUS = 'h034;
  localparam int A_LOG_COUNT = 'h038;
  localparam int A_LOG_DROPPED = 'h03C;
  localparam int A_VC_QOS = 'h040;
  localparam int A_VC_SEQ = 'h060;
  localparam int A_VC_LATENCY = 'h080;
  localparam int A_SCHEDULE = 'h100;
  localparam int A_DESCRIPTORS = 'h0800;
  localparam int A_INJECT_TABLE = 'h1000;
  localparam int A_RECORDS0 = 'h1800;
  localparam int A_RECORDS1 = 'h2000;
  localparam int A_LOG_DATA = 'h2800;
  localparam int A_LOG_INFO = 'h3000;
  localparam int A_TX_STATS = 'h3800;
  localparam int A_RX_STATS = 'h3C00;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;

  // Statistics counters
  localparam int TX_FRAMES = 0;
  localparam int TX_WORDS = 1;
  localparam int TX_ACK = 2;
  localparam int TX_FCT = 3;
  localparam int TX_INJECT_PAYLOAD = 4;
  localparam int TX_INJECT_SYMBOL = 5;
  localparam int TX_INJECT_CRC = 6;
  localparam int TX_HELD = 7;
  localparam int TX_IDLE = 128;
  localparam int TX_STALL = 129;
  localparam int RX_IN_ORDER = 0;
  localparam int RX_REORDERED = 1;
  localparam int RX_RETRIED = 2;
  localparam int RX_LOST = 3;
  localparam int RX_CRC = 4;
  localparam int RX_WINDOW = 5;
  localparam int RX_STALE = 6;
  localparam int RX_MISMATCH = 7;
  localparam int RX_LENGTH = 8;
  localparam int RX_WORDS = 9;
  localparam int RX_ACK = 10;
  localparam int RX_FCT = 11;
  localparam int RX_FRAMING = 128;
  localparam int RX_IDLE = 129;

  // K codes
  localparam logic [7:0] K_IDLE = 8'hBC;
  localparam logic [7:0] K_SOF = 8'hFB;
  localparam logic [7:0] K_EOF = 8'hFD;
  localparam logic [7:0] K_ACK = 8'hF7;
  localparam logic [7:0] K_FCT = 8'h7C;

  // Bench checkers sample this long after the falling edge of clk, when the
  // bench's own drivers have acted and the design's outputs are settled
  localparam real SAMPLE_NS = 0.1;

  // The time base as sampled at a clk edge is the number of earlier edges
  // since the core reset was released, less the two synchronizer stages.
  localparam int TIME_ZERO_EDGES = 2;

  // Run state shared by the bench modules
  int errors;
  string test_name;
  int params [0:31];
  logic [127:0] frames [0:8*FRAMES_PER_VC-1];
  longint edge_count;
  longint core_edges;
  bit core_running;
  bit axi_running;
  bit finished;

  // Register shadows, kept by the script runner
  logic [31:0] shadow_ctrl;
  logic [7:0] shadow_vc_enable;
  logic [7:0] shadow_fct_interval;
  logic [31:0] inject_table [0:255];

  // Records as last sent: frame table index and sequence number per (VC, seq mod 64), index -1 if none.
  // A VC enabled again restarts its list, so its sequence numbers run on from the table's.
  int record_index [0:7][0:63];
  logic [7:0] record_seq [0:7][0:63];

  // Receive checkers' expected numbers, from the bench's receive model
  logic [7:0] expected_seq [0:7];

  // Time base at which each VC last stopped being enabled, and whether it is now
  bit vc_active [0:7];
  logic [31:0] vc_stop_time [0:7];

  // Frames accepted per VC, in the order of their EOF on the receive pins
  int accepted_count [0:7];
  logic [7:0] accepted_seq [0:7][0:8191];

  // Transmit stream words for the link partner
  typedef struct packed {
    logic [35:0] data;
    logic        frame;
    logic        first;
    logic        last;
    logic [2:0]  vc;
    logic [15:0] index;
  } tx_word_t;
  tx_word_t tx_words [$];

  // Mismatch log entry
  typedef struct packed {
    logic [31:0] expected;
    logic [31:0] received;
    logic [3:0]  k_flags;
    logic [2:0]  vc;
    logic [7:0]  seq;
    logic [7:0]  index;
    logic        both;
    logic        beyond;
    logic [31:0] stamp;
  } entry_t;

  // Failure report: the run fails on any line that starts with BENCH FAIL
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL [edge %0d] %s: %s", edge_count, test_name, message);
    if (errors >= 40) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic logic [31:0] time_base_now();
    return 32'(core_edges - TIME_ZERO_EDGES);
  endfunction

  // Words
  function automatic logic [35:0] control_word(input logic [7:0] code, input logic [7:0] b1, input logic [7:0] b2);
    return {4'b0001, 8'h00, b2, b1, code};
  endfunction

  function automatic logic [35:0] data_word(input logic [31:0] value);
    return {4'b0000, value};
  endfunction

  function automatic bit is_control(input logic [35:0] w, input logic [7:0] code);
    return w[35:32] == 4'b0001 && w[7:0] == code;
  endfunction

  localparam logic [35:0] IDLE_WORD = {4'b0001, 24'h000000, 8'hBC};

  // CRC-16/CCITT of one word, most significant bit first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--) begin
      if (c[15] ^ data[i]) c = {c[14:0], 1'b0} ^ 16'h1021;
      else c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // Payload generator: PRBS-31 state or counting value
  typedef struct packed {
    logic        counting;
    logic [31:0] value;
  } pattern_t;

  function automatic pattern_t pattern_start(input logic counting, input logic [31:0] seed);
    pattern_t p;
    p.counting = counting;
    p.value = seed;
    if (!counting) begin
      p.value = {1'b0, seed[30:0]};
      if (seed[30:0] == 31'd0) p.value = 32'h7FFFFFFF;
    end
    return p;
  endfunction

  // The next state and the word of one step: {state, word}
  function automatic logic [63:0] pattern_step(input pattern_t p);
    logic [31:0] w;
    logic [30:0] s;
    logic bit_new;
    if (p.counting) return {p.value + 32'd1, p.value};
    s = p.value[30:0];
    for (int i = 31; i >= 0; i--) begin
      bit_new = s[30] ^ s[27];
      s = {s[29:0], bit_new};
      w[i] = bit_new;
    end
    return {1'b0, s, w};
  endfunction

  // Frame table fields: record, last payload word, next seed
  function automatic logic [127:0] frame_of(input int vc, input int index);
    return frames[vc * FRAMES_PER_VC + index];
  endfunction

  // Frames in the table of a VC, and whether its list ends there
  function automatic int frames_total(input int vc);
    return params[P_FRAMES + vc];
  endfunction

  function automatic bit list_finite(input int vc);
    return params[P_FINITE][vc];
  endfunction

  function automatic bit frame_exists(input int vc, input int index);
    return index >= 0 && index < frames_total(vc) && index < FRAMES_PER_VC;
  endfunction

  function automatic int signed_distance(input logic [7:0] seq, input logic [7:0] expected);
    int d;
    d = int'(8'(seq - expected));
    return d >= 128 ? d - 256 : d;
  endfunction

endpackage
