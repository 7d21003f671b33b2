// ============================================================================
// cgs_config_broadcast.sv  Effective configuration values for the banks
// ============================================================================

module cgs_config_broadcast
  import cgs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [CREDIT_WIDTH-1:0]   credit_size,
  input  logic [CAPACITY_WIDTH-1:0] pool_capacity,
  input  logic [TIMEOUT_WIDTH-1:0]  timeout,
  input  logic [15:0]               prescale,
  input  logic [31:0]               weights,
  input  logic                      tick,
  output logic [CREDIT_WIDTH-1:0]   cfg_credit_size,
  output logic [CAPACITY_WIDTH-1:0] cfg_pool_capacity,
  output logic [TIMEOUT_WIDTH-1:0]  cfg_timeout,
  output logic [31:0]               cfg_weights,
  output logic                      cfg_tick,
  output logic [15:0]               prescale_last
);

  // Lower limits
  localparam logic [TIMEOUT_WIDTH-1:0] TIMEOUT_MIN  = 8'd2;
  localparam logic [15:0]              PRESCALE_MIN = 16'd64;

  // Effective values of the register reset values
  localparam logic [CREDIT_WIDTH-1:0]   CREDIT_RESET        = 10'd16;
  localparam logic [CAPACITY_WIDTH-1:0] CAPACITY_RESET      = 16'd1024;
  localparam logic [TIMEOUT_WIDTH-1:0]  TIMEOUT_RESET       = 8'd100;
  localparam logic [31:0]               WEIGHTS_RESET       = 32'h4444_4444;
  localparam logic [15:0]               PRESCALE_LAST_RESET = 16'd1049;

  logic [CREDIT_WIDTH-1:0]  credit_effective;
  logic [TIMEOUT_WIDTH-1:0] timeout_effective;
  logic [15:0]              prescale_effective;
  logic [31:0]              weights_effective;

  // Values that act as others
  assign credit_effective   = credit_size == '0 ? CREDIT_WIDTH'(1) : credit_size;
  assign timeout_effective  = timeout < TIMEOUT_MIN ? TIMEOUT_MIN : timeout;
  assign prescale_effective = prescale < PRESCALE_MIN ? PRESCALE_MIN : prescale;

  always_comb begin
    for (int p = 0; p < PATHS; p++)
      weights_effective[4*p +: 4] = weights[4*p +: 4] == 4'd0 ? 4'd1 : weights[4*p +: 4];
  end

  // First broadcast stage, the bank pins are the second
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_credit_size   <= CREDIT_RESET;
      cfg_pool_capacity <= CAPACITY_RESET;
      cfg_timeout       <= TIMEOUT_RESET;
      cfg_weights       <= WEIGHTS_RESET;
      cfg_tick          <= 1'b0;
      prescale_last     <= PRESCALE_LAST_RESET;
    end else begin
      cfg_credit_size   <= credit_effective;
      cfg_pool_capacity <= pool_capacity;
      cfg_timeout       <= timeout_effective;
      cfg_weights       <= weights_effective;
      cfg_tick          <= tick;
      prescale_last     <= prescale_effective - 1'b1;
    end
  end

endmodule
