// ============================================================================
// cgs_ingress.sv  Event input buffer, check and bank credits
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

  entry_t            pin_entry;
  entry_t            head;
  logic              head_valid;
  logic              head_pop;
  logic [BANKS-1:0]  credit_ok;

  // Pin side
  assign pin_entry.malformed = |ev_data[EVENT_WIDTH-1:36];
  assign pin_entry.bank      = ev_data[7:5];
  assign pin_entry.body      = {ev_data[35:8], ev_data[4:0]};

  cgs_skid_buffer #(.WIDTH($bits(entry_t))) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .in_valid  (ev_valid),
    .in_ready  (ev_ready),
    .in_data   (pin_entry),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  // Head dispatch, a malformed head leaves without being sent
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_valid[b] = head_valid && !head.malformed && head.bank == 3'(b) && credit_ok[b];
  end

  assign dropped    = head_valid & head.malformed;
  assign head_pop   = dropped | (|bank_valid);
  assign bank_event = head.body;

  // Credit counters
  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [2:0] credit;

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit <= CREDITS;
      else
        credit <= credit + 3'(credit_return[b]) - 3'(bank_valid[b]);
    end

    assign credit_ok[b] = |credit;
  end

endmodule
