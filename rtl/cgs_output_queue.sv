// ============================================================================
// cgs_output_queue.sv  Top grant queue, passed through when empty
// ============================================================================

module cgs_output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     empty;
  logic                     push;
  logic                     pop;
  logic [WIDTH-1:0]         stored [DEPTH];

  assign empty     = count == '0;
  assign out_valid = ~empty | in_valid;
  assign out_data  = empty ? in_data : stored[read_pointer];
  assign push      = in_valid & ~(empty & out_ready);
  assign pop       = ~empty & out_ready;

  // Pointers and count, DEPTH is a power of two. The bank sends a grant only
  // with a credit, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
    end
  end

  // Entries behind clock gates, opened during reset as well
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    cgs_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_WIDTH'(k)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= in_data;

    assign stored[k] = entry;
  end

endmodule
