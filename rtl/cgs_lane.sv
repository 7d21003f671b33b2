// ============================================================================
// cgs_lane.sv  Dispatch, memory and execute pipeline of one lane
// ============================================================================

module cgs_lane
  import cgs_pkg::*;
#(
  parameter  int FIRST_PORT  = 0,
  parameter  int PORTS       = 2,
  parameter  int ENTRIES     = 4,
  localparam int INDEX_WIDTH = $clog2(PORTS)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Bank state and configuration
  input  logic                      running,
  input  logic                      init_write,
  input  logic [6:0]                init_slot,
  input  logic [CREDIT_WIDTH-1:0]   credit_size,
  input  logic [CREDIT_WIDTH-1:0]   credit_size_next,
  input  logic [CAPACITY_WIDTH-1:0] pool_capacity_next,
  input  logic [TIMEOUT_WIDTH-1:0]  timeout,
  input  logic [PATHS-1:0][3:0]     weights,
  input  logic [AGE_WIDTH-1:0]      age,

  // Event queue entries
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_valid,
  input  bank_event_t [INPUTS-1:0][ENTRIES-1:0]             entries,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_first,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_blocked,
  input  logic [INPUTS-1:0][ENTRIES-1:0][ENTRIES-1:0]       entry_older,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_holding,
  input  logic [INPUTS-1:0][ENTRIES-1:0][1:0]               entry_wait,
  input  logic [INPUTS-1:0][ENTRIES-1:0][ARRIVAL_WIDTH-1:0] entry_arrival,
  output logic [INPUTS-1:0][ENTRIES-1:0]                    pop,
  output logic [PORTS-1:0]                                  port_ready,

  // Grant queues toward the merge
  output logic                      first_valid,
  output bank_grant_t               first_head,
  output logic [ARRIVAL_WIDTH-1:0]  first_arrival,
  input  logic                      first_pop,
  input  logic                      first_credit_held,
  output logic                      queue_valid,
  output bank_grant_t               queue_head,
  input  logic                      queue_pop,

  // Results of the previous cycle
  output logic                      formed,
  output logic                      clipped,
  output logic                      empty,
  output logic                      reclaimed
);

  localparam int QUEUE_DEPTH = 4;
  localparam int FIRST_DEPTH = 4;
  // Operations of rule 1 taken while other operations wait, before the
  // priority is withheld; eight lets the eight demands of an incast go in a row
  localparam int FIRST_RUN   = 8;
  // Allowance for cycles in which a lane head waits for a first-grant entry:
  // a waiting cycle costs WAIT_COST and every other cycle gives one back, up
  // to WAIT_ALLOWANCE, so a lane waits in at most (N + 63) / 8 of any N
  // consecutive cycles
  localparam int WAIT_COST      = 7;
  localparam int WAIT_ALLOWANCE = 63;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Per port
  logic [PORTS-1:0][SLOTS-1:0] ready;
  logic [PORTS-1:0]            room;
  entry_t [PORTS-1:0]          read_entry;

  // Candidates
  logic                   event_request;
  logic                   first_request;
  logic                   second_request;
  logic                   selected_first;
  logic                   event_first;
  logic                   head_waits;
  logic [5:0]             wait_allowance;
  logic                   wait_allowed;
  taken_event_t           incoming;
  logic [INDEX_WIDTH-1:0] incoming_port;
  logic [3:0]             first_run;
  logic                   withhold;
  logic                   others_wait;
  logic                   pick_possible;
  logic [INDEX_WIDTH-1:0] pick_port;
  logic [6:0]             pick_slot;
  logic                   scrub_forced;
  logic [INDEX_WIDTH-1:0] scrub_port;
  logic [6:0]             scrub_slot;
  logic [2:0]             starve_count;
  logic                   pick_forced;

  // Dispatch
  logic                   take_event;
  logic                   take_pick;
  logic                   take_scrub;
  logic                   dispatch_grant;
  logic [INDEX_WIDTH-1:0] dispatch_port;
  logic [6:0]             dispatch_slot;

  // Memory stage
  logic [INPUTS-1:0][ENTRIES-1:0] memory_taken;
  logic                           memory_valid;
  logic                           memory_event;
  logic                           memory_grant;
  logic                           memory_scrub;
  logic [1:0]                     memory_kind;
  logic [INDEX_WIDTH-1:0]         memory_port;
  logic [6:0]                     memory_slot;
  logic [2:0]                     memory_path;
  logic [1:0]                     memory_level;
  logic [15:0]                    memory_units;
  logic [ARRIVAL_WIDTH-1:0]       memory_arrival;
  logic [CREDIT_WIDTH-1:0]        memory_reserved;
  logic [3:0]                     memory_shifted;
  logic [3:0]                     memory_echo_weight;
  logic                           memory_match_newest;
  logic                           memory_match_older;
  logic                           memory_clk;

  // Execute stage
  logic                     execute_valid;
  logic                     execute_event;
  logic                     execute_grant;
  logic                     execute_scrub;
  logic [1:0]               execute_kind;
  logic [INDEX_WIDTH-1:0]   execute_port;
  logic [6:0]               execute_slot;
  logic [2:0]               execute_path;
  logic [1:0]               execute_level;
  logic [15:0]              execute_units;
  logic [ARRIVAL_WIDTH-1:0] execute_arrival;
  logic [CREDIT_WIDTH-1:0]  execute_reserved;
  logic [3:0]               execute_echo_weight;
  logic                     execute_newest;
  logic                     execute_older;
  logic                     execute_read;
  logic                     execute_clk;
  entry_t                   read_data;

  // Forwarding
  logic                   newest_valid;
  logic [INDEX_WIDTH-1:0] newest_port;
  logic [6:0]             newest_slot;
  entry_t                 newest_entry;
  entry_t                 older_entry;
  logic                   newest_clk;
  logic                   older_clk;

  // Update
  entry_t      current;
  entry_t      updated;
  logic        ready_value;
  logic        granted;
  logic [9:0]  grant_units;
  logic [2:0]  grant_path;
  logic [9:0]  release_units;
  logic        update_clipped;
  logic        update_empty;
  logic        update_reclaimed;

  // Pool return, one cycle after execute
  logic [9:0]             give_back_units;

  // Grant queues
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic [$clog2(FIRST_DEPTH):0] first_count;
  logic                         memory_picked;
  logic                         execute_picked;
  logic                         memory_first;
  logic                         execute_first;
  logic                         queue_free;
  logic                         first_free;

  assign memory_picked  = memory_valid && memory_grant && !memory_event;
  assign execute_picked = execute_valid && execute_grant && !execute_event;
  assign memory_first   = memory_valid && memory_grant && memory_event;
  assign execute_first  = execute_valid && execute_grant && execute_event;

  assign queue_free = ($clog2(QUEUE_DEPTH) + 2)'(queue_count)
                    + ($clog2(QUEUE_DEPTH) + 2)'(memory_picked)
                    + ($clog2(QUEUE_DEPTH) + 2)'(execute_picked)
                    < ($clog2(QUEUE_DEPTH) + 2)'(QUEUE_DEPTH);
  assign first_free = ($clog2(FIRST_DEPTH) + 2)'(first_count)
                    + ($clog2(FIRST_DEPTH) + 2)'(memory_first)
                    + ($clog2(FIRST_DEPTH) + 2)'(execute_first)
                    < ($clog2(FIRST_DEPTH) + 2)'(FIRST_DEPTH);

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  // First-grant demands and holding entries go before every other operation
  // of the lane (C9), until eight of them, or of the cycles in which a lane
  // head waited for a first-grant entry, have been counted since the lane
  // last took an event by rule 4, an unforced pick, an unforced scrub, or an
  // operation of rule 1 while nothing else waited. A demand counts when
  // another operation waited (two eligible entries addressed to the lane, a
  // forced scrub or a forced pick). The priority is then withheld until the
  // lane takes an operation of rules 4 to 6; forced scrubs and picks leave
  // it withheld.
  assign others_wait = second_request || scrub_forced || pick_forced;
  assign withhold    = first_run == 4'(FIRST_RUN);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_run <= '0;
    end else if (head_waits) begin
      first_run <= first_run + 4'd1;
    end else if ((take_pick && !pick_forced) || (take_scrub && !scrub_forced) || (take_event && !first_request)) begin
      first_run <= '0;
    end else if (take_event && first_request) begin
      // An operation of rule 1 while nothing else waits delays nothing, and
      // the lane starts again from none counted
      first_run <= others_wait ? first_run + 4'd1 : 4'd0;
    end
  end

  cgs_event_dispatch #(
    .FIRST_PORT (FIRST_PORT),
    .PORTS      (PORTS),
    .ENTRIES    (ENTRIES)
  ) u_dispatch (
    .clk            (clk),
    .reset          (reset),
    .entry_valid    (entry_valid),
    .entries        (entries),
    .entry_first    (entry_first),
    .entry_blocked  (entry_blocked),
    .entry_older    (entry_older),
    .entry_holding  (entry_holding),
    .entry_wait     (entry_wait),
    .port_room      (room),
    .first_free     (first_free),
    .withhold       (withhold),
    .take           (take_event && !head_waits),
    .request        (event_request),
    .second_request (second_request),
    .first_request  (first_request),
    .selected       (incoming),
    .selected_first (selected_first),
    .event_first    (event_first),
    .pop            (pop)
  );

  assign incoming_port = INDEX_WIDTH'(incoming.port - 3'(FIRST_PORT));

  cgs_source_pick #(
    .PORTS (PORTS)
  ) u_source_pick (
    .clk          (clk),
    .reset        (reset),
    .ready        (ready),
    .room         (room),
    .queue_free   (queue_free),
    .memory_busy  (memory_valid && memory_grant),
    .memory_port  (memory_port),
    .memory_slot  (memory_slot),
    .execute_busy (execute_valid && execute_grant),
    .execute_port (execute_port),
    .execute_slot (execute_slot),
    .take         (take_pick),
    .possible     (pick_possible),
    .port         (pick_port),
    .slot         (pick_slot),
    .port_ready   (port_ready)
  );

  cgs_scrubber #(
    .PORTS (PORTS)
  ) u_scrubber (
    .clk    (clk),
    .reset  (reset),
    .take   (take_scrub),
    .forced (scrub_forced),
    .port   (scrub_port),
    .slot   (scrub_slot)
  );

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  assign pick_forced = (starve_count == 3'd7) && pick_possible;

  // Order: first-grant demand, forced scrub, forced pick, event, pick, scrub
  assign take_event = running && event_request && (first_request || (!scrub_forced && !pick_forced));
  assign take_pick  = running && !first_request && !scrub_forced && pick_possible
                   && (pick_forced || !event_request);
  assign take_scrub = running && !take_event && !take_pick;

  assign dispatch_grant = take_pick || (take_event && selected_first);

  // A lane head of the first-grant class chosen by rule 4 while no
  // first-grant entry is free waits in its queue, and the cycle passes
  // with no operation, so that its first grant does not go to the pick. The
  // wait counts towards withholding, which bounds it, it needs a
  // first-grant credit at the merge, so a held output does not stop the
  // queues, and it needs the wait allowance, so an output that takes grants
  // in only some cycles slows the lane by at most one cycle in eight.
  assign head_waits = take_event && !first_free && first_credit_held && !withhold && event_first && wait_allowed;

  assign wait_allowed = wait_allowance >= 6'(WAIT_COST);

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_allowance <= 6'(WAIT_ALLOWANCE);
    end else if (head_waits) begin
      wait_allowance <= wait_allowance - 6'(WAIT_COST);
    end else if (wait_allowance != 6'(WAIT_ALLOWANCE)) begin
      wait_allowance <= wait_allowance + 6'd1;
    end
  end

  always_comb begin
    if (take_pick) begin
      dispatch_port = pick_port;
      dispatch_slot = pick_slot;
    end else if (take_event) begin
      dispatch_port = incoming_port;
      dispatch_slot = incoming.slot;
    end else begin
      dispatch_port = scrub_port;
      dispatch_slot = scrub_slot;
    end
  end

  // Cycles in a row in which a pick waited behind events
  always_ff @(posedge clk) begin
    if (reset) begin
      starve_count <= '0;
    end else if (pick_possible && !take_pick) begin
      starve_count <= (starve_count == 3'd7) ? starve_count : starve_count + 3'd1;
    end else begin
      starve_count <= '0;
    end
  end

  cgs_pool #(
    .PORTS (PORTS)
  ) u_pool (
    .clk                (clk),
    .reset              (reset),
    .credit_size        (credit_size),
    .credit_size_next   (credit_size_next),
    .pool_capacity_next (pool_capacity_next),
    .reserve            (dispatch_grant),
    .reserve_port       (dispatch_port),
    .give_back          (newest_valid),
    .give_back_port     (newest_port),
    .give_back_units    (give_back_units),
    .room               (room)
  );

  // --------------------------------------------------------------------------
  // Memory stage
  // --------------------------------------------------------------------------

  cgs_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (running || reset),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= running && !head_waits;
    end
  end

  always_ff @(posedge memory_clk) begin
    memory_taken    <= pop;
    memory_event    <= take_event;
    memory_grant    <= dispatch_grant;
    memory_scrub    <= take_scrub;
    memory_kind     <= incoming.kind;
    memory_port     <= dispatch_port;
    memory_slot     <= dispatch_slot;
    memory_reserved <= credit_size;
  end

  // The rest of the taken event is read from its queue entry here, off the
  // dispatch path. The entry is free from the pop on, but it keeps its
  // fields until it is written again, at the end of this cycle at the
  // earliest.
  always_comb begin
    memory_path    = '0;
    memory_level   = '0;
    memory_units   = '0;
    memory_arrival = '0;
    for (int i = 0; i < INPUTS; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        memory_path    = memory_path | ({3{memory_taken[i][e]}} & entries[i][e].path);
        memory_level   = memory_level | ({2{memory_taken[i][e]}} & entries[i][e].level);
        memory_units   = memory_units | ({16{memory_taken[i][e]}} & entries[i][e].units);
        memory_arrival = memory_arrival | ({ARRIVAL_WIDTH{memory_taken[i][e]}} & entry_arrival[i][e]);
      end
    end
  end

  // Echo weight from the configured weight of the path
  assign memory_shifted     = weights[memory_path] >> memory_level;
  assign memory_echo_weight = ((memory_level == 2'd3) || (memory_shifted == 4'd0)) ? 4'd1 : memory_shifted;

  // --------------------------------------------------------------------------
  // Execute stage registers
  // --------------------------------------------------------------------------

  // The forwarding choice for the next execute is made here from registered
  // ports and slots, as one-hot selects, so execute takes its entry through
  // a single AND-OR level.
  assign memory_match_newest = execute_valid && (memory_port == execute_port) && (memory_slot == execute_slot);
  assign memory_match_older  = newest_valid && (memory_port == newest_port) && (memory_slot == newest_slot);

  cgs_clock_gate u_execute_gate (
    .clk         (clk),
    .enable      (memory_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (execute_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      execute_valid <= 1'b0;
    end else begin
      execute_valid <= memory_valid;
    end
  end

  always_ff @(posedge execute_clk) begin
    execute_event       <= memory_event;
    execute_grant       <= memory_grant;
    execute_scrub       <= memory_scrub;
    execute_kind        <= memory_kind;
    execute_port        <= memory_port;
    execute_slot        <= memory_slot;
    execute_path        <= memory_path;
    execute_level       <= memory_level;
    execute_units       <= memory_units;
    execute_arrival     <= memory_arrival;
    execute_reserved    <= memory_reserved;
    execute_echo_weight <= memory_echo_weight;
    execute_newest      <= memory_match_newest;
    execute_older       <= memory_match_older && !memory_match_newest;
    execute_read        <= !memory_match_older && !memory_match_newest;
    read_data           <= read_entry[memory_port];
  end

  // --------------------------------------------------------------------------
  // Execute
  // --------------------------------------------------------------------------

  assign current = ({ENTRY_WIDTH{execute_newest}} & newest_entry)
                 | ({ENTRY_WIDTH{execute_older}}  & older_entry)
                 | ({ENTRY_WIDTH{execute_read}}   & read_data);

  cgs_entry_update u_update (
    .entry_in       (current),
    .op_event       (execute_event),
    .op_kind        (execute_kind),
    .op_grant       (execute_grant),
    .op_scrub       (execute_scrub),
    .op_units       (execute_units),
    .op_path        (execute_path),
    .op_level       (execute_level),
    .op_echo_weight (execute_echo_weight),
    .op_reserved    (execute_reserved),
    .age            (age),
    .timeout        (timeout),
    .weights        (weights),
    .entry_out      (updated),
    .ready          (ready_value),
    .granted        (granted),
    .grant_units    (grant_units),
    .grant_path     (grant_path),
    .release_units  (release_units),
    .clipped        (update_clipped),
    .empty          (update_empty),
    .reclaimed      (update_reclaimed)
  );

  // --------------------------------------------------------------------------
  // Forwarding registers
  // --------------------------------------------------------------------------

  cgs_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (execute_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  cgs_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (newest_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= execute_valid;
    end
  end

  // Returns reach the pool one cycle after execute, to keep the room flag
  // out of the execute loop. The pool counts that cycle high, never low.
  always_ff @(posedge newest_clk) begin
    newest_port     <= execute_port;
    newest_slot     <= execute_slot;
    newest_entry    <= updated;
    give_back_units <= release_units;
  end

  always_ff @(posedge older_clk) begin
    older_entry <= newest_entry;
  end

  // --------------------------------------------------------------------------
  // Ports: entry storage and ready bits
  // --------------------------------------------------------------------------

  entry_t     write_entry;
  logic [6:0] write_slot;

  always_comb begin
    if (init_write) begin
      write_entry        = '0;
      write_entry.weight = weights;
    end else begin
      write_entry = updated;
    end
  end

  assign write_slot = init_write ? init_slot : execute_slot;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    cgs_entry_ram u_ram (
      .clk          (clk),
      .read_enable  (running && (dispatch_port == INDEX_WIDTH'(p))),
      .read_slot    (dispatch_slot),
      .read_entry   (read_entry[p]),
      .write_enable (init_write || (execute_valid && (execute_port == INDEX_WIDTH'(p)))),
      .write_slot   (write_slot),
      .write_entry  (write_entry)
    );

    cgs_ready_map u_ready (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (execute_valid && (execute_port == INDEX_WIDTH'(p))),
      .slot    (execute_slot),
      .value   (ready_value),
      .ready   (ready[p])
    );
  end

  // --------------------------------------------------------------------------
  // Grant queues
  // --------------------------------------------------------------------------

  // Queue entries hold the port index within the lane, and the heads add the
  // lane's first port
  localparam int ENTRY_BITS = BANK_GRANT_WIDTH - 3 + INDEX_WIDTH;

  // First grants also keep the arrival of their demand, for the merge
  localparam int FIRST_BITS = ENTRY_BITS + ARRIVAL_WIDTH;

  logic [ENTRY_BITS-1:0] formed_entry;
  logic [ENTRY_BITS-1:0] queue_entry;
  logic [FIRST_BITS-1:0] first_entry;

  assign formed_entry = {age[0], grant_units, grant_path, execute_slot, execute_port};

  cgs_grant_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_queue (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (execute_picked),
    .commit  (execute_picked && granted),
    .grant   (formed_entry),
    .pop     (queue_pop),
    .valid   (queue_valid),
    .head    (queue_entry),
    .count   (queue_count)
  );

  cgs_grant_queue #(
    .DEPTH (FIRST_DEPTH),
    .WIDTH (FIRST_BITS)
  ) u_first_queue (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (execute_first),
    .commit  (execute_first && granted),
    .grant   ({execute_arrival, formed_entry}),
    .pop     (first_pop),
    .valid   (first_valid),
    .head    (first_entry),
    .count   (first_count)
  );

  assign queue_head = {queue_entry[ENTRY_BITS-1:INDEX_WIDTH],
                       3'(FIRST_PORT) + 3'(queue_entry[INDEX_WIDTH-1:0])};
  assign first_head = {first_entry[ENTRY_BITS-1:INDEX_WIDTH],
                       3'(FIRST_PORT) + 3'(first_entry[INDEX_WIDTH-1:0])};

  assign first_arrival = first_entry[FIRST_BITS-1:ENTRY_BITS];

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      formed    <= 1'b0;
      clipped   <= 1'b0;
      empty     <= 1'b0;
      reclaimed <= 1'b0;
    end else begin
      formed    <= execute_valid && granted;
      clipped   <= execute_valid && update_clipped;
      empty     <= execute_valid && update_empty;
      reclaimed <= execute_valid && update_reclaimed;
    end
  end

endmodule
