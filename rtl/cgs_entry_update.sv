// ============================================================================
// cgs_entry_update.sv  Execute stage update of one slot entry
// ============================================================================

module cgs_entry_update
  import cgs_pkg::*;
(
  input  entry_t                    entry_in,
  input  logic                      op_event,
  input  logic [1:0]                op_kind,
  input  logic                      op_grant,
  input  logic                      op_scrub,
  input  logic [15:0]               op_units,
  input  logic [2:0]                op_path,
  input  logic [1:0]                op_level,
  input  logic [3:0]                op_echo_weight,
  input  logic [CREDIT_WIDTH-1:0]   op_reserved,
  input  logic [AGE_WIDTH-1:0]      age,
  input  logic [TIMEOUT_WIDTH-1:0]  timeout,
  input  logic [PATHS-1:0][3:0]     weights,
  output entry_t                    entry_out,
  output logic                      ready,
  output logic                      granted,
  output logic [9:0]                grant_units,
  output logic [2:0]                grant_path,
  output logic [9:0]                release_units,
  output logic                      clipped,
  output logic                      empty,
  output logic                      reclaimed
);

  // --------------------------------------------------------------------------
  // Operation kind
  // --------------------------------------------------------------------------

  logic demand;
  logic landed;
  logic lost;
  logic echo;
  logic fills;

  assign demand = op_event && (op_kind == KIND_DEMAND);
  assign landed = op_event && (op_kind == KIND_LANDED);
  assign lost   = op_event && (op_kind == KIND_LOST);
  assign echo   = op_event && (op_kind == KIND_ECHO);
  assign fills  = demand || op_grant;

  logic [9:0] requested;
  logic [9:0] outstanding;

  assign requested   = entry_in.requested;
  assign outstanding = entry_in.outstanding;

  // --------------------------------------------------------------------------
  // Demand and grant
  // --------------------------------------------------------------------------

  // The grant is the least of the asked units (requested plus the demand),
  // the room under the slot limit and the reservation. The three compares
  // and every candidate sum are formed side by side to keep the loop short.

  logic [15:0]             added;
  logic [CREDIT_WIDTH-1:0] reserve;
  logic [16:0]             asked;
  logic [17:0]             asked_total;
  logic [9:0]              room;
  logic                    clip;
  logic                    asked_over;
  logic                    room_over;
  logic                    takes_reserve;
  logic [9:0]              capped;
  logic [9:0]              fill_requested;
  logic [9:0]              fill_outstanding;
  logic [9:0]              fill_release;

  assign added       = demand ? op_units : 16'd0;
  assign reserve     = op_grant ? op_reserved : '0;
  assign asked       = 17'(requested) + 17'(added);
  assign asked_total = 18'(requested) + 18'(outstanding) + 18'(added);
  assign room        = ~outstanding;

  assign clip       = asked_total > 18'(SLOT_LIMIT);
  assign asked_over = asked > 17'(reserve);
  assign room_over  = room > reserve;

  assign takes_reserve = clip ? room_over : asked_over;
  assign capped        = clip ? room : asked[9:0];

  always_comb begin
    if (takes_reserve) begin
      grant_units      = reserve;
      fill_requested   = clip ? room - reserve : asked[9:0] - reserve;
      fill_outstanding = outstanding + reserve;
      fill_release     = '0;
    end else begin
      grant_units      = capped;
      fill_requested   = '0;
      fill_outstanding = clip ? 10'(SLOT_LIMIT) : outstanding + asked[9:0];
      fill_release     = clip ? reserve - room : reserve - asked[9:0];
    end
  end

  assign granted = op_grant && (reserve != '0) && (asked != '0) && (room != '0);

  // --------------------------------------------------------------------------
  // Data landed and grant lost
  // --------------------------------------------------------------------------

  logic       returns_all;
  logic [9:0] returned;
  logic [9:0] return_outstanding;
  logic [9:0] lost_requested;

  assign returns_all        = op_units >= 16'(outstanding);
  assign returned           = returns_all ? outstanding : op_units[9:0];
  assign return_outstanding = returns_all ? 10'd0 : outstanding - op_units[9:0];
  assign lost_requested     = returns_all ? requested + outstanding : requested + op_units[9:0];

  // --------------------------------------------------------------------------
  // Scrub
  // --------------------------------------------------------------------------

  logic [AGE_WIDTH-1:0] idle_age;
  logic                 expired;

  assign idle_age = age - entry_in.last;
  assign expired  = (outstanding != '0) && (idle_age >= AGE_WIDTH'(timeout));

  // --------------------------------------------------------------------------
  // Path pick and congestion echo
  // --------------------------------------------------------------------------

  logic [2:0]            picked_path;
  logic [PATHS-1:0][5:0] picked_deficit;
  logic [PATHS-1:0][3:0] picked_weight;

  cgs_path_pick u_path_pick (
    .deficit     (entry_in.deficit),
    .weight      (entry_in.weight),
    .pointer     (entry_in.pointer),
    .configured  (weights),
    .path        (picked_path),
    .deficit_out (picked_deficit),
    .weight_out  (picked_weight)
  );

  assign grant_path = picked_path;

  // --------------------------------------------------------------------------
  // New entry
  // --------------------------------------------------------------------------

  always_comb begin
    entry_out = entry_in;

    if (fills) begin
      entry_out.requested   = fill_requested;
      entry_out.outstanding = fill_outstanding;
    end
    if (lost) begin
      entry_out.requested = lost_requested;
    end
    if (lost || landed) begin
      entry_out.outstanding = return_outstanding;
    end
    if (op_scrub && expired) begin
      entry_out.outstanding = '0;
    end

    if (granted) begin
      entry_out.last    = age;
      entry_out.pointer = picked_path;
      entry_out.deficit = picked_deficit;
      entry_out.weight  = picked_weight;
    end

    if (echo) begin
      entry_out.weight[op_path]     = op_echo_weight;
      entry_out.congestion[op_path] = op_level;
      if (entry_in.deficit[op_path] > 6'(op_echo_weight)) begin
        entry_out.deficit[op_path] = 6'(op_echo_weight);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Side results
  // --------------------------------------------------------------------------

  // A remainder is left exactly when the reservation is the least term
  always_comb begin
    if (fills) begin
      ready = takes_reserve;
    end else if (lost) begin
      ready = (requested != '0) || (returned != '0);
    end else begin
      ready = requested != '0;
    end
  end

  always_comb begin
    if (fills) begin
      release_units = fill_release;
    end else if (lost || landed) begin
      release_units = returned;
    end else if (op_scrub && expired) begin
      release_units = outstanding;
    end else begin
      release_units = '0;
    end
  end

  assign clipped   = demand && clip;
  assign empty     = op_grant && !granted;
  assign reclaimed = op_scrub && expired;

endmodule
