// ============================================================================
// cgs_grant_merge.sv  Lane grant merge into the bank grant register
// ============================================================================

module cgs_grant_merge
  import cgs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [LANES-1:0]        first_valid,
  input  bank_grant_t [LANES-1:0] first_head,
  output logic [LANES-1:0]        first_pop,
  input  logic [LANES-1:0]        queue_valid,
  input  bank_grant_t [LANES-1:0] queue_head,
  output logic [LANES-1:0]        queue_pop,

  input  logic                    delivered,
  output logic                    grant_valid,
  output bank_grant_t             grant
);

  localparam int LANE_BITS     = (LANES > 1) ? $clog2(LANES) : 1;
  // Six credits cover the top's four-entry grant queue and two-entry skid
  localparam int START_CREDITS = 6;

  logic [LANE_BITS-1:0] first_pointer;
  logic [LANE_BITS-1:0] queue_pointer;
  logic [LANE_BITS-1:0] first_lane;
  logic [LANE_BITS-1:0] queue_lane;
  logic                 first_any;
  logic                 queue_any;
  logic [2:0]           credits;
  logic                 has_credit;
  logic                 send_first;
  logic                 send_queue;

  cgs_find_next #(.WIDTH(LANES)) u_first (
    .request (first_valid),
    .pointer (first_pointer),
    .found   (first_any),
    .index   (first_lane)
  );

  cgs_find_next #(.WIDTH(LANES)) u_queue (
    .request (queue_valid),
    .pointer (queue_pointer),
    .found   (queue_any),
    .index   (queue_lane)
  );

  // First grants go ahead of the grant queues
  assign has_credit = credits != 3'd0;
  assign send_first = has_credit && first_any;
  assign send_queue = has_credit && !first_any && queue_any;

  assign first_pop = send_first ? (LANES'(1) << first_lane) : '0;
  assign queue_pop = send_queue ? (LANES'(1) << queue_lane) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pointer <= '0;
      queue_pointer <= '0;
      credits       <= 3'(START_CREDITS);
      grant_valid   <= 1'b0;
    end else begin
      if (send_first) begin
        first_pointer <= first_lane;
      end
      if (send_queue) begin
        queue_pointer <= queue_lane;
      end
      credits     <= credits - 3'(send_first || send_queue) + 3'(delivered);
      grant_valid <= send_first || send_queue;
    end
  end

  // Grant data is qualified by the valid bit
  always_ff @(posedge clk) begin
    if (send_first) begin
      grant <= first_head[first_lane];
    end else if (send_queue) begin
      grant <= queue_head[queue_lane];
    end
  end

endmodule
