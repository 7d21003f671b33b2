// ============================================================================
// cgs_pkg.sv  Shared widths and descriptor fields
// ============================================================================

package cgs_pkg;

  // Sizes
  localparam int BANKS         = 8;
  localparam int INPUTS        = 8;
  localparam int PORTS_PER_BANK = 8;
  localparam int SLOTS         = 128;
  localparam int PATHS         = 8;

  // Top-level descriptors
  localparam int EVENT_WIDTH   = 96;
  localparam int GRANT_WIDTH   = 64;

  // Event kinds
  localparam logic [1:0] KIND_DEMAND  = 2'd0;
  localparam logic [1:0] KIND_LANDED  = 2'd1;
  localparam logic [1:0] KIND_LOST    = 2'd2;
  localparam logic [1:0] KIND_ECHO    = 2'd3;

  // Event as carried on the spine, 33 bits
  typedef struct packed {
    logic [15:0] units;
    logic [1:0]  level;
    logic [2:0]  path;
    logic [6:0]  slot;
    logic [2:0]  port;
    logic [1:0]  kind;
  } bank_event_t;

  localparam int BANK_EVENT_WIDTH = $bits(bank_event_t);

  // Event as a lane takes it at dispatch. Its other fields are read from
  // its queue entry in the memory stage.
  typedef struct packed {
    logic [6:0] slot;
    logic [2:0] port;
    logic [1:0] kind;
  } taken_event_t;

  // Grant as sent by a bank, 24 bits
  typedef struct packed {
    logic        age_bit;
    logic [9:0]  units;
    logic [2:0]  path;
    logic [6:0]  slot;
    logic [2:0]  port;
  } bank_grant_t;

  localparam int BANK_GRANT_WIDTH = $bits(bank_grant_t);

  // Grant on the bank's output port, 25 bits, with its class: high for a
  // first grant, low for a picked grant
  typedef struct packed {
    logic        first;
    bank_grant_t grant;
  } bank_link_t;

  // Slot entry, 128 bits over two SRAMs
  typedef struct packed {
    logic [7:0][1:0] congestion;
    logic [7:0][5:0] deficit;
    logic [7:0][3:0] weight;
    logic [2:0]      pointer;
    logic [8:0]      last;
    logic [9:0]      outstanding;
    logic [9:0]      requested;
  } entry_t;

  localparam int ENTRY_WIDTH   = $bits(entry_t);
  localparam int SLOT_LIMIT    = 1023;

  // Configuration widths
  localparam int CREDIT_WIDTH   = 10;
  localparam int CAPACITY_WIDTH = 16;
  localparam int TIMEOUT_WIDTH  = 8;
  localparam int AGE_WIDTH      = 9;

  // Bank cycle count, stamped into each event queue entry as its arrival
  localparam int ARRIVAL_WIDTH  = 5;

endpackage
