// ============================================================================
// dispatch_take_proof_bank.sv  Test input, abstract bank for the top proof
// ============================================================================

// Source of free values, cut in the script. An undriven output would read
// as a separate unknown at each of its loads.
(* blackbox *)
module dispatch_take_free (
  output logic [47:0] value
);
endmodule

// The outputs are free in every step of the formal run. The initialisation
// flag is held only to the facts that the bank's own proof asserts, and the
// events that the top sends are checked against the rule that the bank's
// proof assumes.
module cgs_bank
  import cgs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [INPUTS-1:0]                    ev_valid,
  input  logic [INPUTS*BANK_EVENT_WIDTH-1:0]   ev_data,
  output logic [INPUTS-1:0]                    ev_credit,
  output logic                                 gnt_valid,
  output bank_link_t                           gnt_data,
  input  logic                                 gnt_credit,
  input  logic                                 gnt_first_credit,
  input  logic                                 gnt_delivered,
  input  logic                                 gnt_delivered_age,
  input  logic [CREDIT_WIDTH-1:0]              cfg_credit_size,
  input  logic [CAPACITY_WIDTH-1:0]            cfg_pool_capacity,
  input  logic [TIMEOUT_WIDTH-1:0]             cfg_timeout,
  input  logic [31:0]                          cfg_weights,
  input  logic                                 tick,
  output logic                                 init_done,
  output logic [2:0]                           count_clipped,
  output logic [2:0]                           count_empty,
  output logic [2:0]                           count_reclaimed,
  input  logic                                 scan_en,
  input  logic [3:0]                           scan_in,
  output logic [3:0]                           scan_out
);

  logic [47:0] free;

  dispatch_take_free u_free (.value(free));

  assign {init_done, ev_credit, gnt_valid, gnt_data,
          count_clipped, count_empty, count_reclaimed, scan_out} = free;

  logic done_cleared;
  logic done_kept;
  logic events_held;

  dispatch_take_contract u_contract (
    .clk          (clk),
    .rst_n        (rst_n),
    .ev_valid     (ev_valid),
    .init_done    (init_done),
    .done_cleared (done_cleared),
    .done_kept    (done_kept),
    .events_held  (events_held)
  );

  always_comb begin
    assume (done_cleared);
    assume (done_kept);
    events_rule: assert (events_held);
  end

endmodule
