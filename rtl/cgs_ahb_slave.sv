// ============================================================================
// cgs_ahb_slave.sv  AHB-Lite register slave
// ============================================================================

module cgs_ahb_slave
  import cgs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bus_rst_n,
  input  logic                      ready,

  // AHB-Lite
  input  logic                      ahb_hsel,
  input  logic [7:2]                ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,

  // Register contents
  input  logic [31:0]               time_value,
  input  logic [31:0]               malformed_count,
  input  logic [31:0]               clipped_count,
  input  logic [31:0]               empty_count,
  input  logic [31:0]               reclaimed_count,
  output logic [CREDIT_WIDTH-1:0]   credit_size,
  output logic [CAPACITY_WIDTH-1:0] pool_capacity,
  output logic [TIMEOUT_WIDTH-1:0]  timeout,
  output logic [15:0]               prescale,
  output logic [31:0]               weights
);

  // Register map, word addresses
  localparam logic [5:0] ADDR_ID            = 6'h00;
  localparam logic [5:0] ADDR_CREDIT_SIZE   = 6'h01;
  localparam logic [5:0] ADDR_POOL_CAPACITY = 6'h02;
  localparam logic [5:0] ADDR_TIMEOUT       = 6'h03;
  localparam logic [5:0] ADDR_PRESCALE      = 6'h04;
  localparam logic [5:0] ADDR_WEIGHTS       = 6'h05;
  localparam logic [5:0] ADDR_STATUS        = 6'h06;
  localparam logic [5:0] ADDR_TIME          = 6'h07;
  localparam logic [5:0] ADDR_MALFORMED     = 6'h08;
  localparam logic [5:0] ADDR_CLIPPED       = 6'h09;
  localparam logic [5:0] ADDR_EMPTY_PICKS   = 6'h0A;
  localparam logic [5:0] ADDR_RECLAIMED     = 6'h0B;

  localparam logic [31:0] BLOCK_ID   = 32'h4F43_4753;
  localparam logic [2:0]  SIZE_WORD  = 3'b010;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_HOLD,
    STATE_DONE,
    STATE_ERROR,
    STATE_ERROR_END,
    STATE_REFUSE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        transfer;
  logic [1:0]  view_idle;
  logic        capture;
  logic        address_write;
  logic [5:0]  address;
  logic [2:0]  address_size;
  logic        finish;
  logic        write_enable;
  logic [31:0] read_value;
  logic        unused_htrans;

  // BUSY counts as IDLE, so only the upper bit of HTRANS matters
  assign transfer      = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign unused_htrans = ahb_htrans[0];

  // Transfer state, not reset. After two edges of the view that sampled no
  // transfer, the state can be neither REFUSE nor ERROR, so the next state
  // is then set from the transfer alone, as the case would set it. The pins
  // see no change, but a four-state run from power-up finds the state known,
  // which the case alone cannot give it.
  always_comb begin
    state_next = state;
    if (!bus_rst_n && view_idle == 2'b11)
      state_next = transfer ? STATE_REFUSE : STATE_IDLE;
    else if (!bus_rst_n)
      case (state)
        STATE_REFUSE: state_next = STATE_ERROR;
        STATE_ERROR:  state_next = STATE_ERROR_END;
        default:      state_next = transfer ? STATE_REFUSE : STATE_IDLE;
      endcase
    else
      case (state)
        STATE_HOLD:   if (ready) state_next = address_size == SIZE_WORD ? STATE_DONE : STATE_ERROR;
        STATE_REFUSE: state_next = STATE_HOLD;
        STATE_ERROR:  state_next = STATE_ERROR_END;
        default:      state_next = transfer ? STATE_HOLD : STATE_IDLE;
      endcase
  end

  // A transfer sampled in the bus reset view gets one wait state and then
  // the two-cycle ERROR response. The wait state tells whether the view
  // still lasts. If it has ended, the transfer was sampled at the view's last
  // edge, after the pin had risen, and is held as usual.
  always_ff @(posedge clk) begin
    state     <= state_next;
    ahb_hresp <= state_next == STATE_ERROR || state_next == STATE_ERROR_END;
    view_idle <= {view_idle[0], ~bus_rst_n & ~transfer};
  end

  // Ready is forced high in the view for a transfer held from before it, so
  // that the master's IDLE replaces it. It is decoded from the state
  // register rather than registered itself, so that a transfer sampled at
  // the edge that ends the view waits in its first data-phase cycle.
  assign ahb_hreadyout = (~bus_rst_n & state == STATE_HOLD) |
                         (state != STATE_HOLD && state != STATE_ERROR && state != STATE_REFUSE);

  // Address phase, never reset
  assign capture = ahb_hreadyout | ~bus_rst_n;

  always_ff @(posedge clk) begin
    if (capture) begin
      address_write <= ahb_hwrite;
      address       <= ahb_haddr;
      address_size  <= ahb_hsize;
    end
  end

  // Read data
  always_comb begin
    case (address)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_CREDIT_SIZE:   read_value = 32'(credit_size);
      ADDR_POOL_CAPACITY: read_value = 32'(pool_capacity);
      ADDR_TIMEOUT:       read_value = 32'(timeout);
      ADDR_PRESCALE:      read_value = 32'(prescale);
      ADDR_WEIGHTS:       read_value = weights;
      ADDR_STATUS:        read_value = 32'(ready);
      ADDR_TIME:          read_value = time_value;
      ADDR_MALFORMED:     read_value = malformed_count;
      ADDR_CLIPPED:       read_value = clipped_count;
      ADDR_EMPTY_PICKS:   read_value = empty_count;
      ADDR_RECLAIMED:     read_value = reclaimed_count;
      default:            read_value = '0;
    endcase
  end

  assign finish = bus_rst_n && state == STATE_HOLD && ready && address_size == SIZE_WORD;

  always_ff @(posedge clk)
    ahb_hrdata <= finish && !address_write ? read_value : '0;

  // Writes take the data of the last data-phase cycle
  assign write_enable = bus_rst_n && state == STATE_DONE && address_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_size   <= 10'd16;
      pool_capacity <= 16'd1024;
      timeout       <= 8'd100;
      prescale      <= 16'd1050;
      weights       <= 32'h4444_4444;
    end else if (write_enable) begin
      case (address)
        ADDR_CREDIT_SIZE:   credit_size   <= ahb_hwdata[CREDIT_WIDTH-1:0];
        ADDR_POOL_CAPACITY: pool_capacity <= ahb_hwdata[CAPACITY_WIDTH-1:0];
        ADDR_TIMEOUT:       timeout       <= ahb_hwdata[TIMEOUT_WIDTH-1:0];
        ADDR_PRESCALE:      prescale      <= ahb_hwdata[15:0];
        ADDR_WEIGHTS:       weights       <= ahb_hwdata;
        default:            ;
      endcase
    end
  end

endmodule
