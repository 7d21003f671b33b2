// ============================================================================
// cgs_find_next.sv  First request after a pointer, wrapping
// ============================================================================

module cgs_find_next #(
  parameter  int WIDTH       = 8,
  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [INDEX_WIDTH-1:0] pointer,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  localparam int SIZE = 1 << INDEX_WIDTH;

  logic [SIZE-1:0] above;
  logic [SIZE-1:0] every;

  // Requests past the pointer, and all requests
  always_comb begin
    above = '0;
    every = '0;
    for (int i = 0; i < WIDTH; i++) begin
      above[i] = request[i] && (INDEX_WIDTH'(i) > pointer);
      every[i] = request[i];
    end
  end

  // Lowest set bit of each, by balanced trees of pairs
  for (genvar l = 0; l <= INDEX_WIDTH; l++) begin : g_level
    localparam int NODES = SIZE >> l;

    logic [NODES-1:0]                  above_any;
    logic [NODES-1:0][INDEX_WIDTH-1:0] above_low;
    logic [NODES-1:0]                  every_any;
    logic [NODES-1:0][INDEX_WIDTH-1:0] every_low;

    if (l == 0) begin : g_leaf
      assign above_any = above;
      assign above_low = '0;
      assign every_any = every;
      assign every_low = '0;
    end else begin : g_node
      for (genvar n = 0; n < NODES; n++) begin : g_pair
        assign above_any[n] = g_level[l-1].above_any[2*n] || g_level[l-1].above_any[2*n+1];
        assign above_low[n] = g_level[l-1].above_any[2*n]
                            ? g_level[l-1].above_low[2*n]
                            : g_level[l-1].above_low[2*n+1] | INDEX_WIDTH'(1 << (l - 1));
        assign every_any[n] = g_level[l-1].every_any[2*n] || g_level[l-1].every_any[2*n+1];
        assign every_low[n] = g_level[l-1].every_any[2*n]
                            ? g_level[l-1].every_low[2*n]
                            : g_level[l-1].every_low[2*n+1] | INDEX_WIDTH'(1 << (l - 1));
      end
    end
  end

  assign found = g_level[INDEX_WIDTH].every_any[0];
  assign index = g_level[INDEX_WIDTH].above_any[0]
               ? g_level[INDEX_WIDTH].above_low[0]
               : g_level[INDEX_WIDTH].every_low[0];

endmodule
