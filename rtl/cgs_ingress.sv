// ============================================================================
// cgs_ingress.sv  Event input register, check and bank credits
// ============================================================================

module cgs_ingress
  import cgs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   ev_valid,
  output logic                   ev_ready,
  input  logic [EVENT_WIDTH-1:0] ev_data,
  input  logic [BANKS-1:0]       credit_return,
  output logic [BANKS-1:0]       bank_valid,
  output bank_event_t            bank_event,
  output logic                   dropped
);

  // Free entries of each bank's event queue for this input
  localparam logic [2:0] CREDITS = 3'd4;

  typedef struct packed {
    logic        malformed;
    logic [2:0]  bank;
    bank_event_t body;
  } entry_t;

  entry_t           pin_entry;
  logic             accept;
  logic             held_valid;
  entry_t           held;
  logic [BANKS-1:0] room_idle;
  logic [BANKS-1:0] room_taken;

  // Pin side
  assign pin_entry.malformed = |ev_data[EVENT_WIDTH-1:36];
  assign pin_entry.bank      = ev_data[7:5];
  assign pin_entry.body      = {ev_data[35:8], ev_data[4:0]};

  assign accept = ev_valid && ev_ready;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held <= pin_entry;
    end
  end

  // Every accepted event is sent in the next cycle, and a malformed one
  // leaves without being sent
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = held_valid && !held.malformed && held.bank == 3'(b);
    end
  end

  assign dropped    = held_valid && held.malformed;
  assign bank_event = held.body;

  // --------------------------------------------------------------------------
  // Credit counters
  // --------------------------------------------------------------------------

  // Room for an event accepted in the next cycle, counted with and without
  // one for the bank that this cycle's event addresses, so that the late
  // credit return only selects between comparisons of registered counts
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [2:0] credit;
    logic [2:0] kept;

    assign kept = credit - 3'(bank_valid[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= CREDITS;
      end else begin
        credit <= kept + 3'(credit_return[b]);
      end
    end

    assign room_idle[b]  = credit_return[b] || (kept != 3'd0);
    assign room_taken[b] = credit_return[b] ? (kept != 3'd0) : (kept > 3'd1);
  end

  // Room with one for this cycle's event implies room without it, so only
  // the event's bank needs the first. A malformed event counts against the
  // bank of its port field here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= enable && (&room_idle) && (!accept || room_taken[pin_entry.bank]);
    end
  end

endmodule
