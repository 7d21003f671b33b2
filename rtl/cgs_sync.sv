// ============================================================================
// cgs_sync.sv  Synchronizer for asynchronous inputs
// ============================================================================

module cgs_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  // No reset, since the reset pin itself passes through here
  always_ff @(posedge clk)
    stage <= STAGES'({stage, data_in});

  assign data_out = stage[STAGES-1];

endmodule
