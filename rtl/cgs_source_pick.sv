// ============================================================================
// cgs_source_pick.sv  Port and slot round robin of one lane
// ============================================================================

module cgs_source_pick
  import cgs_pkg::*;
#(
  parameter  int PORTS       = 2,
  localparam int INDEX_WIDTH = $clog2(PORTS)
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic [PORTS-1:0][SLOTS-1:0]  ready,
  input  logic [PORTS-1:0]             room,
  input  logic                         queue_free,

  // Grant operations in flight
  input  logic                         memory_busy,
  input  logic [INDEX_WIDTH-1:0]       memory_port,
  input  logic [6:0]                   memory_slot,
  input  logic                         execute_busy,
  input  logic [INDEX_WIDTH-1:0]       execute_port,
  input  logic [6:0]                   execute_slot,

  input  logic                         take,
  output logic                         possible,
  output logic [INDEX_WIDTH-1:0]       port,
  output logic [6:0]                   slot,
  output logic [PORTS-1:0]             port_ready
);

  logic [INDEX_WIDTH-1:0]       port_pointer;
  logic [PORTS-1:0][6:0]        slot_pointer;
  logic [PORTS-1:0][SLOTS-1:0]  available;
  logic [PORTS-1:0]             port_available;
  logic [PORTS-1:0]             eligible;
  logic [PORTS-1:0][6:0]        next_slot;
  logic                         any_port;

  // Ready slots less those in flight, and the next one of each port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [SLOTS-1:0] busy;

    always_comb begin
      busy = '0;
      if (memory_busy && (memory_port == INDEX_WIDTH'(p))) begin
        busy[memory_slot] = 1'b1;
      end
      if (execute_busy && (execute_port == INDEX_WIDTH'(p))) begin
        busy[execute_slot] = 1'b1;
      end
    end

    assign available[p]  = ready[p] & ~busy;
    assign port_ready[p] = |ready[p];
    assign eligible[p]   = port_available[p] && room[p];

    cgs_find_next #(.WIDTH(SLOTS)) u_slot (
      .request (available[p]),
      .pointer (slot_pointer[p]),
      .found   (port_available[p]),
      .index   (next_slot[p])
    );
  end

  // Port round robin
  cgs_find_next #(.WIDTH(PORTS)) u_port (
    .request (eligible),
    .pointer (port_pointer),
    .found   (any_port),
    .index   (port)
  );

  assign possible = any_port && queue_free;
  assign slot     = next_slot[port];

  always_ff @(posedge clk) begin
    if (reset) begin
      port_pointer <= '0;
      slot_pointer <= '0;
    end else if (take) begin
      port_pointer       <= port;
      slot_pointer[port] <= slot;
    end
  end

endmodule
