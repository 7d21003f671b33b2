// ============================================================================
// cgs_event_dispatch.sv  Choice among the queue entries of a lane
// ============================================================================

// An entry is eligible when no older entry of its queue addresses its port,
// and the lane head of an input is its oldest entry addressed to the lane.
// Rule 1 takes first-grant demands, eligible entries of the first-grant
// class, and holding entries, eligible entries with a younger first-grant
// entry to their port behind them, when the port's pool has room and the
// lane has a free first-grant entry. The longest wait goes first, with three
// cycles or more as one class, then a round robin over the inputs, and the
// older of an input's two candidates. The round robin over the lane heads
// moves only when it is taken, so rule 1 does not change the order in which
// the other events are served.

module cgs_event_dispatch
  import cgs_pkg::*;
#(
  parameter  int FIRST_PORT  = 0,
  parameter  int PORTS       = 2,
  parameter  int ENTRIES     = 4,
  localparam int INDEX_WIDTH = $clog2(PORTS)
) (
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_valid,
  input  bank_event_t [INPUTS-1:0][ENTRIES-1:0]             entries,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_first,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_blocked,
  input  logic [INPUTS-1:0][ENTRIES-1:0][ENTRIES-1:0]       entry_older,
  input  logic [INPUTS-1:0][ENTRIES-1:0]                    entry_holding,
  input  logic [INPUTS-1:0][ENTRIES-1:0][1:0]               entry_wait,
  input  logic [PORTS-1:0]                                  port_room,
  input  logic                                              first_free,
  input  logic                                              withhold,
  input  logic                                              take,
  output logic                                              request,
  output logic                                              second_request,
  output logic                                              first_request,
  output taken_event_t                                      selected,
  output logic                                              selected_first,
  output logic                                              event_first,
  output logic [INPUTS-1:0][ENTRIES-1:0]                    pop
);

  localparam int INPUT_BITS = $clog2(INPUTS);

  logic [INPUTS-1:0][ENTRIES-1:0]            addressed;
  logic [INPUTS-1:0][ENTRIES-1:0]            eligible;
  logic [INPUTS-1:0][ENTRIES-1:0]            candidate;
  logic [INPUTS-1:0][ENTRIES-1:0]            waited_two;
  logic [INPUTS-1:0][ENTRIES-1:0]            waited_three;
  logic [PORTS-1:0][INPUTS-1:0][ENTRIES-1:0] at_port;
  logic [INPUTS-1:0][ENTRIES-1:0]            lane_head;
  logic [INPUTS-1:0][ENTRIES-1:0]            candidate_oldest;
  logic [INPUTS-1:0]                         head_found;
  logic [INPUTS-1:0][ENTRIES-1:0]            event_select;
  logic [INPUTS-1:0][ENTRIES-1:0]            first_select;
  logic [INPUTS-1:0][ENTRIES-1:0]            select;
  logic [INPUT_BITS-1:0]                     event_pointer;
  logic [INPUT_BITS-1:0]                     first_pointer;
  logic [INPUT_BITS-1:0]                     event_chosen;
  logic [INPUT_BITS-1:0]                     first_chosen;
  logic                                      first_found;
  logic                                      chosen_first;
  logic [INPUTS*ENTRIES-1:0]                 eligible_any;
  logic [INPUTS*ENTRIES-1:0]                 eligible_two;
  taken_event_t                              event_taken;
  taken_event_t                              first_taken;

  // Choice of rule 1 among the candidates of each port, without the room
  logic [PORTS-1:0]                          port_found;
  logic [PORTS-1:0]                          port_two;
  logic [PORTS-1:0]                          port_three;
  logic [PORTS-1:0][INPUT_BITS-1:0]          port_chosen;
  logic [PORTS-1:0]                          port_after;
  logic [PORTS-1:0]                          port_older;
  logic [PORTS-1:0]                          port_first;
  logic [PORTS-1:0][INPUTS-1:0][ENTRIES-1:0] port_select;
  taken_event_t [PORTS-1:0]                  port_taken;
  logic [PORTS-1:0][PORTS-1:0]               port_beats;
  logic [PORTS-1:0]                          port_wins;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entries addressed to this lane, those with no older entry to their port,
  // and the candidates of rule 1 before the pools' room
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [2:0] local_port;
        local_port         = 3'(entries[i][e].port - 3'(FIRST_PORT));
        addressed[i][e]    = entry_valid[i][e] && (local_port < 3'(PORTS));
        eligible[i][e]     = addressed[i][e] && !entry_blocked[i][e];
        candidate[i][e]    = eligible[i][e] && (entry_first[i][e] || entry_holding[i][e]);
        waited_two[i][e]   = entry_wait[i][e][0];
        waited_three[i][e] = entry_wait[i][e][1];
        for (int p = 0; p < PORTS; p++) begin
          at_port[p][i][e] = local_port == 3'(p);
        end
      end
    end
  end

  // Oldest of each input: its lane head, and its older candidate
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        lane_head[i][e]        = addressed[i][e] && !(|(addressed[i] & entry_older[i][e]));
        candidate_oldest[i][e] = candidate[i][e] && !(|(candidate[i] & entry_older[i][e]));
      end
      head_found[i] = |addressed[i];
    end
  end

  cgs_find_next #(.WIDTH(INPUTS)) u_event_next (
    .request (head_found),
    .pointer (event_pointer),
    .found   (request),
    .index   (event_chosen)
  );

  // At least two eligible entries addressed to the lane, by a tree whose
  // nodes note one and two entries in their half
  always_comb begin
    eligible_any = eligible;
    eligible_two = '0;
    for (int width = INPUTS * ENTRIES / 2; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        eligible_two[n] = eligible_two[2*n] || eligible_two[2*n+1]
                       || (eligible_any[2*n] && eligible_any[2*n+1]);
        eligible_any[n] = eligible_any[2*n] || eligible_any[2*n+1];
      end
    end
  end

  assign second_request = eligible_two[0];

  // --------------------------------------------------------------------------
  // Rule 1 for each port
  // --------------------------------------------------------------------------

  // An input has at most one eligible entry for each port. Each port finds
  // the input whose candidate waited longest, one round robin for each wait
  // class, and an older entry has waited at least as long.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [INPUTS-1:0][ENTRIES-1:0] own;
    logic [INPUTS-1:0]              found_at;
    logic [INPUTS-1:0]              two_at;
    logic [INPUTS-1:0]              three_at;
    logic [INPUTS-1:0]              older_at;
    logic [INPUTS-1:0]              first_at;
    logic [INPUT_BITS-1:0]          chosen_one;
    logic [INPUT_BITS-1:0]          chosen_two;
    logic [INPUT_BITS-1:0]          chosen_three;

    always_comb begin
      for (int i = 0; i < INPUTS; i++) begin
        own[i]      = candidate[i] & at_port[p][i];
        found_at[i] = |own[i];
        two_at[i]   = |(own[i] & waited_two[i]);
        three_at[i] = |(own[i] & waited_three[i]);
        older_at[i] = |(own[i] & candidate_oldest[i]);
        first_at[i] = |(own[i] & entry_first[i]);
      end
    end

    cgs_find_next #(.WIDTH(INPUTS)) u_one (
      .request (found_at),
      .pointer (first_pointer),
      .found   (port_found[p]),
      .index   (chosen_one)
    );

    cgs_find_next #(.WIDTH(INPUTS)) u_two (
      .request (two_at),
      .pointer (first_pointer),
      .found   (port_two[p]),
      .index   (chosen_two)
    );

    cgs_find_next #(.WIDTH(INPUTS)) u_three (
      .request (three_at),
      .pointer (first_pointer),
      .found   (port_three[p]),
      .index   (chosen_three)
    );

    always_comb begin
      if (port_three[p]) begin
        port_chosen[p] = chosen_three;
      end else if (port_two[p]) begin
        port_chosen[p] = chosen_two;
      end else begin
        port_chosen[p] = chosen_one;
      end
    end

    // The round robin takes the inputs after the pointer first
    assign port_after[p] = port_chosen[p] > first_pointer;
    assign port_older[p] = older_at[port_chosen[p]];
    assign port_first[p] = first_at[port_chosen[p]];

    always_comb begin
      port_taken[p].slot = '0;
      port_taken[p].port = 3'(FIRST_PORT + p);
      port_taken[p].kind = '0;
      for (int i = 0; i < INPUTS; i++) begin
        port_select[p][i] = (port_chosen[p] == INPUT_BITS'(i)) ? own[i] : '0;
        for (int e = 0; e < ENTRIES; e++) begin
          port_taken[p].slot = port_taken[p].slot | ({7{port_select[p][i][e]}} & entries[i][e].slot);
          port_taken[p].kind = port_taken[p].kind | ({2{port_select[p][i][e]}} & entries[i][e].kind);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rule 1 over the ports with room
  // --------------------------------------------------------------------------

  // Order of two ports' choices from registered state: the longer wait, the
  // earlier input in the round robin, and within one input the older entry
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if ({port_three[p], port_two[p]} != {port_three[q], port_two[q]}) begin
          port_beats[p][q] = (port_three[p] && !port_three[q]) || (port_two[p] && !port_two[q]);
        end else if (port_after[p] != port_after[q]) begin
          port_beats[p][q] = port_after[p];
        end else if (port_chosen[p] != port_chosen[q]) begin
          port_beats[p][q] = port_chosen[p] < port_chosen[q];
        end else begin
          port_beats[p][q] = port_older[p];
        end
      end
    end
  end

  // The room flags come late and only select among the ports' choices
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_wins[p] = port_room[p] && port_found[p];
      for (int q = 0; q < PORTS; q++) begin
        if ((q != p) && port_room[q] && port_found[q] && !port_beats[p][q]) begin
          port_wins[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    first_select = '0;
    first_taken  = '0;
    first_chosen = '0;
    chosen_first = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      first_select = first_select | (port_wins[p] ? port_select[p] : '0);
      first_taken  = first_taken | (port_wins[p] ? port_taken[p] : '0);
      first_chosen = first_chosen | (port_wins[p] ? port_chosen[p] : '0);
      chosen_first = chosen_first || (port_wins[p] && port_first[p]);
    end
  end

  // One port wins whenever one has a candidate and room, so the request is
  // taken from those alone, ahead of the order between the ports
  assign first_found   = |(port_room & port_found);
  assign first_request = first_found && first_free && !withhold;

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      event_select[i] = (event_chosen == INPUT_BITS'(i)) ? lane_head[i] : '0;
    end
  end

  assign select = first_request ? first_select : event_select;

  // The taken event is selected from both choices, so that the late
  // first-grant request drives one multiplexer instead of every select
  always_comb begin
    event_taken = '0;
    for (int i = 0; i < INPUTS; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        taken_event_t fields;
        fields.slot = entries[i][e].slot;
        fields.port = entries[i][e].port;
        fields.kind = entries[i][e].kind;
        event_taken = event_taken | ({$bits(taken_event_t){event_select[i][e]}} & fields);
      end
    end
  end

  assign selected = first_request ? first_taken : event_taken;

  // A lane head of the first-grant class forms its first grant also by
  // rule 4, when its port has room and a first-grant entry is free
  always_comb begin
    event_first = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      event_first = event_first || (port_room[p] && |(event_select & eligible & entry_first & at_port[p]));
    end
  end

  // A holding entry taken by rule 1 forms no first grant
  assign selected_first = first_request ? chosen_first : first_free && event_first;
  assign pop            = take ? select : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pointer <= '0;
      first_pointer <= '0;
    end else if (take) begin
      if (first_request) begin
        first_pointer <= first_chosen;
      end else begin
        event_pointer <= event_chosen;
      end
    end
  end

endmodule
