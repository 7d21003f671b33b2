// ============================================================================
// cgs_event_spine.sv  Event broadcast to the bank rows
// ============================================================================

module cgs_event_spine
  import cgs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  bank_event_t [INPUTS-1:0]           events,
  input  logic [INPUTS-1:0][BANKS-1:0]       valid,
  output logic [INPUTS*BANK_EVENT_WIDTH-1:0] south_data,
  output logic [INPUTS*BANK_EVENT_WIDTH-1:0] north_data,
  output logic [BANKS-1:0][INPUTS-1:0]       bank_valid
);

  // Rows 0 and 1 hold the lower half of the banks
  localparam int SOUTH_BANKS = BANKS / 2;
  localparam int NORTH_BANKS = BANKS - SOUTH_BANKS;

  logic [SOUTH_BANKS-1:0][INPUTS-1:0] south_valid;
  logic [NORTH_BANKS-1:0][INPUTS-1:0] north_valid;
  logic [NORTH_BANKS-1:0][INPUTS-1:0] north_valid_next;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int b = 0; b < SOUTH_BANKS; b++)
        south_valid[b][i] = valid[i][b];
      for (int b = 0; b < NORTH_BANKS; b++)
        north_valid_next[b][i] = valid[i][SOUTH_BANKS+b];
    end
  end

  // Rows 0 and 1, straight from the input heads
  assign south_data = events;

  // Spine stage between rows 1 and 2
  always_ff @(posedge clk)
    north_data <= events;

  always_ff @(posedge clk) begin
    if (!rst_n)
      north_valid <= '0;
    else
      north_valid <= north_valid_next;
  end

  assign bank_valid = {north_valid, south_valid};

endmodule
