// ============================================================================
// cgs_counter.sv  Saturating sum of per-cycle counts
// ============================================================================

module cgs_counter #(
  parameter int SOURCES = 8,
  parameter int WIDTH   = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SOURCES-1:0][WIDTH-1:0]  counts,
  output logic [31:0]                    value
);

  localparam int SUM_WIDTH = $clog2(SOURCES * ((1 << WIDTH) - 1) + 1);

  logic [SOURCES-1:0][WIDTH-1:0] counts_captured;
  logic [SUM_WIDTH-1:0]          sum;
  logic [SUM_WIDTH-1:0]          sum_captured;
  logic [32:0]                   total;

  always_comb begin
    sum = '0;
    for (int s = 0; s < SOURCES; s++)
      sum = sum + SUM_WIDTH'(counts_captured[s]);
  end

  assign total = {1'b0, value} + 33'(sum_captured);

  // Capture, sum and accumulate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts_captured <= '0;
      sum_captured    <= '0;
      value           <= '0;
    end else begin
      counts_captured <= counts;
      sum_captured    <= sum;
      value           <= total[32] ? '1 : total[31:0];
    end
  end

endmodule
