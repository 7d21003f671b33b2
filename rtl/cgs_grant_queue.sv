// ============================================================================
// cgs_grant_queue.sv  Grant queue of one lane
// ============================================================================

module cgs_grant_queue #(
  parameter  int DEPTH         = 4,
  parameter  int WIDTH         = 24,
  localparam int POINTER_WIDTH = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // The tail entry is written whenever a grant operation is in execute,
  // and the grant is kept only when commit follows.
  input  logic                   write,
  input  logic                   commit,
  input  logic [WIDTH-1:0]       grant,

  input  logic                   pop,
  output logic                   valid,
  output logic [WIDTH-1:0]       head,
  output logic [POINTER_WIDTH:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    head_pointer;
  logic [POINTER_WIDTH-1:0]    tail_pointer;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    cgs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && (tail_pointer == POINTER_WIDTH'(e))) || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= grant;
    end

    assign entries[e] = stored;
  end

  assign valid = count != '0;
  assign head  = entries[head_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count        <= '0;
    end else begin
      if (commit) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (pop) begin
        head_pointer <= head_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(commit) - (POINTER_WIDTH + 1)'(pop);
    end
  end

endmodule
