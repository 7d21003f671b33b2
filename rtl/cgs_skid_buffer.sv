// ============================================================================
// cgs_skid_buffer.sv  Two-entry skid buffer with registered ready
// ============================================================================

module cgs_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             main_load;
  logic             spare_valid_next;

  assign accept           = in_valid & in_ready;
  assign main_load        = ~out_valid | out_ready;
  assign spare_valid_next = ~main_load & (spare_valid | accept);

  // Valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_load)
        out_valid <= spare_valid | accept;
      spare_valid <= spare_valid_next;
      in_ready    <= enable & ~spare_valid_next;
    end
  end

  // Data, the spare entry takes every accepted word so out_ready loads only out_data
  always_ff @(posedge clk) begin
    if (main_load)
      out_data <= spare_valid ? spare_data : in_data;
    if (accept)
      spare_data <= in_data;
  end

endmodule
