// ============================================================================
// cgs_event_dispatch.sv  Choice among the queue heads of a lane
// ============================================================================

// A head is a first-grant demand when it carries the first-grant class, which
// its queue fixed as it entered, addresses a port of the lane whose pool has
// room, and the lane has a free first-grant entry. First-grant demands are
// chosen by a round robin of their own, ahead of the other heads unless the
// lane withholds the priority, and the round robin over all heads addressed
// to the lane moves only when it is taken, so the priority does not change
// the order in which the other events are served.

module cgs_event_dispatch
  import cgs_pkg::*;
#(
  parameter  int FIRST_PORT  = 0,
  parameter  int PORTS       = 2,
  localparam int INDEX_WIDTH = $clog2(PORTS)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [INPUTS-1:0]        head_valid,
  input  bank_event_t [INPUTS-1:0] heads,
  input  logic [INPUTS-1:0]        head_first,
  input  logic [PORTS-1:0]         port_room,
  input  logic                     first_free,
  input  logic                     withhold,
  input  logic                     take,
  output logic                     request,
  output logic                     second_request,
  output logic                     first_request,
  output bank_event_t              selected,
  output logic                     selected_first,
  output logic [INPUTS-1:0]        pop
);

  localparam int INPUT_BITS = $clog2(INPUTS);

  logic [INPUTS-1:0]     addressed;
  logic [INPUTS-1:0]     first_demand;
  logic [INPUT_BITS-1:0] event_pointer;
  logic [INPUT_BITS-1:0] first_pointer;
  logic [INPUT_BITS-1:0] event_chosen;
  logic [INPUT_BITS-1:0] first_chosen;
  logic                  first_found;
  logic [INPUT_BITS-1:0] chosen;

  // Heads addressed to this lane, and those that are first-grant demands
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      logic [2:0]             local_port;
      logic [INDEX_WIDTH-1:0] index;
      local_port      = 3'(heads[i].port - 3'(FIRST_PORT));
      index           = INDEX_WIDTH'(local_port);
      addressed[i]    = head_valid[i] && (local_port < 3'(PORTS));
      first_demand[i] = addressed[i] && head_first[i] && port_room[index];
    end
  end

  cgs_find_next #(.WIDTH(INPUTS)) u_event_next (
    .request (addressed),
    .pointer (event_pointer),
    .found   (request),
    .index   (event_chosen)
  );

  cgs_find_next #(.WIDTH(INPUTS)) u_first_next (
    .request (first_demand),
    .pointer (first_pointer),
    .found   (first_found),
    .index   (first_chosen)
  );

  // At least two heads addressed to the lane
  assign second_request = |(addressed & (addressed - INPUTS'(1)));
  assign first_request  = first_found && first_free && !withhold;
  assign chosen         = first_request ? first_chosen : event_chosen;
  assign selected       = heads[chosen];
  assign selected_first = first_demand[chosen] && first_free;
  assign pop            = take ? (INPUTS'(1) << chosen) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pointer <= '0;
      first_pointer <= '0;
    end else if (take) begin
      if (first_request) begin
        first_pointer <= first_chosen;
      end else begin
        event_pointer <= event_chosen;
      end
    end
  end

endmodule
