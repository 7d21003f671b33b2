// ============================================================================
// cgs_grant_merge.sv  Lane grant merge into the bank grant register
// ============================================================================

// Two classes of grant leave the bank: first grants, from the lanes'
// first-grant queues, and picked grants, from the lanes' grant queues. Each
// class has a queue of its own in the top and credits of its own here, so a
// first grant never waits for room behind picked grants (C9). First grants go
// first, the one whose demand arrived earliest, and a picked grant that was
// passed over in each of the last eight cycles goes ahead of them, which
// bounds its wait.

module cgs_grant_merge
  import cgs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [ARRIVAL_WIDTH-1:0]            count,

  input  logic [LANES-1:0]                    first_valid,
  input  bank_grant_t [LANES-1:0]             first_head,
  input  logic [LANES-1:0][ARRIVAL_WIDTH-1:0] first_arrival,
  output logic [LANES-1:0]                    first_pop,
  input  logic [LANES-1:0]                    queue_valid,
  input  bank_grant_t [LANES-1:0]             queue_head,
  output logic [LANES-1:0]                    queue_pop,

  // One entry of the top's first-grant queue or grant queue freed
  input  logic                                first_credit,
  input  logic                                queue_credit,
  output logic                                first_held,
  output logic                                grant_valid,
  output bank_link_t                          grant
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  // Four credits of each class cover the four-entry queues of the top and
  // the four-cycle loop of a credit (top register, pin register, counter)
  localparam int START_CREDITS = 4;
  localparam int PASS_LIMIT    = 8;

  logic [LANES-1:0][ARRIVAL_WIDTH-1:0] head_age;
  logic [LANES-1:0]                    first_oldest;
  logic [LANE_BITS-1:0]                first_pointer;
  logic [LANE_BITS-1:0]                queue_pointer;
  logic [LANE_BITS-1:0]                first_lane;
  logic [LANE_BITS-1:0]                queue_lane;
  logic                                first_any;
  logic                                queue_any;
  logic [2:0]                          first_credits;
  logic [2:0]                          queue_credits;
  logic                                first_ready;
  logic                                queue_ready;
  logic [3:0]                          passed;
  logic                                queue_forced;
  logic                                send_first;
  logic                                send_queue;

  // Age of each first-grant head since its demand arrived, modulo 32. A wait
  // of 32 cycles or more wraps, and the order among such grants is free.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_age[l] = count - first_arrival[l];
    end
  end

  // Oldest heads, and the round robin among those of equal age
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_oldest[l] = first_valid[l];
      for (int m = 0; m < LANES; m++) begin
        if ((m != l) && first_valid[m] && (head_age[m] > head_age[l])) begin
          first_oldest[l] = 1'b0;
        end
      end
    end
  end

  // Some valid head is always oldest, so whether one waits is taken from
  // the valid bits, which keeps the ages off the send decision
  cgs_find_next #(.WIDTH(LANES)) u_first (
    .request (first_oldest),
    .pointer (first_pointer),
    .found   (),
    .index   (first_lane)
  );

  assign first_any = |first_valid;

  cgs_find_next #(.WIDTH(LANES)) u_queue (
    .request (queue_valid),
    .pointer (queue_pointer),
    .found   (queue_any),
    .index   (queue_lane)
  );

  assign first_held   = first_credits != 3'd0;
  assign first_ready  = first_any && first_held;
  assign queue_ready  = queue_any && (queue_credits != 3'd0);
  assign queue_forced = queue_ready && (passed == 4'(PASS_LIMIT));
  assign send_first   = first_ready && !queue_forced;
  assign send_queue   = queue_ready && !send_first;

  assign first_pop = send_first ? (LANES'(1) << first_lane) : '0;
  assign queue_pop = send_queue ? (LANES'(1) << queue_lane) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pointer <= '0;
      queue_pointer <= '0;
      first_credits <= 3'(START_CREDITS);
      queue_credits <= 3'(START_CREDITS);
      passed        <= '0;
      grant_valid   <= 1'b0;
    end else begin
      if (send_first) begin
        first_pointer <= first_lane;
      end
      if (send_queue) begin
        queue_pointer <= queue_lane;
      end
      first_credits <= first_credits - 3'(send_first) + 3'(first_credit);
      queue_credits <= queue_credits - 3'(send_queue) + 3'(queue_credit);
      // Cycles in a row in which a picked grant could go and a first grant went
      passed      <= (queue_ready && send_first) ? passed + 4'd1 : 4'd0;
      grant_valid <= send_first || send_queue;
    end
  end

  // Grant data is qualified by the valid bit
  always_ff @(posedge clk) begin
    if (send_first) begin
      grant <= '{first: 1'b1, grant: first_head[first_lane]};
    end else if (send_queue) begin
      grant <= '{first: 1'b0, grant: queue_head[queue_lane]};
    end
  end

endmodule
