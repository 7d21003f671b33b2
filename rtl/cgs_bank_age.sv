// ============================================================================
// cgs_bank_age.sv  Bank age and undelivered grant counts
// ============================================================================

module cgs_bank_age
  import cgs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 tick,
  input  logic [LANES-1:0]     formed,
  input  logic                 delivered,
  input  logic                 delivered_age,
  output logic [AGE_WIDTH-1:0] age
);

  localparam int COUNT_WIDTH = 6;

  // Grants formed in the previous cycle carry the parity that the age had
  // then. They are counted now, and checked beside the counters before the
  // age may move.

  logic [1:0][COUNT_WIDTH-1:0] undelivered;
  logic [COUNT_WIDTH-1:0]      fresh;
  logic                        fresh_parity;
  logic                        other_parity;
  logic                        other_clear;
  logic                        advance;

  always_comb begin
    fresh = '0;
    for (int l = 0; l < LANES; l++) begin
      fresh = fresh + COUNT_WIDTH'(formed[l]);
    end
  end

  assign other_parity = !age[0];
  assign other_clear  = (undelivered[other_parity] == '0)
                     && !((fresh != '0) && (fresh_parity == other_parity));
  assign advance      = tick && other_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      age          <= '0;
      fresh_parity <= 1'b0;
      undelivered  <= '0;
    end else begin
      age          <= age + AGE_WIDTH'(advance);
      fresh_parity <= age[0];
      for (int b = 0; b < 2; b++) begin
        undelivered[b] <= undelivered[b]
                        + ((fresh_parity == 1'(b)) ? fresh : '0)
                        - COUNT_WIDTH'(delivered && (delivered_age == 1'(b)));
      end
    end
  end

endmodule
