// ============================================================================
// cgs_bank.sv  Scheduler bank of eight ports
// ============================================================================

module cgs_bank
  import cgs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [INPUTS-1:0]                    ev_valid,
  input  logic [INPUTS*BANK_EVENT_WIDTH-1:0]   ev_data,
  output logic [INPUTS-1:0]                    ev_credit,
  output logic                                 gnt_valid,
  output bank_link_t                           gnt_data,
  input  logic                                 gnt_credit,
  input  logic                                 gnt_first_credit,
  input  logic                                 gnt_delivered,
  input  logic                                 gnt_delivered_age,
  input  logic [CREDIT_WIDTH-1:0]              cfg_credit_size,
  input  logic [CAPACITY_WIDTH-1:0]            cfg_pool_capacity,
  input  logic [TIMEOUT_WIDTH-1:0]             cfg_timeout,
  input  logic [31:0]                          cfg_weights,
  input  logic                                 tick,
  output logic                                 init_done,
  output logic [2:0]                           count_clipped,
  output logic [2:0]                           count_empty,
  output logic [2:0]                           count_reclaimed,
  input  logic                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                           scan_out
);

  localparam int LANE_PORTS    = (PORTS_PER_BANK + LANES - 1) / LANES;
  localparam int QUEUE_ENTRIES = 4;

  // Register reset values
  localparam logic [CREDIT_WIDTH-1:0]   CREDIT_RESET   = 10'd16;
  localparam logic [CAPACITY_WIDTH-1:0] CAPACITY_RESET = 16'd1024;
  localparam logic [TIMEOUT_WIDTH-1:0]  TIMEOUT_RESET  = 8'd100;
  localparam logic [31:0]               WEIGHTS_RESET  = 32'h4444_4444;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // Last stage of the reset tree
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  logic [CREDIT_WIDTH-1:0]   credit_pin;
  logic [CAPACITY_WIDTH-1:0] capacity_pin;
  logic [TIMEOUT_WIDTH-1:0]  timeout_pin;
  logic [31:0]               weights_pin;
  logic                      tick_pin;
  logic                      credit_return_pin;
  logic                      first_credit_pin;
  logic                      first_credit_held;
  logic                      delivered_pin;
  logic                      delivered_age_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pin        <= CREDIT_RESET;
      capacity_pin      <= CAPACITY_RESET;
      timeout_pin       <= TIMEOUT_RESET;
      weights_pin       <= WEIGHTS_RESET;
      tick_pin          <= 1'b0;
      credit_return_pin <= 1'b0;
      first_credit_pin  <= 1'b0;
      delivered_pin     <= 1'b0;
      delivered_age_pin <= 1'b0;
    end else begin
      credit_pin        <= cfg_credit_size;
      capacity_pin      <= cfg_pool_capacity;
      timeout_pin       <= cfg_timeout;
      weights_pin       <= cfg_weights;
      tick_pin          <= tick;
      credit_return_pin <= gnt_credit;
      first_credit_pin  <= gnt_first_credit;
      delivered_pin     <= gnt_delivered;
      delivered_age_pin <= gnt_delivered_age;
    end
  end

  // --------------------------------------------------------------------------
  // Effective configuration
  // --------------------------------------------------------------------------

  // The lanes take configuration one stage after the pin registers. The pools
  // form their room flags from the pin registers directly, so a capacity or
  // credit size change applies in the same cycle as the other values.

  logic [CREDIT_WIDTH-1:0]  credit_size_next;
  logic [CREDIT_WIDTH-1:0]  credit_size;
  logic [TIMEOUT_WIDTH-1:0] timeout;
  logic [PATHS-1:0][3:0]    weights;
  logic [PATHS-1:0][3:0]    weights_floor;

  assign credit_size_next = (credit_pin == '0) ? CREDIT_WIDTH'(1) : credit_pin;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      weights_floor[p] = (weights_pin[4*p +: 4] == 4'd0) ? 4'd1 : weights_pin[4*p +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_size <= CREDIT_RESET;
      timeout     <= TIMEOUT_RESET;
      weights     <= WEIGHTS_RESET;
    end else begin
      credit_size <= credit_size_next;
      timeout     <= (timeout_pin < TIMEOUT_WIDTH'(2)) ? TIMEOUT_WIDTH'(2) : timeout_pin;
      weights     <= weights_floor;
    end
  end

  // --------------------------------------------------------------------------
  // Initialisation
  // --------------------------------------------------------------------------

  logic       init_write;
  logic [6:0] init_slot;

  cgs_ram_init u_init (
    .clk   (clk),
    .reset (reset),
    .write (init_write),
    .slot  (init_slot),
    .done  (init_done)
  );

  // --------------------------------------------------------------------------
  // Cycle count
  // --------------------------------------------------------------------------

  // Arrival stamp of the queue entries, and an equal copy from which the
  // merge measures age. The copy keeps the loads of the 32 entries off the
  // merge's path.
  logic [ARRIVAL_WIDTH-1:0] cycle_count;
  logic [ARRIVAL_WIDTH-1:0] merge_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
      merge_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      merge_count <= merge_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Event queues
  // --------------------------------------------------------------------------

  logic [INPUTS-1:0][QUEUE_ENTRIES-1:0]                    entry_valid;
  bank_event_t [INPUTS-1:0][QUEUE_ENTRIES-1:0]             entries;
  logic [INPUTS-1:0][QUEUE_ENTRIES-1:0]                    entry_first;
  logic [INPUTS-1:0][QUEUE_ENTRIES-1:0]                    entry_blocked;
  logic [INPUTS-1:0][QUEUE_ENTRIES-1:0][QUEUE_ENTRIES-1:0] entry_older;
  logic [INPUTS-1:0][QUEUE_ENTRIES-1:0]                    entry_holding;
  logic [INPUTS-1:0][QUEUE_ENTRIES-1:0][1:0]               entry_wait;
  logic [INPUTS-1:0][QUEUE_ENTRIES-1:0][ARRIVAL_WIDTH-1:0] entry_arrival;
  logic [PORTS_PER_BANK-1:0]                               port_ready;
  logic [LANES-1:0][INPUTS-1:0][QUEUE_ENTRIES-1:0]         lane_pop;
  logic [INPUTS-1:0][QUEUE_ENTRIES-1:0]                    pop;

  // Each entry addresses one lane, so the lanes never pop the same entry
  always_comb begin
    pop = '0;
    for (int l = 0; l < LANES; l++) begin
      pop = pop | lane_pop[l];
    end
  end

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    cgs_event_queue #(
      .ENTRIES (QUEUE_ENTRIES)
    ) u_queue (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .in_valid      (ev_valid[i]),
      .in_event      (ev_data[i*BANK_EVENT_WIDTH +: BANK_EVENT_WIDTH]),
      .count         (cycle_count),
      .port_ready    (port_ready),
      .pop           (pop[i]),
      .entry_valid   (entry_valid[i]),
      .entries       (entries[i]),
      .entry_first   (entry_first[i]),
      .entry_blocked (entry_blocked[i]),
      .entry_older   (entry_older[i]),
      .entry_holding (entry_holding[i]),
      .entry_wait    (entry_wait[i]),
      .entry_arrival (entry_arrival[i]),
      .credit        (ev_credit[i])
    );
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [AGE_WIDTH-1:0]                age;
  logic [LANES-1:0]                    first_valid;
  bank_grant_t [LANES-1:0]             first_head;
  logic [LANES-1:0][ARRIVAL_WIDTH-1:0] first_arrival;
  logic [LANES-1:0]                    first_pop;
  logic [LANES-1:0]                    queue_valid;
  bank_grant_t [LANES-1:0]             queue_head;
  logic [LANES-1:0]                    queue_pop;
  logic [LANES-1:0]                    formed;
  logic [LANES-1:0]                    clipped;
  logic [LANES-1:0]                    empty;
  logic [LANES-1:0]                    reclaimed;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int FIRST = l * LANE_PORTS;
    localparam int COUNT = (PORTS_PER_BANK - FIRST < LANE_PORTS) ? PORTS_PER_BANK - FIRST : LANE_PORTS;

    cgs_lane #(
      .FIRST_PORT (FIRST),
      .PORTS      (COUNT),
      .ENTRIES    (QUEUE_ENTRIES)
    ) u_lane (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .running            (init_done),
      .init_write         (init_write),
      .init_slot          (init_slot),
      .credit_size        (credit_size),
      .credit_size_next   (credit_size_next),
      .pool_capacity_next (capacity_pin),
      .timeout            (timeout),
      .weights            (weights),
      .age                (age),
      .entry_valid        (entry_valid),
      .entries            (entries),
      .entry_first        (entry_first),
      .entry_blocked      (entry_blocked),
      .entry_older        (entry_older),
      .entry_holding      (entry_holding),
      .entry_wait         (entry_wait),
      .entry_arrival      (entry_arrival),
      .pop                (lane_pop[l]),
      .port_ready         (port_ready[FIRST +: COUNT]),
      .first_valid        (first_valid[l]),
      .first_head         (first_head[l]),
      .first_arrival      (first_arrival[l]),
      .first_pop          (first_pop[l]),
      .first_credit_held  (first_credit_held),
      .queue_valid        (queue_valid[l]),
      .queue_head         (queue_head[l]),
      .queue_pop          (queue_pop[l]),
      .formed             (formed[l]),
      .clipped            (clipped[l]),
      .empty              (empty[l]),
      .reclaimed          (reclaimed[l])
    );
  end

  // --------------------------------------------------------------------------
  // Grant merge and bank age
  // --------------------------------------------------------------------------

  cgs_grant_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk),
    .reset         (reset),
    .count         (merge_count),
    .first_valid   (first_valid),
    .first_head    (first_head),
    .first_arrival (first_arrival),
    .first_pop     (first_pop),
    .queue_valid   (queue_valid),
    .queue_head    (queue_head),
    .queue_pop     (queue_pop),
    .first_credit  (first_credit_pin),
    .queue_credit  (credit_return_pin),
    .first_held    (first_credit_held),
    .grant_valid   (gnt_valid),
    .grant         (gnt_data)
  );

  cgs_bank_age #(
    .LANES (LANES)
  ) u_age (
    .clk           (clk),
    .reset         (reset),
    .tick          (tick_pin),
    .formed        (formed),
    .delivered     (delivered_pin),
    .delivered_age (delivered_age_pin),
    .age           (age)
  );

  // --------------------------------------------------------------------------
  // Event counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      count_clipped   <= '0;
      count_empty     <= '0;
      count_reclaimed <= '0;
    end else begin
      count_clipped   <= 3'($countones(clipped));
      count_empty     <= 3'($countones(empty));
      count_reclaimed <= 3'($countones(reclaimed));
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after placement, so the RTL leaves them open
  assign scan_out = '0;

endmodule
