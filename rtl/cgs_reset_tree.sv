// ============================================================================
// cgs_reset_tree.sv  Reset synchronizers, reset tree and ready flag
// ============================================================================

module cgs_reset_tree
  import cgs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] init_done,
  output logic             bank_rst_n,
  output logic             top_rst_n,
  output logic             bus_rst_n,
  output logic             ready
);

  logic synced_rst_n;

  // Synchronizers
  cgs_sync #(.STAGES(3)) u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (synced_rst_n)
  );

  cgs_sync #(.STAGES(2)) u_bus_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (bus_rst_n)
  );

  // Tree stages, the banks register bank_rst_n once more at their pins
  always_ff @(posedge clk) begin
    bank_rst_n <= synced_rst_n;
    top_rst_n  <= bank_rst_n;
  end

  // Block ready
  always_ff @(posedge clk) begin
    if (!top_rst_n)
      ready <= 1'b0;
    else
      ready <= &init_done;
  end

endmodule
