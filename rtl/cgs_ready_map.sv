// ============================================================================
// cgs_ready_map.sv  Ready bits of the slots of one port
// ============================================================================

module cgs_ready_map
  import cgs_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [6:0]       slot,
  input  logic             value,
  output logic [SLOTS-1:0] ready
);

  localparam int GROUP  = 16;
  localparam int GROUPS = SLOTS / GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             selected;
    logic             gated_clk;
    logic [GROUP-1:0] bits;

    assign selected = write && (slot[6:4] == 3'(g));

    cgs_clock_gate u_gate (
      .clk         (clk),
      .enable      (selected || reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        bits <= '0;
      end else if (selected) begin
        bits[slot[3:0]] <= value;
      end
    end

    assign ready[g*GROUP +: GROUP] = bits;
  end

endmodule
