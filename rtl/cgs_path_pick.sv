// ============================================================================
// cgs_path_pick.sv  Deficit-weighted round robin over the paths
// ============================================================================

module cgs_path_pick
  import cgs_pkg::*;
(
  input  logic [PATHS-1:0][5:0] deficit,
  input  logic [PATHS-1:0][3:0] weight,
  input  logic [2:0]            pointer,
  input  logic [PATHS-1:0][3:0] configured,
  output logic [2:0]            path,
  output logic [PATHS-1:0][5:0] deficit_out,
  output logic [PATHS-1:0][3:0] weight_out
);

  logic [PATHS-1:0] nonzero;
  logic             covered;
  logic [2:0]       next_path;
  logic [2:0]       refill_path;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      nonzero[p] = |deficit[p];
    end
  end

  cgs_find_next #(.WIDTH(PATHS)) u_next (
    .request (nonzero),
    .pointer (pointer),
    .found   (covered),
    .index   (next_path)
  );

  // After a refill every deficit is at least one
  assign refill_path = pointer + 3'd1;

  assign path = covered ? next_path : refill_path;

  // Both outcomes side by side, chosen at the end
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [3:0] stepped;
      logic [5:0] spent;
      logic [5:0] refilled;

      if (weight[p] < configured[p]) begin
        stepped = weight[p] + 4'd1;
      end else if (weight[p] > configured[p]) begin
        stepped = weight[p] - 4'd1;
      end else begin
        stepped = weight[p];
      end

      spent = (next_path == 3'(p)) ? deficit[p] - 6'd1 : deficit[p];

      // Every deficit is zero on a refill, so each one refills to its weight
      refilled = (refill_path == 3'(p)) ? 6'(weight[p]) - 6'd1 : 6'(weight[p]);

      deficit_out[p] = covered ? spent : refilled;
      weight_out[p]  = covered ? weight[p] : stepped;
    end
  end

endmodule
