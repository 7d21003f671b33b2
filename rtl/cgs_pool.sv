// ============================================================================
// cgs_pool.sv  Used credit and room of each lane port
// ============================================================================

module cgs_pool
  import cgs_pkg::*;
#(
  parameter  int PORTS       = 2,
  localparam int INDEX_WIDTH = $clog2(PORTS)
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic [CREDIT_WIDTH-1:0]   credit_size,
  input  logic [CREDIT_WIDTH-1:0]   credit_size_next,
  input  logic [CAPACITY_WIDTH-1:0] pool_capacity_next,

  input  logic                      reserve,
  input  logic [INDEX_WIDTH-1:0]    reserve_port,
  input  logic                      give_back,
  input  logic [INDEX_WIDTH-1:0]    give_back_port,
  input  logic [9:0]                give_back_units,

  output logic [PORTS-1:0]          room
);

  localparam int SUM_WIDTH = CAPACITY_WIDTH + 2;

  logic [PORTS-1:0][CAPACITY_WIDTH-1:0] used;

  // The room flag for the next cycle is formed from registered terms with
  // and without this cycle's reservation, so the late reserve only selects.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                      reserved_here;
    logic [CAPACITY_WIDTH-1:0] base;
    logic [CAPACITY_WIDTH-1:0] used_with;
    logic                      room_with;
    logic                      room_without;

    assign reserved_here = reserve && (reserve_port == INDEX_WIDTH'(p));

    assign base = (give_back && (give_back_port == INDEX_WIDTH'(p)))
                ? used[p] - CAPACITY_WIDTH'(give_back_units)
                : used[p];

    assign used_with = base + CAPACITY_WIDTH'(credit_size);

    assign room_with = SUM_WIDTH'(base) + SUM_WIDTH'(credit_size) + SUM_WIDTH'(credit_size_next)
                       <= SUM_WIDTH'(pool_capacity_next);
    assign room_without = SUM_WIDTH'(base) + SUM_WIDTH'(credit_size_next)
                          <= SUM_WIDTH'(pool_capacity_next);

    always_ff @(posedge clk) begin
      if (reset) begin
        used[p] <= '0;
        room[p] <= 1'b0;
      end else begin
        used[p] <= reserved_here ? used_with : base;
        room[p] <= reserved_here ? room_with : room_without;
      end
    end
  end

endmodule
