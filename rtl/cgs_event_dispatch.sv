// ============================================================================
// cgs_event_dispatch.sv  Round robin over the queue heads of a lane
// ============================================================================

module cgs_event_dispatch
  import cgs_pkg::*;
#(
  parameter int FIRST_PORT = 0,
  parameter int PORTS      = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [INPUTS-1:0]        head_valid,
  input  bank_event_t [INPUTS-1:0] heads,
  input  logic                     take,
  output logic                     request,
  output bank_event_t              selected,
  output logic [INPUTS-1:0]        pop
);

  localparam int INPUT_BITS = $clog2(INPUTS);

  logic [INPUTS-1:0]     addressed;
  logic [INPUT_BITS-1:0] pointer;
  logic [INPUT_BITS-1:0] chosen;

  // Heads addressed to this lane
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      addressed[i] = head_valid[i] && (3'(heads[i].port - 3'(FIRST_PORT)) < 3'(PORTS));
    end
  end

  cgs_find_next #(.WIDTH(INPUTS)) u_next (
    .request (addressed),
    .pointer (pointer),
    .found   (request),
    .index   (chosen)
  );

  assign selected = heads[chosen];
  assign pop      = take ? (INPUTS'(1) << chosen) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (take) begin
      pointer <= chosen;
    end
  end

endmodule
