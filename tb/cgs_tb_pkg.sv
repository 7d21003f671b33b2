// ============================================================================
// cgs_tb_pkg.sv  Testbench register map and descriptor functions
// ============================================================================

package cgs_tb_pkg;

  // Register offsets
  localparam logic [31:0] REG_ID            = 32'h00;
  localparam logic [31:0] REG_CREDIT_SIZE   = 32'h04;
  localparam logic [31:0] REG_POOL_CAPACITY = 32'h08;
  localparam logic [31:0] REG_TIMEOUT       = 32'h0C;
  localparam logic [31:0] REG_PRESCALE      = 32'h10;
  localparam logic [31:0] REG_WEIGHTS       = 32'h14;
  localparam logic [31:0] REG_STATUS        = 32'h18;
  localparam logic [31:0] REG_TIME          = 32'h1C;
  localparam logic [31:0] REG_MALFORMED     = 32'h20;
  localparam logic [31:0] REG_CLIPPED       = 32'h24;
  localparam logic [31:0] REG_EMPTY_PICKS   = 32'h28;
  localparam logic [31:0] REG_RECLAIMED     = 32'h2C;

  // Reset values
  localparam logic [31:0] ID_VALUE          = 32'h4F43_4753;
  localparam int          RESET_CREDIT_SIZE = 16;
  localparam int          RESET_CAPACITY    = 1024;
  localparam int          RESET_TIMEOUT     = 100;
  localparam int          RESET_PRESCALE    = 1050;
  localparam logic [31:0] RESET_WEIGHTS     = 32'h4444_4444;

  // Event kinds
  localparam int KIND_DEMAND = 0;
  localparam int KIND_LANDED = 1;
  localparam int KIND_LOST   = 2;
  localparam int KIND_ECHO   = 3;

  // AHB encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_BUSY   = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ    = 2'd3;
  localparam logic [2:0] HSIZE_BYTE    = 3'd0;
  localparam logic [2:0] HSIZE_HALF    = 3'd1;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  // Timing of the reset, in cycles from the first edge that samples the pin
  localparam int RESET_LENGTH      = 8;
  localparam int RESET_LONG        = 24;
  localparam int RESET_VIEW        = 2;
  localparam int RESET_APPLIED     = 5;
  localparam int RESET_ACTS        = 7;
  localparam int RESET_RELEASE     = 5;
  localparam int INIT_CYCLES       = 128;
  localparam int READY_EDGE        = 135;
  localparam int CONFIG_DELAY      = 3;

  // Scrub walk, in edges after R (the first edge that samples rst_n high)
  localparam int WALK_SWEEP        = 256;
  localparam int WALK_UPDATE       = 135;
  localparam int AGE_EDGE          = 7;
  localparam int RECLAIM_GRANT     = 7;

  // Scrub claims at edges R+CLAIM_EDGE+32j. A lane busy for CLAIM_WAIT cycles
  // after a claim must take the scrub in the next, and a pick that has been
  // possible for PICK_WAIT cycles is taken in the next. Either waits at most
  // FORCED_WAIT_BOUND cycles behind first-grant demands.
  localparam int CLAIM_EDGE        = 36;
  localparam int CLAIM_PERIOD      = 32;
  localparam int CLAIM_WAIT        = 8;
  localparam int PICK_WAIT         = 7;
  localparam int FORCED_WAIT_BOUND = 16;

  // Cycles within which a queue head addressed to a lane is taken
  localparam int HEAD_WAIT_BOUND   = 86;

  // Entries of each input's event queue in a bank
  localparam int QUEUE_ENTRIES     = 4;

  // First-grant latency of a demand to an idle port, at every bank
  localparam int LATENCY_LONE      = 7;
  localparam int LATENCY_BOUND     = 14;

  // First-grant demands that a lane takes while other operations wait,
  // before it withholds their priority
  localparam int FIRST_RUN         = 8;

  // First grants that may pass a waiting picked grant, at the bank's merge
  // and again at the output's queues
  localparam int PICKED_PASS_LIMIT = 8;

  // Throughput goals per 1,000 cycles
  localparam int EVENTS_GOAL       = 7900;
  localparam int GRANTS_GOAL       = 5900;

  // Uniform load: cycles before and in the measurement window, and the
  // delay from a grant's transfer to its data-landed event
  localparam int LOAD_WARMUP       = 300;
  localparam int LOAD_CYCLES       = 8000;
  localparam int RETURN_DELAY_MIN  = 10;
  localparam int RETURN_DELAY_MAX  = 30;

  localparam int SLOT_LIMIT_UNITS  = 1023;

  // Slots from here up only take returns that find nothing outstanding
  localparam int FILLER_SLOT       = 120;

  // Traffic generators
  localparam int TRAFFIC_NONE      = 0;
  localparam int TRAFFIC_WORKLOAD  = 1;
  localparam int TRAFFIC_RANDOM    = 2;
  localparam int TRAFFIC_BUSY      = 3;
  localparam int TRAFFIC_STARVE    = 4;
  localparam int TRAFFIC_ECHO      = 5;

  // AHB transfer as issued by the master
  typedef struct {
    bit          sel;
    bit          write;
    bit [31:0]   addr;
    bit [31:0]   wdata;
    bit [2:0]    size;
    bit [1:0]    trans;
    int          id;
  } ahb_request_t;

  // Credit return waiting for an input
  typedef struct {
    int          kind;
    int          port;
    int          slot;
    int          path;
    int          units;
    longint      due;
  } return_t;

  function automatic logic [95:0] event_word(int kind, int port, int slot, int path,
                                             int level, int units);
    logic [95:0] word;
    word        = '0;
    word[1:0]   = kind[1:0];
    word[7:2]   = port[5:0];
    word[14:8]  = slot[6:0];
    word[17:15] = path[2:0];
    word[19:18] = level[1:0];
    word[35:20] = units[15:0];
    return word;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_DEMAND: return "demand";
      KIND_LANDED: return "landed";
      KIND_LOST:   return "lost";
      default:     return "echo";
    endcase
  endfunction

endpackage
