// ============================================================================
// ingress_held_proof.sv  Test input, input register valid bit and reset
// ============================================================================

// One event input behind the reset tree, as the top connects it. The
// shadow register follows the transfers alone, as a valid bit without a
// reset would. With the input enabled from the tree stage ahead of the
// internal reset, no event is accepted in a cycle that applies the reset,
// so the two agree from the third edge on, whatever the start state. With
// TREE_ENABLE low the input takes the ready flag alone, and they can differ.
module ingress_held_proof
  import cgs_pkg::*;
#(
  parameter bit TREE_ENABLE = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANKS-1:0]       init_done,
  input  logic                   ev_valid,
  input  logic [EVENT_WIDTH-1:0] ev_data,
  input  logic [BANKS-1:0]       credit_return
);

  logic             bank_rst_n;
  logic             top_rst_n;
  logic             bus_rst_n;
  logic             ready;
  logic             enable;
  logic             ev_ready;
  logic [BANKS-1:0] bank_valid;
  bank_event_t      bank_event;
  logic             dropped;
  logic             shadow;
  logic [1:0]       edges = 2'd0;

  cgs_reset_tree u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_done  (init_done),
    .bank_rst_n (bank_rst_n),
    .top_rst_n  (top_rst_n),
    .bus_rst_n  (bus_rst_n),
    .ready      (ready)
  );

  assign enable = TREE_ENABLE ? (ready & bank_rst_n) : ready;

  cgs_ingress u_ingress (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .enable        (enable),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .credit_return (credit_return),
    .bank_valid    (bank_valid),
    .bank_event    (bank_event),
    .dropped       (dropped)
  );

  always_ff @(posedge clk) begin
    shadow <= ev_valid && ev_ready;
    if (edges != 2'd3)
      edges <= edges + 2'd1;
  end

  always_comb
    if (edges >= 2'd2)
      equal_held: assert (shadow == u_ingress.held_valid);

endmodule
